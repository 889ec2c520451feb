// Profile input: beat buffer, line-buffer access and triangle forming.
// Every point reads prev[i] from the line buffer in one cycle and writes cur[i]
// in the next, so points are taken at most every second cycle. The read data
// come back three edges later and meet their point in a short delay line.
// A small pair buffer, filled only against credits, absorbs setup stalls, and
// the former turns each pair into the strip's two triangles and an end marker.
module profile_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        discard,

  // profile stream pins
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_header,

  // line buffer pins
  output logic        lb_csb,
  output logic        lb_web,
  output logic [8:0]  lb_addr,
  output logic [31:0] lb_wdata,
  input  logic [31:0] lb_rdata,

  // triangles and markers to setup
  input  logic        advance,
  output logic        tri_valid,
  output logic        tri_marker,
  output logic [12:0] tri_x0,
  output logic [12:0] tri_x1,
  output logic [12:0] tri_x2,
  output logic [6:0]  tri_y0,
  output logic [6:0]  tri_y1,
  output logic [6:0]  tri_y2,
  output logic [15:0] tri_h0,
  output logic [15:0] tri_h1,
  output logic [15:0] tri_h2,
  output logic        tri_vertices_valid,
  output logic [11:0] tri_row,

  // watermark start
  input  logic        low_row_valid,
  output logic        low_row_set,
  output logic [11:0] low_row_start,

  output logic        evt_profile,
  output logic        evt_strip_break,
  output logic        busy
);

  localparam int BEAT_DEPTH = 4;
  localparam int PAIR_DEPTH = 4;

  // Restart state: set by reset, a low enable or a discard, and cleared by
  // the next header transferred. Each beat is tagged with the state before
  // its own transfer, so a beat taken in the last cycle of in_ready keeps
  // tag 0 and drains, and every point after the restart is dropped.
  logic transfer;
  logic restart_q;

  assign transfer = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= 1'b1;
    end else if (discard | !enable) begin
      restart_q <= 1'b1;
    end else if (transfer & in_header) begin
      restart_q <= 1'b0;
    end
  end

  // pin registers
  logic        pin_valid_q;
  logic [31:0] pin_data_q;
  logic        pin_header_q;
  logic        pin_tag_q;
  logic [29:0] rdata_q;

  always_ff @(posedge clk) begin
    pin_data_q   <= in_data;
    pin_header_q <= in_header;
    pin_tag_q    <= restart_q;
    rdata_q      <= {lb_rdata[31], lb_rdata[28:0]};
  end

  // only transferred beats, so a beat left waiting on the port is not held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= transfer & !discard;
    end
  end

  logic beat_push;
  assign beat_push = pin_valid_q & !discard;

  // beat buffer
  logic [33:0] beat_mem [BEAT_DEPTH];
  logic [1:0]  beat_wr_q;
  logic [1:0]  beat_rd_q;
  logic [2:0]  beat_count_q;
  logic [2:0]  beat_count_next;
  logic        beat_pop;
  logic [33:0] beat_head;

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_mem[beat_wr_q] <= {pin_tag_q, pin_header_q, pin_data_q};
    end
  end

  assign beat_head = beat_mem[beat_rd_q];
  assign beat_count_next = beat_count_q + {2'b00, beat_push} - {2'b00, beat_pop};

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      beat_wr_q    <= '0;
      beat_rd_q    <= '0;
      beat_count_q <= '0;
    end else begin
      beat_wr_q    <= beat_wr_q + {1'b0, beat_push};
      beat_rd_q    <= beat_rd_q + {1'b0, beat_pop};
      beat_count_q <= beat_count_next;
    end
  end

  // Ready leaves room for the beat in the pin register and one more, because a
  // beat can still arrive at the edge that lowers in_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable & !discard & ((beat_count_next + {2'b00, in_ready}) < 3'(BEAT_DEPTH));
    end
  end

  // profile state
  logic        head_tag;
  logic        head_is_header;
  logic [31:0] head_data;
  logic        active_q;
  logic [9:0]  index_q;
  logic [15:0] y_prev_q;
  logic        point_phase_q;
  logic [2:0]  slots_q;
  logic        pair_pop;
  logic        low_row_set_q;

  assign head_tag       = beat_head[33];
  assign head_is_header = beat_head[32];
  assign head_data      = beat_head[31:0];

  logic        beat_ready;
  logic        take_header;
  logic        point_live;
  logic        take_read;
  logic        take_write;
  logic        take_drop;

  assign beat_ready  = (beat_count_q != 3'd0) & !point_phase_q;
  assign point_live  = active_q & !index_q[9] & !head_tag;
  assign take_header = beat_ready & head_is_header & (slots_q != 3'd0);
  assign take_read   = beat_ready & !head_is_header & point_live & (slots_q != 3'd0);
  assign take_drop   = beat_ready & !head_is_header & !point_live;
  assign take_write  = point_phase_q;
  assign beat_pop    = take_header | take_write | take_drop;

  // strip test
  logic [15:0] y_cur;
  logic [15:0] y_delta;
  logic [11:0] y_row;
  logic        prev_complete;
  logic        prev_cut;
  logic        strip_formed;
  logic        watermark_seen;

  assign y_cur          = head_data[15:0];
  assign y_delta        = y_cur - y_prev_q;
  assign y_row          = 12'((y_cur + 16'd7) >> 4);
  assign prev_complete  = active_q & index_q[9];
  assign prev_cut       = active_q & !index_q[9];
  assign strip_formed   = !head_tag & prev_complete & (y_delta != 16'd0) & (y_delta <= 16'd64);
  assign watermark_seen = low_row_valid | low_row_set_q;

  logic [11:0] row_cur_q;

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      active_q      <= 1'b0;
      index_q       <= 10'd512;
      point_phase_q <= 1'b0;
    end else begin
      if (take_header) begin
        active_q <= 1'b1;
        index_q  <= 10'd0;
      end else if (take_write) begin
        index_q <= index_q + 10'd1;
      end
      if (take_read) begin
        point_phase_q <= 1'b1;
      end else if (take_write) begin
        point_phase_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      y_prev_q  <= y_cur;
      row_cur_q <= y_row;
    end
  end

  // events and watermark start
  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      evt_profile     <= 1'b0;
      evt_strip_break <= 1'b0;
      low_row_set_q   <= 1'b0;
    end else begin
      evt_profile     <= take_header;
      evt_strip_break <= take_header & !strip_formed;
      low_row_set_q   <= take_header & !watermark_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      low_row_start <= y_row;
    end
  end

  assign low_row_set = low_row_set_q;

  // line buffer port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_csb <= 1'b1;
      lb_web <= 1'b1;
    end else begin
      lb_csb <= !(take_read | take_write);
      lb_web <= !take_write;
    end
  end

  always_ff @(posedge clk) begin
    if (take_read | take_write) begin
      lb_addr <= index_q[8:0];
    end
    if (take_write) begin
      lb_wdata <= head_data;
    end
  end

  // Entries: a header carries its strip context, a point its own beat. The
  // point enters the delay line with its write, one edge after its read.
  localparam int ENTRY_W = 50;

  logic [ENTRY_W-1:0] entry;
  logic               entry_push;
  logic [3:0]         y_prev_frac;
  logic [6:0]         y_cur_offset;

  assign y_prev_frac  = y_prev_q[3:0];
  assign y_cur_offset = {3'b000, y_prev_frac} + y_delta[6:0];
  assign entry_push   = take_header | take_write;

  always_comb begin
    if (take_header) begin
      entry = {1'b1, strip_formed, y_prev_frac, y_cur_offset, y_prev_q[15:4],
               prev_cut & watermark_seen, row_cur_q, y_row};
    end else begin
      entry = {1'b0, 17'd0, index_q == 10'd511, index_q == 10'd0, head_data[31], head_data[28:0]};
    end
  end

  logic               delay_valid_q [3];
  logic [ENTRY_W-1:0] delay_entry_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      delay_valid_q[0] <= 1'b0;
      delay_valid_q[1] <= 1'b0;
      delay_valid_q[2] <= 1'b0;
    end else begin
      delay_valid_q[0] <= entry_push;
      delay_valid_q[1] <= delay_valid_q[0];
      delay_valid_q[2] <= delay_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    delay_entry_q[0] <= entry;
    delay_entry_q[1] <= delay_entry_q[0];
    delay_entry_q[2] <= delay_entry_q[1];
  end

  // pair buffer
  logic [ENTRY_W+29:0] pair_mem [PAIR_DEPTH];
  logic [1:0]          pair_wr_q;
  logic [1:0]          pair_rd_q;
  logic [2:0]          pair_count_q;
  logic                pair_push;
  logic [ENTRY_W+29:0] pair_head;

  assign pair_push = delay_valid_q[2];
  assign pair_head = pair_mem[pair_rd_q];

  always_ff @(posedge clk) begin
    if (pair_push) begin
      pair_mem[pair_wr_q] <= {delay_entry_q[2], rdata_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      pair_wr_q    <= '0;
      pair_rd_q    <= '0;
      pair_count_q <= '0;
      slots_q      <= 3'(PAIR_DEPTH);
    end else begin
      pair_wr_q    <= pair_wr_q + {1'b0, pair_push};
      pair_rd_q    <= pair_rd_q + {1'b0, pair_pop};
      pair_count_q <= pair_count_q + {2'b00, pair_push} - {2'b00, pair_pop};
      slots_q      <= slots_q - {2'b00, take_header | take_read} + {2'b00, pair_pop};
    end
  end

  // triangle former
  logic [ENTRY_W-1:0] pair_entry;
  logic               pair_is_header;
  logic               pair_formed;
  logic [3:0]         pair_y_prev;
  logic [6:0]         pair_y_cur;
  logic [11:0]        pair_base;
  logic               pair_mark;
  logic [11:0]        pair_row_prev;
  logic [11:0]        pair_row_cur;
  logic               pair_last;
  logic               pair_first;
  logic [29:0]        pair_cur;
  logic [29:0]        pair_prev;

  assign {pair_entry, pair_prev} = pair_head;

  assign pair_is_header = pair_entry[49];
  assign pair_formed    = pair_entry[48];
  assign pair_y_prev    = pair_entry[47:44];
  assign pair_y_cur     = pair_entry[43:37];
  assign pair_base      = pair_entry[36:25];
  assign pair_mark      = pair_entry[24];
  assign pair_row_prev  = pair_entry[23:12];
  assign pair_row_cur   = pair_entry[11:0];
  assign pair_last      = pair_entry[31];
  assign pair_first     = pair_entry[30];
  assign pair_cur       = pair_entry[29:0];

  logic        formed_q;
  logic [6:0]  y_p_q;
  logic [6:0]  y_c_q;
  logic [11:0] base_q;
  logic [11:0] row_end_q;
  logic [29:0] p_last_q;
  logic [29:0] c_last_q;
  logic [1:0]  step_q;

  logic pair_ready;
  logic pair_tris;
  logic emit_first;
  logic emit_second;
  logic emit_marker;
  logic emit_mark_prev;
  logic emit;

  assign pair_ready     = pair_count_q != 3'd0;
  assign pair_tris      = formed_q & !pair_first;
  assign emit_first     = pair_ready & !pair_is_header & (step_q == 2'd0) & pair_tris;
  assign emit_second    = pair_ready & !pair_is_header & (step_q == 2'd1);
  assign emit_marker    = pair_ready & !pair_is_header & pair_last & ((step_q == 2'd2) | ((step_q == 2'd0) & !pair_tris));
  assign emit_mark_prev = pair_ready & pair_is_header & pair_mark;
  assign emit           = advance & (emit_first | emit_second | emit_marker | emit_mark_prev);

  always_comb begin
    pair_pop = 1'b0;
    if (pair_ready) begin
      if (pair_is_header) begin
        pair_pop = !pair_mark | advance;
      end else if (step_q == 2'd0) begin
        pair_pop = !pair_tris & (!pair_last | advance);
      end else if (step_q == 2'd1) begin
        pair_pop = advance & !pair_last;
      end else begin
        pair_pop = advance;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      step_q <= 2'd0;
    end else if (pair_ready & !pair_is_header & advance) begin
      if (step_q == 2'd0) begin
        step_q <= pair_tris ? 2'd1 : 2'd0;
      end else if (step_q == 2'd1) begin
        step_q <= pair_last ? 2'd2 : 2'd0;
      end else begin
        step_q <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      formed_q <= 1'b0;
    end else if (pair_pop & pair_is_header) begin
      formed_q <= pair_formed;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_pop & pair_is_header) begin
      y_p_q     <= {3'b000, pair_y_prev};
      y_c_q     <= pair_y_cur;
      base_q    <= pair_base;
      row_end_q <= pair_row_cur;
    end
    if (pair_pop & !pair_is_header) begin
      p_last_q <= pair_prev;
      c_last_q <= pair_cur;
    end
  end

  // setup input register
  always_ff @(posedge clk) begin
    if (!rst_n | discard) begin
      tri_valid <= 1'b0;
    end else if (advance) begin
      tri_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      tri_marker <= emit_marker | emit_mark_prev;
      tri_row    <= emit_mark_prev ? pair_row_prev : (emit_marker ? row_end_q : base_q);
      if (emit_first) begin
        tri_x0 <= p_last_q[28:16];
        tri_y0 <= y_p_q;
        tri_h0 <= p_last_q[15:0];
        tri_x1 <= pair_prev[28:16];
        tri_y1 <= y_p_q;
        tri_h1 <= pair_prev[15:0];
        tri_vertices_valid <= p_last_q[29] & pair_prev[29] & c_last_q[29];
      end else begin
        tri_x0 <= pair_prev[28:16];
        tri_y0 <= y_p_q;
        tri_h0 <= pair_prev[15:0];
        tri_x1 <= pair_cur[28:16];
        tri_y1 <= y_c_q;
        tri_h1 <= pair_cur[15:0];
        tri_vertices_valid <= pair_prev[29] & pair_cur[29] & c_last_q[29];
      end
      tri_x2 <= c_last_q[28:16];
      tri_y2 <= y_c_q;
      tri_h2 <= c_last_q[15:0];
    end
  end

  assign busy = pin_valid_q | (beat_count_q != 3'd0) | point_phase_q
              | delay_valid_q[0] | delay_valid_q[1] | delay_valid_q[2]
              | pair_ready | tri_valid;

`ifndef SYNTHESIS
  // Checked only after the first reset cycle, since a simulation from
  // random register contents has no defined state before it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // pair buffer never overflows
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !pair_push | (pair_count_q != 3'(PAIR_DEPTH)) | pair_pop);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !beat_push | (beat_count_q != 3'(BEAT_DEPTH)) | beat_pop);
`endif

endmodule
