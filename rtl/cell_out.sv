// Cell output: lane merge into a queue, band window, watermark.
// Covered lanes of a tile enter the queue in lane order, and a marker takes one
// slot. The head leaves when its row lies in the band and the sampled stop
// allows it, is dropped when late, and otherwise holds the queue.
module cell_out #(
  parameter int LANES = 1,
  parameter int QUEUE = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               discard,
  input  logic               enable,
  input  logic               idle,

  input  logic               in_valid,
  input  logic               in_marker,
  input  logic [11:0]        in_marker_row,
  input  logic [LANES-1:0]   in_cover,
  input  logic [8:0]         in_col [LANES],
  input  logic [11:0]        in_row [LANES],
  input  logic [15:0]        in_height [LANES],
  output logic               queue_pop,

  // watermark start from the profile input
  input  logic               low_row_set,
  input  logic [11:0]        low_row_start,

  // pins
  output logic               cell_valid,
  input  logic               cell_ready,
  output logic [8:0]         cell_col,
  output logic [11:0]        cell_row,
  output logic [15:0]        cell_height,
  input  logic [11:0]        band_base,
  input  logic               band_valid,
  output logic [11:0]        low_row,
  output logic               low_row_valid,
  output logic               evt_cell_late,

  output logic               busy
);

  localparam int PTR_W = $clog2(QUEUE);

  // pin registers
  logic        ready_q;
  logic [11:0] band_base_q;
  logic        band_valid_q;

  always_ff @(posedge clk) begin
    band_base_q <= band_base;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      band_valid_q <= 1'b0;
    end else begin
      ready_q      <= cell_ready;
      band_valid_q <= band_valid;
    end
  end

  function automatic logic [PTR_W-1:0] wrap(input logic [PTR_W:0] index);
    return (index >= (PTR_W + 1)'(QUEUE)) ? PTR_W'(index - (PTR_W + 1)'(QUEUE)) : PTR_W'(index);
  endfunction

  // queue
  logic [37:0]      queue_q [QUEUE];
  logic [PTR_W-1:0] write_q;
  logic [PTR_W-1:0] read_q;
  logic [PTR_W:0]   count_q;
  logic [PTR_W:0]   push_count;
  logic [PTR_W:0]   lane_position [LANES];

  always_comb begin
    push_count = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_position[j] = push_count;
      push_count       = push_count + (PTR_W + 1)'(in_cover[j]);
    end
    if (in_valid & in_marker) begin
      push_count = (PTR_W + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_marker) begin
      queue_q[write_q] <= {1'b1, 9'd0, in_marker_row, 16'd0};
    end
    for (int j = 0; j < LANES; j++) begin
      if (in_cover[j]) begin
        queue_q[wrap({1'b0, write_q} + lane_position[j])] <= {1'b0, in_col[j], in_row[j], in_height[j]};
      end
    end
  end

  // head
  logic [37:0] head;
  logic        head_valid;
  logic        head_marker;
  logic [11:0] head_row;
  logic [11:0] distance;
  logic        late;
  logic        send;

  assign head        = queue_q[read_q];
  assign head_valid  = count_q != '0;
  assign head_marker = head[37];
  assign head_row    = head[27:16];
  assign distance    = head_row - band_base_q;
  assign late        = distance[11];
  assign send        = head_valid & !head_marker & band_valid_q & !late & (distance < 12'd8) & ready_q;
  assign queue_pop   = head_valid & (head_marker | (band_valid_q & (late | send)));

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      write_q <= wrap({1'b0, write_q} + push_count);
      read_q  <= wrap({1'b0, read_q} + (PTR_W + 1)'(queue_pop));
      count_q <= count_q + push_count - (PTR_W + 1)'(queue_pop);
    end
  end

  // cell pins
  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      cell_valid    <= 1'b0;
      evt_cell_late <= 1'b0;
    end else begin
      cell_valid    <= send;
      evt_cell_late <= head_valid & !head_marker & band_valid_q & late;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cell_col    <= head[36:28];
      cell_row    <= head_row;
      cell_height <= head[15:0];
    end
  end

  // watermark
  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      low_row_valid <= 1'b0;
    end else if (low_row_set) begin
      low_row_valid <= 1'b1;
    end else if (idle & !enable) begin
      low_row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_row <= '0;
    end else if (low_row_set) begin
      low_row <= low_row_start;
    end else if (head_valid & head_marker) begin
      low_row <= head_row;
    end
  end

  assign busy = head_valid | cell_valid;

`ifndef SYNTHESIS
  // Checked only after the first reset cycle, since a simulation from
  // random register contents has no defined state before it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !send | ready_q);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) count_q + push_count <= (PTR_W + 1)'(QUEUE) + (PTR_W + 1)'(queue_pop));
`endif

endmodule
