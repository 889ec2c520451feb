// Cell traversal over the box of one triangle at a time.
// LANES neighbouring centres of one box row are tested per cycle, so a box
// row of up to LANES columns takes one cycle. Three load stages turn the
// buffered deltas into edge values and the height at the box origin while
// the current triangle is walked, and the walk then only adds.
module cell_traverse #(
  parameter int LANES = 1,
  parameter int QUEUE = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               discard,

  // triangle buffer head
  input  logic               in_valid,
  output logic               in_pop,
  input  logic               in_marker,
  input  logic [11:0]        in_row,
  input  logic [8:0]         in_col_lo,
  input  logic [8:0]         in_col_hi,
  input  logic               in_row_lo,
  input  logic [2:0]         in_row_hi,
  input  logic               in_first,
  input  logic signed [7:0]  in_span,
  input  logic signed [13:0] in_dx1,
  input  logic signed [13:0] in_dx2,
  input  logic signed [14:0] in_ux,
  input  logic [3:0]         in_uy,
  input  logic [18:0]        in_area,
  input  logic [15:0]        in_h0,
  input  logic signed [23:0] in_grad_x,
  input  logic signed [23:0] in_grad_y,

  // cell queue credits
  input  logic               queue_pop,

  // tested lanes
  output logic               out_valid,
  output logic               out_marker,
  output logic [11:0]        out_marker_row,
  output logic [LANES-1:0]   out_cover,
  output logic [8:0]         out_col [LANES],
  output logic [11:0]        out_row [LANES],
  output logic signed [39:0] out_value [LANES],

  output logic               busy
);

  // small multiples 0..4 of a value
  function automatic logic signed [39:0] times(input logic [2:0] k,
                                               input logic signed [39:0] single,
                                               input logic signed [39:0] triple);
    case (k)
      3'd1:    return single;
      3'd2:    return single <<< 1;
      3'd3:    return triple;
      3'd4:    return single <<< 2;
      default: return '0;
    endcase
  endfunction

  // head register, which keeps the buffer read apart from the multipliers
  logic               l0_valid_q;
  logic               l0_marker_q;
  logic [11:0]        l0_row_q;
  logic [8:0]         l0_col_lo_q;
  logic [8:0]         l0_col_hi_q;
  logic               l0_row_lo_q;
  logic [2:0]         l0_row_hi_q;
  logic               l0_first_q;
  logic signed [7:0]  l0_span_q;
  logic signed [13:0] l0_dx1_q;
  logic signed [13:0] l0_dx2_q;
  logic signed [14:0] l0_ux_q;
  logic [3:0]         l0_uy_q;
  logic [18:0]        l0_area_q;
  logic [15:0]        l0_h0_q;
  logic signed [23:0] l0_grad_x_q;
  logic signed [23:0] l0_grad_y_q;

  logic               l0_move;
  logic               l0_free;
  logic               l1_move;
  logic               l1_free;

  assign in_pop    = in_valid & l0_free;
  assign l0_move   = l0_valid_q & l1_free;
  assign l0_free   = !l0_valid_q | l1_free;

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      l0_valid_q <= 1'b0;
    end else if (l0_free) begin
      l0_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      l0_marker_q  <= in_marker;
      l0_row_q     <= in_row;
      l0_col_lo_q  <= in_col_lo;
      l0_col_hi_q  <= in_col_hi;
      l0_row_lo_q  <= in_row_lo;
      l0_row_hi_q  <= in_row_hi;
      l0_first_q   <= in_first;
      l0_span_q    <= in_span;
      l0_dx1_q     <= in_dx1;
      l0_dx2_q     <= in_dx2;
      l0_ux_q      <= in_ux;
      l0_uy_q      <= in_uy;
      l0_area_q    <= in_area;
      l0_h0_q      <= in_h0;
      l0_grad_x_q  <= in_grad_x;
      l0_grad_y_q  <= in_grad_y;
    end
  end

  // load stage 1: origin products
  // All deltas arrive multiplied by the sign of det, so s * E at the origin is
  // a sum of these products and the edge steps need no further sign.
  logic               l1_valid_q;
  logic               l1_marker_q;
  logic [11:0]        l1_row_q;
  logic [8:0]         l1_col_lo_q;
  logic [8:0]         l1_col_hi_q;
  logic               l1_row_lo_q;
  logic [2:0]         l1_row_hi_q;
  logic               l1_first_q;
  logic signed [7:0]  l1_span_q;
  logic signed [13:0] l1_dx1_q;
  logic signed [13:0] l1_dx2_q;
  logic [18:0]        l1_area_q;
  logic [15:0]        l1_h0_q;
  logic signed [23:0] l1_grad_x_q;
  logic signed [23:0] l1_grad_y_q;
  logic signed [21:0] l1_span_ux_q;
  logic signed [17:0] l1_dx1_uy_q;
  logic signed [17:0] l1_dx2_uy_q;
  logic signed [38:0] l1_height_x_q;
  logic signed [27:0] l1_height_y_q;

  logic signed [4:0]  uy_signed;

  assign uy_signed = $signed({1'b0, l0_uy_q});

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      l1_valid_q <= 1'b0;
    end else if (l1_free) begin
      l1_valid_q <= l0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (l0_move) begin
      l1_marker_q   <= l0_marker_q;
      l1_row_q      <= l0_row_q;
      l1_col_lo_q   <= l0_col_lo_q;
      l1_col_hi_q   <= l0_col_hi_q;
      l1_row_lo_q   <= l0_row_lo_q;
      l1_row_hi_q   <= l0_row_hi_q;
      l1_first_q    <= l0_first_q;
      l1_span_q     <= l0_span_q;
      l1_dx1_q      <= l0_dx1_q;
      l1_dx2_q      <= l0_dx2_q;
      l1_area_q     <= l0_area_q;
      l1_h0_q       <= l0_h0_q;
      l1_grad_x_q   <= l0_grad_x_q;
      l1_grad_y_q   <= l0_grad_y_q;
      l1_span_ux_q  <= 22'(l0_span_q * l0_ux_q);
      l1_dx1_uy_q   <= 18'(l0_dx1_q * uy_signed);
      l1_dx2_uy_q   <= 18'(l0_dx2_q * uy_signed);
      l1_height_x_q <= 39'(l0_grad_x_q * l0_ux_q);
      l1_height_y_q <= 28'(l0_grad_y_q * uy_signed);
    end
  end

  // load stage 2: edge values and origin height, steps per column and row,
  // times 16, and the column triples
  logic               l2_valid_q;
  logic               l2_marker_q;
  logic [11:0]        l2_row_q;
  logic [8:0]         l2_col_lo_q;
  logic [8:0]         l2_col_hi_q;
  logic [2:0]         l2_row_lo_q;
  logic [2:0]         l2_row_hi_q;
  logic signed [23:0] l2_edge_q [3];
  logic signed [39:0] l2_origin_q;
  logic signed [23:0] l2_edge_col_q [3];
  logic signed [23:0] l2_edge_col3_q [3];
  logic signed [23:0] l2_edge_row_q [3];
  logic signed [39:0] l2_height_col_q;
  logic signed [39:0] l2_height_col3_q;
  logic signed [39:0] l2_height_row_q;

  logic       l2_move;
  logic       l2_free;

  // edges e0 = v1 -> v2, e1 = v2 -> v0, e2 = v0 -> v1; dy1 is 0 on the first
  // triangle of a pair and dy2 otherwise
  logic signed [7:0]  col_step [3];
  logic signed [13:0] row_step [3];
  logic signed [23:0] origin_edge [3];
  logic [2:0]         own;
  logic signed [23:0] edge_col [3];
  logic signed [23:0] edge_row [3];
  logic signed [39:0] height_col;
  logic signed [39:0] height_row;

  assign col_step[0] = l1_first_q ? -l1_span_q : 8'sd0;
  assign col_step[1] = l1_span_q;
  assign col_step[2] = l1_first_q ? 8'sd0 : -l1_span_q;
  assign row_step[0] = l1_dx2_q - l1_dx1_q;
  assign row_step[1] = -l1_dx2_q;
  assign row_step[2] = l1_dx1_q;

  assign origin_edge[1] = 24'(l1_span_ux_q) - 24'(l1_dx2_uy_q);
  assign origin_edge[2] = 24'(l1_dx1_uy_q) - (l1_first_q ? 24'sd0 : 24'(l1_span_ux_q));
  assign origin_edge[0] = $signed({5'd0, l1_area_q}) + 24'(l1_dx2_uy_q) - 24'(l1_dx1_uy_q)
                        - (l1_first_q ? 24'(l1_span_ux_q) : 24'sd0);

  // owned when s * (ya - yb) > 0, or ya = yb and s * (xb - xa) > 0
  for (genvar e = 0; e < 3; e++) begin : g_edge_steps
    assign own[e]      = (col_step[e] > 8'sd0) | ((col_step[e] == 8'sd0) & (row_step[e] > 14'sd0));
    assign edge_col[e] = 24'(col_step[e]) <<< 4;
    assign edge_row[e] = 24'(row_step[e]) <<< 4;
  end

  assign height_col = 40'(l1_grad_x_q) <<< 4;
  assign height_row = 40'(l1_grad_y_q) <<< 4;

  assign l1_move = l1_valid_q & l2_free;
  assign l1_free = !l1_valid_q | l2_free;

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      l2_valid_q <= 1'b0;
    end else if (l2_free) begin
      l2_valid_q <= l1_valid_q;
    end
  end

  // The edge value is s * E - 1 + own, so a centre is covered when all three
  // are zero or above. The origin height holds h0 and the rounding term.
  always_ff @(posedge clk) begin
    if (l1_move) begin
      l2_marker_q     <= l1_marker_q;
      l2_row_q        <= l1_row_q;
      l2_col_lo_q     <= l1_col_lo_q;
      l2_col_hi_q     <= l1_col_hi_q;
      l2_row_lo_q     <= {2'b00, l1_row_lo_q};
      l2_row_hi_q     <= l1_row_hi_q;
      for (int e = 0; e < 3; e++) begin
        l2_edge_q[e] <= origin_edge[e] - 24'sd1 + 24'(own[e]);
      end
      l2_origin_q     <= 40'(l1_height_x_q) + 40'(l1_height_y_q) + 40'({l1_h0_q, 8'd128});
      l2_edge_col_q   <= edge_col;
      l2_edge_row_q   <= edge_row;
      l2_height_col_q <= height_col;
      l2_height_row_q <= height_row;
    end
  end

  // triples are needed only from three lanes up
  if (LANES >= 3) begin : g_triple
    always_ff @(posedge clk) begin
      if (l1_move) begin
        for (int e = 0; e < 3; e++) begin
          l2_edge_col3_q[e] <= edge_col[e] + (edge_col[e] <<< 1);
        end
        l2_height_col3_q <= height_col + (height_col <<< 1);
      end
    end
  end else begin : g_no_triple
    assign l2_edge_col3_q   = '{default: '0};
    assign l2_height_col3_q = '0;
  end

  // walk stage: triangle constants and tile position
  logic               walk_valid_q;
  logic               walk_marker_q;
  logic [11:0]        walk_base_q;
  logic [8:0]         walk_col_lo_q;
  logic [8:0]         walk_col_hi_q;
  logic [2:0]         walk_row_hi_q;
  logic signed [23:0] walk_edge_col_q [3];
  logic signed [23:0] walk_edge_row_q [3];
  logic signed [39:0] walk_height_col_q;
  logic signed [39:0] walk_height_row_q;
  logic signed [23:0] walk_edge_offset_q [LANES][3];
  logic signed [39:0] walk_height_offset_q [LANES];
  logic [9:0]         walk_col_q;
  logic [2:0]         walk_row_q;
  logic signed [23:0] walk_edge_q [3];
  logic signed [23:0] walk_edge_line_q [3];
  logic signed [39:0] walk_height_q;
  logic signed [39:0] walk_height_line_q;

  // lane offsets and the tile step of the next triangle
  logic signed [23:0] lane_edge_offset [LANES][3];
  logic signed [39:0] lane_height_offset [LANES];
  logic signed [23:0] edge_col_step [3];
  logic signed [39:0] height_col_step;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int e = 0; e < 3; e++) begin
        lane_edge_offset[j][e] = 24'(times(3'(j), 40'(l2_edge_col_q[e]), 40'(l2_edge_col3_q[e])));
      end
      lane_height_offset[j] = times(3'(j), l2_height_col_q, l2_height_col3_q);
    end
    for (int e = 0; e < 3; e++) begin
      edge_col_step[e] = 24'(times(3'(LANES), 40'(l2_edge_col_q[e]), 40'(l2_edge_col3_q[e])));
    end
    height_col_step = times(3'(LANES), l2_height_col_q, l2_height_col3_q);
  end

  // tile movement
  logic        credit_ok;
  logic        emit;
  logic        walk_last;
  logic        next_col;
  logic        next_row;
  logic        walk_free;
  logic [9:0]  col_ahead;
  logic [3:0]  row_ahead;

  assign col_ahead = walk_col_q + 10'(LANES);
  assign row_ahead = {1'b0, walk_row_q} + 4'd1;
  assign next_col  = col_ahead <= {1'b0, walk_col_hi_q};
  assign next_row  = row_ahead <= {1'b0, walk_row_hi_q};
  assign walk_last = walk_marker_q | (!next_col & !next_row);
  assign emit      = walk_valid_q & credit_ok;
  assign walk_free = !walk_valid_q | (emit & walk_last);
  assign l2_move   = l2_valid_q & walk_free;
  assign l2_free   = !l2_valid_q | walk_free;

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      walk_valid_q <= 1'b0;
    end else if (walk_free) begin
      walk_valid_q <= l2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_move) begin
      walk_marker_q        <= l2_marker_q;
      walk_base_q          <= l2_row_q;
      walk_col_lo_q        <= l2_col_lo_q;
      walk_col_hi_q        <= l2_col_hi_q;
      walk_row_hi_q        <= l2_row_hi_q;
      walk_edge_col_q      <= edge_col_step;
      walk_edge_row_q      <= l2_edge_row_q;
      walk_height_col_q    <= height_col_step;
      walk_height_row_q    <= l2_height_row_q;
      walk_edge_offset_q   <= lane_edge_offset;
      walk_height_offset_q <= lane_height_offset;
      walk_col_q           <= {1'b0, l2_col_lo_q};
      walk_row_q           <= l2_row_lo_q;
      walk_edge_q          <= l2_edge_q;
      walk_edge_line_q     <= l2_edge_q;
      walk_height_q        <= l2_origin_q;
      walk_height_line_q   <= l2_origin_q;
    end else if (emit & next_col) begin
      walk_col_q <= col_ahead;
      for (int e = 0; e < 3; e++) begin
        walk_edge_q[e] <= walk_edge_q[e] + walk_edge_col_q[e];
      end
      walk_height_q <= walk_height_q + walk_height_col_q;
    end else if (emit & next_row) begin
      walk_col_q <= {1'b0, walk_col_lo_q};
      walk_row_q <= row_ahead[2:0];
      for (int e = 0; e < 3; e++) begin
        walk_edge_q[e]      <= walk_edge_line_q[e] + walk_edge_row_q[e];
        walk_edge_line_q[e] <= walk_edge_line_q[e] + walk_edge_row_q[e];
      end
      walk_height_q      <= walk_height_line_q + walk_height_row_q;
      walk_height_line_q <= walk_height_line_q + walk_height_row_q;
    end
  end

  // credits for the cell queue, LANES taken per tile, the unused ones returned a cycle later
  logic [4:0] credit_q;
  logic [2:0] covered_count;

  assign credit_ok = credit_q >= 5'(LANES);

  always_comb begin
    covered_count = out_marker ? 3'd1 : 3'd0;
    for (int j = 0; j < LANES; j++) begin
      covered_count = covered_count + {2'b00, out_cover[j]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      credit_q <= 5'(QUEUE);
    end else begin
      credit_q <= credit_q
                - (emit ? 5'(LANES) : 5'd0)
                + (out_valid ? 5'(LANES) - {2'b00, covered_count} : 5'd0)
                + {4'd0, queue_pop};
    end
  end

  // lane tests
  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_marker     <= walk_marker_q;
      out_marker_row <= walk_base_q;
    end
  end

  // The walk never passes the last box row, so only the columns are checked.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [9:0]         col;
    logic               in_box;
    logic signed [23:0] edge_value [3];
    logic signed [39:0] height_value;

    assign col    = walk_col_q + 10'(j);
    assign in_box = col <= {1'b0, walk_col_hi_q};

    for (genvar e = 0; e < 3; e++) begin : g_test
      assign edge_value[e] = walk_edge_q[e] + walk_edge_offset_q[j][e];
    end

    assign height_value = walk_height_q + walk_height_offset_q[j];

    always_ff @(posedge clk) begin
      if (!rst_n | discard) begin
        out_cover[j] <= 1'b0;
      end else begin
        out_cover[j] <= emit & !walk_marker_q & in_box & !edge_value[0][23] & !edge_value[1][23] & !edge_value[2][23];
      end
    end

    always_ff @(posedge clk) begin
      if (emit) begin
        out_col[j]   <= col[8:0];
        out_row[j]   <= walk_base_q + {9'd0, walk_row_q};
        out_value[j] <= height_value;
      end
    end
  end

  assign busy = l0_valid_q | l1_valid_q | l2_valid_q | walk_valid_q | out_valid;

`ifndef SYNTHESIS
  // Checked only after the first reset cycle, since a simulation from
  // random register contents has no defined state before it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credit_q <= 5'(QUEUE));
`endif

endmodule
