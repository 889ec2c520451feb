// Reset crossing testbench of ouzel_hmr, which looks inside its register unit
`timescale 1ns/1ps
module crossing_tb;
  import ouzel_tb_pkg::*;

  localparam int      ERROR_LIMIT = 40;
  localparam realtime REF_PERIOD = 40.0;
  localparam realtime WATCHDOG_US = 2000.0;

  // clocks and resets
  logic ref_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  wire  core_clk;
  wire  [8:0] scan_out;

  // heads, never enabled
  wire [3:0] head_ready;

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
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out),
    .head0_valid  (1'b0),
    .head0_ready  (head_ready[0]),
    .head0_data   (32'd0),
    .head0_header (1'b0),
    .head1_valid  (1'b0),
    .head1_ready  (head_ready[1]),
    .head1_data   (32'd0),
    .head1_header (1'b0),
    .head2_valid  (1'b0),
    .head2_ready  (head_ready[2]),
    .head2_data   (32'd0),
    .head2_header (1'b0),
    .head3_valid  (1'b0),
    .head3_ready  (head_ready[3]),
    .head3_data   (32'd0),
    .head3_header (1'b0),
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

  // No case is loaded, so any row beat is an error.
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

  // ref_clk at 40 ns, and the APB clock at 40 ns offset by an odd phase, as
  // in the top-level bench
  always #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;

  initial begin
    #13.7;
    forever begin
      #20.0;
      apb_pclk = ~apb_pclk;
    end
  end

  int     errors = 0;
  string  run_name = "coresplit,apbtear";
  string  test_name = "coresplit";
  longint core_cycles = 0;
  longint apb_cycles = 0;
  logic [11:0] start_row_value = 12'd0;
  logic [15:0] step_limit_value = 16'hFFFF;
  bit     started = 1'b0;
  bit     core_in_reset = 1'b1;
  int     core_reset_edges = 0;
  bit     apb_reset_seen = 1'b1;

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  always @(posedge apb_pclk)
    apb_cycles <= apb_cycles + 1;

  // Reporting

  bit   stop_now = 1'b0;
  event never;

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("CROSSING FAIL %t %s", $realtime, text);
    if (errors >= ERROR_LIMIT)
      stop_now = 1'b1;
  endfunction

  task automatic abandon(input string text);
    errors++;
    $display("CROSSING FAIL %t %s", $realtime, text);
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
    $display("summary: test %s, %0d bench errors, %0d row errors, %0d core cycles", run_name, errors,
             u_sink.errors, core_cycles);
    if (total == 0)
      $display("CROSSING PASS");
    else
      $display("CROSSING FAIL %0d errors in test %s", total, run_name);
    $finish;
  endtask

  // watchdog
  initial begin
    realtime limit_us;
    string text;
    limit_us = WATCHDOG_US;
    if ($value$plusargs("watchdog_us=%s", text))
      limit_us = text.atoreal();
    #(limit_us * 1000.0);
    abandon($sformatf("watchdog: test %s still running after %0.0f us", run_name, limit_us));
  end

  // Protocol monitors

  // The top-level bench's monitors, for a design whose heads are never
  // enabled. The specification gives no latency from rst_n to the ports, so
  // RESET_EDGES core edges are allowed.
  localparam int RESET_EDGES = 4;

  always @(negedge core_clk) begin
    if (!rst_n) begin
      if (core_reset_edges < 1000)
        core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end

    if (started && !core_in_reset && $isunknown(head_ready))
      fail($sformatf("head ready unknown: %b", head_ready));

    if (core_reset_edges > RESET_EDGES) begin
      if (head_ready !== 4'h0)
        fail($sformatf("head ready %b at falling edge %0d of a core reset", head_ready, core_reset_edges));
      if (row_valid !== 1'b0)
        fail($sformatf("row_valid high at falling edge %0d of a core reset", core_reset_edges));
    end else if (started && rst_n && head_ready != 4'h0) begin
      fail($sformatf("head ready %b while no head is enabled", head_ready));
    end
  end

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

  // APB access

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    bit completed;
    u_apb.transfer(write, address, wdata, rdata, slverr, completed);
    if (!completed && write)
      abandon($sformatf("APB write of %h did not complete", address));
    else if (!completed)
      abandon($sformatf("APB read of %h did not complete", address));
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

  // Back-to-back APB_STATUS reads, so the caller's next access starts in the
  // first cycle after CORE_RESET changes.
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

    check_core_period();
    check_reset_values();
    wait_status(32'h1, 32'h0, "clear after reset", 4000);
    expect_register(ADDR_STATUS, 32'h0FFF_000F, 32'h0000_0008, "STATUS after reset and clear");
  endtask

  // In functional mode core_clk_out runs at three times ref_clk.
  task automatic check_core_period();
    realtime want;
    realtime last;
    realtime period;

    want = REF_PERIOD / 3.0;
    @(posedge core_clk);
    last = $realtime;
    repeat (24) begin
      @(posedge core_clk);
      period = $realtime - last;
      last = $realtime;
      if (period < 0.99 * want || period > 1.01 * want) begin
        fail($sformatf("core_clk_out period %0.3f ns after bring-up, expected %0.3f ns within 1%%", period,
                       want));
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

  // A START_ROW write discards and clears. The clear takes 512 core cycles,
  // far longer than one status read, so CLEARING must read 1 right after.
  task automatic start_new_band(input logic [11:0] row);
    logic [31:0] value;

    write_register(ADDR_START_ROW, {20'd0, row});
    start_row_value = row;
    read_status(value);
    if (!value[STATUS_CLEARING])
      fail($sformatf("STATUS %h right after the START_ROW write: CLEARING is low", value));
    if (value[STATUS_FLUSH_DONE])
      fail($sformatf("STATUS %h right after the START_ROW write: FLUSH_DONE is still set", value));
    wait_status(32'h1, 32'h0, "clear after START_ROW", 4000);
    expect_register(ADDR_STATUS, 32'h0FFF_0000, {4'd0, row, 16'd0}, "STATUS.BAND_BASE after the clear");
    expect_register(ADDR_START_ROW, 32'hFFF, {20'd0, row}, "START_ROW");
  endtask

  // Core reset from rst_n, released once APB_STATUS shows it

  task automatic drop_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
  endtask

  task automatic raise_core_reset();
    wait_core_reset(1'b1, 20);
    repeat (2) @(posedge apb_pclk);
    #1;
    rst_n = 1'b1;
    u_apb.mark_aligned();
    wait_core_reset(1'b0, 400);
  endtask

  // Reset crossings. Each reset reaches the other domain's logic of the
  // register unit as core_in_reset or apb_in_reset. A change between two
  // clock edges may be taken by one flop at the next edge and by another a
  // cycle later, so each must change only at a rising edge of the clock of
  // the flops that read it. These two and the request flop xfer_req are the
  // only names inside the design that the bench uses.
  bit      watch_crossings = 1'b0;
  realtime apb_edge_at = -1.0;
  realtime core_edge_at = -1.0;
  int      crossing_changes [2];
  int      crossing_misses [2];
  realtime crossing_first_at [2];
  realtime crossing_first_after [2];

  always @(posedge apb_pclk)
    apb_edge_at = $realtime;

  always @(posedge core_clk)
    core_edge_at = $realtime;

  function automatic void crossing_change(input int side, input realtime edge_at);
    if (!watch_crossings)
      return;
    crossing_changes[side]++;
    if ($realtime != edge_at) begin
      if (crossing_misses[side] == 0) begin
        crossing_first_at[side] = $realtime;
        crossing_first_after[side] = $realtime - edge_at;
      end
      crossing_misses[side]++;
    end
  endfunction

  always @(dut.u_regs.core_in_reset)
    crossing_change(0, apb_edge_at);

  always @(dut.u_regs.apb_in_reset)
    crossing_change(1, core_edge_at);

  task automatic start_crossing_watch();
    for (int side = 0; side < 2; side++) begin
      crossing_changes[side] = 0;
      crossing_misses[side] = 0;
    end
    watch_crossings = 1'b1;
  endtask

  task automatic check_crossing_watch(input bit core_side, input bit apb_side);
    string name [2];
    string clock [2];
    bit    wanted [2];

    watch_crossings = 1'b0;
    name = '{"core_in_reset", "apb_in_reset"};
    clock = '{"apb_pclk", "the core clock"};
    wanted = '{core_side, apb_side};
    for (int side = 0; side < 2; side++) begin
      if (!wanted[side])
        continue;
      $display("reset crossings: %s changed %0d times, %0d of them away from a rising edge of %s",
               name[side], crossing_changes[side], crossing_misses[side], clock[side]);
      if (crossing_changes[side] == 0)
        fail($sformatf("%s of the register unit never changed through the resets of test %s", name[side],
                       test_name));
      else if (crossing_misses[side] > 0)
        fail($sformatf("%s of the register unit changed %0d of %0d times away from a rising edge of %s, first at %t, %0.3f ns after the edge; expected every change at a rising edge of %s",
                       name[side], crossing_misses[side], crossing_changes[side], clock[side],
                       crossing_first_at[side], crossing_first_after[side], clock[side]));
    end
  endtask

  // Core resets and APB resets at many phases of both clocks. The two
  // clocks keep a fixed phase, so 24 steps across one APB cycle cover both.
  localparam int CROSSING_PHASES = 24;

  task automatic reset_phase_sweep();
    for (int i = 0; i < CROSSING_PHASES; i++) begin
      @(posedge apb_pclk);
      #(0.3 + 40.0 * real'(i) / real'(CROSSING_PHASES));
      drop_core_reset();
      raise_core_reset();
    end
    core_in_reset = 1'b0;

    for (int i = 0; i < CROSSING_PHASES; i++) begin
      @(posedge apb_pclk);
      #(0.3 + 40.0 * real'(i) / real'(CROSSING_PHASES));
      apb_presetn = 1'b0;
      repeat (2) @(posedge apb_pclk);
      #1;
      apb_presetn = 1'b1;
      u_apb.mark_aligned();
      expect_register(ADDR_CTRL, 32'hF, 32'h0, "CTRL after an APB reset of the phase sweep");
    end
    $display("reset crossings: core and APB resets asserted at %0d phases of apb_pclk", CROSSING_PHASES);
  endtask

  // A core reset during a pending core register access, with the request
  // flop taking the reset one APB edge after the state flops. This is what
  // a real edge can do when core_in_reset changes between two edges, so it
  // is forced only then. Afterwards no access may hang and the cut access
  // must not be carried out again.
  // Two handshakes of 5 APB cycles and 2 cycles of synchronizer phase for
  // the core register read, and 2 cycles for each APB register read.
  localparam int          SPLIT_CUT_BOUND = 12;
  localparam int          SPLIT_BOUND = 16;
  localparam int          SPLIT_DELAYS = 3;
  localparam logic [11:0] SPLIT_ROW = 12'h2C5;
  localparam logic [15:0] SPLIT_STEP_LIMIT = 16'h1357;

  bit split_forced;

  task automatic split_request_flop();
    @(posedge dut.u_regs.core_in_reset);
    if ($realtime == apb_edge_at || dut.u_regs.xfer_req !== 1'b1)
      return;
    force dut.u_regs.xfer_req = 1'b1;
    @(posedge apb_pclk);
    #1;
    release dut.u_regs.xfer_req;
    split_forced = 1'b1;
  endtask

  // A core register read in the first cycle after CORE_RESET clears, and an
  // ID and an APB_STATUS read right behind it. Returns whether all three
  // completed within SPLIT_BOUND APB cycles, and if not, how far they got.
  // An APB reset then ends the wait, as nothing else can.
  task automatic reads_after_split(input string what, output bit in_time, output string progress);
    logic [31:0] value [3];
    bit     slverr [3];
    bit     completed [3];
    bit     all_done;
    longint start;
    string  names [3];

    names = '{"CTRL read", "ID read", "APB_STATUS read"};
    for (int i = 0; i < 3; i++)
      completed[i] = 1'b0;
    all_done = 1'b0;
    start = apb_cycles;
    fork
      begin
        u_apb.transfer(1'b0, ADDR_CTRL, '0, value[0], slverr[0], completed[0]);
        u_apb.transfer(1'b0, ADDR_ID, '0, value[1], slverr[1], completed[1]);
        u_apb.transfer(1'b0, ADDR_APB_STATUS, '0, value[2], slverr[2], completed[2]);
        all_done = 1'b1;
      end
    join_none
    while (!all_done && apb_cycles - start < longint'(SPLIT_BOUND))
      @(posedge apb_pclk);

    in_time = all_done;
    progress = "";
    if (!all_done) begin
      for (int i = 0; i < 3; i++) begin
        if (progress != "")
          progress = {progress, ", "};
        if (completed[i])
          progress = {progress, names[i], " completed"};
        else if (i == 0 || completed[i - 1])
          progress = {progress, names[i], " waiting"};
        else
          progress = {progress, names[i], " queued"};
      end
      apb_presetn = 1'b0;
      while (!all_done)
        @(posedge apb_pclk);
      repeat (2) @(posedge apb_pclk);
      #1;
      apb_presetn = 1'b1;
      u_apb.mark_aligned();
      $display("%s: reads after the reset still waiting after %0d APB cycles (%s), ended by an APB reset", what,
               SPLIT_BOUND, progress);
      return;
    end

    if (slverr[0] || value[0][3:0] !== 4'h0)
      fail($sformatf("%s: CTRL read after the reset: pslverr %b data %h, expected 0 and 0", what, slverr[0],
                     value[0]));
    if (slverr[1] || value[1] !== ID_VALUE)
      fail($sformatf("%s: ID read after the reset: pslverr %b data %h, expected 0 and %h", what, slverr[1],
                     value[1], ID_VALUE));
    if (slverr[2] || value[2][1:0] !== 2'b10)
      fail($sformatf("%s: APB_STATUS read after the reset: pslverr %b data %h, expected 0 and 2", what,
                     slverr[2], value[2]));
    $display("%s: CTRL, ID and APB_STATUS reads after the reset took %0d APB cycles", what, apb_cycles - start);
  endtask

  // One cut access. Returns whether the reads after the reset hung, and
  // what of the cut access was found after the reset, if anything.
  task automatic split_core_reset(input int kind, input int delay, output bit hung, output string hang,
                                  output string repeated);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] wdata;
    logic [11:0] address;
    bit     write;
    bit     slverr;
    bit     completed;
    bit     in_time;
    longint fallen_at;
    longint ended_at;
    string  what;

    case (kind)
      0: begin
        address = ADDR_START_ROW;
        wdata = {20'd0, SPLIT_ROW};
      end
      1: begin
        address = ADDR_FLUSH;
        wdata = 32'h1;
      end
      2: begin
        address = ADDR_STEP_LIMIT;
        wdata = {16'd0, SPLIT_STEP_LIMIT};
      end
      default: begin
        address = ADDR_STEP_LIMIT;
        wdata = '0;
      end
    endcase
    write = (kind < 3);
    what = $sformatf("%s, core reset %0d APB edges after the request rose", split_access_name(kind), delay);

    split_forced = 1'b0;
    @(posedge apb_pclk);
    #1;
    u_apb.mark_aligned();
    fork
      begin
        u_apb.transfer(write, address, wdata, value, slverr, completed);
        ended_at = apb_cycles;
      end
      begin
        wait (dut.u_regs.xfer_req === 1'b1);
        repeat (delay) @(posedge apb_pclk);
        #5;
        drop_core_reset();
        fallen_at = apb_cycles;
      end
      split_request_flop();
    join
    if (!completed)
      fail($sformatf("%s: the cut access did not complete", what));
    else if (ended_at - fallen_at > longint'(SPLIT_CUT_BOUND))
      fail($sformatf("%s: the cut access ended %0d APB cycles after rst_n fell, expected within %0d", what,
                     ended_at - fallen_at, SPLIT_CUT_BOUND));
    if (split_forced)
      $display("%s: cut access ended with pslverr %b, request flop held for one more APB edge", what, slverr);
    else
      $display("%s: cut access ended with pslverr %b, request flop not held, as core_in_reset rose at an APB edge",
               what, slverr);

    raise_core_reset();
    reads_after_split(what, in_time, hang);
    hung = !in_time;
    core_in_reset = 1'b0;
    step_limit_value = 16'hFFFF;
    start_row_value = 12'd0;
    wait_status(32'h1, 32'h0, "clear after a core reset that cut an access", 4000);

    // nothing of the cut access after the reset
    repeated = "";
    case (kind)
      0: begin
        read_register(ADDR_START_ROW, value);
        read_status(status);
        if (value[11:0] != 12'h0 || status[27:16] != 12'h0)
          repeated = $sformatf("START_ROW %h and BAND_BASE %h after the clear, expected 000 and 000", value[11:0],
                               status[27:16]);
      end
      1: begin
        wait_core(64);
        read_status(status);
        if (status[STATUS_FLUSH_BUSY] || status[STATUS_FLUSH_DONE])
          repeated = $sformatf("STATUS %h with FLUSH_BUSY or FLUSH_DONE set, expected both clear", status);
      end
      2: begin
        read_register(ADDR_STEP_LIMIT, value);
        if (value[15:0] != 16'hFFFF)
          repeated = $sformatf("STEP_LIMIT %h, expected the reset value FFFF", value[15:0]);
      end
      default: begin
      end
    endcase
    expect_register(ADDR_CTRL, 32'hF, 32'h0, $sformatf("%s: CTRL after the reset", what));
  endtask

  function automatic string split_access_name(input int kind);
    case (kind)
      0: return $sformatf("START_ROW write of %h", SPLIT_ROW);
      1: return "FLUSH write";
      2: return $sformatf("STEP_LIMIT write of %h", SPLIT_STEP_LIMIT);
      default: return "STEP_LIMIT read";
    endcase
  endfunction

  // Each kind of access is cut 0, 1 and 2 APB edges after its request rose,
  // that is before the core has carried it out, after, and with the
  // acknowledge on its way back.
  task automatic split_accesses();
    bit    hung;
    string hang;
    string repeated;
    string hung_delays;
    string hang_detail;
    string repeat_delays;
    string repeat_detail;

    for (int kind = 0; kind < 4; kind++) begin
      hung_delays = "";
      repeat_delays = "";
      for (int delay = 0; delay < SPLIT_DELAYS; delay++) begin
        split_core_reset(kind, delay, hung, hang, repeated);
        if (hung) begin
          hung_delays = {hung_delays, $sformatf(" %0d", delay)};
          hang_detail = hang;
        end
        if (repeated != "") begin
          repeat_delays = {repeat_delays, $sformatf(" %0d", delay)};
          repeat_detail = repeated;
        end
      end
      if (hung_delays != "")
        fail($sformatf("%s cut by a core reset%s APB edges after its request rose, with the request flop one APB edge late: a CTRL read starting in the first cycle after CORE_RESET cleared and the ID and APB_STATUS reads behind it had not completed %0d APB cycles later (%s); expected all three to complete within %0d APB cycles",
                       split_access_name(kind), hung_delays, SPLIT_BOUND, hang_detail, SPLIT_BOUND));
      if (repeat_delays != "")
        fail($sformatf("%s cut by a core reset%s APB edges after its request rose, with the request flop one APB edge late: carried out again after the reset (%s)",
                       split_access_name(kind), repeat_delays, repeat_detail));
    end
  endtask

  task automatic core_reset_split();
    start_crossing_watch();
    reset_phase_sweep();
    split_accesses();
    check_crossing_watch(1'b1, 1'b1);
    check_reset_values();
  endtask

  // An APB reset against a STEP_LIMIT write of 0x00FF to 0x0100 and a
  // START_ROW write. A binary search over the time of the reset finds where
  // its outcome turns from no effect to applied, which on the RTL is the
  // core edge at which the write is applied, and a sweep covers one core
  // period either side in 0.5 ns steps. Every read-back must be the old
  // value or the new one, and a clear must come with the new row and only
  // with it. A zero-delay simulation of the RTL takes the reset at the same
  // edge in every flop, so there only the timing of apb_in_reset shows the
  // fault.
  localparam logic [15:0] TEAR_OLD_STEP_LIMIT = 16'h00FF;
  localparam logic [15:0] TEAR_NEW_STEP_LIMIT = 16'h0100;
  localparam logic [11:0] TEAR_ROW_A = 12'h0FF;
  localparam logic [11:0] TEAR_ROW_B = 12'h100;
  localparam realtime     TEAR_STEP = 0.5;
  localparam int          TEAR_SPAN = 27;
  localparam realtime     TEAR_FIRST = -38.0;
  localparam realtime     TEAR_EARLY = 1.0;
  localparam realtime     TEAR_LATE = 199.0;
  localparam realtime     TEAR_RESOLUTION = 0.05;

  realtime tear_edge_at;
  realtime tear_core_edge_at;

  // A write with apb_presetn falling offset ns after its first access edge,
  // which comes 39 ns after the setup phase starts. An offset down to -39 ns
  // puts the reset in the setup phase. The release comes two APB edges later.
  task automatic tear_write(input logic [11:0] address, input logic [15:0] value, input realtime offset);
    logic [31:0] rdata;
    bit slverr;
    bit completed;

    @(posedge apb_pclk);
    #1;
    u_apb.mark_aligned();
    fork
      u_apb.transfer(1'b1, address, {16'd0, value}, rdata, slverr, completed);
      begin
        @(posedge apb_pclk);
        tear_edge_at = $realtime;
        tear_core_edge_at = core_edge_at;
      end
      begin
        #(39.0 + offset);
        apb_presetn = 1'b0;
      end
    join
    repeat (2) @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    u_apb.mark_aligned();
  endtask

  // Returns "o" for no effect, "n" for the new value and "x" for anything else.
  task automatic tear_probe(input bit row, input realtime offset, output string outcome);
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] old_row;
    logic [11:0] new_row;
    bit clearing;
    string clear;

    if (!row) begin
      if (step_limit_value != TEAR_OLD_STEP_LIMIT) begin
        write_register(ADDR_STEP_LIMIT, {16'd0, TEAR_OLD_STEP_LIMIT});
        step_limit_value = TEAR_OLD_STEP_LIMIT;
      end
      tear_write(ADDR_STEP_LIMIT, TEAR_NEW_STEP_LIMIT, offset);
      read_register(ADDR_STEP_LIMIT, value);
      step_limit_value = value[15:0];
      if (value[15:0] == TEAR_OLD_STEP_LIMIT) begin
        outcome = "o";
      end else if (value[15:0] == TEAR_NEW_STEP_LIMIT) begin
        outcome = "n";
      end else begin
        outcome = "x";
        fail($sformatf("STEP_LIMIT write of %h over %h cut by an APB reset %0.2f ns after its first access edge: STEP_LIMIT reads %h, expected %h or %h",
                       TEAR_NEW_STEP_LIMIT, TEAR_OLD_STEP_LIMIT, offset, value[15:0], TEAR_OLD_STEP_LIMIT,
                       TEAR_NEW_STEP_LIMIT));
      end
      return;
    end

    old_row = start_row_value;
    new_row = (old_row == TEAR_ROW_A) ? TEAR_ROW_B : TEAR_ROW_A;
    tear_write(ADDR_START_ROW, {4'd0, new_row}, offset);
    read_status(status);
    clearing = status[STATUS_CLEARING];
    read_register(ADDR_START_ROW, value);
    if (clearing)
      wait_status_value(32'h1, 32'h0, "clear after a START_ROW write cut by an APB reset", 4000, status);
    if (value[11:0] == new_row && clearing && status[27:16] == new_row) begin
      outcome = "n";
      start_row_value = new_row;
    end else if (value[11:0] == old_row && !clearing && status[27:16] == old_row) begin
      outcome = "o";
    end else begin
      outcome = "x";
      if (clearing)
        clear = "a clear ran";
      else
        clear = "no clear ran";
      fail($sformatf("START_ROW write of %h over %h cut by an APB reset %0.2f ns after its first access edge: START_ROW reads %h, %s, BAND_BASE %h; expected %h with no clear, or %h with a clear to %h",
                     new_row, old_row, offset, value[11:0], clear, status[27:16], old_row, new_row, new_row));
      start_new_band(TEAR_ROW_A);
      start_row_value = TEAR_ROW_A;
    end
  endtask

  task automatic tear_sweep(input bit row);
    string   name;
    string   outcome;
    string   outcomes;
    realtime early;
    realtime late;
    realtime middle;
    realtime edge_at;
    realtime core_period;
    realtime from_edge;

    if (row)
      name = "START_ROW";
    else
      name = "STEP_LIMIT";
    early = TEAR_EARLY;
    late = TEAR_LATE;
    tear_probe(row, early, outcome);
    if (outcome != "o")
      fail($sformatf("%s write with an APB reset %0.2f ns after its first access edge: outcome %s, expected no effect",
                     name, early, outcome));
    tear_probe(row, late, outcome);
    if (outcome != "n")
      fail($sformatf("%s write with an APB reset %0.2f ns after its first access edge: outcome %s, expected applied",
                     name, late, outcome));
    while (late - early > TEAR_RESOLUTION) begin
      middle = (early + late) / 2.0;
      tear_probe(row, middle, outcome);
      if (outcome == "o")
        early = middle;
      else if (outcome == "n")
        late = middle;
      else
        break;
    end

    // the core edge nearest the point where the outcome turns
    edge_at = tear_edge_at + late;
    core_period = REF_PERIOD / 3.0;
    from_edge = edge_at - tear_core_edge_at;
    from_edge = from_edge - core_period * $floor(from_edge / core_period + 0.5);
    $display("APB reset against a %s write: applied once the reset falls %0.2f ns or more after the first access edge, %0.2f ns from a core clock edge",
             name, late, from_edge);

    outcomes = "";
    if (late - TEAR_STEP * TEAR_SPAN < TEAR_FIRST)
      late = TEAR_FIRST + TEAR_STEP * TEAR_SPAN;
    for (int j = -TEAR_SPAN; j <= TEAR_SPAN; j++) begin
      tear_probe(row, late + TEAR_STEP * real'(j), outcome);
      outcomes = {outcomes, outcome};
    end
    $display("APB reset against a %s write from %0.2f to %0.2f ns after the first access edge in %0.1f ns steps: %s (o no effect, n applied, x neither)",
             name, late - TEAR_STEP * TEAR_SPAN, late + TEAR_STEP * TEAR_SPAN, TEAR_STEP, outcomes);
  endtask

  task automatic apb_reset_tear();
    start_new_band(TEAR_ROW_A);
    start_crossing_watch();
    tear_sweep(1'b0);
    tear_sweep(1'b1);
    check_crossing_watch(1'b0, 1'b1);
  endtask

  // Main

  initial begin
    string selections [$];
    int    from;

    void'($value$plusargs("test=%s", run_name));
    $timeformat(-9, 1, " ns", 0);
    $display("test %s, ref_clk period %0.3f ns", run_name, REF_PERIOD);

    from = 0;
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == ",") begin
        selections.push_back(run_name.substr(from, i - 1));
        from = i + 1;
      end

    bring_up();

    foreach (selections[i]) begin
      test_name = selections[i];
      case (test_name)
        "coresplit":
          core_reset_split();
        "apbtear":
          apb_reset_tear();
        default:
          abandon($sformatf("unknown test %s", test_name));
      endcase
    end

    stop_now = 1'b1;
  end

endmodule
