// Triangle buffer, 8 entries, between setup and traversal
module tri_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             discard,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             not_empty,
  output logic             full
);

  localparam int DEPTH = 8;

  logic [2:0] write_q;
  logic [2:0] read_q;
  logic [3:0] count_q;

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      write_q <= write_q + {2'b00, push};
      read_q  <= read_q + {2'b00, pop};
      count_q <= count_q + {3'b000, push} - {3'b000, pop};
    end
  end

  assign not_empty = count_q != 4'd0;
  assign full      = count_q[3];

  // storage, one gated clock per entry
  logic [WIDTH-1:0] entry_q [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_q == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored_q;

    always_ff @(posedge entry_clk) begin
      stored_q <= push_data;
    end

    assign entry_q[k] = stored_q;
  end

  assign head_data = entry_q[read_q];

`ifndef SYNTHESIS
  // Checked only after the first reset cycle, since a simulation from
  // random register contents has no defined state before it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push | !full);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !pop | not_empty);
`endif

endmodule
