// Crossbar from the four cell streams to the four grid banks
//
// Each head's cells are checked against the band and collected in a pair
// register, which takes the other half of its word when that cell follows,
// so one bank operation writes both. Joined operations queue in a FIFO per
// head. Every bank grants one head per cycle in round-robin order, and the
// clear and retirement operations from row_retire take all four banks at
// once, ahead of the heads.
module cell_xbar #(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  accept,
  input  logic                  accept_next,

  // band state
  input  logic [11:0]           band_base,
  input  logic                  row_closed,

  // cell streams from the partitions
  input  logic [3:0]            cell_valid,
  output logic [3:0]            cell_ready,
  input  logic [3:0][8:0]       cell_col,
  input  logic [3:0][11:0]      cell_row,
  input  logic [3:0][15:0]      cell_height,

  // accepted operations and late cells
  output logic [3:0]            count_valid,
  output logic [3:0][2:0]       count_row,
  output logic [3:0]            cell_late,

  // clear and retirement
  input  logic                  clear_issue,
  input  logic [8:0]            clear_addr,
  input  logic                  retire_issue,
  input  logic [8:0]            retire_addr,

  // operations to the merges
  output logic [3:0]            bank_cell,
  output logic [3:0]            bank_retire,
  output logic [3:0]            bank_clear,
  output logic [3:0][8:0]       bank_addr,
  output logic [3:0][1:0]       bank_mask,
  output logic [3:0][1:0][15:0] bank_height
);

  localparam int PW = $clog2(DEPTH);

  logic [3:0]            pop;
  logic [3:0]            head_valid;
  logic [3:0][1:0]       head_bank;
  logic [3:0][8:0]       head_addr;
  logic [3:0][1:0]       head_mask;
  logic [3:0][1:0][15:0] head_height;
  logic                  banks_taken;

  assign banks_taken = clear_issue || retire_issue;

  for (genvar head = 0; head < 4; head++) begin : g_head
    // band check
    logic [11:0] distance;
    logic        in_band;
    logic        arrive;
    logic        late;

    assign distance = cell_row[head] - band_base;
    assign in_band  = (distance[11:3] == 9'd0) && !(row_closed && distance[2:0] == 3'd0);
    assign arrive   = accept && cell_valid[head] && in_band;
    assign late     = accept && cell_valid[head] && !in_band;

    // pair register
    // It is counted in flight as one operation when its first cell arrives,
    // and a cell that joins it is not counted again, so the counts match the
    // bank writes. It moves on when a cell of another word arrives or the
    // FIFO is empty.
    logic             pair_valid;
    logic [7:0]       pair_word;
    logic [2:0]       pair_row;
    logic [1:0]       pair_mask;
    logic [1:0][15:0] pair_height;
    logic             half;
    logic             take;
    logic             open;
    logic             push;
    logic             load;
    logic [PW:0]      fill;

    assign half = cell_col[head][0];
    assign take = arrive && pair_valid && !pair_mask[half]
               && pair_word == cell_col[head][8:1] && pair_row == cell_row[head][2:0];
    assign open = arrive && !take;
    assign push = pair_valid && (open || (fill == '0 && !take));
    assign load = open || take;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        pair_valid <= 1'b0;
      end else if (open) begin
        pair_valid <= 1'b1;
      end else if (push) begin
        pair_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (open) begin
        pair_word <= cell_col[head][8:1];
        pair_row  <= cell_row[head][2:0];
        pair_mask <= half ? 2'b10 : 2'b01;
      end else if (take) begin
        pair_mask[half] <= 1'b1;
      end
      if (load && !half) begin
        pair_height[0] <= cell_height[head];
      end
      if (load && half) begin
        pair_height[1] <= cell_height[head];
      end
    end

    // FIFO
    logic [7:0]       fifo_word   [DEPTH];
    logic [2:0]       fifo_row    [DEPTH];
    logic [1:0]       fifo_mask   [DEPTH];
    logic [1:0][15:0] fifo_height [DEPTH];
    logic [PW-1:0]    write_ptr;
    logic [PW-1:0]    read_ptr;
    logic [PW:0]      held;
    logic [PW:0]      held_next;

    always_ff @(posedge clk) begin
      if (push) begin
        fifo_word[write_ptr]   <= pair_word;
        fifo_row[write_ptr]    <= pair_row;
        fifo_mask[write_ptr]   <= pair_mask;
        fifo_height[write_ptr] <= pair_height;
      end
    end

    assign head_valid[head]     = (fill != '0);
    assign head_bank[head]      = fifo_word[read_ptr][1:0];
    assign head_addr[head]      = {fifo_row[read_ptr], fifo_word[read_ptr][7:2]};
    assign head_mask[head]      = fifo_mask[read_ptr];
    assign head_height[head]    = fifo_height[read_ptr];
    assign held_next            = held + {{PW{1'b0}}, open} - {{PW{1'b0}}, pop[head]};

    // held counts the FIFO and the pair register together. The partition
    // may send two more cells after it samples cell_ready low, and each can
    // push the pair register, so we keep room for them.
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        write_ptr        <= '0;
        read_ptr         <= '0;
        fill             <= '0;
        held             <= '0;
        cell_ready[head] <= 1'b0;
      end else begin
        write_ptr        <= write_ptr + {{(PW-1){1'b0}}, push};
        read_ptr         <= read_ptr + {{(PW-1){1'b0}}, pop[head]};
        fill             <= fill + {{PW{1'b0}}, push} - {{PW{1'b0}}, pop[head]};
        held             <= held_next;
        cell_ready[head] <= accept_next && (held_next <= (PW+1)'(DEPTH - 2));
      end
    end

    // in-flight count and late events
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        count_valid[head] <= 1'b0;
        cell_late[head]   <= 1'b0;
      end else begin
        count_valid[head] <= open;
        cell_late[head]   <= late;
      end
    end

    always_ff @(posedge clk) begin
      count_row[head] <= cell_row[head][2:0];
    end

`ifndef SYNTHESIS
    bit reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || fill != (PW+1)'(DEPTH));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) held == fill + (PW+1)'(pair_valid));
`endif
  end

  // round-robin grant per bank
  logic [3:0][3:0] grant;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0] request;
    logic [1:0] last_grant;
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] third;
    logic [1:0] fourth;
    logic [1:0] winner;

    for (genvar head = 0; head < 4; head++) begin : g_request
      assign request[head] = head_valid[head] && (head_bank[head] == 2'(bank)) && !banks_taken;
    end

    assign first  = last_grant + 2'd1;
    assign second = last_grant + 2'd2;
    assign third  = last_grant + 2'd3;
    assign fourth = last_grant;

    always_comb begin
      grant[bank] = '0;
      if (request[first]) begin
        grant[bank][first] = 1'b1;
      end else if (request[second]) begin
        grant[bank][second] = 1'b1;
      end else if (request[third]) begin
        grant[bank][third] = 1'b1;
      end else if (request[fourth]) begin
        grant[bank][fourth] = 1'b1;
      end
    end

    assign winner = {grant[bank][3] || grant[bank][2], grant[bank][3] || grant[bank][1]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_grant <= '0;
      end else if (grant[bank] != 4'd0) begin
        last_grant <= winner;
      end
    end

    // bank operation
    always_comb begin
      bank_cell[bank]   = 1'b0;
      bank_retire[bank] = 1'b0;
      bank_clear[bank]  = 1'b0;
      bank_addr[bank]   = '0;
      bank_mask[bank]   = '0;
      bank_height[bank] = '0;
      if (clear_issue) begin
        bank_clear[bank] = 1'b1;
        bank_addr[bank]  = clear_addr;
      end else if (retire_issue) begin
        bank_retire[bank] = 1'b1;
        bank_addr[bank]   = retire_addr;
      end else if (grant[bank] != 4'd0) begin
        bank_cell[bank]   = 1'b1;
        bank_addr[bank]   = head_addr[winner];
        bank_mask[bank]   = head_mask[winner];
        bank_height[bank] = head_height[winner];
      end
    end
  end

  for (genvar head = 0; head < 4; head++) begin : g_pop
    assign pop[head] = grant[0][head] || grant[1][head] || grant[2][head] || grant[3][head];
  end

endmodule
