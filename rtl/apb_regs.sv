// APB slave with its core-domain registers and event counters
//
// ID and APB_STATUS are answered in the APB domain. Every other defined
// register lives in the core domain and is reached through a four-phase
// request and acknowledge handshake, with the address and data held in APB
// flops that change only while both ends are idle. Each reset arrives from
// the other domain already synchronized. An access that meets a core reset
// ends with pslverr, and the core never performs a request left from before
// its own reset.
module apb_regs (
  // APB domain
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_in_reset,
  input  logic        pll_locked,

  // core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_arst_n,
  input  logic        apb_in_reset,
  input  logic        scan_en,

  // configuration
  output logic [3:0]  head_enable,
  output logic [11:0] start_row,
  output logic        start_row_write,
  output logic [15:0] step_limit,
  output logic        flush_start,

  // status
  input  logic        clearing,
  input  logic        flush_busy,
  input  logic        flush_done,
  input  logic        idle,
  input  logic [3:0]  head_idle,
  input  logic [3:0]  low_row_valid,
  input  logic [11:0] band_base,

  // events
  input  logic [3:0]  evt_profile,
  input  logic [3:0]  evt_strip_break,
  input  logic [3:0]  evt_tri_dropped,
  input  logic [3:0]  evt_cell_late,
  input  logic [3:0]  top_cell_late
);

  localparam logic [31:0] ID_VALUE = 32'h4F48_0100;

  // handshake crossing
  logic        xfer_req;
  logic        xfer_req_core;
  logic        xfer_ack;
  logic        xfer_ack_apb;
  logic [4:0]  hold_word;
  logic        hold_write;
  logic [15:0] hold_wdata;
  logic [31:0] read_data_q;

  // Neither synchronizer is reset, so that each end sees the other's true
  // level through its own reset and never takes a cleared stage for a
  // finished handshake.
  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (xfer_req),
    .q     (xfer_req_core)
  );

  sync_bit u_ack_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (xfer_ack),
    .q     (xfer_ack_apb)
  );

  // APB decode
  logic        core_register;
  logic [31:0] local_data;

  assign core_register = (paddr[11:7] == 5'd0) && (paddr[1:0] == 2'd0) &&
                         (paddr[6] || (paddr[5:2] >= 4'd4 && paddr[5:2] <= 4'd8));

  always_comb begin
    local_data = 32'd0;
    if (paddr == 12'h000) begin
      local_data = ID_VALUE;
    end else if (paddr == 12'h004) begin
      local_data = {30'd0, pll_locked, core_in_reset};
    end
  end

  // APB side of the access
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_IDLE,
    APB_WAIT_ACK,
    APB_RESPOND
  } apb_state_t;

  apb_state_t apb_state;
  logic       pready_q;
  logic       ends_idle;
  logic       load_hold;

  assign ends_idle = !xfer_req && !xfer_ack_apb;
  assign load_hold = !core_in_reset && ends_idle && core_register &&
                     ((apb_state == APB_IDLE && psel) || apb_state == APB_WAIT_IDLE);

  // no register field reaches above bit 15
  logic [15:0] unused_pwdata;

  assign unused_pwdata = pwdata[31:16];

  always_ff @(posedge apb_clk) begin
    if (load_hold) begin
      hold_word  <= paddr[6:2];
      hold_write <= pwrite;
      hold_wdata <= pwdata[15:0];
    end
  end

  // The request is high only while the access waits for its acknowledge and
  // is cleared again in every other state, so a request flop that missed a
  // clear is put right at the next edge.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      xfer_req  <= 1'b0;
      prdata    <= '0;
      pready_q  <= 1'b0;
      pslverr   <= 1'b0;
    end else begin
      xfer_req <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (psel) begin
            if (!core_register) begin
              prdata    <= local_data;
              pslverr   <= 1'b0;
              pready_q  <= 1'b1;
              apb_state <= APB_RESPOND;
            end else if (core_in_reset) begin
              prdata    <= '0;
              pslverr   <= 1'b1;
              pready_q  <= 1'b1;
              apb_state <= APB_RESPOND;
            end else if (ends_idle) begin
              xfer_req  <= 1'b1;
              apb_state <= APB_WAIT_ACK;
            end else begin
              apb_state <= APB_WAIT_IDLE;
            end
          end
        end
        APB_WAIT_IDLE: begin
          if (core_in_reset) begin
            prdata    <= '0;
            pslverr   <= 1'b1;
            pready_q  <= 1'b1;
            apb_state <= APB_RESPOND;
          end else if (ends_idle) begin
            xfer_req  <= 1'b1;
            apb_state <= APB_WAIT_ACK;
          end
        end
        APB_WAIT_ACK: begin
          if (core_in_reset) begin
            prdata    <= '0;
            pslverr   <= 1'b1;
            pready_q  <= 1'b1;
            apb_state <= APB_RESPOND;
          end else if (xfer_ack_apb) begin
            prdata    <= read_data_q;
            pslverr   <= 1'b0;
            pready_q  <= 1'b1;
            apb_state <= APB_RESPOND;
          end else begin
            xfer_req <= 1'b1;
          end
        end
        default: begin
          if (!psel || penable) begin
            pready_q  <= 1'b0;
            pslverr   <= 1'b0;
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // The reset asserts before the next APB edge, so we gate pready with it
  // to keep the slave from completing a transfer while in reset.
  assign pready = pready_q && apb_rst_n;

  // Core side of the access. A core reset clears the acknowledge while the
  // request may still be up, so after the reset the core takes a request
  // only once it has seen the request low. The flag is cleared at once by
  // the reset, because the core clock stops when the PLL loses lock and the
  // synchronous reset then arrives only after the clock has restarted. An
  // APB reset drops the request, and the acknowledge then falls as usual.
  logic request_low_seen;
  logic access;

  always_ff @(posedge clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      request_low_seen <= 1'b0;
    end else if (!xfer_req_core) begin
      request_low_seen <= 1'b1;
    end
  end

  assign access = xfer_req_core && !xfer_ack && request_low_seen && !apb_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
    end else if (access) begin
      xfer_ack <= 1'b1;
    end else if (!xfer_req_core) begin
      xfer_ack <= 1'b0;
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_enable     <= '0;
      start_row       <= '0;
      step_limit      <= 16'hFFFF;
      start_row_write <= 1'b0;
      flush_start     <= 1'b0;
    end else begin
      start_row_write <= 1'b0;
      flush_start     <= 1'b0;
      if (access && hold_write) begin
        case (hold_word)
          5'd4: begin
            head_enable <= hold_wdata[3:0];
          end
          5'd5: begin
            start_row       <= hold_wdata[11:0];
            start_row_write <= 1'b1;
          end
          5'd6: begin
            step_limit <= hold_wdata[15:0];
          end
          5'd7: begin
            flush_start <= hold_wdata[0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // event counters
  logic [3:0][15:0] profiles;
  logic [3:0][15:0] strip_breaks;
  logic [3:0][15:0] tris_dropped;
  logic [3:0][15:0] cells_late;

  for (genvar head = 0; head < 4; head++) begin : g_head
    event_counter u_profiles (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment ({1'b0, evt_profile[head]}),
      .count     (profiles[head])
    );

    event_counter u_strip_breaks (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment ({1'b0, evt_strip_break[head]}),
      .count     (strip_breaks[head])
    );

    event_counter u_tris_dropped (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment ({1'b0, evt_tri_dropped[head]}),
      .count     (tris_dropped[head])
    );

    // the partition and the crossbar can both drop a cell in one cycle
    event_counter u_cells_late (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment ({evt_cell_late[head] && top_cell_late[head], evt_cell_late[head] ^ top_cell_late[head]}),
      .count     (cells_late[head])
    );
  end

  // read data, held while the acknowledge is up
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (hold_word)
      5'd4: read_value = {28'd0, head_enable};
      5'd5: read_value = {20'd0, start_row};
      5'd6: read_value = {16'd0, step_limit};
      5'd7: read_value = {31'd0, flush_busy};
      5'd8: read_value = {4'd0, band_base, 4'd0, low_row_valid, head_idle, idle, flush_done, flush_busy, clearing};
      default: begin
        if (hold_word[4]) begin
          case (hold_word[3:2])
            2'd0: read_value = {16'd0, profiles[hold_word[1:0]]};
            2'd1: read_value = {16'd0, strip_breaks[hold_word[1:0]]};
            2'd2: read_value = {16'd0, tris_dropped[hold_word[1:0]]};
            default: read_value = {16'd0, cells_late[hold_word[1:0]]};
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data_q <= hold_write ? 32'd0 : read_value;
    end
  end

endmodule
