// Top-level testbench of ouzel_hmr. A run is chosen with +test=NAME, or with
// several names joined by commas. Each run plays one or more cases of
// tests/cases into the head streams, checks every row beat against the
// case's expected rows and reads the counters back over APB. Resets, flush,
// disable and start-row changes are applied by the runs that name them.
`timescale 1ns/1ps
module ouzel_tb;
  import ouzel_tb_pkg::*;

  localparam int    ERROR_LIMIT = 40;
  localparam int    STALL_LIMIT = 40000;
  localparam int    PROFILE_CYCLES_LIMIT = 1100;
  localparam int    FLAG_RESUME = 2;
  localparam int    FLAG_BUSY_CUT = 3;

  // clocks, resets and test pins
  realtime ref_period = 40.0;
  logic ref_clk = 1'b0;
  bit   ref_clk_stopped = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;
  wire  core_clk;

  // head streams
  wire [3:0]       head_valid;
  wire [3:0]       head_ready;
  wire [3:0][31:0] head_data;
  wire [3:0]       head_header;

  // row output
  wire        row_valid;
  wire        row_ready;
  wire [63:0] row_data;
  wire [11:0] row_number;
  wire        row_last;

  // APB
  wire        apb_psel;
  wire        apb_penable;
  wire        apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  ouzel_hmr dut (
    .ref_clk      (ref_clk),
    .core_clk_out (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .head0_valid  (head_valid[0]),
    .head0_ready  (head_ready[0]),
    .head0_data   (head_data[0]),
    .head0_header (head_header[0]),
    .head1_valid  (head_valid[1]),
    .head1_ready  (head_ready[1]),
    .head1_data   (head_data[1]),
    .head1_header (head_header[1]),
    .head2_valid  (head_valid[2]),
    .head2_ready  (head_ready[2]),
    .head2_data   (head_data[2]),
    .head2_header (head_header[2]),
    .head3_valid  (head_valid[3]),
    .head3_ready  (head_ready[3]),
    .head3_data   (head_data[3]),
    .head3_header (head_header[3]),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_data     (row_data),
    .row_number   (row_number),
    .row_last     (row_last),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  head_sources u_sources (
    .clk    (core_clk),
    .ready  (head_ready),
    .valid  (head_valid),
    .data   (head_data),
    .header (head_header)
  );

  row_sink u_sink (
    .clk        (core_clk),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_data   (row_data),
    .row_number (row_number),
    .row_last   (row_last)
  );

  apb_master u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // clocks
  initial begin
    string text;
    // The period given is that of the first clock of the level under test:
    // ref_clk (40 ns) at the top, or the core clock (13.333 ns) when the
    // partition is tested where it stands. The PLL multiplies ref_clk by 3.
    if ($value$plusargs("period_ns=%s", text))
      ref_period = text.atoreal();
    if (ref_period < 20.0)
      ref_period = 3.0 * ref_period;
    // a stop holds ref_clk low and keeps its phase
    forever begin
      #(ref_period / 2.0);
      if (ref_clk || !ref_clk_stopped)
        ref_clk = ~ref_clk;
    end
  end

  // APB clock, 40 ns, offset by an odd phase from ref_clk
  initial begin
    #13.7;
    forever begin
      #20.0;
      apb_pclk = ~apb_pclk;
    end
  end

  // case under test
  typedef struct {
    string       name;
    logic [11:0] start_row;
    logic [3:0]  head_enable;
    logic [15:0] step_limit;
    logic [31:0] flags;
    int          rows;
    logic [31:0] counters [4][4];
    logic [31:0] truncate [4];
    logic [31:0] closed_row;
    int          closed_head;
    int          closed_first;
    int          closed_last;
  } case_t;

  case_t  test_case;
  int     errors = 0;
  string  run_name = "workload";
  string  test_name = "workload";
  string  case_root = "tests/cases";
  int     seed = 1;
  longint core_cycles = 0;
  longint apb_cycles = 0;
  logic [3:0]  ctrl_value = 4'h0;
  logic [11:0] start_row_value = 12'd0;
  logic [15:0] step_limit_value = 16'hFFFF;
  logic [15:0] counter_base [4][4];
  bit     started = 1'b0;

  // bench-side view of which heads may show ready
  logic [3:0] ready_allowed = 4'h0;
  bit     core_in_reset = 1'b1;
  int     core_reset_edges = 0;
  bit     apb_reset_seen = 1'b1;

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  always @(posedge apb_pclk)
    apb_cycles <= apb_cycles + 1;

  // Reporting

  // The summary and $finish run in a process of their own, so the many
  // callers of fail and abandon stay small once Verilator inlines them.
  bit   stop_now = 1'b0;
  event never;

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL %t %s", $realtime, text);
    if (errors >= ERROR_LIMIT)
      stop_now = 1'b1;
  endfunction

  // Stop the run now: something it waits for will never come.
  task automatic abandon(input string text);
    errors++;
    $display("BENCH FAIL %t %s", $realtime, text);
    stop_now = 1'b1;
    @(never);
  endtask

  initial begin
    wait (stop_now);
    finish();
  end

  task automatic finish();
    int total;
    total = errors + u_sink.errors;
    $display("summary: test %s, %0d row beats checked, %0d bench errors, %0d row errors, %0d core cycles",
             run_name, u_sink.total_beats, errors, u_sink.errors, core_cycles);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", total, run_name);
    $finish;
  endtask

  // Watchdog. A run that hangs in a wait on the design is also caught by
  // the stall limits of the waits below.
  initial begin
    realtime limit_us;
    string text;
    limit_us = 12000.0;
    if ($value$plusargs("watchdog_us=%s", text))
      limit_us = text.atoreal();
    #(limit_us * 1000.0);
    abandon($sformatf("watchdog: test %s still running after %0.0f us", run_name, limit_us));
  end

  // Protocol monitors

  // Core domain, sampled in mid-cycle like the sources and the sink. The
  // specification gives no figure for how soon a core reset reaches the
  // ports. We allow RESET_EDGES core edges for the synchronizer and the
  // registered reset inputs of the partitions.
  localparam int RESET_EDGES = 4;
  int reset_quiet_edges = -1;

  always @(negedge core_clk) begin
    if (!rst_n) begin
      if (core_reset_edges < 1000)
        core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end

    if (started && !core_in_reset) begin
      if ($isunknown(head_ready))
        fail($sformatf("head ready unknown: %b", head_ready));
    end

    if (core_reset_edges > 0 && reset_quiet_edges < 0 && head_ready == 4'h0 && row_valid == 1'b0) begin
      reset_quiet_edges = core_reset_edges;
      $display("core reset: head ready and row_valid low at falling edge %0d after rst_n fell", core_reset_edges);
    end
    if (rst_n)
      reset_quiet_edges = -1;

    if (core_reset_edges > RESET_EDGES) begin
      if (head_ready !== 4'h0)
        fail($sformatf("head ready %b at falling edge %0d of a core reset", head_ready, core_reset_edges));
      if (row_valid !== 1'b0)
        fail($sformatf("row_valid high at falling edge %0d of a core reset", core_reset_edges));
    end else if (started && rst_n && ((head_ready & ~ready_allowed) != 4'h0)) begin
      fail($sformatf("head ready %b while only %b may be ready (disabled, or before the clear after a reset ended)",
                     head_ready, ready_allowed));
    end
  end

  // APB domain
  always @(negedge apb_pclk) begin
    if (started && !apb_presetn && !apb_reset_seen) begin
      // first falling edge of an APB reset: allow the synchronizer one edge
    end else if (!apb_presetn && started) begin
      if (apb_pready !== 1'b0)
        fail("apb_pready high while apb_presetn is low");
    end
    if (started && apb_presetn) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("APB outputs unknown: pready %b pslverr %b", apb_pready, apb_pslverr));
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata unknown: %h", apb_prdata));
    end
  end

  always @(posedge apb_pclk)
    apb_reset_seen <= !apb_presetn;

  // heads seen not ready since the last START_ROW write began
  bit         watch_ready = 1'b0;
  logic [3:0] ready_low_seen = 4'h0;

  always @(negedge core_clk)
    if (watch_ready)
      ready_low_seen = ready_low_seen | ~head_ready;

  // APB access

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    bit completed;
    u_apb.transfer(write, address, wdata, rdata, slverr, completed);
    if (!completed)
      abandon($sformatf("APB %s of %h did not complete", write ? "write" : "read", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, address, value, rdata, slverr);
    if (slverr)
      fail($sformatf("pslverr on write of %h to %h", value, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    apb_access(1'b0, address, '0, value, slverr);
    if (slverr)
      fail($sformatf("pslverr on read of %h", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] want, input string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, value & mask, want & mask, mask));
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(ADDR_STATUS, value);
  endtask

  // Poll STATUS until the bits in mask read as want.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input string what,
                             input int limit_cycles);
    logic [31:0] value;
    wait_status_value(mask, want, what, limit_cycles, value);
  endtask

  task automatic wait_status_value(input logic [31:0] mask, input logic [31:0] want, input string what,
                                   input int limit_cycles, output logic [31:0] value);
    longint start;
    start = core_cycles;
    forever begin
      read_status(value);
      if ((value & mask) == (want & mask))
        return;
      if (core_cycles - start > limit_cycles)
        abandon($sformatf("%s: STATUS still %h after %0d core cycles", what, value, limit_cycles));
    end
  endtask

  // Poll APB_STATUS until CORE_RESET reads as wanted. Back-to-back reads, so
  // the caller's next access starts in the first cycle after the change.
  task automatic wait_core_reset(input bit want, input int limit_reads);
    logic [31:0] value;
    for (int i = 0; i < limit_reads; i++) begin
      read_register(ADDR_APB_STATUS, value);
      if (value[0] == want)
        return;
    end
    abandon($sformatf("APB_STATUS.CORE_RESET did not read %b after %0d reads", want, limit_reads));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic set_ctrl(input logic [3:0] value);
    // widen the ready mask before enabling, narrow it after disabling
    ready_allowed = ready_allowed | value;
    write_register(ADDR_CTRL, {28'd0, value});
    ctrl_value = value;
    if ((ready_allowed & ~value) != 4'h0) begin
      wait_core(4);
      ready_allowed = value;
    end
  endtask

  // Case files

  function automatic string case_directory(input string name);
    return {case_root, "/", name};
  endfunction

  logic [32:0] config_words [CONFIG_WORDS];

  task automatic load_config(input string name);
    string file;
    int handle;

    file = {case_directory(name), "/config.hex"};
    for (int i = 0; i < CONFIG_WORDS; i++)
      config_words[i] = {1'b1, 32'h0};
    handle = $fopen(file, "r");
    if (handle == 0)
      abandon($sformatf("cannot open %s", file));
    $fclose(handle);
    $readmemh(file, config_words);
    for (int i = 0; i < 29; i++)
      if (config_words[i][32])
        abandon($sformatf("%s holds %0d words, 29 are needed", file, i));

    test_case.name = name;
    test_case.start_row = config_words[0][11:0];
    test_case.head_enable = config_words[1][3:0];
    test_case.step_limit = config_words[2][15:0];
    test_case.flags = config_words[3][31:0];
    test_case.rows = int'(config_words[4][31:0]);
    for (int kind = 0; kind < 4; kind++)
      for (int h = 0; h < 4; h++)
        test_case.counters[kind][h] = config_words[5 + 4 * kind + h][31:0];
    for (int h = 0; h < 4; h++)
      test_case.truncate[h] = config_words[21 + h][31:0];
    test_case.closed_row = config_words[25][31:0];
    test_case.closed_head = int'(config_words[26][1:0]);
    test_case.closed_first = int'(config_words[27][31:0]);
    test_case.closed_last = int'(config_words[28][31:0]);
  endtask

  task automatic load_case(input string name);
    int beats;
    load_config(name);
    if (u_sources.load(case_directory(name)) != 0)
      abandon($sformatf("case %s: head files unusable", name));
    beats = u_sink.load(case_directory(name));
    if (beats < 0)
      abandon($sformatf("case %s: rows.hex unusable", name));
    if (beats != 128 * test_case.rows)
      abandon($sformatf("case %s: rows.hex holds %0d beats but config.hex expects %0d rows",
                        name, beats, test_case.rows));
    $display("case %s: start row %0d, heads %b, step limit %0d, flags %h, %0d rows, beats %0d %0d %0d %0d",
             name, test_case.start_row, test_case.head_enable, test_case.step_limit, test_case.flags,
             test_case.rows, u_sources.length[0], u_sources.length[1], u_sources.length[2],
             u_sources.length[3]);
  endtask

  // Bring-up

  task automatic bring_up();
    logic [31:0] value;

    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (8) @(posedge ref_clk);
    #3;
    apb_presetn = 1'b1;
    repeat (2) @(posedge ref_clk);
    #3;
    rst_n = 1'b1;

    // PLL lock and the reset synchronizer release the core
    for (int i = 0; ; i++) begin
      read_register(ADDR_APB_STATUS, value);
      if (value[1:0] == 2'b10)
        break;
      if (i > 400)
        abandon($sformatf("core did not leave reset: APB_STATUS %h", value));
    end
    // Flops hold random values until the first core edges, which come only
    // once the PLL locks, so the monitors start here.
    core_in_reset = 1'b0;
    started = 1'b1;
    u_sink.armed = 1'b1;
    u_sink.check_unknown = 1'b1;

    check_core_period("after bring-up");
    check_reset_values();
    wait_status(32'h1, 32'h0, "clear after reset", 4000);
    expect_register(ADDR_STATUS, 32'h0FFF_000F, 32'h0000_0008, "STATUS after reset and clear");
  endtask

  // In functional mode core_clk_out runs at three times ref_clk.
  task automatic check_core_period(input string when);
    realtime want;
    realtime last;
    realtime period;

    want = ref_period / 3.0;
    @(posedge core_clk);
    last = $realtime;
    repeat (24) begin
      @(posedge core_clk);
      period = $realtime - last;
      last = $realtime;
      if (period < 0.99 * want || period > 1.01 * want) begin
        fail($sformatf("core_clk_out period %0.3f ns %s, expected %0.3f ns within 1%%", period, when, want));
        return;
      end
    end
  endtask

  task automatic check_reset_values();
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'hF, 32'h0, "CTRL after reset");
    expect_register(ADDR_START_ROW, 32'hFFF, 32'h0, "START_ROW after reset");
    expect_register(ADDR_STEP_LIMIT, 32'hFFFF, 32'hFFFF, "STEP_LIMIT after reset");
    expect_register(ADDR_FLUSH, 32'h1, 32'h0, "FLUSH after reset");
    for (int kind = 0; kind < 4; kind++)
      for (int h = 0; h < 4; h++)
        expect_register(counter_address(kind, h), 32'hFFFF, 32'h0,
                        $sformatf("%s_%0d after reset", counter_name(kind), h));
  endtask

  function automatic string counter_name(input int kind);
    case (kind)
      0: return "PROFILES";
      1: return "STRIP_BREAKS";
      2: return "TRIS_DROPPED";
      default: return "CELLS_LATE";
    endcase
  endfunction

  // Case steps

  // Disable the heads, set the limits and start row, and wait for the
  // clear. The caller enables the case's heads.
  task automatic configure();
    if (ctrl_value != 4'h0)
      set_ctrl(4'h0);
    write_register(ADDR_STEP_LIMIT, {16'd0, test_case.step_limit});
    step_limit_value = test_case.step_limit;
    expect_register(ADDR_STEP_LIMIT, 32'hFFFF, {16'd0, test_case.step_limit}, "STEP_LIMIT");
    start_new_band(test_case.start_row);
  endtask

  // A START_ROW write discards and clears. The clear takes 512 core cycles,
  // far longer than one status read, so CLEARING must read 1 right after.
  // An enabled head must drop ready for the discard somewhere in between.
  task automatic start_new_band(input logic [11:0] row);
    logic [31:0] value;
    logic [3:0]  enabled;

    enabled = ctrl_value;
    ready_low_seen = 4'h0;
    watch_ready = 1'b1;
    write_register(ADDR_START_ROW, {20'd0, row});
    start_row_value = row;
    read_status(value);
    if (!value[STATUS_CLEARING])
      fail($sformatf("STATUS %h right after the START_ROW write: CLEARING is low", value));
    if (value[STATUS_FLUSH_DONE])
      fail($sformatf("STATUS %h right after the START_ROW write: FLUSH_DONE is still set", value));
    wait_status(32'h1, 32'h0, "clear after START_ROW", 4000);
    watch_ready = 1'b0;
    for (int h = 0; h < 4; h++)
      if (enabled[h] && !ready_low_seen[h])
        fail($sformatf("head %0d ready in every cycle from the START_ROW write to the end of the clear", h));
    expect_register(ADDR_STATUS, 32'h0FFF_0000, {4'd0, row, 16'd0}, "STATUS.BAND_BASE after the clear");
    expect_register(ADDR_START_ROW, 32'hFFF, {20'd0, row}, "START_ROW");
  endtask

  task automatic snapshot_counters();
    logic [31:0] value;
    for (int kind = 0; kind < 4; kind++)
      for (int h = 0; h < 4; h++) begin
        read_register(counter_address(kind, h), value);
        counter_base[kind][h] = value[15:0];
      end
  endtask

  // Play the case until every stream has ended. A head with a truncation
  // word is stopped after that many beats and then disabled.
  task automatic stream(input bit gaps);
    longint last_progress;
    int     last_accepted;
    logic [3:0] enabled;
    logic [31:0] status;

    if (test_case.flags[FLAG_RESUME])
      for (int h = 0; h < 4; h++)
        if (test_case.truncate[h] != NO_CHECK)
          probe_enable_fall(h);

    u_sources.start(gaps, seed);
    if (test_case.closed_row != NO_CHECK)
      fork
        hold_closed_row();
      join_none
    if (test_name == "disabledbeat")
      fork
        disable_with_beat_waiting();
      join_none
    for (int h = 0; h < 4; h++)
      if (test_case.truncate[h] != NO_CHECK) begin
        u_sources.stop_after[h] = int'(test_case.truncate[h]);
        if (test_case.truncate[h] == 0) begin
          u_sources.finished[h] = 1'b1;
          u_sources.stopped[h] = 1'b1;
        end
        if (test_case.flags[FLAG_RESUME])
          u_sources.pause_at[h] = int'(test_case.truncate[h]) - 1;
      end
    enabled = ctrl_value;
    last_progress = core_cycles;
    last_accepted = 0;
    apb_resets_done = 0;

    // a busy cut has to write CTRL within a few cycles of the beat before it
    while (!u_sources.all_finished()) begin
      wait_core(test_case.flags[FLAG_BUSY_CUT] ? 1 : 16);
      if (test_name == "apbreset")
        apb_reset_in_traffic();
      if (test_case.flags[FLAG_RESUME])
        for (int h = 0; h < 4; h++)
          if (enabled[h] && u_sources.pause_at[h] >= 0 && u_sources.accepted[h] == u_sources.pause_at[h])
            disable_at_edge(h, enabled);
      for (int h = 0; h < 4; h++)
        if (u_sources.stopped[h] && enabled[h]) begin
          enabled[h] = 1'b0;
          set_ctrl(enabled);
          $display("head %0d stopped after %0d beats and disabled at core cycle %0d", h,
                   u_sources.accepted[h], core_cycles);
        end
      if (u_sources.total_accepted() != last_accepted) begin
        last_accepted = u_sources.total_accepted();
        last_progress = core_cycles;
      end else if (core_cycles - last_progress > STALL_LIMIT) begin
        read_status(status);
        abandon($sformatf("head streams stalled for %0d cycles: accepted %0d %0d %0d %0d of %0d %0d %0d %0d, %0d row beats out, STATUS %h",
                          STALL_LIMIT, u_sources.accepted[0], u_sources.accepted[1], u_sources.accepted[2],
                          u_sources.accepted[3], u_sources.length[0], u_sources.length[1],
                          u_sources.length[2], u_sources.length[3], u_sink.received, status));
      end
    end

    // a stop on the very last beat still disables the head
    for (int h = 0; h < 4; h++)
      if (u_sources.stopped[h] && enabled[h]) begin
        enabled[h] = 1'b0;
        set_ctrl(enabled);
      end
  endtask

  // Closed row. The head waits before the window's first beat until the
  // closed row starts to leave. row_ready is then held low, so the row stays
  // in retirement while the head takes the window's beats and sends their
  // cells, all of which reach the top after the row has closed.
  task automatic hold_closed_row();
    int head;
    int row_first_beat;
    logic [31:0] value;
    longint start;

    head = test_case.closed_head;
    row_first_beat = 128 * int'(12'(test_case.closed_row[11:0] - test_case.start_row));
    u_sources.pause_at[head] = test_case.closed_first;

    start = core_cycles;
    do begin
      @(negedge core_clk);
      if (core_cycles - start > STALL_LIMIT)
        abandon($sformatf("case %s: row %0d did not start to leave", test_case.name,
                          test_case.closed_row[11:0]));
    end while (u_sink.received < row_first_beat || row_valid !== 1'b1);
    if (row_number !== test_case.closed_row[11:0])
      fail($sformatf("case %s: row %0d leaves where row %0d was expected", test_case.name, row_number,
                     test_case.closed_row[11:0]));
    u_sink.force_low = 1'b1;
    if (u_sources.position[head] != test_case.closed_first)
      fail($sformatf("case %s: head %0d at beat %0d when row %0d started to leave, expected %0d",
                     test_case.name, head, u_sources.position[head], test_case.closed_row[11:0],
                     test_case.closed_first));
    u_sources.pause_at[head] = test_case.closed_last;

    start = core_cycles;
    while (u_sources.accepted[head] < test_case.closed_last) begin
      wait_core(16);
      if (core_cycles - start > STALL_LIMIT)
        abandon($sformatf("case %s: head %0d took %0d of the beats to %0d with row %0d closed",
                          test_case.name, head, u_sources.accepted[head], test_case.closed_last,
                          test_case.closed_row[11:0]));
    end
    wait_status(32'h1 << (4 + head), 32'h1 << (4 + head), "head idle with the row closed", STALL_LIMIT);
    wait_core(64);
    expect_register(ADDR_STATUS, 32'h0FFF_0000, {4'd0, test_case.closed_row[11:0], 16'd0},
                    "STATUS.BAND_BASE while the closed row is held");
    $display("row %0d held in retirement from core cycle %0d to %0d, %0d of its beats out",
             test_case.closed_row[11:0], start, core_cycles, u_sink.received - row_first_beat);
    u_sources.pause_at[head] = -1;
    u_sink.force_low = 1'b0;
  endtask

  // Rows held until the flush. row_ready stays low while the case streams,
  // so the band stops and the heads hold their cells beyond it. FLUSH is
  // written with every source finished and a head still busy, and only then
  // is row_ready raised, so the flush has to wait for that head to drain.
  bit hold_rows_until_flush = 1'b0;

  task automatic release_rows_after_flush();
    logic [31:0] value;
    read_status(value);
    if (!value[STATUS_FLUSH_BUSY])
      fail($sformatf("case %s: STATUS %h right after the FLUSH write: FLUSH_BUSY is low", test_case.name, value));
    if ((~value[7:4] & test_case.head_enable) == 4'h0)
      fail($sformatf("case %s: STATUS %h with row_ready held: no head is busy, so the flush waits for none",
                     test_case.name, value));
    $display("case %s: FLUSH written at core cycle %0d with HEAD_IDLE %b, row_ready released",
             test_case.name, core_cycles, value[7:4]);
    u_sink.force_low = 1'b0;
    hold_rows_until_flush = 1'b0;
  endtask

  longint flush_done_cycle = -1;

  // Flush if the case asks for it, wait for every expected row, then check
  // that no more come and read the counters.
  task automatic conclude();
    logic [31:0] value;
    logic [11:0] end_row;

    end_row = 12'(test_case.start_row + test_case.rows);
    if (test_case.flags[0]) begin
      if (test_name == "flushtail") begin
        u_sink.hold_after_beat = u_sink.expected_beats - 8;
        u_sink.hold_after_cycles = 3000;
      end
      write_register(ADDR_FLUSH, 32'h1);
      if (hold_rows_until_flush)
        release_rows_after_flush();

      // Every row before the target has left before FLUSH_DONE rises, so the
      // read that first shows it must show the case's last row retired.
      wait_status_value(32'h4, 32'h4, $sformatf("case %s: FLUSH_DONE expected with BAND_BASE %0d",
                                                test_case.name, end_row),
                        (test_name == "flushapart") ? 20000 : 200000, value);
      flush_done_cycle = core_cycles;
      if (test_name == "flushtail")
        check_flush_beats_taken(value);
      if (value[27:16] != end_row)
        fail($sformatf("case %s: STATUS %h at FLUSH_DONE: BAND_BASE is %0d, expected %0d", test_case.name,
                       value, value[27:16], end_row));
      read_status(value);
      if (value[STATUS_FLUSH_BUSY])
        fail($sformatf("STATUS %h after FLUSH_DONE: FLUSH_BUSY still set", value));
      expect_register(ADDR_FLUSH, 32'h1, 32'h0, "FLUSH.FLUSH_BUSY after the flush");
    end

    wait_rows();
    wait_core(2000);
    if (u_sink.received != u_sink.expected_beats)
      fail($sformatf("case %s: %0d row beats received, %0d expected", test_case.name,
                     u_sink.received, u_sink.expected_beats));

    read_status(value);
    if (value[27:16] != end_row)
      fail($sformatf("case %s: STATUS.BAND_BASE is %0d after %0d rows from %0d", test_case.name,
                     value[27:16], test_case.rows, test_case.start_row));
    if (test_case.flags[0] && !value[STATUS_IDLE])
      fail($sformatf("case %s: STATUS %h after the flush: IDLE is low", test_case.name, value));
    check_counters();
  endtask

  task automatic wait_rows();
    longint last_progress;
    int     last_count;
    logic [31:0] status;
    last_progress = core_cycles;
    last_count = u_sink.received;
    while (u_sink.received < u_sink.expected_beats) begin
      wait_core(64);
      if (u_sink.received != last_count) begin
        last_count = u_sink.received;
        last_progress = core_cycles;
      end else if (core_cycles - last_progress > STALL_LIMIT) begin
        read_status(status);
        abandon($sformatf("case %s: STATUS %h, rows stopped at beat %0d of %0d (row %0d of %0d) for %0d cycles",
                          test_case.name, status, u_sink.received, u_sink.expected_beats,
                          u_sink.received / 128, test_case.rows, STALL_LIMIT));
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [15:0] delta;
    for (int kind = 0; kind < 4; kind++)
      for (int h = 0; h < 4; h++) begin
        if (test_case.counters[kind][h] == NO_CHECK)
          continue;
        read_register(counter_address(kind, h), value);
        delta = value[15:0] - counter_base[kind][h];
        if (delta != test_case.counters[kind][h][15:0])
          fail($sformatf("case %s: %s_%0d counted %0d, expected %0d", test_case.name,
                         counter_name(kind), h, delta, test_case.counters[kind][h][15:0]));
      end
  endtask

  // Worst head's mean core cycles per profile, from the first header
  // accepted to the last point accepted.
  function automatic int profile_cycles();
    real worst;
    real mean;
    worst = 0.0;
    for (int h = 0; h < 4; h++) begin
      if (u_sources.headers[h] == 0 || u_sources.last_point_cycle[h] < 0)
        continue;
      mean = real'(u_sources.last_point_cycle[h] - u_sources.first_header_cycle[h] + 1) /
             real'(u_sources.headers[h]);
      $display("head %0d: %0d profiles, %0.1f core cycles a profile", h, u_sources.headers[h], mean);
      if (mean > worst)
        worst = mean;
    end
    return int'(worst);
  endfunction

  // Worst head's mean core cycles per profile from the fourth header
  // accepted to the last point accepted, which leaves out the start of the
  // band and the first strips.
  function automatic int steady_profile_cycles();
    real worst;
    real mean;
    worst = 0.0;
    for (int h = 0; h < 4; h++) begin
      if (u_sources.headers[h] < 4 || u_sources.last_point_cycle[h] < 0)
        continue;
      mean = real'(u_sources.last_point_cycle[h] - u_sources.fourth_header_cycle[h] + 1) /
             real'(u_sources.headers[h] - 3);
      $display("head %0d: %0d profiles from the fourth header on, %0.1f core cycles a profile", h,
               u_sources.headers[h] - 3, mean);
      if (mean > worst)
        worst = mean;
    end
    return int'(worst);
  endfunction

  // Worst head's mean core cycles per profile from the fourth header
  // accepted to the STATUS read that shows FLUSH_DONE, so work that the
  // head still does after its last point counts.
  function automatic int drained_profile_cycles();
    real worst;
    real mean;
    worst = 0.0;
    for (int h = 0; h < 4; h++) begin
      if (u_sources.headers[h] < 4 || flush_done_cycle < 0)
        continue;
      mean = real'(flush_done_cycle - u_sources.fourth_header_cycle[h] + 1) /
             real'(u_sources.headers[h] - 3);
      $display("head %0d: %0d profiles from the fourth header to the end of the flush, %0.1f core cycles a profile",
               h, u_sources.headers[h] - 3, mean);
      if (mean > worst)
        worst = mean;
    end
    return int'(worst);
  endfunction

  // Runs

  // One case from configuration to counters. Every run that streams ends
  // with one or more of these.
  task automatic play_case(input string name, input bit band_ready);
    logic [31:0] value;

    load_case(name);
    if (!band_ready)
      configure();
    else if (test_case.start_row != start_row_value || test_case.step_limit != step_limit_value)
      abandon($sformatf("case %s needs START_ROW %0d and STEP_LIMIT %0d, the band is at %0d with %0d",
                        name, test_case.start_row, test_case.step_limit, start_row_value, step_limit_value));
    snapshot_counters();

    // with no head enabled nothing retires
    if (test_name == "disable") begin
      u_sink.expect_none("no head enabled");
      wait_core(3000);
      expect_register(ADDR_STATUS, 32'h0FFF_0000, {4'd0, test_case.start_row, 16'd0},
                      "STATUS.BAND_BASE with no head enabled");
      void'(u_sink.load(case_directory(name)));
    end

    if (ctrl_value != test_case.head_enable)
      set_ctrl(test_case.head_enable);

    // An enabled head with no header yet holds every row. The wrap case
    // starts near row 4090, where a watermark left at 0 would count as past.
    if (test_name == "wrap") begin
      u_sink.expect_none("heads enabled before their first header");
      wait_core(3000);
      expect_register(ADDR_STATUS, 32'h0FFF_0000, {4'd0, test_case.start_row, 16'd0},
                      "STATUS.BAND_BASE before the first header");
      void'(u_sink.load(case_directory(name)));
    end

    if (name == "flushhold" || name == "heldbreak") begin
      u_sink.set_ready_mode(READY_HIGH, seed);
      u_sink.force_low = 1'b1;
      hold_rows_until_flush = 1'b1;
    end

    stream(test_name == "stalls");
    conclude();

    // and nothing retires once every head is disabled again
    if (test_name == "disable") begin
      set_ctrl(4'h0);
      u_sink.expect_none("every head disabled after the flush");
      read_status(value);
      wait_core(3000);
      expect_register(ADDR_STATUS, 32'h0FFF_0000, {4'd0, value[27:16], 16'd0},
                      "STATUS.BAND_BASE with every head disabled");
    end
  endtask

  // Start the workload and let it run until the row output is in mid-row,
  // or the streams have gone half-way. With stop set, every source then
  // stops after its next beat, which is in mid-profile.
  task automatic start_part_of_workload(input int row_beats, input bit stop);
    load_case("workload");
    configure();
    set_ctrl(test_case.head_enable);
    u_sources.start(1'b0, seed);
    while (u_sink.received < row_beats && 2 * u_sources.total_accepted() < u_sources.total_length())
      wait_core(1);
    if (stop) begin
      for (int h = 0; h < 4; h++)
        u_sources.stop_after[h] = u_sources.accepted[h] + 1;
      while (!u_sources.all_finished())
        wait_core(1);
    end
    $display("workload interrupted at core cycle %0d: %0d row beats out, %0d of %0d head beats in",
             core_cycles, u_sink.received, u_sources.total_accepted(), u_sources.total_length());
  endtask

  // Test mode with scan_en low. The PLL passes ref_clk through and rst_n
  // reaches the core past both synchronizers. Head 1 streams with STEP_LIMIT
  // at 0, so nearly every triangle is dropped, and a reset that spans only
  // two clock edges must still leave every counter at 0. The core is held in
  // reset at once and let go with ref_clk stopped, so with no core clock edge
  // and no PLL lock. The run returns to functional mode through a core reset.
  task automatic test_mode_reset();
    logic [31:0] value;
    bit released;
    longint start;

    write_register(ADDR_STEP_LIMIT, 32'h0);
    step_limit_value = 16'h0;
    start_new_band(12'd900);
    if (u_sources.load(case_directory("rowhold")) != 0)
      abandon("case rowhold: head files unusable");
    set_ctrl(4'h2);

    // core clock from ref_clk
    @(posedge ref_clk);
    #1;
    test_mode = 1'b1;
    repeat (2) @(posedge ref_clk);
    repeat (8) begin
      #(ref_period / 4.0);
      if (core_clk !== 1'b1)
        fail("core_clk_out low in the high phase of ref_clk in test mode");
      @(negedge ref_clk);
      #(ref_period / 4.0);
      if (core_clk !== 1'b0)
        fail("core_clk_out high in the low phase of ref_clk in test mode");
      @(posedge ref_clk);
    end

    // into the second profile, which forms a strip
    u_sources.start(1'b0, seed);
    u_sources.finished[3] = 1'b1;
    start = core_cycles;
    while (u_sources.accepted[1] < 513 + 200) begin
      wait_core(1);
      if (core_cycles - start > STALL_LIMIT)
        abandon($sformatf("head 1 took only %0d beats in test mode", u_sources.accepted[1]));
    end

    // reset between two clock edges
    @(negedge ref_clk);
    #(ref_period / 4.0);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    ready_allowed = 4'h0;
    ctrl_value = 4'h0;
    u_sources.abort();
    #1;
    if (head_ready !== 4'h0 || row_valid !== 1'b0)
      fail($sformatf("head ready %b and row_valid %b with no clock edge since rst_n fell in test mode",
                     head_ready, row_valid));

    // two edges, then release with ref_clk stopped
    repeat (2) @(posedge ref_clk);
    ref_clk_stopped = 1'b1;
    expect_register(ADDR_APB_STATUS, 32'h1, 32'h1, "APB_STATUS.CORE_RESET in a test-mode reset");
    wait (ref_clk == 1'b0);
    #(ref_period);
    if (core_clk !== 1'b0)
      fail("core_clk_out high with ref_clk stopped low in test mode");
    rst_n = 1'b1;
    released = 1'b0;
    for (int i = 0; i < 8 && !released; i++) begin
      read_register(ADDR_APB_STATUS, value);
      released = !value[0];
    end
    if (!released)
      fail("APB_STATUS.CORE_RESET still 1 after rst_n rose in test mode with ref_clk stopped");
    ref_clk_stopped = 1'b0;

    // the clear after the reset runs on ref_clk
    repeat (4) @(posedge ref_clk);
    core_in_reset = 1'b0;
    step_limit_value = 16'hFFFF;
    start_row_value = 12'd0;
    check_reset_values();
    wait_status(32'h1, 32'h0, "clear after the test-mode reset", 4000);

    // back to functional mode
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    repeat (2) @(posedge ref_clk);
    #3;
    test_mode = 1'b0;
    repeat (4) @(posedge ref_clk);
    #3;
    rst_n = 1'b1;
    wait_core_reset(1'b0, 400);
    core_in_reset = 1'b0;
    check_core_period("after test mode");
    check_reset_values();
    wait_status(32'h1, 32'h0, "clear after leaving test mode", 4000);
  endtask

  // Core reset alone in mid-traffic. Accesses to core registers during the
  // reset end with pslverr, and a core register read in the first cycle
  // after CORE_RESET clears works. The next case must find clean banks.
  task automatic interrupt_with_core_reset();
    logic [31:0] value;
    bit slverr;
    bit completed;
    bit pending_error;

    start_part_of_workload(3 * 128 + 40, 1'b0);
    hold_heads_blocked();

    // reset while a STATUS read waits for the core
    fork
      u_apb.transfer(1'b0, ADDR_STATUS, '0, value, pending_error, completed);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #5;
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        ready_allowed = 4'h0;
        ctrl_value = 4'h0;
        u_sources.abort();
        u_sink.check_stable = 1'b0;
        u_sink.forget_stall();

        // beats may still leave until the reset reaches the ports
        repeat (RESET_EDGES) @(negedge core_clk);
        u_sink.expect_none("core reset");
        u_sink.force_low = 1'b0;
      end
    join
    if (!completed)
      abandon("STATUS read pending at the core reset did not complete");
    if (pending_error && value != 32'h0)
      fail($sformatf("STATUS read cut by the core reset ended with pslverr and data %h, not 0", value));
    $display("STATUS read pending at the core reset ended with pslverr %b", pending_error);

    wait_core_reset(1'b1, 20);
    apb_access(1'b0, ADDR_CTRL, '0, value, slverr);
    if (!slverr || value != 32'h0)
      fail($sformatf("CTRL read during core reset: pslverr %b data %h, expected 1 and 0", slverr, value));
    apb_access(1'b1, ADDR_STEP_LIMIT, 32'h0000_1234, value, slverr);
    if (!slverr)
      fail("STEP_LIMIT write during core reset ended without pslverr");
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during core reset");
    repeat (4) @(posedge ref_clk);
    #7;
    rst_n = 1'b1;

    // first access after CORE_RESET clears
    wait_core_reset(1'b0, 400);
    apb_access(1'b0, ADDR_STEP_LIMIT, '0, value, slverr);
    if (slverr || value[15:0] != 16'hFFFF)
      fail($sformatf("STEP_LIMIT read in the first cycle after the core reset: pslverr %b data %h, expected 0 and FFFF",
                     slverr, value));
    core_in_reset = 1'b0;
    u_sink.check_stable = 1'b1;
    step_limit_value = 16'hFFFF;
    start_row_value = 12'd0;
    check_reset_values();
    wait_status(32'h1, 32'h0, "clear after the core reset", 4000);
  endtask

  // Hold row_ready low until no head takes a beat for 2,000 cycles. The band
  // stops at the row being retired, so every head ends up holding a cell
  // eight rows ahead with its cell queue full and its stream stopped.
  task automatic hold_heads_blocked();
    int last_accepted;
    longint start;

    u_sink.force_low = 1'b1;
    start = core_cycles;
    do begin
      last_accepted = u_sources.total_accepted();
      wait_core(2000);
      if (core_cycles - start > STALL_LIMIT)
        abandon("heads still take beats with row_ready held low");
    end while (u_sources.total_accepted() != last_accepted);
    for (int h = 0; h < 4; h++)
      if (u_sources.finished[h])
        fail($sformatf("head %0d finished its stream before the held band stopped it", h));
    $display("heads stopped by the held band at core cycle %0d: %0d of %0d head beats in, %0d row beats out",
             core_cycles, u_sources.total_accepted(), u_sources.total_length(), u_sink.received);
  endtask

  // Stop the workload in mid-profile and move the band with a START_ROW
  // write while a row is retiring and row_ready is low, which cuts that row
  // off. Beats already queued leave once row_ready rises, before the clear
  // ends, and they belong to the old band.
  task automatic interrupt_with_start_row();
    int written_at;

    start_part_of_workload(2 * 128 + 20, 1'b1);
    u_sink.force_low = 1'b1;
    load_config("startrow");
    if (!test_case.flags[1])
      fail("case startrow does not have flag bit 1 set");
    write_register(ADDR_STEP_LIMIT, {16'd0, test_case.step_limit});
    step_limit_value = test_case.step_limit;
    written_at = u_sink.received;
    fork
      begin
        wait_core(200);
        u_sink.force_low = 1'b0;
      end
    join_none
    start_new_band(test_case.start_row);
    $display("START_ROW written at row beat %0d, %0d more beats of the old band left after it",
             written_at, u_sink.received - written_at);
  endtask

  // Discard edge. A START_ROW write pulses cfg_discard to every partition,
  // and a beat that a head takes in the cycle of the pulse or in the cycle
  // after it is dropped without events, with ready low in the cycle after
  // that. The first write only finds the cycle, counted from the APB setup
  // phase, in which each head's ready falls. Later writes place one header
  // on every head one cycle and then two cycles before that fall, and no
  // counter may move. A header that misses its cycle is placed again.
  localparam int DISCARD_TRIES = 4;

  bit     watch_discard = 1'b0;
  longint ready_fell [4];

  always @(negedge core_clk)
    if (watch_discard)
      for (int h = 0; h < 4; h++)
        if (ready_fell[h] < 0 && head_ready[h] !== 1'b1)
          ready_fell[h] = u_sources.cycle;

  task automatic discard_write(input bit place, input int lead, input longint fall_offset [4],
                               output longint fell [4], output longint fired [4]);
    longint start;

    for (int h = 0; h < 4; h++)
      ready_fell[h] = -1;
    fork
      write_register(ADDR_START_ROW, {20'd0, start_row_value});
      begin
        @(posedge apb_psel);
        start = u_sources.cycle;
        watch_discard = 1'b1;
        if (place)
          for (int h = 0; h < 4; h++)
            u_sources.offer_single(h, start + fall_offset[h] - longint'(lead),
                                   {1'b1, 16'h5A00 + 16'(h), start_row_value, 4'd8});
      end
    join
    wait_status(32'h1, 32'h0, "clear after a START_ROW write at the discard edge", 4000);
    watch_discard = 1'b0;
    for (int h = 0; h < 4; h++) begin
      fell[h] = (ready_fell[h] < 0) ? -1 : ready_fell[h] - start;
      fired[h] = (u_sources.single_fired[h] < 0) ? -1 : u_sources.single_fired[h] - start;
      if (ready_fell[h] < 0)
        fail($sformatf("head %0d ready in every cycle from a START_ROW write to the end of its clear", h));
    end
  endtask

  task automatic discard_edge();
    longint offset [4];
    longint fell [4];
    longint fired [4];
    logic [31:0] value;
    logic [15:0] delta;
    bit     placed [4];
    bit     all_placed;

    set_ctrl(4'hF);
    discard_write(1'b0, 0, offset, offset, fired);
    $display("discard edge: head ready falls %0d %0d %0d %0d core cycles after the START_ROW setup phase",
             offset[0], offset[1], offset[2], offset[3]);

    for (int lead = 1; lead <= 2; lead++) begin
      for (int h = 0; h < 4; h++)
        placed[h] = 1'b0;
      for (int attempt = 0; attempt < DISCARD_TRIES; attempt++) begin
        snapshot_counters();
        discard_write(1'b1, lead, offset, fell, fired);
        // Wait until the last header is taken, so that its events have
        // reached the counters. A header taken after ready fell comes after
        // the discard and counts.
        wait_core(64);
        for (int h = 0; h < 4; h++) begin
          longint ahead;
          // A header taken three or more cycles before the fall may have
          // been counted before the discard came, so it is not checked.
          ahead = fell[h] - fired[h];
          if (fired[h] < 0 || fell[h] < 0 || ahead > 2) begin
            offset[h] = (fell[h] < 0) ? offset[h] : fell[h];
            continue;
          end
          for (int kind = 0; kind < 4; kind++) begin
            read_register(counter_address(kind, h), value);
            delta = value[15:0] - counter_base[kind][h];
            if (ahead <= 0 && delta != ((kind < 2) ? 16'd1 : 16'd0))
              fail($sformatf("%s_%0d moved by %0d for a header taken after the clear of a START_ROW write",
                             counter_name(kind), h, delta));
            else if (ahead > 0 && delta != 16'd0)
              fail($sformatf("%s_%0d moved by %0d for a header taken %0d cycles before ready fell for a discard",
                             counter_name(kind), h, delta, ahead));
          end
          if (ahead == lead)
            placed[h] = 1'b1;
          else
            offset[h] = fell[h];
        end
        all_placed = 1'b1;
        for (int h = 0; h < 4; h++)
          all_placed = all_placed && placed[h];
        if (all_placed)
          break;
      end
      for (int h = 0; h < 4; h++)
        if (!placed[h])
          fail($sformatf("head %0d: no header taken %0d cycles before ready fell for a discard in %0d tries",
                         h, lead, DISCARD_TRIES));
      $display("discard edge: counters checked for a header on every head %0d cycles before ready fell", lead);
    end
  endtask

  // Enable that rises in mid-profile. A probe finds the cycle, counted from
  // the APB setup phase of a CTRL write that clears the head's bit, in which
  // its ready falls. In the case the head pauses before its last beat ahead
  // of the cut, which is then offered so that it is taken one cycle before
  // that fall and must still drain. The head is enabled again 3,000 cycles
  // after the write, and the rest of its profile must be dropped.
  localparam int RISE_DELAY = 3000;

  longint enable_fall [4];

  task automatic write_ctrl_watched(input logic [3:0] value, output longint start);
    for (int h = 0; h < 4; h++)
      ready_fell[h] = -1;
    fork
      set_ctrl(value);
      begin
        @(posedge apb_psel);
        start = u_sources.cycle;
        watch_discard = 1'b1;
      end
    join
    wait_core(8);
    watch_discard = 1'b0;
  endtask

  task automatic probe_enable_fall(input int h);
    logic [3:0] value;
    longint start;
    // an idle bus and handshake, as for the write in the case
    value = ctrl_value;
    wait_core(200);
    write_ctrl_watched(value & ~(4'h1 << h), start);
    if (ready_fell[h] < 0)
      abandon($sformatf("head %0d ready in every cycle after a CTRL write that clears its HEAD_EN bit", h));
    enable_fall[h] = ready_fell[h] - start;
    set_ctrl(value);
    $display("enable edge: head %0d ready falls %0d core cycles after the APB setup phase of a CTRL write",
             h, enable_fall[h]);
  endtask

  task automatic disable_at_edge(input int h, inout logic [3:0] enabled);
    longint start;
    longint ahead;
    int     beat;

    // Let the head drain what it took before the pause, with the bus idle.
    // A busy cut instead writes CTRL while the beat before the cut is still
    // in the pipeline, so the head is never idle between the two beats. It
    // waits only until the head is ready again, so that ready falls for the
    // write alone.
    if (test_case.flags[FLAG_BUSY_CUT]) begin
      for (int i = 0; ; i++) begin
        @(negedge core_clk);
        if (head_ready[h] === 1'b1)
          break;
        if (i > STALL_LIMIT)
          abandon($sformatf("head %0d not ready within %0d cycles of taking beat %0d", h, STALL_LIMIT,
                            u_sources.pause_at[h] - 1));
      end
    end else begin
      wait_core(200);
    end
    beat = u_sources.pause_at[h];
    enabled[h] = 1'b0;
    for (int i = 0; i < 4; i++)
      ready_fell[i] = -1;
    fork
      set_ctrl(enabled);
      begin
        @(posedge apb_psel);
        start = u_sources.cycle;
        watch_discard = 1'b1;
        u_sources.pause_until[h] = start + enable_fall[h] - 1;
      end
    join
    wait_core(8);
    watch_discard = 1'b0;
    if (ready_fell[h] < 0)
      abandon($sformatf("head %0d ready in every cycle after the CTRL write that clears its HEAD_EN bit", h));
    if (u_sources.accepted[h] != beat + 1)
      abandon($sformatf("head %0d: beat %0d not taken before ready fell %0d cycles after the APB setup phase (%0d in the probe), so the bench cannot place it",
                        h, beat, ready_fell[h] - start, enable_fall[h]));
    ahead = ready_fell[h] - u_sources.taken_cycle[h];
    if (ahead != 1)
      fail($sformatf("head %0d: beat %0d taken %0d cycles before ready fell, not 1, so the bench did not place it at the edge",
                     h, beat, ahead));
    $display("head %0d disabled at core cycle %0d, its beat %0d taken %0d cycle before ready fell", h,
             core_cycles, beat, ahead);

    while (u_sources.cycle < start + RISE_DELAY)
      wait_core(1);
    enabled[h] = 1'b1;
    set_ctrl(enabled);
    u_sources.resume(h);
    $display("head %0d enabled again at core cycle %0d, its stream goes on at beat %0d", h, core_cycles,
             u_sources.position[h]);
  endtask

  // Beat waiting on the port of a disabled head. Once head 0's stream has
  // ended and drained, its HEAD_EN bit is cleared and the next header is
  // left on its port with valid high. A beat that was never transferred is
  // not held, so head 0 must read idle and hold no row, and the other heads
  // must go on.
  task automatic disable_with_beat_waiting();
    logic [31:0] value;
    logic [15:0] next_y;
    longint start;

    wait (u_sources.finished[0]);
    wait_status(32'h10, 32'h10, "head 0 idle at the end of its stream", STALL_LIMIT);
    set_ctrl(ctrl_value & 4'hE);
    next_y = u_sources.beats[0][15:0] + 16'(16 * u_sources.headers[0]);
    u_sources.offer_single(0, u_sources.cycle, {1'b1, 16'd0, next_y});
    $display("head 0 disabled at core cycle %0d with the header of Y %0d waiting on its port", core_cycles,
             next_y);

    start = core_cycles;
    do begin
      read_status(value);
    end while (!(value[4] && !value[8]) && core_cycles - start < 2000);
    if (value[4] != 1'b1 || value[8] != 1'b0)
      fail($sformatf("head 0 disabled and drained with a header waiting on head0_data: STATUS %h %0d core cycles on, HEAD_IDLE bit 0 is %b and LOW_ROW_VALID bit 0 is %b, expected 1 and 0",
                     value, core_cycles - start, value[4], value[8]));
  endtask

  // Core reset with a header offered on every head port. After the reset
  // and its clear no head is enabled and nothing has been transferred, so
  // every head is idle and so is the top.
  task automatic reset_with_beats_offered();
    logic [31:0] value;

    if (ctrl_value != 4'h0)
      set_ctrl(4'h0);
    for (int h = 0; h < 4; h++)
      u_sources.offer_single(h, u_sources.cycle, {1'b1, 16'd0, 16'(16 * 900 + 4 * h)});
    wait_core(16);
    pulse_core_reset();
    wait_core_reset(1'b0, 400);
    core_in_reset = 1'b0;
    step_limit_value = 16'hFFFF;
    start_row_value = 12'd0;
    wait_status(32'h1, 32'h0, "clear after the core reset with headers offered", 4000);
    wait_core(64);
    read_status(value);
    if (value[7:3] != 5'b1111_1)
      fail($sformatf("STATUS %h after a core reset and its clear with a header waiting on every head port and no head enabled: HEAD_IDLE %b and IDLE %b, expected 1111 and 1",
                     value, value[7:4], value[3]));
    for (int h = 0; h < 4; h++)
      u_sources.withdraw_single(h);
    wait_core(4);
  endtask

  // Flush that ends while the last row waits at the output. row_ready is
  // held low for 3,000 cycles once beat 120 of the last row before the
  // target has been taken, and the STATUS read that first shows FLUSH_DONE
  // must find every row beat before the target taken.
  task automatic check_flush_beats_taken(input logic [31:0] value);
    if (u_sink.received < u_sink.expected_beats)
      fail($sformatf("case %s: STATUS %h shows FLUSH_DONE with %0d of the %0d row beats before the flush target taken, expected FLUSH_DONE only after the last one",
                     test_case.name, value, u_sink.received, u_sink.expected_beats));
  endtask

  // APB reset alone in mid-traffic, once on an idle bus at a third of the
  // stream and once at two thirds while a STEP_LIMIT write of the same
  // value waits for the core.
  int apb_resets_done = 0;

  task automatic apb_reset_in_traffic();
    logic [31:0] value;
    bit slverr;
    bit write_done;
    int total;

    total = u_sources.total_length();
    if (apb_resets_done == 0 && 3 * u_sources.total_accepted() >= total) begin
      apb_resets_done = 1;
      apb_reset(1'b0);
      check_after_apb_reset();
    end

    if (apb_resets_done == 1 && 3 * u_sources.total_accepted() >= 2 * total) begin
      apb_resets_done = 2;
      fork
        u_apb.transfer(1'b1, ADDR_STEP_LIMIT, {16'd0, step_limit_value}, value, slverr, write_done);
        begin
          wait (u_apb.in_access);
          @(posedge apb_pclk);
          #9;
          apb_reset(1'b1);
        end
      join
      $display("STEP_LIMIT write at the APB reset: %s", write_done ? "completed first" : "cut by the reset");
      check_after_apb_reset();

      // undefined addresses read 0 and ignore writes
      apb_access(1'b1, 12'h0FC, 32'hFFFF_FFFF, value, slverr);
      if (slverr)
        fail("write of an undefined address ended with pslverr");
      apb_access(1'b0, 12'h0FC, '0, value, slverr);
      if (slverr || value != 32'h0)
        fail($sformatf("read of an undefined address: pslverr %b data %h, expected 0 and 0", slverr, value));
    end
  endtask

  // Hold apb_presetn low for a few cycles with an access knocking in the
  // middle, then start a core register read in the first cycle after.
  task automatic apb_reset(input bit in_flight);
    logic [31:0] value;
    bit slverr;

    if (!in_flight) begin
      @(posedge apb_pclk);
      #1;
    end
    apb_presetn = 1'b0;
    repeat (2) @(posedge apb_pclk);
    #1;
    u_apb.mark_aligned();
    u_apb.knock(3);
    repeat (2) @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    u_apb.mark_aligned();
    apb_access(1'b0, ADDR_CTRL, '0, value, slverr);
    if (slverr || value[3:0] != ctrl_value)
      fail($sformatf("CTRL read in the first cycle after the APB reset: pslverr %b data %h, expected 0 and %h",
                     slverr, value, ctrl_value));
  endtask

  task automatic check_after_apb_reset();
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the APB reset");
    expect_register(ADDR_APB_STATUS, 32'h3, 32'h2, "APB_STATUS after the APB reset");
    expect_register(ADDR_CTRL, 32'hF, {28'd0, ctrl_value}, "CTRL after the APB reset");
    expect_register(ADDR_STEP_LIMIT, 32'hFFFF, {16'd0, step_limit_value}, "STEP_LIMIT after the APB reset");
    expect_register(ADDR_START_ROW, 32'hFFF, {20'd0, start_row_value}, "START_ROW after the APB reset");
  endtask

  // Ports through a core reset and its clear. From the moment rst_n falls
  // no head may be ready and row_valid must be low. The first falling edge
  // at which each head is ready again, and what the head then offers, are
  // kept for the run to check against the end of the clear.
  bit         watch_reset_ports = 1'b0;
  longint     first_ready_cycle [4];
  logic [1:0] first_ready_offer [4];
  longint     first_row_cycle = -1;

  always @(negedge core_clk)
    if (watch_reset_ports) begin
      for (int h = 0; h < 4; h++)
        if (first_ready_cycle[h] < 0 && head_ready[h] !== 1'b0) begin
          first_ready_cycle[h] = core_cycles;
          first_ready_offer[h] = {head_valid[h], head_header[h]};
        end
      if (first_row_cycle < 0 && row_valid !== 1'b0)
        first_row_cycle = core_cycles;
    end

  function automatic bit ready_seen_on(input logic [3:0] heads);
    for (int h = 0; h < 4; h++)
      if (heads[h] && first_ready_cycle[h] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Core reset alone while beats flow on every port. rst_n falls 2 ns before
  // a core edge at which a head beat and a row beat would both be taken, so
  // both ports must close without a clock edge. The afterreset case is
  // offered on every head from inside the reset on, and the heads are enabled
  // by the first access after CORE_RESET clears. Each head must then take its
  // first header in the first cycle in which it is ready, and that cycle must
  // come after the clear, which starts once the reset ends and takes 512
  // cycles.
  localparam longint CLEAR_CYCLES = 512;

  task automatic core_reset_in_flow();
    longint start;
    longint released_at;
    longint clearing_read_at;
    longint bound;
    logic [31:0] value;
    bit     both_moving;
    int     beats;

    // traffic on every port
    load_case("apbreset");
    configure();
    set_ctrl(test_case.head_enable);
    u_sources.start(1'b0, seed);
    start = core_cycles;
    while (u_sink.received < 128 + 40) begin
      wait_core(1);
      if (core_cycles - start > STALL_LIMIT)
        abandon($sformatf("only %0d row beats out after %0d cycles of traffic", u_sink.received, STALL_LIMIT));
    end

    both_moving = 1'b0;
    for (int i = 0; i < 2000 && !both_moving; i++) begin
      @(negedge core_clk);
      both_moving = ((head_valid & head_ready) != 4'h0) && row_valid === 1'b1 && row_ready === 1'b1;
    end
    if (!both_moving)
      abandon("no core edge found at which a head beat and a row beat are both taken");
    $display("core reset cuts head beats %b and row %0d beat %0d at core cycle %0d, %0d of %0d head beats in",
             head_valid & head_ready, row_number, u_sink.received % 128, core_cycles + 1,
             u_sources.total_accepted(), u_sources.total_length());

    // reset just before the edge
    #(ref_period / 6.0 - 2.0);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    ready_allowed = 4'h0;
    ctrl_value = 4'h0;
    for (int h = 0; h < 4; h++)
      first_ready_cycle[h] = -1;
    first_row_cycle = -1;
    watch_reset_ports = 1'b1;
    u_sources.abort();
    u_sink.check_stable = 1'b0;
    u_sink.forget_stall();
    u_sink.expect_none("core reset in flowing traffic");
    #1;
    if (head_ready !== 4'h0 || row_valid !== 1'b0)
      fail($sformatf("head ready %b and row_valid %b 1 ns after rst_n fell, before the next core edge",
                     head_ready, row_valid));

    // The sources must have dropped the old beat before the new case starts,
    // or the first head would offer it again as beat 0.
    wait_core(2);
    load_config("afterreset");
    if (u_sources.load(case_directory("afterreset")) != 0)
      abandon("case afterreset: head files unusable");
    u_sources.start(1'b0, seed);
    wait_core_reset(1'b1, 20);
    repeat (4) @(posedge ref_clk);
    #7;
    rst_n = 1'b1;
    released_at = core_cycles;

    // first access after CORE_RESET clears
    wait_core_reset(1'b0, 400);
    set_ctrl(test_case.head_enable);
    core_in_reset = 1'b0;
    u_sink.check_stable = 1'b1;
    step_limit_value = 16'hFFFF;
    start_row_value = 12'd0;
    for (int kind = 0; kind < 4; kind++)
      for (int h = 0; h < 4; h++)
        counter_base[kind][h] = 16'd0;
    if (test_case.start_row != start_row_value || test_case.step_limit != step_limit_value)
      abandon("case afterreset does not use the reset values of START_ROW and STEP_LIMIT");

    // the clear, seen through STATUS
    clearing_read_at = -1;
    forever begin
      start = core_cycles;
      read_status(value);
      if (!value[STATUS_CLEARING])
        break;
      clearing_read_at = start;
      if (core_cycles - released_at > 4000)
        abandon($sformatf("STATUS %h: still clearing 4000 core cycles after the core reset", value));
    end
    if (value[27:16] != 12'd0)
      fail($sformatf("STATUS %h after the clear that follows the core reset: BAND_BASE is not 0", value));
    beats = u_sink.load(case_directory("afterreset"));
    if (beats != 128 * test_case.rows)
      abandon($sformatf("case afterreset: rows.hex holds %0d beats, config.hex expects %0d rows", beats,
                        test_case.rows));

    // first beat of every head
    start = core_cycles;
    while (!ready_seen_on(test_case.head_enable)) begin
      wait_core(1);
      if (core_cycles - start > 4000)
        abandon("an enabled head was not ready within 4000 cycles of the clear");
    end
    watch_reset_ports = 1'b0;
    bound = released_at + CLEAR_CYCLES;
    if (clearing_read_at > bound)
      bound = clearing_read_at;
    for (int h = 0; h < 4; h++) begin
      if (!test_case.head_enable[h])
        continue;
      if (first_ready_cycle[h] < bound)
        fail($sformatf("head %0d ready at core cycle %0d, before the clear after the core reset ended (rst_n rose at %0d, STATUS showed CLEARING in a read from %0d)",
                       h, first_ready_cycle[h], released_at, clearing_read_at));
      if (first_ready_offer[h] != 2'b11)
        fail($sformatf("head %0d: the header offered since the reset was not on the port in the first ready cycle (valid, header %b)",
                       h, first_ready_offer[h]));
    end
    if (first_row_cycle >= 0 && first_row_cycle < bound)
      fail($sformatf("row_valid at core cycle %0d, before the clear after the core reset ended", first_row_cycle));
    $display("core reset: rst_n rose at core cycle %0d, last read showing CLEARING from %0d, first ready at %0d %0d %0d %0d",
             released_at, clearing_read_at, first_ready_cycle[0], first_ready_cycle[1], first_ready_cycle[2],
             first_ready_cycle[3]);

    start = core_cycles;
    while (!u_sources.all_finished()) begin
      wait_core(16);
      if (core_cycles - start > STALL_LIMIT)
        abandon($sformatf("case afterreset: head streams stalled after the core reset: accepted %0d %0d %0d %0d",
                          u_sources.accepted[0], u_sources.accepted[1], u_sources.accepted[2],
                          u_sources.accepted[3]));
    end
    conclude();
  endtask

  // Core register accesses around the release of a core reset. One access
  // starts in each APB cycle from the one in which rst_n rises. An access
  // may end at once with pslverr and have no effect, or complete normally,
  // and none may see pslverr after one has completed normally. The first
  // that completes is the access in the first cycle after the reset, and it
  // must lie next to the first APB_STATUS read that shows CORE_RESET clear.
  localparam int RELEASE_OFFSETS = 12;

  task automatic pulse_core_reset();
    @(posedge apb_pclk);
    #5;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    ready_allowed = 4'h0;
    ctrl_value = 4'h0;
    wait_core_reset(1'b1, 20);
    repeat (4) @(posedge apb_pclk);
    #1;
    rst_n = 1'b1;
    u_apb.mark_aligned();
  endtask

  task automatic core_release_accesses();
    logic [31:0] value;
    logic [31:0] wdata;
    bit     slverr;
    bit     completed;
    longint released_at;
    longint access_at;
    int     length;
    int     status_offset;
    int     first_served;
    bit     write;
    string  access;
    string  outcomes;

    // where CORE_RESET first reads 0, from back-to-back reads
    pulse_core_reset();
    released_at = apb_cycles;
    status_offset = -1;
    while (status_offset < 0 && apb_cycles - released_at < 2 * RELEASE_OFFSETS) begin
      access_at = apb_cycles;
      read_register(ADDR_APB_STATUS, value);
      if (!value[0])
        status_offset = int'(access_at - released_at);
    end
    if (status_offset < 0)
      abandon($sformatf("APB_STATUS.CORE_RESET still 1 in reads up to %0d APB cycles after rst_n rose",
                        2 * RELEASE_OFFSETS));
    $display("core reset release: the first APB_STATUS read showing CORE_RESET clear starts %0d APB cycles after rst_n rose",
             status_offset);

    for (int pass = 0; pass < 2; pass++) begin
      write = pass[0];
      if (write)
        access = "write";
      else
        access = "read";
      first_served = -1;
      outcomes = "";
      for (int k = 0; k < RELEASE_OFFSETS; k++) begin
        // A read that completes must see the reset value, not this one.
        if (!write)
          write_register(ADDR_STEP_LIMIT, 32'h0ABC);

        pulse_core_reset();
        released_at = apb_cycles;
        if (k > 0) begin
          repeat (k) @(posedge apb_pclk);
          #1;
          u_apb.mark_aligned();
        end
        access_at = apb_cycles;
        wdata = 32'h5000 + 32'(k);
        u_apb.transfer(write, ADDR_STEP_LIMIT, wdata, value, slverr, completed);
        length = int'(apb_cycles - access_at);
        if (!completed)
          abandon($sformatf("STEP_LIMIT %s starting %0d APB cycles after rst_n rose did not complete",
                            access, k));
        outcomes = {outcomes, slverr ? "E" : "."};

        if (slverr) begin
          if (length != 2)
            fail($sformatf("STEP_LIMIT %s starting %0d APB cycles after rst_n rose: pslverr after %0d cycles, not in its first access cycle",
                           access, k, length));
          if (!write && value != 32'h0)
            fail($sformatf("STEP_LIMIT read starting %0d APB cycles after rst_n rose: pslverr with data %h, not 0",
                           k, value));
          if (first_served >= 0)
            fail($sformatf("STEP_LIMIT %s starting %0d APB cycles after rst_n rose: pslverr, though one from cycle %0d completed",
                           access, k, first_served));
        end else begin
          if (first_served < 0)
            first_served = k;
          if (!write && value[15:0] != 16'hFFFF)
            fail($sformatf("STEP_LIMIT read starting %0d APB cycles after rst_n rose reads %h, not the reset value FFFF",
                           k, value));
        end

        wait_core_reset(1'b0, 400);
        if (write)
          expect_register(ADDR_STEP_LIMIT, 32'hFFFF, slverr ? 32'hFFFF : wdata,
                          $sformatf("STEP_LIMIT after a write starting %0d APB cycles after rst_n rose", k));
      end
      $display("core reset release: STEP_LIMIT %s at APB cycles 0 to %0d after rst_n rose: %s (E is pslverr)",
               {access, "s"}, RELEASE_OFFSETS - 1, outcomes);

      if (first_served < 0)
        fail($sformatf("no STEP_LIMIT %s within %0d APB cycles after rst_n rose completed without pslverr",
                       access, RELEASE_OFFSETS));
      else if (first_served == 0)
        fail($sformatf("STEP_LIMIT %s starting in the cycle in which rst_n rose completed without pslverr",
                       access));
      else if (first_served < status_offset - 1 || first_served > status_offset + 2)
        fail($sformatf("the first STEP_LIMIT %s served starts %0d APB cycles after rst_n rose, but the first APB_STATUS read showing CORE_RESET clear starts at %0d",
                       access, first_served, status_offset));
    end

    // every register back at its reset value after one more reset
    pulse_core_reset();
    wait_core_reset(1'b0, 400);
    core_in_reset = 1'b0;
    step_limit_value = 16'hFFFF;
    start_row_value = 12'd0;
    check_reset_values();
    wait_status(32'h1, 32'h0, "clear after the last core reset", 4000);
  endtask

  // Core register accesses around the fall of rst_n. One access starts in
  // each APB cycle from four before the one in which rst_n falls to four
  // after it. An access that starts before the fall may still complete
  // normally. One that starts after it meets a core in reset, so it must end
  // with pslverr and read data 0, in its first access cycle or at the latest
  // one cycle after the first APB_STATUS read that shows CORE_RESET has
  // ended. A write cut this way must not reach STEP_LIMIT after the release.
  localparam int ASSERT_OFFSETS = 4;

  task automatic drop_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    ready_allowed = 4'h0;
    ctrl_value = 4'h0;
  endtask

  task automatic raise_core_reset();
    wait_core_reset(1'b1, 20);
    repeat (2) @(posedge apb_pclk);
    #1;
    rst_n = 1'b1;
    u_apb.mark_aligned();
    wait_core_reset(1'b0, 400);
  endtask

  task automatic core_assert_accesses();
    logic [31:0] value;
    logic [31:0] wdata;
    bit     slverr;
    bit     completed;
    longint fallen_at;
    longint ended_at;
    int     status_end;
    int     latest;
    int     ended;
    bit     write;
    string  access;
    string  outcomes;

    if (ctrl_value != 4'h0)
      set_ctrl(4'h0);

    // where CORE_RESET first reads 1, from back-to-back reads
    @(posedge apb_pclk);
    #5;
    drop_core_reset();
    fallen_at = apb_cycles;
    status_end = -1;
    while (status_end < 0 && apb_cycles - fallen_at < 20) begin
      read_register(ADDR_APB_STATUS, value);
      if (value[0])
        status_end = int'(apb_cycles - fallen_at);
    end
    if (status_end < 0)
      abandon("APB_STATUS.CORE_RESET still 0 in reads up to 20 APB cycles after rst_n fell");
    $display("core reset entry: the first APB_STATUS read showing CORE_RESET ends %0d APB cycles after rst_n fell",
             status_end);
    raise_core_reset();

    for (int pass = 0; pass < 2; pass++) begin
      write = pass[0];
      if (write)
        access = "write";
      else
        access = "read";
      outcomes = "";
      for (int k = -ASSERT_OFFSETS; k <= ASSERT_OFFSETS; k++) begin
        // A read served before the fall returns this value, not the reset one.
        write_register(ADDR_STEP_LIMIT, 32'h0ABC);
        wdata = 32'h6000 + 32'(k + ASSERT_OFFSETS);

        @(posedge apb_pclk);
        fork
          begin
            repeat (ASSERT_OFFSETS + k) @(posedge apb_pclk);
            #1;
            u_apb.mark_aligned();
            u_apb.transfer(write, ADDR_STEP_LIMIT, wdata, value, slverr, completed);
            ended_at = apb_cycles;
          end
          begin
            repeat (ASSERT_OFFSETS) @(posedge apb_pclk);
            #5;
            drop_core_reset();
            fallen_at = apb_cycles;
          end
        join
        if (!completed)
          abandon($sformatf("STEP_LIMIT %s starting %0d APB cycles from the fall of rst_n did not complete",
                            access, k));
        outcomes = {outcomes, slverr ? "E" : "."};
        ended = int'(ended_at - fallen_at);
        latest = (k + 2 > status_end + 1) ? k + 2 : status_end + 1;

        if (k > 0 && !slverr)
          fail($sformatf("STEP_LIMIT %s starting %0d APB cycles after rst_n fell completed without pslverr",
                         access, k));
        if (slverr && !write && value != 32'h0)
          fail($sformatf("STEP_LIMIT read starting %0d APB cycles from the fall of rst_n: pslverr with data %h, not 0",
                         k, value));
        if (slverr && ended > latest)
          fail($sformatf("STEP_LIMIT %s starting %0d APB cycles from the fall of rst_n: pslverr %0d APB cycles after the fall, at the latest %0d expected",
                         access, k, ended, latest));
        if (!slverr && !write && value[15:0] != 16'h0ABC)
          fail($sformatf("STEP_LIMIT read starting %0d APB cycles from the fall of rst_n reads %h, not 0ABC",
                         k, value));

        raise_core_reset();
        expect_register(ADDR_STEP_LIMIT, 32'hFFFF, 32'hFFFF,
                        $sformatf("STEP_LIMIT after a core reset that met a %s starting %0d APB cycles from its fall",
                                  access, k));
      end
      $display("core reset entry: STEP_LIMIT %s at APB cycles %0d to %0d from the fall of rst_n: %s (E is pslverr)",
               {access, "s"}, -ASSERT_OFFSETS, ASSERT_OFFSETS, outcomes);
    end

    core_in_reset = 1'b0;
    step_limit_value = 16'hFFFF;
    start_row_value = 12'd0;
    check_reset_values();
    wait_status(32'h1, 32'h0, "clear after the last core reset", 4000);
  endtask

  // APB accesses around an APB reset. Every reset cuts an ID read in its
  // access phase, after pready has risen, so pready must fall with
  // apb_presetn. A STEP_LIMIT write then knocks for the length of the reset
  // and must have no effect. After the release one access starts in each
  // APB cycle from the one in which apb_presetn rises, and every one of them
  // must complete normally.
  localparam int APB_RELEASE_OFFSETS = 6;
  localparam logic [15:0] KNOCKED_STEP_LIMIT = 16'h7777;

  task automatic cut_with_apb_reset();
    logic [31:0] value;
    bit slverr;
    bit completed;
    bit ready_before;

    fork
      u_apb.transfer(1'b0, ADDR_ID, '0, value, slverr, completed);
      begin
        wait (u_apb.in_access);
        #14;
        ready_before = (apb_pready === 1'b1);
        apb_presetn = 1'b0;
        #1;
        if (!ready_before)
          fail("ID read with pready still low 15 ns into its first access cycle, so the reset cuts nothing");
        if (apb_pready !== 1'b0)
          fail("apb_pready still high 1 ns after apb_presetn fell in the access phase of an ID read");
      end
    join
    if (completed)
      fail("ID read completed though apb_presetn fell in its access phase");

    u_apb.knock(3, 1'b1, ADDR_STEP_LIMIT, {16'd0, KNOCKED_STEP_LIMIT});
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    u_apb.mark_aligned();
  endtask

  task automatic apb_release_accesses();
    logic [31:0] value;
    logic [31:0] want;
    bit     slverr;
    bit     completed;
    string  name;

    write_register(ADDR_STEP_LIMIT, 32'h1111);
    step_limit_value = 16'h1111;
    start_new_band(12'd300);
    set_ctrl(4'h5);

    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < APB_RELEASE_OFFSETS; k++) begin
        cut_with_apb_reset();
        if (k > 0) begin
          repeat (k) @(posedge apb_pclk);
          #1;
          u_apb.mark_aligned();
        end

        case (kind)
          0: begin
            name = "ID read";
            want = ID_VALUE;
            u_apb.transfer(1'b0, ADDR_ID, '0, value, slverr, completed);
          end
          1: begin
            name = "STEP_LIMIT read";
            want = {16'd0, step_limit_value};
            u_apb.transfer(1'b0, ADDR_STEP_LIMIT, '0, value, slverr, completed);
          end
          default: begin
            name = "STEP_LIMIT write";
            want = 32'h0;
            step_limit_value = 16'h3000 + 16'(k);
            u_apb.transfer(1'b1, ADDR_STEP_LIMIT, {16'd0, step_limit_value}, value, slverr, completed);
          end
        endcase
        if (!completed)
          abandon($sformatf("%s starting %0d APB cycles after apb_presetn rose did not complete", name, k));
        if (slverr)
          fail($sformatf("%s starting %0d APB cycles after apb_presetn rose ended with pslverr", name, k));
        if (kind < 2 && value != want)
          fail($sformatf("%s starting %0d APB cycles after apb_presetn rose: data %h, expected %h", name, k,
                         value, want));
        expect_register(ADDR_STEP_LIMIT, 32'hFFFF, {16'd0, step_limit_value},
                        $sformatf("STEP_LIMIT after a write knocked during an APB reset and a %s %0d cycles after it",
                                  name, k));
      end
    $display("APB reset release: ID reads, STEP_LIMIT reads and writes at APB cycles 0 to %0d after apb_presetn rose",
             APB_RELEASE_OFFSETS - 1);
    check_after_apb_reset();
  endtask

  // APB resets that cut a core register access while it crosses to the core
  // and back. The reset falls in each access cycle of a STEP_LIMIT read or
  // write, and the next access starts in one of the first three APB cycles
  // after the release. It must complete normally and must not be answered by
  // the handshake of the cut access. A cut write completes intact or has no
  // effect, and never lands after a later write.
  localparam int CUT_OFFSETS = 3;

  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int length);
    longint access_at;
    bit completed;
    @(posedge apb_pclk);
    #1;
    u_apb.mark_aligned();
    access_at = apb_cycles;
    u_apb.transfer(write, address, wdata, rdata, slverr, completed);
    length = int'(apb_cycles - access_at);
    if (!completed)
      abandon($sformatf("APB %s of %h did not complete", write ? "write" : "read", address));
    if (slverr)
      fail($sformatf("pslverr on %s of %h", write ? "write" : "read", address));
  endtask

  // Returns whether the reset came before the access completed.
  task automatic cut_access_with_apb_reset(input bit write, input logic [15:0] wdata, input int cycle,
                                           output bit cut);
    logic [31:0] value;
    bit slverr;
    bit completed;

    @(posedge apb_pclk);
    #1;
    u_apb.mark_aligned();
    fork
      u_apb.transfer(write, ADDR_STEP_LIMIT, {16'd0, wdata}, value, slverr, completed);
      begin
        repeat (cycle) @(posedge apb_pclk);
        #8;
        apb_presetn = 1'b0;
      end
    join
    cut = !completed;
    if (completed && slverr)
      fail($sformatf("STEP_LIMIT %s ended with pslverr before an APB reset", write ? "write" : "read"));
    repeat (2) @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    u_apb.mark_aligned();
  endtask

  task automatic apb_assert_accesses();
    logic [31:0] value;
    logic [15:0] held_value;
    logic [15:0] cut_value;
    logic [15:0] next_value;
    bit     slverr;
    bit     cut;
    bit     completed;
    int     length [2];
    int     cuts;
    int     tries;
    string  name;

    set_ctrl(4'h6);
    timed_access(1'b0, ADDR_STEP_LIMIT, '0, value, slverr, length[0]);
    timed_access(1'b1, ADDR_STEP_LIMIT, {16'd0, step_limit_value}, value, slverr, length[1]);
    $display("APB reset entry: a STEP_LIMIT read takes %0d APB cycles and a write %0d", length[0], length[1]);

    for (int kind = 0; kind < 3; kind++) begin
      cuts = 0;
      tries = 0;
      for (int cycle = 1; cycle < length[(kind == 0) ? 0 : 1]; cycle++)
        for (int k = 0; k < CUT_OFFSETS; k++) begin
          held_value = 16'h2000 + 16'(16 * cycle + k);
          cut_value = 16'h4000 + 16'(16 * cycle + k);
          next_value = 16'h6000 + 16'(16 * cycle + k);
          write_register(ADDR_STEP_LIMIT, {16'd0, held_value});
          step_limit_value = held_value;

          cut_access_with_apb_reset(kind != 0, cut_value, cycle, cut);
          tries++;
          if (cut)
            cuts++;
          if (k > 0) begin
            repeat (k) @(posedge apb_pclk);
            #1;
            u_apb.mark_aligned();
          end

          case (kind)
            0: begin
              name = "CTRL read after a cut STEP_LIMIT read";
              u_apb.transfer(1'b0, ADDR_CTRL, '0, value, slverr, completed);
              if (completed && !slverr && value[3:0] != ctrl_value)
                fail($sformatf("%s in access cycle %0d, starting %0d APB cycles after apb_presetn rose: data %h, expected %h",
                               name, cycle, k, value, ctrl_value));
            end
            1: begin
              name = "STEP_LIMIT read after a cut STEP_LIMIT write";
              u_apb.transfer(1'b0, ADDR_STEP_LIMIT, '0, value, slverr, completed);
              if (completed && !slverr && value[15:0] != held_value && value[15:0] != cut_value)
                fail($sformatf("%s in access cycle %0d, starting %0d APB cycles after apb_presetn rose: data %h, expected %h or %h",
                               name, cycle, k, value, held_value, cut_value));
            end
            default: begin
              name = "STEP_LIMIT write after a cut STEP_LIMIT write";
              u_apb.transfer(1'b1, ADDR_STEP_LIMIT, {16'd0, next_value}, value, slverr, completed);
              step_limit_value = next_value;
            end
          endcase
          if (!completed)
            abandon($sformatf("%s in access cycle %0d, starting %0d APB cycles after apb_presetn rose, did not complete",
                              name, cycle, k));
          if (slverr)
            fail($sformatf("%s in access cycle %0d, starting %0d APB cycles after apb_presetn rose, ended with pslverr",
                           name, cycle, k));

          // the cut write may have landed, but only before the access above
          read_register(ADDR_STEP_LIMIT, value);
          if (kind == 1 && value[15:0] != held_value && value[15:0] != cut_value)
            fail($sformatf("STEP_LIMIT reads %h after a write cut in access cycle %0d, expected %h or %h",
                           value, cycle, held_value, cut_value));
          if (kind != 1 && value[15:0] != step_limit_value)
            fail($sformatf("STEP_LIMIT reads %h after a %s cut in access cycle %0d and a %s %0d APB cycles after the reset, expected %h",
                           value, (kind == 0) ? "read" : "write", cycle, name, k, step_limit_value));
          step_limit_value = value[15:0];
        end
      if (cuts < tries - CUT_OFFSETS)
        fail($sformatf("only %0d of %0d APB resets came before the STEP_LIMIT %s completed", cuts, tries,
                       (kind == 0) ? "read" : "write"));
    end
    $display("APB reset entry: STEP_LIMIT reads and writes cut in every access cycle, next access at APB cycles 0 to %0d after apb_presetn rose",
             CUT_OFFSETS - 1);
    check_after_apb_reset();
  endtask

  // PLL_LOCK after an APB reset. An APB reset leaves the PLL locked, so
  // every APB_STATUS read after one must show PLL_LOCK. Each reset lasts 20
  // to 120 ns and ends 0 to 7 half periods of apb_pclk before the read
  // starts, once with the core running and once with the core in reset.
  localparam int      LOCK_RESET_LENGTHS = 6;
  localparam int      LOCK_READ_OFFSETS = 8;
  localparam realtime APB_HALF_PERIOD = 20.0;

  task automatic lock_status_reads(input bit core_held);
    logic [31:0] value;
    bit      slverr;
    bit      completed;
    realtime length;
    realtime start;
    realtime released;
    string   values;
    string   missed;
    string   core;

    if (core_held)
      core = "in reset";
    else
      core = "running";
    for (int l = 0; l < LOCK_RESET_LENGTHS; l++) begin
      length = 20.0 * real'(l + 1);
      values = "";
      missed = "";
      for (int k = 0; k < LOCK_READ_OFFSETS; k++) begin
        // the read starts 1 ns after a rising edge, ten cycles on
        @(posedge apb_pclk);
        #1;
        start = $realtime + 400.0;
        released = start - APB_HALF_PERIOD * real'(k);
        #(released - length - $realtime);
        apb_presetn = 1'b0;
        #(length);
        apb_presetn = 1'b1;
        #(start - $realtime);
        u_apb.mark_aligned();
        u_apb.transfer(1'b0, ADDR_APB_STATUS, '0, value, slverr, completed);
        if (!completed)
          abandon($sformatf("APB_STATUS read starting %0d half periods after an APB reset of %0.0f ns did not complete",
                            k, length));
        values = {values, $sformatf(" %h", value[3:0])};
        if (slverr || value[1] !== 1'b1)
          missed = {missed, $sformatf(" %0d", k)};
      end
      $display("PLL_LOCK after an APB reset of %0.0f ns with the core %s: APB_STATUS%s in reads 0 to %0d half periods after it",
               length, core, values, LOCK_READ_OFFSETS - 1);
      if (missed != "")
        fail($sformatf("APB_STATUS reads starting%s half periods after an APB reset of %0.0f ns with the PLL locked and the core %s show PLL_LOCK clear or pslverr (reads%s), expected %h in every read",
                       missed, length, core, values, {30'd0, 1'b1, core_held}));
    end
  endtask

  task automatic apb_reset_lock_status();
    expect_register(ADDR_APB_STATUS, 32'h3, 32'h2, "APB_STATUS before the APB resets");
    lock_status_reads(1'b0);

    @(posedge apb_pclk);
    #5;
    drop_core_reset();
    wait_core_reset(1'b1, 20);
    lock_status_reads(1'b1);
    raise_core_reset();

    core_in_reset = 1'b0;
    step_limit_value = 16'hFFFF;
    start_row_value = 12'd0;
    wait_status(32'h1, 32'h0, "clear after the core reset of the PLL_LOCK reads", 4000);
  endtask

  // Main

  // One selection of a run. A run names one selection, or several joined by
  // commas, which follow one another after a single bring-up.
  task automatic run_selection();
    string plan [$];
    bit    band_ready;

    band_ready = 1'b0;
    case (test_name)
      "stalls": begin
        u_sink.set_ready_mode(READY_RANDOM, seed);
        plan.push_back("stalls");
      end
      "rowhold": begin
        u_sink.set_ready_mode(READY_HOLD, seed);
        plan.push_back("rowhold");
        plan.push_back("flushhold");
      end
      "steps": begin
        plan.push_back("latecells");
        plan.push_back("steps");
        plan.push_back("closedrow");
      end
      "corereset": begin
        test_mode_reset();
        interrupt_with_core_reset();
        // The first case after the reset streams into the band that the
        // reset's own clear set up, with no START_ROW write whose discard
        // would clear the partitions a second time.
        band_ready = 1'b1;
        plan.push_back("afterreset");
        plan.push_back("coreresetafter");
      end
      "coretraffic":
        core_reset_in_flow();
      "corerelease":
        core_release_accesses();
      "coreassert":
        core_assert_accesses();
      "apbrelease":
        apb_release_accesses();
      "apbassert":
        apb_assert_accesses();
      "apblock":
        apb_reset_lock_status();
      "startrow": begin
        interrupt_with_start_row();
        band_ready = 1'b1;
        plan.push_back("startrow");
      end
      "angles", "anglesalone", "emptybox": begin
        u_sink.set_ready_mode(READY_HIGH, seed);
        plan.push_back(test_name);
      end
      "enablerise", "flushapart", "flushtail", "disabledrain": begin
        u_sink.set_ready_mode(READY_HIGH, seed);
        plan.push_back(test_name);
      end
      "disabledbeat": begin
        u_sink.set_ready_mode(READY_HIGH, seed);
        reset_with_beats_offered();
        plan.push_back("disabledbeat");
      end
      default:
        plan.push_back(test_name);
    endcase

    foreach (plan[i]) begin
      play_case(plan[i], band_ready);
      band_ready = 1'b0;
    end

    if (test_name == "startrow")
      discard_edge();

    if (test_name == "workload") begin
      int cycles;
      cycles = profile_cycles();
      $display("FIGURE profile_cycles %0d", cycles);
      if (cycles > PROFILE_CYCLES_LIMIT)
        fail($sformatf("workload: %0d core cycles a profile, the limit is %0d", cycles, PROFILE_CYCLES_LIMIT));
    end
    if (test_name == "tworow")
      $display("FIGURE tworow_profile_cycles %0d", profile_cycles());

    // rate with every point valid and sub-column offsets per head
    if (test_name == "angles" || test_name == "anglesalone") begin
      int cycles;
      cycles = steady_profile_cycles();
      $display("FIGURE %s_profile_cycles %0d", test_name, cycles);
      if (cycles > PROFILE_CYCLES_LIMIT)
        fail($sformatf("%s: %0d core cycles a profile from the fourth header on, expected at most %0d",
                       test_name, cycles, PROFILE_CYCLES_LIMIT));
    end
    // rate with nothing to traverse, counted until the head has drained
    if (test_name == "emptybox") begin
      int cycles;
      cycles = drained_profile_cycles();
      $display("FIGURE emptybox_profile_cycles %0d", cycles);
      if (cycles > PROFILE_CYCLES_LIMIT)
        fail($sformatf("emptybox: %0d core cycles a profile from the fourth header to the end of the flush, expected at most %0d",
                       cycles, PROFILE_CYCLES_LIMIT));
    end
    if (test_name == "disabledbeat")
      u_sources.withdraw_single(0);
    if (test_name == "flushtail" && u_sink.hold_after_beat >= 0)
      fail($sformatf("flushtail: row_ready was never held, beat %0d of the rows did not leave during the flush",
                     u_sink.hold_after_beat));
    if (test_name == "rowhold" && u_sink.hold_cycles < 3000)
      fail($sformatf("row_ready was held low for only %0d cycles: too few rows for the holds",
                     u_sink.hold_cycles));
  endtask

  initial begin
    string selections [$];
    int    from;

    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("case_root=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    $timeformat(-9, 1, " ns", 0);
    $display("test %s, ref_clk period %0.3f ns", run_name, ref_period);

    from = 0;
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == ",") begin
        selections.push_back(run_name.substr(from, i - 1));
        from = i + 1;
      end

    bring_up();

    foreach (selections[i]) begin
      test_name = selections[i];
      run_selection();
    end

    stop_now = 1'b1;
  end

endmodule
