// Profile stream sources for the four heads, played from case files
`timescale 1ns/1ps
module head_sources
  import ouzel_tb_pkg::*;
(
  input  logic             clk,
  input  logic [3:0]       ready,
  output logic [3:0]       valid,
  output logic [3:0][31:0] data,
  output logic [3:0]       header
);

  // Bit 36 marks a word that the file did not fill.
  localparam int STRIDE = HEAD_BEATS_MAX + 8;
  localparam logic [36:0] UNFILLED = 37'h10_0000_0000;

  logic [36:0] beats [4 * STRIDE];

  int     length [4];
  int     position [4];
  int     stop_after [4];
  int     pause_at [4];
  longint pause_until [4];
  bit     running [4];
  bit     finished [4];
  bit     stopped [4];
  bit     random_gaps = 1'b0;
  int     accepted [4];
  int     headers [4];
  longint first_header_cycle [4];
  longint fourth_header_cycle [4];
  longint last_point_cycle [4];
  longint taken_cycle [4];
  longint cycle = 0;
  logic [31:0] random_state [4];
  int     gap [4];

  // one beat offered in a chosen cycle, outside any case
  bit          single_armed [4];
  bit          single_offered [4];
  longint      single_cycle [4];
  logic [32:0] single_beat [4];
  longint      single_fired [4];

  initial begin
    for (int h = 0; h < 4; h++) begin
      length[h] = 0;
      position[h] = 0;
      stop_after[h] = -1;
      pause_at[h] = -1;
      pause_until[h] = -1;
      running[h] = 1'b0;
      finished[h] = 1'b1;
      stopped[h] = 1'b0;
      accepted[h] = 0;
      headers[h] = 0;
      first_header_cycle[h] = -1;
      fourth_header_cycle[h] = -1;
      last_point_cycle[h] = -1;
      random_state[h] = 32'd1;
      gap[h] = 0;
      single_armed[h] = 1'b0;
      single_offered[h] = 1'b0;
      single_fired[h] = -1;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Load head0.hex to head3.hex of a case. Returns the number of problems
  // found, each already printed.
  function automatic int load(input string directory);
    int problems;
    int handle;
    string file;

    problems = 0;
    for (int h = 0; h < 4; h++) begin
      file = $sformatf("%s/head%0d.hex", directory, h);
      for (int i = 0; i < STRIDE; i++)
        beats[h * STRIDE + i] = UNFILLED;
      length[h] = 0;

      handle = $fopen(file, "r");
      if (handle == 0) begin
        $display("BENCH FAIL cannot open %s", file);
        problems++;
        continue;
      end
      $fclose(handle);
      $readmemh(file, beats, h * STRIDE);

      length[h] = -1;
      for (int i = 0; i < HEAD_BEATS_MAX; i++) begin
        logic [36:0] word;
        word = beats[h * STRIDE + i];
        if (word[36]) begin
          $display("BENCH FAIL %s ends after %0d beats without an end marker", file, i);
          problems++;
          break;
        end
        if (word[34:33] != 2'b00 || (word[35] && word[35:0] != HEAD_END)) begin
          $display("BENCH FAIL %s line %0d holds %h, not a beat", file, i, word[35:0]);
          problems++;
          break;
        end
        if (word[35]) begin
          length[h] = i;
          break;
        end
      end
      if (length[h] < 0) begin
        if (problems == 0) begin
          $display("BENCH FAIL %s has no end marker within %0d beats", file, HEAD_BEATS_MAX);
          problems++;
        end
        length[h] = 0;
      end
    end
    return problems;
  endfunction

  function automatic void start(input bit gaps, input logic [31:0] start_seed);
    random_gaps = gaps;
    for (int h = 0; h < 4; h++) begin
      random_state[h] = next_random(start_seed ^ (32'h9E37_79B9 * (h + 1)));
      gap[h] = 0;
      position[h] = 0;
      stop_after[h] = -1;
      pause_at[h] = -1;
      pause_until[h] = -1;
      accepted[h] = 0;
      headers[h] = 0;
      first_header_cycle[h] = -1;
      fourth_header_cycle[h] = -1;
      last_point_cycle[h] = -1;
      stopped[h] = 1'b0;
      finished[h] = (length[h] == 0);
      running[h] = 1'b1;
    end
  endfunction

  // Offer one beat on head h from the given cycle on, and hold it until it
  // is taken. The cycle of the transfer lands in single_fired.
  function automatic void offer_single(input int h, input longint when, input logic [32:0] beat);
    single_beat[h] = beat;
    single_cycle[h] = when;
    single_fired[h] = -1;
    single_armed[h] = 1'b1;
  endfunction

  // Take back a beat offered with offer_single that was not taken.
  function automatic void withdraw_single(input int h);
    single_armed[h] = 1'b0;
    single_offered[h] = 1'b0;
  endfunction

  // Go on with a stream that stop_after ended.
  function automatic void resume(input int h);
    stop_after[h] = -1;
    pause_at[h] = -1;
    pause_until[h] = -1;
    stopped[h] = 1'b0;
    finished[h] = (position[h] >= length[h]);
  endfunction

  // Drop every stream at once, as on a core reset.
  function automatic void abort();
    for (int h = 0; h < 4; h++) begin
      running[h] = 1'b0;
      finished[h] = 1'b1;
    end
  endfunction

  function automatic bit all_finished();
    for (int h = 0; h < 4; h++)
      if (!finished[h])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int total_accepted();
    int sum;
    sum = 0;
    for (int h = 0; h < 4; h++)
      sum += accepted[h];
    return sum;
  endfunction

  function automatic int total_length();
    int sum;
    sum = 0;
    for (int h = 0; h < 4; h++)
      sum += length[h];
    return sum;
  endfunction

  // one driver per head
  for (genvar h = 0; h < 4; h++) begin : g_head
    logic        valid_q;
    logic [31:0] data_q;
    logic        header_q;

    assign valid[h]  = valid_q;
    assign data[h]   = data_q;
    assign header[h] = header_q;

    initial begin
      bit          fire;
      longint      fire_cycle;
      logic [36:0] word;

      valid_q = 1'b0;
      data_q = '0;
      header_q = 1'b0;

      forever begin
        // Sample in mid-cycle and drive 1 ns after the edge, so the design
        // and the bench never race at the edge.
        @(negedge clk);
        fire = (valid_q === 1'b1) && (ready[h] === 1'b1);
        fire_cycle = cycle;
        @(posedge clk);
        #1;

        if (single_offered[h]) begin
          if (fire) begin
            single_fired[h] = fire_cycle;
            single_offered[h] = 1'b0;
            valid_q = 1'b0;
          end
          continue;
        end
        if (single_armed[h] && cycle >= single_cycle[h]) begin
          single_armed[h] = 1'b0;
          single_offered[h] = 1'b1;
          valid_q = 1'b1;
          data_q = single_beat[h][31:0];
          header_q = single_beat[h][32];
          continue;
        end

        if (fire) begin
          taken_cycle[h] = fire_cycle;
          if (header_q) begin
            if (headers[h] == 0)
              first_header_cycle[h] = cycle;
            if (headers[h] == 3)
              fourth_header_cycle[h] = cycle;
            headers[h]++;
          end else begin
            last_point_cycle[h] = cycle;
          end
          accepted[h]++;
          position[h]++;
          if (random_gaps)
            gap[h] = draw_gap();
          if (position[h] >= length[h])
            finished[h] = 1'b1;
          if (stop_after[h] >= 0 && accepted[h] >= stop_after[h]) begin
            finished[h] = 1'b1;
            stopped[h] = 1'b1;
          end
        end

        if (!running[h] || finished[h]) begin
          valid_q = 1'b0;
          idle_data();
        end else if (valid_q && !fire) begin
          // hold the offered beat
        end else if (position[h] == pause_at[h] && (pause_until[h] < 0 || cycle < pause_until[h])) begin
          valid_q = 1'b0;
          idle_data();
        end else if (gap[h] > 0) begin
          gap[h]--;
          valid_q = 1'b0;
          idle_data();
        end else begin
          word = beats[h * STRIDE + position[h]];
          valid_q = 1'b1;
          data_q = word[31:0];
          header_q = word[32];
        end
      end
    end

    // Mostly short gaps, with an occasional long one.
    function automatic int draw_gap();
        random_state[h] = next_random(random_state[h]);
      if (random_state[h][7:0] == 8'd0)
        return int'(random_state[h][16:8]) % 400;
      if (random_state[h][9])
        return 0;
      return int'(random_state[h][12:10]) % 4;
    endfunction

    // With gaps on, idle beats carry junk to catch data taken without valid.
    function automatic void idle_data();
        if (random_gaps) begin
        random_state[h] = next_random(random_state[h]);
        data_q = random_state[h];
        header_q = random_state[h][5];
      end
    endfunction
  end

endmodule
