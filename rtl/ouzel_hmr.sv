// Ouzel-HMR top level
//
// Four partitions turn the head streams into cells, and the top merges the
// cells into an 8-row band of the height map held in four grid banks. Each
// bank has its own read-compare-write pipeline, and row_retire sends every
// finished row out as 128 beats of four cells before it zeroes the row.
module ouzel_hmr (
  // PLL reference and forwarded core clock
  input  logic        ref_clk,
  output logic        core_clk_out,

  // reset and test
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  // head streams
  input  logic        head0_valid,
  output logic        head0_ready,
  input  logic [31:0] head0_data,
  input  logic        head0_header,
  input  logic        head1_valid,
  output logic        head1_ready,
  input  logic [31:0] head1_data,
  input  logic        head1_header,
  input  logic        head2_valid,
  output logic        head2_ready,
  input  logic [31:0] head2_data,
  input  logic        head2_header,
  input  logic        head3_valid,
  output logic        head3_ready,
  input  logic [31:0] head3_data,
  input  logic        head3_header,

  // row output
  output logic        row_valid,
  input  logic        row_ready,
  output logic [63:0] row_data,
  output logic [11:0] row_number,
  output logic        row_last,

  // APB
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // PLL and resets
  logic core_clk;
  logic pll_lock;
  logic core_arst_n;
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_in_reset_core;
  logic core_in_reset_apb;
  logic pll_locked_apb;

  ouzel_pll u_pll (
    .ref_clk (ref_clk),
    .bypass  (test_mode),
    .pd      (1'b0),
    .clk_out (core_clk),
    .lock    (pll_lock)
  );

  assign core_clk_out = core_clk;

  clock_reset u_clock_reset (
    .ref_clk           (ref_clk),
    .core_clk          (core_clk),
    .apb_clk           (apb_pclk),
    .rst_n             (rst_n),
    .apb_presetn       (apb_presetn),
    .pll_lock          (pll_lock),
    .test_mode         (test_mode),
    .core_arst_n       (core_arst_n),
    .core_rst_n        (core_rst_n),
    .apb_in_reset_core (apb_in_reset_core),
    .apb_rst_n         (apb_rst_n),
    .core_in_reset_apb (core_in_reset_apb),
    .pll_locked_apb    (pll_locked_apb)
  );

  // the chains are stitched after synthesis
  logic                  unused_apb_scan_in;
  logic [3:0][1:0]       unused_partition_scan_out;

  assign scan_out           = 9'd0;
  assign unused_apb_scan_in = scan_in[8];

  // configuration and band
  logic [3:0]  head_enable;
  logic [11:0] start_row;
  logic        start_row_write;
  logic [15:0] step_limit;
  logic        flush_start;
  logic [11:0] band_base;
  logic        band_valid;
  logic        band_valid_next;
  logic        discard;
  logic        row_closed;
  logic [3:0]  partition_enable;

  assign partition_enable = head_enable & {4{band_valid}};

  // partition outputs
  logic [3:0]        lb_csb;
  logic [3:0]        lb_web;
  logic [3:0][8:0]   lb_addr;
  logic [3:0][31:0]  lb_wdata;
  logic [3:0][31:0]  lb_dout;
  logic [3:0][31:0]  lb_rdata;
  logic [3:0][31:0]  unused_lb_dout1;
  logic [3:0]        cell_valid;
  logic [3:0]        cell_ready;
  logic [3:0][8:0]   cell_col;
  logic [3:0][11:0]  cell_row;
  logic [3:0][15:0]  cell_height;
  logic [3:0][11:0]  low_row;
  logic [3:0]        low_row_valid;
  logic [3:0]        head_idle;
  logic [3:0]        evt_profile;
  logic [3:0]        evt_strip_break;
  logic [3:0]        evt_tri_dropped;
  logic [3:0]        evt_cell_late;
  logic [3:0]        head_ready;
  logic [3:0]        head_valid;
  logic [3:0][31:0]  head_data;
  logic [3:0]        head_header;

  assign head_valid  = {head3_valid, head2_valid, head1_valid, head0_valid};
  assign head_data   = {head3_data, head2_data, head1_data, head0_data};
  assign head_header = {head3_header, head2_header, head1_header, head0_header};
  // The partitions and the row output see the reset a register later, so
  // we gate their handshakes with the reset itself to accept no transfer
  // from the moment it is asserted.
  logic row_valid_q;

  assign head0_ready = head_ready[0] && core_arst_n;
  assign head1_ready = head_ready[1] && core_arst_n;
  assign head2_ready = head_ready[2] && core_arst_n;
  assign head3_ready = head_ready[3] && core_arst_n;
  assign row_valid   = row_valid_q && core_arst_n;

  // line buffer read registers, placed beside each macro
  always_ff @(posedge core_clk) begin
    lb_rdata <= lb_dout;
  end

  // head 0
  head_raster u_head0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .in_valid        (head_valid[0]),
    .in_ready        (head_ready[0]),
    .in_data         (head_data[0]),
    .in_header       (head_header[0]),
    .lb_csb          (lb_csb[0]),
    .lb_web          (lb_web[0]),
    .lb_addr         (lb_addr[0]),
    .lb_wdata        (lb_wdata[0]),
    .lb_rdata        (lb_rdata[0]),
    .cell_valid      (cell_valid[0]),
    .cell_ready      (cell_ready[0]),
    .cell_col        (cell_col[0]),
    .cell_row        (cell_row[0]),
    .cell_height     (cell_height[0]),
    .band_base       (band_base),
    .band_valid      (band_valid),
    .low_row         (low_row[0]),
    .low_row_valid   (low_row_valid[0]),
    .idle            (head_idle[0]),
    .cfg_enable      (partition_enable[0]),
    .cfg_discard     (discard),
    .cfg_step_limit  (step_limit),
    .evt_profile     (evt_profile[0]),
    .evt_strip_break (evt_strip_break[0]),
    .evt_tri_dropped (evt_tri_dropped[0]),
    .evt_cell_late   (evt_cell_late[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (unused_partition_scan_out[0])
  );

  sram_512x32 u_line0 (
    .clk    (core_clk),
    .csb0   (lb_csb[0]),
    .web0   (lb_web[0]),
    .wmask0 (4'hF),
    .addr0  (lb_addr[0]),
    .din0   (lb_wdata[0]),
    .dout0  (lb_dout[0]),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_lb_dout1[0])
  );

  // head 1
  head_raster u_head1 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .in_valid        (head_valid[1]),
    .in_ready        (head_ready[1]),
    .in_data         (head_data[1]),
    .in_header       (head_header[1]),
    .lb_csb          (lb_csb[1]),
    .lb_web          (lb_web[1]),
    .lb_addr         (lb_addr[1]),
    .lb_wdata        (lb_wdata[1]),
    .lb_rdata        (lb_rdata[1]),
    .cell_valid      (cell_valid[1]),
    .cell_ready      (cell_ready[1]),
    .cell_col        (cell_col[1]),
    .cell_row        (cell_row[1]),
    .cell_height     (cell_height[1]),
    .band_base       (band_base),
    .band_valid      (band_valid),
    .low_row         (low_row[1]),
    .low_row_valid   (low_row_valid[1]),
    .idle            (head_idle[1]),
    .cfg_enable      (partition_enable[1]),
    .cfg_discard     (discard),
    .cfg_step_limit  (step_limit),
    .evt_profile     (evt_profile[1]),
    .evt_strip_break (evt_strip_break[1]),
    .evt_tri_dropped (evt_tri_dropped[1]),
    .evt_cell_late   (evt_cell_late[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (unused_partition_scan_out[1])
  );

  sram_512x32 u_line1 (
    .clk    (core_clk),
    .csb0   (lb_csb[1]),
    .web0   (lb_web[1]),
    .wmask0 (4'hF),
    .addr0  (lb_addr[1]),
    .din0   (lb_wdata[1]),
    .dout0  (lb_dout[1]),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_lb_dout1[1])
  );

  // head 2
  head_raster u_head2 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .in_valid        (head_valid[2]),
    .in_ready        (head_ready[2]),
    .in_data         (head_data[2]),
    .in_header       (head_header[2]),
    .lb_csb          (lb_csb[2]),
    .lb_web          (lb_web[2]),
    .lb_addr         (lb_addr[2]),
    .lb_wdata        (lb_wdata[2]),
    .lb_rdata        (lb_rdata[2]),
    .cell_valid      (cell_valid[2]),
    .cell_ready      (cell_ready[2]),
    .cell_col        (cell_col[2]),
    .cell_row        (cell_row[2]),
    .cell_height     (cell_height[2]),
    .band_base       (band_base),
    .band_valid      (band_valid),
    .low_row         (low_row[2]),
    .low_row_valid   (low_row_valid[2]),
    .idle            (head_idle[2]),
    .cfg_enable      (partition_enable[2]),
    .cfg_discard     (discard),
    .cfg_step_limit  (step_limit),
    .evt_profile     (evt_profile[2]),
    .evt_strip_break (evt_strip_break[2]),
    .evt_tri_dropped (evt_tri_dropped[2]),
    .evt_cell_late   (evt_cell_late[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (unused_partition_scan_out[2])
  );

  sram_512x32 u_line2 (
    .clk    (core_clk),
    .csb0   (lb_csb[2]),
    .web0   (lb_web[2]),
    .wmask0 (4'hF),
    .addr0  (lb_addr[2]),
    .din0   (lb_wdata[2]),
    .dout0  (lb_dout[2]),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_lb_dout1[2])
  );

  // head 3
  head_raster u_head3 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .in_valid        (head_valid[3]),
    .in_ready        (head_ready[3]),
    .in_data         (head_data[3]),
    .in_header       (head_header[3]),
    .lb_csb          (lb_csb[3]),
    .lb_web          (lb_web[3]),
    .lb_addr         (lb_addr[3]),
    .lb_wdata        (lb_wdata[3]),
    .lb_rdata        (lb_rdata[3]),
    .cell_valid      (cell_valid[3]),
    .cell_ready      (cell_ready[3]),
    .cell_col        (cell_col[3]),
    .cell_row        (cell_row[3]),
    .cell_height     (cell_height[3]),
    .band_base       (band_base),
    .band_valid      (band_valid),
    .low_row         (low_row[3]),
    .low_row_valid   (low_row_valid[3]),
    .idle            (head_idle[3]),
    .cfg_enable      (partition_enable[3]),
    .cfg_discard     (discard),
    .cfg_step_limit  (step_limit),
    .evt_profile     (evt_profile[3]),
    .evt_strip_break (evt_strip_break[3]),
    .evt_tri_dropped (evt_tri_dropped[3]),
    .evt_cell_late   (evt_cell_late[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (unused_partition_scan_out[3])
  );

  sram_512x32 u_line3 (
    .clk    (core_clk),
    .csb0   (lb_csb[3]),
    .web0   (lb_web[3]),
    .wmask0 (4'hF),
    .addr0  (lb_addr[3]),
    .din0   (lb_wdata[3]),
    .dout0  (lb_dout[3]),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_lb_dout1[3])
  );

  // crossbar
  logic [3:0]            count_valid;
  logic [3:0][2:0]       count_row;
  logic [3:0]            top_cell_late;
  logic                  clear_issue;
  logic [8:0]            clear_addr;
  logic                  retire_issue;
  logic [8:0]            retire_addr;
  logic [3:0]            bank_cell;
  logic [3:0]            bank_retire;
  logic [3:0]            bank_clear;
  logic [3:0][8:0]       bank_addr;
  logic [3:0][1:0]       bank_mask;
  logic [3:0][1:0][15:0] bank_height;

  cell_xbar u_xbar (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .flush        (discard),
    .accept       (band_valid),
    .accept_next  (band_valid_next),
    .band_base    (band_base),
    .row_closed   (row_closed),
    .cell_valid   (cell_valid),
    .cell_ready   (cell_ready),
    .cell_col     (cell_col),
    .cell_row     (cell_row),
    .cell_height  (cell_height),
    .count_valid  (count_valid),
    .count_row    (count_row),
    .cell_late    (top_cell_late),
    .clear_issue  (clear_issue),
    .clear_addr   (clear_addr),
    .retire_issue (retire_issue),
    .retire_addr  (retire_addr),
    .bank_cell    (bank_cell),
    .bank_retire  (bank_retire),
    .bank_clear   (bank_clear),
    .bank_addr    (bank_addr),
    .bank_mask    (bank_mask),
    .bank_height  (bank_height)
  );

  // grid banks
  logic [3:0]        read_csb;
  logic [3:0][8:0]   read_addr;
  logic [3:0][31:0]  read_data;
  logic [3:0]        write_csb;
  logic [3:0]        write_web;
  logic [3:0][3:0]   write_mask;
  logic [3:0][8:0]   write_addr;
  logic [3:0][31:0]  write_data;
  logic [3:0][31:0]  unused_bank_dout0;
  logic [3:0]        cell_written;
  logic [3:0][2:0]   cell_written_row;
  logic [3:0]        retire_valid;
  logic [3:0][31:0]  retire_word;

  grid_merge u_merge0 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .flush            (discard),
    .op_cell          (bank_cell[0]),
    .op_retire        (bank_retire[0]),
    .op_clear         (bank_clear[0]),
    .op_addr          (bank_addr[0]),
    .op_mask          (bank_mask[0]),
    .op_height        (bank_height[0]),
    .read_csb         (read_csb[0]),
    .read_addr        (read_addr[0]),
    .read_data        (read_data[0]),
    .write_csb        (write_csb[0]),
    .write_web        (write_web[0]),
    .write_mask       (write_mask[0]),
    .write_addr       (write_addr[0]),
    .write_data       (write_data[0]),
    .cell_written     (cell_written[0]),
    .cell_written_row (cell_written_row[0]),
    .retire_valid     (retire_valid[0]),
    .retire_word      (retire_word[0])
  );

  sram_512x32 u_bank0 (
    .clk    (core_clk),
    .csb0   (write_csb[0]),
    .web0   (write_web[0]),
    .wmask0 (write_mask[0]),
    .addr0  (write_addr[0]),
    .din0   (write_data[0]),
    .dout0  (unused_bank_dout0[0]),
    .csb1   (read_csb[0]),
    .addr1  (read_addr[0]),
    .dout1  (read_data[0])
  );

  grid_merge u_merge1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .flush            (discard),
    .op_cell          (bank_cell[1]),
    .op_retire        (bank_retire[1]),
    .op_clear         (bank_clear[1]),
    .op_addr          (bank_addr[1]),
    .op_mask          (bank_mask[1]),
    .op_height        (bank_height[1]),
    .read_csb         (read_csb[1]),
    .read_addr        (read_addr[1]),
    .read_data        (read_data[1]),
    .write_csb        (write_csb[1]),
    .write_web        (write_web[1]),
    .write_mask       (write_mask[1]),
    .write_addr       (write_addr[1]),
    .write_data       (write_data[1]),
    .cell_written     (cell_written[1]),
    .cell_written_row (cell_written_row[1]),
    .retire_valid     (retire_valid[1]),
    .retire_word      (retire_word[1])
  );

  sram_512x32 u_bank1 (
    .clk    (core_clk),
    .csb0   (write_csb[1]),
    .web0   (write_web[1]),
    .wmask0 (write_mask[1]),
    .addr0  (write_addr[1]),
    .din0   (write_data[1]),
    .dout0  (unused_bank_dout0[1]),
    .csb1   (read_csb[1]),
    .addr1  (read_addr[1]),
    .dout1  (read_data[1])
  );

  grid_merge u_merge2 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .flush            (discard),
    .op_cell          (bank_cell[2]),
    .op_retire        (bank_retire[2]),
    .op_clear         (bank_clear[2]),
    .op_addr          (bank_addr[2]),
    .op_mask          (bank_mask[2]),
    .op_height        (bank_height[2]),
    .read_csb         (read_csb[2]),
    .read_addr        (read_addr[2]),
    .read_data        (read_data[2]),
    .write_csb        (write_csb[2]),
    .write_web        (write_web[2]),
    .write_mask       (write_mask[2]),
    .write_addr       (write_addr[2]),
    .write_data       (write_data[2]),
    .cell_written     (cell_written[2]),
    .cell_written_row (cell_written_row[2]),
    .retire_valid     (retire_valid[2]),
    .retire_word      (retire_word[2])
  );

  sram_512x32 u_bank2 (
    .clk    (core_clk),
    .csb0   (write_csb[2]),
    .web0   (write_web[2]),
    .wmask0 (write_mask[2]),
    .addr0  (write_addr[2]),
    .din0   (write_data[2]),
    .dout0  (unused_bank_dout0[2]),
    .csb1   (read_csb[2]),
    .addr1  (read_addr[2]),
    .dout1  (read_data[2])
  );

  grid_merge u_merge3 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .flush            (discard),
    .op_cell          (bank_cell[3]),
    .op_retire        (bank_retire[3]),
    .op_clear         (bank_clear[3]),
    .op_addr          (bank_addr[3]),
    .op_mask          (bank_mask[3]),
    .op_height        (bank_height[3]),
    .read_csb         (read_csb[3]),
    .read_addr        (read_addr[3]),
    .read_data        (read_data[3]),
    .write_csb        (write_csb[3]),
    .write_web        (write_web[3]),
    .write_mask       (write_mask[3]),
    .write_addr       (write_addr[3]),
    .write_data       (write_data[3]),
    .cell_written     (cell_written[3]),
    .cell_written_row (cell_written_row[3]),
    .retire_valid     (retire_valid[3]),
    .retire_word      (retire_word[3])
  );

  sram_512x32 u_bank3 (
    .clk    (core_clk),
    .csb0   (write_csb[3]),
    .web0   (write_web[3]),
    .wmask0 (write_mask[3]),
    .addr0  (write_addr[3]),
    .din0   (write_data[3]),
    .dout0  (unused_bank_dout0[3]),
    .csb1   (read_csb[3]),
    .addr1  (read_addr[3]),
    .dout1  (read_data[3])
  );

  // band control and row output
  logic       clearing;
  logic       flush_busy;
  logic       flush_done;
  logic       core_idle;
  logic [3:0] status_head_idle;
  logic [3:0] status_low_row_valid;

  row_retire u_retire (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .head_enable          (head_enable),
    .start_row            (start_row),
    .start_row_write      (start_row_write),
    .flush_start          (flush_start),
    .head_low_row         (low_row),
    .head_low_row_valid   (low_row_valid),
    .head_idle            (head_idle),
    .band_base            (band_base),
    .band_valid           (band_valid),
    .band_valid_next      (band_valid_next),
    .discard              (discard),
    .row_closed           (row_closed),
    .count_valid          (count_valid),
    .count_row            (count_row),
    .clear_issue          (clear_issue),
    .clear_addr           (clear_addr),
    .retire_issue         (retire_issue),
    .retire_addr          (retire_addr),
    .cell_written         (cell_written),
    .cell_written_row     (cell_written_row),
    .retire_valid         (retire_valid),
    .retire_word          (retire_word),
    .clearing             (clearing),
    .flush_busy           (flush_busy),
    .flush_done           (flush_done),
    .idle                 (core_idle),
    .status_head_idle     (status_head_idle),
    .status_low_row_valid (status_low_row_valid),
    .row_valid            (row_valid_q),
    .row_ready            (row_ready),
    .row_data             (row_data),
    .row_number           (row_number),
    .row_last             (row_last)
  );

  // registers
  apb_regs u_regs (
    .apb_clk         (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .core_in_reset   (core_in_reset_apb),
    .pll_locked      (pll_locked_apb),
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .core_arst_n     (core_arst_n),
    .apb_in_reset    (apb_in_reset_core),
    .scan_en         (scan_en),
    .head_enable     (head_enable),
    .start_row       (start_row),
    .start_row_write (start_row_write),
    .step_limit      (step_limit),
    .flush_start     (flush_start),
    .clearing        (clearing),
    .flush_busy      (flush_busy),
    .flush_done      (flush_done),
    .idle            (core_idle),
    .head_idle       (status_head_idle),
    .low_row_valid   (status_low_row_valid),
    .band_base       (band_base),
    .evt_profile     (evt_profile),
    .evt_strip_break (evt_strip_break),
    .evt_tri_dropped (evt_tri_dropped),
    .evt_cell_late   (evt_cell_late),
    .top_cell_late   (top_cell_late)
  );

endmodule
