// Read-compare-write merge of one grid bank
//
// Every operation reads its word on port 1, merges its heights into the
// halves that its mask names and writes the word back on port 0, one
// operation per cycle. The macro samples port 0 at a rising edge and writes
// at the following falling edge, where port 1 also reads, so the three writes
// issued before an operation are not yet safe to read from the array. We keep
// those three writes and forward the youngest one with the same address in
// place of the read data.
module grid_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  // operation from the crossbar
  input  logic             op_cell,
  input  logic             op_retire,
  input  logic             op_clear,
  input  logic [8:0]       op_addr,
  input  logic [1:0]       op_mask,
  input  logic [1:0][15:0] op_height,

  // bank port 1
  output logic             read_csb,
  output logic [8:0]       read_addr,
  input  logic [31:0]      read_data,

  // bank port 0
  output logic             write_csb,
  output logic             write_web,
  output logic [3:0]       write_mask,
  output logic [8:0]       write_addr,
  output logic [31:0]      write_data,

  // to retirement
  output logic             cell_written,
  output logic [2:0]       cell_written_row,
  output logic             retire_valid,
  output logic [31:0]      retire_word
);

  // issue stage, drives port 1
  logic             issue_cell;
  logic             issue_retire;
  logic             issue_clear;
  logic             issue_read_n;
  logic [8:0]       issue_addr;
  logic [1:0]       issue_mask;
  logic [1:0][15:0] issue_height;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      issue_cell   <= 1'b0;
      issue_retire <= 1'b0;
      issue_clear  <= 1'b0;
      issue_read_n <= 1'b1;
    end else begin
      issue_cell   <= op_cell;
      issue_retire <= op_retire;
      issue_clear  <= op_clear;
      issue_read_n <= !(op_cell || op_retire);
    end
  end

  always_ff @(posedge clk) begin
    issue_addr   <= op_addr;
    issue_mask   <= op_mask;
    issue_height <= op_height;
  end

  assign read_csb  = issue_read_n;
  assign read_addr = issue_addr;

  // access stage, the macro reads at the falling edge
  logic             access_cell;
  logic             access_retire;
  logic             access_clear;
  logic [8:0]       access_addr;
  logic [1:0]       access_mask;
  logic [1:0][15:0] access_height;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      access_cell   <= 1'b0;
      access_retire <= 1'b0;
      access_clear  <= 1'b0;
    end else begin
      access_cell   <= issue_cell;
      access_retire <= issue_retire;
      access_clear  <= issue_clear;
    end
  end

  always_ff @(posedge clk) begin
    access_addr   <= issue_addr;
    access_mask   <= issue_mask;
    access_height <= issue_height;
  end

  // merge stage
  logic             merge_cell;
  logic             merge_retire;
  logic             merge_clear;
  logic [8:0]       merge_addr;
  logic [1:0]       merge_mask;
  logic [1:0][15:0] merge_height;
  logic [31:0]      read_word;

  // write register and the two writes before it
  logic        write_valid;
  logic        write_cell;
  logic [8:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        older1_valid;
  logic [8:0]  older1_addr;
  logic [31:0] older1_data;
  logic [31:0] older2_data;

  // forwarding selects, found one stage early
  logic        forward_write;
  logic        forward_older1;
  logic        forward_older2;
  logic        merge_valid;

  assign merge_valid = merge_cell || merge_retire || merge_clear;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      forward_write  <= 1'b0;
      forward_older1 <= 1'b0;
      forward_older2 <= 1'b0;
    end else begin
      forward_write  <= merge_valid && (merge_addr == access_addr);
      forward_older1 <= write_valid && (write_addr_q == access_addr);
      forward_older2 <= older1_valid && (older1_addr == access_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      merge_cell   <= 1'b0;
      merge_retire <= 1'b0;
      merge_clear  <= 1'b0;
    end else begin
      merge_cell   <= access_cell;
      merge_retire <= access_retire;
      merge_clear  <= access_clear;
    end
  end

  always_ff @(posedge clk) begin
    merge_addr   <= access_addr;
    merge_mask   <= access_mask;
    merge_height <= access_height;
  end

  // read register beside the macro, nothing else may load dout1
  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // latest value of the word
  logic [31:0] latest_word;

  always_comb begin
    if (forward_write) begin
      latest_word = write_data_q;
    end else if (forward_older1) begin
      latest_word = older1_data;
    end else if (forward_older2) begin
      latest_word = older2_data;
    end else begin
      latest_word = read_word;
    end
  end

  // keep the higher height of each half
  logic [31:0] merged_word;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [15:0] old_height;
    logic        higher;

    assign old_height = latest_word[16 * half +: 16];
    assign higher     = merge_mask[half] && (merge_height[half] > old_height);
    assign merged_word[16 * half +: 16] = higher ? merge_height[half] : old_height;
  end

  // write register, drives port 0
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_valid  <= 1'b0;
      write_cell   <= 1'b0;
      older1_valid <= 1'b0;
    end else begin
      write_valid  <= merge_valid;
      write_cell   <= merge_cell;
      older1_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= merge_addr;
    write_data_q <= merge_cell ? merged_word : 32'd0;
    older1_addr  <= write_addr_q;
    older1_data  <= write_data_q;
    older2_data  <= older1_data;
  end

  assign write_csb  = !write_valid;
  assign write_web  = 1'b0;
  assign write_mask = 4'hF;
  assign write_addr = write_addr_q;
  assign write_data = write_data_q;

  assign cell_written     = write_cell;
  assign cell_written_row = write_addr_q[8:6];

  // retired word, taken before its zero write
  logic        retire_valid_q;
  logic [31:0] retire_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= merge_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_retire) begin
      retire_word_q <= latest_word;
    end
  end

  assign retire_valid = retire_valid_q;
  assign retire_word  = retire_word_q;

  // Shadow check of the forwarding. The word that an operation merges with
  // must be the last one written to its address, taken here from the port 0
  // history rather than from the forwarding registers. A simulation that
  // starts from random register contents has no history until the first
  // reset cycle, so the check waits for one.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  forward_check: assert property (@(posedge clk)
    !reset_seen || !rst_n || !(merge_cell || merge_retire) ||
    latest_word == ((write_valid && write_addr_q == merge_addr) ? write_data_q :
                    ($past(write_valid, 1) && $past(write_addr_q, 1) == merge_addr) ? $past(write_data_q, 1) :
                    ($past(write_valid, 2) && $past(write_addr_q, 2) == merge_addr) ? $past(write_data_q, 2) :
                    read_word));
`endif

  // same word at distances 1 to 3
  distance1_cover: cover property (@(posedge clk) rst_n && merge_cell && forward_write);
  distance2_cover: cover property (@(posedge clk) rst_n && merge_cell && forward_older1 && !forward_write);
  distance3_cover: cover property (@(posedge clk) rst_n && merge_cell && forward_older2 && !forward_older1 && !forward_write);

endmodule
