// Band control: clear, in-flight counts, retirement and flush
//
// After reset or a START_ROW write we discard everything in flight and write
// 0 to every bank word before the band is published. A row retires once no
// cell of it is in flight and no head can still send one; its words are read,
// sent out and zeroed through the bank pipelines, and band_base moves on only
// after the last zero write. A flush lets idle heads release their rows up to
// the furthest watermark and ends when the last of those rows has left.
module row_retire #(
  parameter int OUT_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // configuration
  input  logic [3:0]             head_enable,
  input  logic [11:0]            start_row,
  input  logic                   start_row_write,
  input  logic                   flush_start,

  // partition state
  input  logic [3:0][11:0]       head_low_row,
  input  logic [3:0]             head_low_row_valid,
  input  logic [3:0]             head_idle,

  // band
  output logic [11:0]            band_base,
  output logic                   band_valid,
  output logic                   band_valid_next,
  output logic                   discard,
  output logic                   row_closed,

  // crossbar
  input  logic [3:0]             count_valid,
  input  logic [3:0][2:0]        count_row,
  output logic                   clear_issue,
  output logic [8:0]             clear_addr,
  output logic                   retire_issue,
  output logic [8:0]             retire_addr,

  // merges
  input  logic [3:0]             cell_written,
  input  logic [3:0][2:0]        cell_written_row,
  input  logic [3:0]             retire_valid,
  input  logic [3:0][31:0]       retire_word,

  // status
  output logic                   clearing,
  output logic                   flush_busy,
  output logic                   flush_done,
  output logic                   idle,
  output logic [3:0]             status_head_idle,
  output logic [3:0]             status_low_row_valid,

  // row stream
  output logic                   row_valid,
  input  logic                   row_ready,
  output logic [63:0]            row_data,
  output logic [11:0]            row_number,
  output logic                   row_last
);

  localparam int CLEAR_DRAIN = 6;

  // Delay the partition state by two cycles, so that it lines up with the
  // in-flight counts of the cells that left before it changed.
  logic [3:0][11:0] low_row_early;
  logic [3:0]       low_row_valid_early;
  logic [3:0]       idle_early;
  logic [3:0][11:0] low_row;
  logic [3:0]       low_row_valid;
  logic [3:0]       head_is_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_row_valid_early <= '0;
      idle_early          <= '0;
      low_row_valid       <= '0;
      head_is_idle        <= '0;
    end else begin
      low_row_valid_early <= head_low_row_valid;
      idle_early          <= head_idle;
      low_row_valid       <= low_row_valid_early;
      head_is_idle        <= idle_early;
    end
  end

  always_ff @(posedge clk) begin
    low_row_early <= head_low_row;
    low_row       <= low_row_early;
  end

  // discard and clear
  logic       discard_q;
  logic       clearing_q;
  logic [9:0] clear_count;
  logic       clear_issue_q;
  logic [8:0] clear_addr_q;
  logic       band_valid_q;
  logic [11:0] band_base_q;
  logic       row_advance;

  logic clear_end;

  assign clear_end       = clearing_q && !discard_q && clear_count == 10'd512 + 10'(CLEAR_DRAIN);
  assign band_valid_next = rst_n && !start_row_write && (band_valid_q || clear_end);

  always_ff @(posedge clk) begin
    if (!rst_n || start_row_write) begin
      discard_q     <= 1'b1;
      clearing_q    <= 1'b1;
      clear_count   <= '0;
      clear_issue_q <= 1'b0;
      band_valid_q  <= 1'b0;
    end else begin
      discard_q <= 1'b0;
      if (clearing_q && !discard_q) begin
        clear_count   <= clear_count + 10'd1;
        clear_issue_q <= !clear_count[9];
        if (clear_end) begin
          clearing_q   <= 1'b0;
          band_valid_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    clear_addr_q <= clear_count[8:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_base_q <= '0;
    end else if (clear_end) begin
      band_base_q <= start_row;
    end else if (row_advance) begin
      band_base_q <= band_base_q + 12'd1;
    end
  end

  assign discard     = discard_q;
  assign clear_issue = clear_issue_q;
  assign clear_addr  = clear_addr_q;
  assign band_base   = band_base_q;
  assign band_valid  = band_valid_q;
  assign clearing    = clearing_q;

  // in-flight cells per band row
  logic [7:0][5:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n || discard_q) begin
      in_flight <= '0;
    end else begin
      for (int row = 0; row < 8; row++) begin
        logic [5:0] added;
        logic [5:0] written;
        added   = '0;
        written = '0;
        for (int index = 0; index < 4; index++) begin
          added   = added + {5'd0, count_valid[index] && count_row[index] == 3'(row)};
          written = written + {5'd0, cell_written[index] && cell_written_row[index] == 3'(row)};
        end
        in_flight[row] <= in_flight[row] + added - written;
      end
    end
  end

  // which heads release the oldest row
  logic [3:0] watermark_past;
  logic [3:0] watermark_ahead;
  logic [3:0] release_normal;
  logic [3:0] release_flush;
  logic       row_empty;

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      logic [11:0] ahead;
      ahead                 = low_row[head] - band_base_q;
      watermark_past[head]  = low_row_valid[head] && ahead != 12'd0 && !ahead[11];
      watermark_ahead[head] = head_enable[head] && watermark_past[head];
      release_normal[head]  = (!head_enable[head] && head_is_idle[head]) || watermark_past[head];
      release_flush[head]   = release_normal[head] || head_is_idle[head];
    end
  end

  assign row_empty = (in_flight[band_base_q[2:0]] == 6'd0);

  // Flush: while it runs, idle heads hold no row, so rows retire up to the
  // furthest watermark even while a busy head waits beyond the band. It ends
  // once every enabled head is idle, no watermark lies ahead of band_base,
  // and the last beat has been taken from the row output.
  logic flush_q;
  logic flush_done_q;
  logic flush_ahead;
  logic flush_end;
  logic retiring_q;
  logic output_empty;

  assign flush_ahead = (watermark_ahead != 4'h0);
  assign flush_end   = flush_q && !flush_ahead && (head_is_idle | ~head_enable) == 4'hF &&
                       !retiring_q && output_empty;

  always_ff @(posedge clk) begin
    if (!rst_n || discard_q) begin
      flush_q      <= 1'b0;
      flush_done_q <= 1'b0;
    end else if (flush_start) begin
      flush_q      <= 1'b1;
      flush_done_q <= 1'b0;
    end else if (flush_end) begin
      flush_q      <= 1'b0;
      flush_done_q <= 1'b1;
    end
  end

  assign flush_busy = flush_q;
  assign flush_done = flush_done_q;

  // retirement
  logic       retire_start;
  logic       retire_issue_q;
  logic [8:0] retire_addr_q;
  logic [6:0] issued;
  logic [2:0] pending;
  logic [5:0] pushed;
  logic       row_written;
  logic       push;
  logic       issue;
  logic [$clog2(OUT_DEPTH):0] out_fill;

  assign output_empty = (out_fill == '0) && !row_valid;

  assign retire_start = band_valid_q && !retiring_q && row_empty &&
                        ((head_enable != 4'h0 && release_normal == 4'hF) ||
                         (flush_q && flush_ahead && release_flush == 4'hF));

  assign issue = retiring_q && !issued[6] && !retire_issue_q &&
                 ({1'b0, out_fill} + {1'b0, pending} < 4'(OUT_DEPTH));

  assign push = (retire_valid == 4'hF) && !discard_q;

  assign row_advance = row_written;

  always_ff @(posedge clk) begin
    if (!rst_n || discard_q) begin
      retiring_q     <= 1'b0;
      retire_issue_q <= 1'b0;
      issued         <= '0;
      pending        <= '0;
      pushed         <= '0;
      row_written    <= 1'b0;
    end else begin
      retire_issue_q <= issue;
      pending        <= pending + {2'd0, issue} - {2'd0, push};
      row_written    <= push && pushed == 6'd63;
      if (retire_start) begin
        retiring_q <= 1'b1;
        issued     <= '0;
        pushed     <= '0;
      end else begin
        if (issue) begin
          issued <= issued + 7'd1;
        end
        if (push) begin
          pushed <= pushed + 6'd1;
        end
        if (row_written) begin
          retiring_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    retire_addr_q <= {band_base_q[2:0], issued[5:0]};
  end

  assign retire_issue = retire_issue_q;
  assign retire_addr  = retire_addr_q;
  assign row_closed   = retiring_q;

  // status
  logic idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= band_valid_q && !retiring_q && head_is_idle == 4'hF &&
                in_flight == '0 && count_valid == 4'h0;
    end
  end

  assign idle                 = idle_q;
  assign status_head_idle     = head_is_idle;
  assign status_low_row_valid = low_row_valid;

  // output
  row_output #(
    .DEPTH (OUT_DEPTH)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  ({retire_word[3], retire_word[2], retire_word[1], retire_word[0]}),
    .push_row   (band_base_q),
    .push_last  (pushed == 6'd63),
    .fill       (out_fill),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_data   (row_data),
    .row_number (row_number),
    .row_last   (row_last)
  );

endmodule
