// Scan shift bench for a partition's netlist or the top's with its partitions'
`timescale 1ns/1ps
`include "scan_ports.svh"

module scan_shift_tb;

  localparam int    CHAINS = `SCAN_CHAINS;
  localparam real   PERIOD = 50.0;
  localparam int    EXTRA = `SCAN_EXTRA;
  localparam int    CYCLES = `SCAN_LONGEST + EXTRA;

  int length [CHAINS] = `SCAN_LENGTHS;

  logic              clk;
  logic              rst_n;
  logic              apb_presetn;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    `SCAN_PORTS
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // pattern and response, one bit per shift cycle
  logic pattern  [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Offset after which the response repeats the pattern to the end, over at
  // least 64 bits, or -1. Icarus 13 crashes on a variable declared with a
  // value inside the loop, so the declarations come first.
  function automatic int measured_length(input int chain);
    int offset;
    int k;
    bit match;

    for (offset = 1; offset <= CYCLES - 64; offset++) begin
      match = 1'b1;
      for (k = offset; k < CYCLES && match; k++)
        match = (response[chain][k] === pattern[chain][k - offset]);
      if (match)
        return offset;
    end
    return -1;
  endfunction

  int errors;

  initial begin
    logic [31:0] state;
    int          unknown;
    int          wrong;
    int          first_wrong;
    int          found;

    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1f2e3d4c + c * 32'h01010101;
      for (int k = 0; k < CYCLES; k++) begin
        state = lfsr_step(state);
        pattern[c][k] = state[0];
      end
    end

    // shift mode, functional resets held inactive; the top's ref_clk and
    // apb_pclk both take the bench's clock
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    repeat (4) @(negedge clk);

    // sample before driving: response[k] is pattern[k - length]
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);
      foreach (scan_in[c]) begin
        response[c][k] = scan_out[c];
        scan_in[c] = pattern[c][k];
      end
    end

    foreach (length[c]) begin
      unknown = 0;
      wrong = 0;
      first_wrong = -1;
      for (int k = length[c]; k < CYCLES; k++) begin
        if (response[c][k] !== 1'b0 && response[c][k] !== 1'b1)
          unknown++;
        else if (response[c][k] !== pattern[c][k - length[c]]) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = k;
        end
      end

      if (unknown == 0 && wrong == 0) begin
        $display("chain %0d: %0d flops, %0d bits shifted through, no error", c, length[c], CYCLES - length[c]);
        continue;
      end
      errors++;
      found = measured_length(c);
      $display("SCAN MISS chain %0d: %0d unknown and %0d wrong bits after %0d flops, first wrong at cycle %0d",
               c, unknown, wrong, length[c], first_wrong);
      if (found > 0)
        $display("SCAN MISS chain %0d: pattern comes out after %0d cycles, the netlist has %0d flops", c, found, length[c]);
      else
        $display("SCAN MISS chain %0d: the pattern does not come out at any length", c);
    end

    if (errors == 0)
      $display("SCAN SHIFT PASSED: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAILED: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule

// SRAM stand-in: shifting reads nothing from the macros, and the kit's model
// prints every access.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = '0;
  assign dout1 = '0;

endmodule
