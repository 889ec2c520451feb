// Row output checker and row_ready driver
`timescale 1ns/1ps
module row_sink
  import ouzel_tb_pkg::*;
(
  input  logic        clk,
  input  logic        row_valid,
  output logic        row_ready,
  input  logic [63:0] row_data,
  input  logic [11:0] row_number,
  input  logic        row_last
);

  localparam int DETAIL_LIMIT = 10;
  localparam logic [80:0] UNFILLED = {1'b1, 80'h0};

  logic [80:0] expected [ROW_BEATS_MAX + 8];

  string  list_name = "none";
  int     expected_beats = 0;
  bit     accept_none = 1'b1;
  int     received = 0;
  int     total_beats = 0;
  int     errors = 0;
  int     ready_mode = READY_HIGH;
  logic [31:0] random_state = 32'd1;
  int     hold_left = 0;
  bit     armed = 1'b0;
  bit     check_stable = 1'b1;
  bit     check_unknown = 1'b0;
  longint cycle = 0;
  longint hold_cycles = 0;
  bit     force_low = 1'b0;

  // one hold of row_ready after a chosen beat
  int     hold_after_beat = -1;
  int     hold_after_cycles = 0;
  int     hold_once_left = 0;

  // state of the previous sample, for the hold rule
  bit          stalled = 1'b0;
  logic [63:0] stalled_data;
  logic [11:0] stalled_number;
  logic        stalled_last;

  function automatic void report(input string text);
    errors++;
    if (errors <= DETAIL_LIMIT)
      $display("BENCH FAIL %t %s", $realtime, text);
    else if (errors == DETAIL_LIMIT + 1)
      $display("BENCH FAIL %t further row errors are counted, not printed", $realtime);
  endfunction

  // Load rows.hex of a case and check against it from the next beat on.
  // Returns the number of beats in the list, or -1.
  function automatic int load(input string directory);
    string file;
    int handle;
    int count;

    file = $sformatf("%s/rows.hex", directory);
    for (int i = 0; i < ROW_BEATS_MAX + 8; i++)
      expected[i] = UNFILLED;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", file);
      return -1;
    end
    $fclose(handle);
    $readmemh(file, expected);

    count = -1;
    for (int i = 0; i <= ROW_BEATS_MAX; i++) begin
      if (expected[i][80]) begin
        $display("BENCH FAIL %s ends after %0d beats without an end marker", file, i);
        return -1;
      end
      if (expected[i][79]) begin
        count = i;
        break;
      end
      if (expected[i][78:76] != 3'b000) begin
        $display("BENCH FAIL %s line %0d holds %h, not a row beat", file, i, expected[i][79:0]);
        return -1;
      end
    end
    if (count < 0) begin
      $display("BENCH FAIL %s has no end marker within %0d beats", file, ROW_BEATS_MAX);
      return -1;
    end

    list_name = directory;
    expected_beats = count;
    received = 0;
    accept_none = 1'b0;
    return count;
  endfunction

  // From now on any row beat is an error.
  function automatic void expect_none(input string reason);
    list_name = reason;
    accept_none = 1'b1;
  endfunction

  function automatic void set_ready_mode(input int mode, input logic [31:0] seed);
    ready_mode = mode;
    random_state = next_random(seed ^ 32'h5851_F42D);
  endfunction

  // Forget a stalled beat, for a reset that may withdraw it.
  function automatic void forget_stall();
    stalled = 1'b0;
  endfunction

  function automatic void compare(input logic [63:0] data, input logic [11:0] number, input logic last);
    logic [79:0] want;
    logic        want_last;
    int          beat;
    string       text;

    if (accept_none) begin
      report($sformatf("row beat while none is expected (%s): row %0d data %h last %b",
                       list_name, number, data, last));
      return;
    end
    if (received >= expected_beats) begin
      report($sformatf("extra row beat %0d after the %0d of %s: row %0d data %h last %b",
                       received, expected_beats, list_name, number, data, last));
      received++;
      return;
    end

    want = expected[received][79:0];
    beat = received % 128;
    want_last = (beat == 127);
    if (number !== want[75:64] || data !== want[63:0] || last !== want_last) begin
      text = $sformatf("row beat %0d of %s: row %0d beat %0d (columns %0d to %0d)",
                       received, list_name, want[75:64], beat, 4 * beat, 4 * beat + 3);
      if (number !== want[75:64])
        text = {text, $sformatf(", row_number expected %0d got %0d", want[75:64], number)};
      if (last !== want_last)
        text = {text, $sformatf(", row_last expected %b got %b", want_last, last)};
      for (int c = 0; c < 4; c++)
        if (data[16 * c +: 16] !== want[16 * c +: 16])
          text = {text, $sformatf(", column %0d expected %h got %h", 4 * beat + c,
                                  want[16 * c +: 16], data[16 * c +: 16])};
      report(text);
    end
    received++;
  endfunction

  initial begin
    bit valid_now;
    bit ready_now;

    row_ready = 1'b1;
    forever begin
      @(negedge clk);
      valid_now = (row_valid === 1'b1);
      ready_now = (row_ready === 1'b1);

      if (check_unknown && $isunknown(row_valid))
        report("row_valid is unknown");
      if (check_unknown && valid_now && $isunknown({row_data, row_number, row_last}))
        report($sformatf("row beat with unknown bits: row %h data %h last %b", row_number, row_data, row_last));

      // a stalled beat must stay as it was
      if (armed && check_stable && stalled) begin
        if (!valid_now)
          report("row_valid fell while row_ready was low");
        else if (row_data !== stalled_data || row_number !== stalled_number || row_last !== stalled_last)
          report($sformatf("row beat changed while row_ready was low: row %0d data %h last %b became row %0d data %h last %b",
                           stalled_number, stalled_data, stalled_last, row_number, row_data, row_last));
      end
      stalled = valid_now && !ready_now;
      stalled_data = row_data;
      stalled_number = row_number;
      stalled_last = row_last;

      if (armed && valid_now && ready_now) begin
        compare(row_data, row_number, row_last);
        total_beats++;
        if (ready_mode == READY_HOLD && !accept_none)
          start_hold();
        if (hold_after_beat >= 0 && received == hold_after_beat + 1) begin
          hold_once_left = hold_after_cycles;
          hold_after_beat = -1;
        end
      end

      @(posedge clk);
      cycle++;
      #1;
      drive_ready();
    end
  end

  // Hold row_ready low in mid-row on a few rows: after beat 10 of the first
  // row for 3,000 cycles, before the last beat of the second, and after
  // beat 64 of the third.
  function automatic void start_hold();
    if (received == 10)
      hold_left = 3000;
    else if (received == 128 + 127)
      hold_left = 500;
    else if (received == 256 + 64)
      hold_left = 1000;
  endfunction

  function automatic void drive_ready();
    if (force_low) begin
      row_ready = 1'b0;
      return;
    end
    if (hold_once_left > 0) begin
      hold_once_left--;
      row_ready = 1'b0;
      return;
    end
    case (ready_mode)
      READY_RANDOM: begin
        if (hold_left > 0) begin
          hold_left--;
          row_ready = 1'b0;
        end else begin
          random_state = next_random(random_state);
          if (random_state[9:0] == 10'd0)
            hold_left = int'(random_state[18:10]) % 300;
          row_ready = (random_state[21:20] != 2'b00);
        end
      end
      READY_HOLD: begin
        if (hold_left > 0) begin
          hold_left--;
          hold_cycles++;
          row_ready = 1'b0;
        end else begin
          row_ready = 1'b1;
        end
      end
      default:
        row_ready = 1'b1;
    endcase
  endfunction

endmodule
