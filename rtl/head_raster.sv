// Partition of one head: profile input, setup, mask, triangle buffer,
// traversal, interpolation and cell output.
module head_raster #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // profile stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_header,

  // line buffer, port 0 of the SRAM at the top
  output logic        lb_csb,
  output logic        lb_web,
  output logic [8:0]  lb_addr,
  output logic [31:0] lb_wdata,
  input  logic [31:0] lb_rdata,

  // cell stream
  output logic        cell_valid,
  input  logic        cell_ready,
  output logic [8:0]  cell_col,
  output logic [11:0] cell_row,
  output logic [15:0] cell_height,

  // band
  input  logic [11:0] band_base,
  input  logic        band_valid,
  output logic [11:0] low_row,
  output logic        low_row_valid,
  output logic        idle,

  // control
  input  logic        cfg_enable,
  input  logic        cfg_discard,
  input  logic [15:0] cfg_step_limit,
  output logic        evt_profile,
  output logic        evt_strip_break,
  output logic        evt_tri_dropped,
  output logic        evt_cell_late,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int QUEUE = 2 * LANES + 2;

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

  // control pins
  logic        reset_n_q;
  logic        enable_q;
  logic        discard_q;
  logic [15:0] step_limit_q;

  always_ff @(posedge clk) begin
    reset_n_q    <= rst_n;
    step_limit_q <= cfg_step_limit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      enable_q  <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      enable_q  <= cfg_enable;
      discard_q <= cfg_discard;
    end
  end

  // profile input
  logic        advance;
  logic        tri_valid;
  logic        tri_marker;
  logic [12:0] tri_x0;
  logic [12:0] tri_x1;
  logic [12:0] tri_x2;
  logic [6:0]  tri_y0;
  logic [6:0]  tri_y1;
  logic [6:0]  tri_y2;
  logic [15:0] tri_h0;
  logic [15:0] tri_h1;
  logic [15:0] tri_h2;
  logic        tri_vertices_valid;
  logic [11:0] tri_row;
  logic        low_row_set;
  logic [11:0] low_row_start;
  logic        input_busy;

  profile_in u_profile_in (
    .clk                (clk),
    .rst_n              (reset_n_q),
    .enable             (enable_q),
    .discard            (discard_q),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_header          (in_header),
    .lb_csb             (lb_csb),
    .lb_web             (lb_web),
    .lb_addr            (lb_addr),
    .lb_wdata           (lb_wdata),
    .lb_rdata           (lb_rdata),
    .advance            (advance),
    .tri_valid          (tri_valid),
    .tri_marker         (tri_marker),
    .tri_x0             (tri_x0),
    .tri_x1             (tri_x1),
    .tri_x2             (tri_x2),
    .tri_y0             (tri_y0),
    .tri_y1             (tri_y1),
    .tri_y2             (tri_y2),
    .tri_h0             (tri_h0),
    .tri_h1             (tri_h1),
    .tri_h2             (tri_h2),
    .tri_vertices_valid (tri_vertices_valid),
    .tri_row            (tri_row),
    .low_row_valid      (low_row_valid),
    .low_row_set        (low_row_set),
    .low_row_start      (low_row_start),
    .evt_profile        (evt_profile),
    .evt_strip_break    (evt_strip_break),
    .busy               (input_busy)
  );

  // setup
  logic               setup_valid;
  logic               setup_marker;
  logic               setup_masked;
  logic               setup_empty;
  logic [11:0]        setup_row;
  logic [8:0]         setup_col_lo;
  logic [8:0]         setup_col_hi;
  logic               setup_row_lo;
  logic [2:0]         setup_row_hi;
  logic               setup_first;
  logic signed [7:0]  setup_span;
  logic signed [13:0] setup_dx1;
  logic signed [13:0] setup_dx2;
  logic signed [14:0] setup_ux;
  logic [3:0]         setup_uy;
  logic [18:0]        setup_area;
  logic [15:0]        setup_h0;
  logic signed [23:0] setup_grad_x;
  logic signed [23:0] setup_grad_y;
  logic               setup_pipe_busy;

  tri_setup u_tri_setup (
    .clk               (clk),
    .rst_n             (reset_n_q),
    .discard           (discard_q),
    .scan_en           (scan_en),
    .advance           (advance),
    .step_limit        (step_limit_q),
    .in_valid          (tri_valid),
    .in_marker         (tri_marker),
    .in_x0             (tri_x0),
    .in_x1             (tri_x1),
    .in_x2             (tri_x2),
    .in_y0             (tri_y0),
    .in_y1             (tri_y1),
    .in_y2             (tri_y2),
    .in_h0             (tri_h0),
    .in_h1             (tri_h1),
    .in_h2             (tri_h2),
    .in_vertices_valid (tri_vertices_valid),
    .in_row            (tri_row),
    .out_valid         (setup_valid),
    .out_marker        (setup_marker),
    .out_masked        (setup_masked),
    .out_empty         (setup_empty),
    .out_row           (setup_row),
    .out_col_lo        (setup_col_lo),
    .out_col_hi        (setup_col_hi),
    .out_row_lo        (setup_row_lo),
    .out_row_hi        (setup_row_hi),
    .out_first         (setup_first),
    .out_span          (setup_span),
    .out_dx1           (setup_dx1),
    .out_dx2           (setup_dx2),
    .out_ux            (setup_ux),
    .out_uy            (setup_uy),
    .out_area          (setup_area),
    .out_h0            (setup_h0),
    .out_grad_x        (setup_grad_x),
    .out_grad_y        (setup_grad_y),
    .busy              (setup_pipe_busy)
  );

  // mask
  logic push;

  occlusion_mask u_occlusion_mask (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .discard         (discard_q),
    .advance         (advance),
    .in_valid        (setup_valid),
    .in_marker       (setup_marker),
    .in_masked       (setup_masked),
    .in_empty        (setup_empty),
    .push            (push),
    .evt_tri_dropped (evt_tri_dropped)
  );

  // triangle buffer
  localparam int TRI_W = 174;

  logic [TRI_W-1:0] push_data;
  logic [TRI_W-1:0] head_data;
  logic             fifo_not_empty;
  logic             fifo_full;
  logic             fifo_pop;

  assign push_data = {setup_marker, setup_row, setup_col_lo, setup_col_hi, setup_row_lo, setup_row_hi,
                      setup_first, setup_span, setup_dx1, setup_dx2, setup_ux, setup_uy,
                      setup_area, setup_h0, setup_grad_x, setup_grad_y};

  // the setup pipe stalls only while the buffer is full
  assign advance = !fifo_full;

  tri_fifo #(
    .WIDTH (TRI_W)
  ) u_tri_fifo (
    .clk       (clk),
    .rst_n     (reset_n_q),
    .discard   (discard_q),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .pop       (fifo_pop),
    .head_data (head_data),
    .not_empty (fifo_not_empty),
    .full      (fifo_full)
  );

  logic               head_marker;
  logic [11:0]        head_row;
  logic [8:0]         head_col_lo;
  logic [8:0]         head_col_hi;
  logic               head_row_lo;
  logic [2:0]         head_row_hi;
  logic               head_first;
  logic signed [7:0]  head_span;
  logic signed [13:0] head_dx1;
  logic signed [13:0] head_dx2;
  logic signed [14:0] head_ux;
  logic [3:0]         head_uy;
  logic [18:0]        head_area;
  logic [15:0]        head_h0;
  logic signed [23:0] head_grad_x;
  logic signed [23:0] head_grad_y;

  assign {head_marker, head_row, head_col_lo, head_col_hi, head_row_lo, head_row_hi,
          head_first, head_span, head_dx1, head_dx2, head_ux, head_uy,
          head_area, head_h0, head_grad_x, head_grad_y} = head_data;

  // traversal
  logic               queue_pop;
  logic               lane_valid;
  logic               lane_marker;
  logic [11:0]        lane_marker_row;
  logic [LANES-1:0]   lane_cover;
  logic [8:0]         lane_col [LANES];
  logic [11:0]        lane_row [LANES];
  logic signed [39:0] lane_value [LANES];
  logic               traverse_busy;

  cell_traverse #(
    .LANES (LANES),
    .QUEUE (QUEUE)
  ) u_cell_traverse (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .discard        (discard_q),
    .in_valid       (fifo_not_empty),
    .in_pop         (fifo_pop),
    .in_marker      (head_marker),
    .in_row         (head_row),
    .in_col_lo      (head_col_lo),
    .in_col_hi      (head_col_hi),
    .in_row_lo      (head_row_lo),
    .in_row_hi      (head_row_hi),
    .in_first       (head_first),
    .in_span        (head_span),
    .in_dx1         (head_dx1),
    .in_dx2         (head_dx2),
    .in_ux          (head_ux),
    .in_uy          (head_uy),
    .in_area        (head_area),
    .in_h0          (head_h0),
    .in_grad_x      (head_grad_x),
    .in_grad_y      (head_grad_y),
    .queue_pop      (queue_pop),
    .out_valid      (lane_valid),
    .out_marker     (lane_marker),
    .out_marker_row (lane_marker_row),
    .out_cover      (lane_cover),
    .out_col        (lane_col),
    .out_row        (lane_row),
    .out_value      (lane_value),
    .busy           (traverse_busy)
  );

  // interpolation
  logic               height_valid;
  logic               height_marker;
  logic [11:0]        height_marker_row;
  logic [LANES-1:0]   height_cover;
  logic [8:0]         height_col [LANES];
  logic [11:0]        height_row [LANES];
  logic [15:0]        height_value [LANES];

  height_interp #(
    .LANES (LANES)
  ) u_height_interp (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .discard        (discard_q),
    .in_valid       (lane_valid),
    .in_marker      (lane_marker),
    .in_marker_row  (lane_marker_row),
    .in_cover       (lane_cover),
    .in_col         (lane_col),
    .in_row         (lane_row),
    .in_value       (lane_value),
    .out_valid      (height_valid),
    .out_marker     (height_marker),
    .out_marker_row (height_marker_row),
    .out_cover      (height_cover),
    .out_col        (height_col),
    .out_row        (height_row),
    .out_height     (height_value)
  );

  // output
  logic output_busy;

  cell_out #(
    .LANES (LANES),
    .QUEUE (QUEUE)
  ) u_cell_out (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .discard       (discard_q),
    .enable        (enable_q),
    .idle          (idle),
    .in_valid      (height_valid),
    .in_marker     (height_marker),
    .in_marker_row (height_marker_row),
    .in_cover      (height_cover),
    .in_col        (height_col),
    .in_row        (height_row),
    .in_height     (height_value),
    .queue_pop     (queue_pop),
    .low_row_set   (low_row_set),
    .low_row_start (low_row_start),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .cell_col      (cell_col),
    .cell_row      (cell_row),
    .cell_height   (cell_height),
    .band_base     (band_base),
    .band_valid    (band_valid),
    .low_row       (low_row),
    .low_row_valid (low_row_valid),
    .evt_cell_late (evt_cell_late),
    .busy          (output_busy)
  );

  // idle
  logic setup_busy;

  assign setup_busy = setup_pipe_busy | fifo_not_empty;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      idle <= 1'b0;
    end else begin
      idle <= !(input_busy | setup_busy | traverse_busy | height_valid | output_busy);
    end
  end

endmodule
