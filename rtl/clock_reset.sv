// Reset synchronizers, lock synchronizer and the reset crossings
module clock_reset (
  input  logic ref_clk,
  input  logic core_clk,
  input  logic apb_clk,
  input  logic rst_n,
  input  logic apb_presetn,
  input  logic pll_lock,
  input  logic test_mode,

  // core domain
  output logic core_arst_n,
  output logic core_rst_n,
  output logic apb_in_reset_core,

  // APB domain
  output logic apb_rst_n,
  output logic core_in_reset_apb,
  output logic pll_locked_apb
);

  // lock, on the reference clock because the core clock stops without it
  logic lock_ref;

  sync_bit u_lock_sync (
    .clk   (ref_clk),
    .rst_n (rst_n),
    .d     (pll_lock),
    .q     (lock_ref)
  );

  // core reset
  logic core_release_n;

  assign core_release_n = rst_n && (lock_ref || test_mode);

  reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_release_n),
    .test_mode (test_mode),
    .rst_n     (core_arst_n)
  );

  // one register stage before the synchronous reset fans out
  always_ff @(posedge core_clk) begin
    core_rst_n <= core_arst_n;
  end

  // APB reset
  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .arst_n    (apb_presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // Each reset seen from the other domain. The catch pair is cleared by the
  // foreign reset, so even a short reset is held until the pair's own clock
  // has taken it, and a second synchronizer samples the pair. Every flop that
  // uses the result therefore sees it change only at its own clock edge.
  logic core_running_catch;
  logic core_running_apb;
  logic apb_running_catch;
  logic apb_running_core;

  sync_bit u_core_reset_catch (
    .clk   (apb_clk),
    .rst_n (core_arst_n),
    .d     (1'b1),
    .q     (core_running_catch)
  );

  sync_bit u_core_reset_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_running_catch),
    .q     (core_running_apb)
  );

  sync_bit u_apb_reset_catch (
    .clk   (core_clk),
    .rst_n (apb_rst_n),
    .d     (1'b1),
    .q     (apb_running_catch)
  );

  sync_bit u_apb_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (apb_running_catch),
    .q     (apb_running_core)
  );

  assign core_in_reset_apb = !core_running_apb;
  assign apb_in_reset_core = !apb_running_core;

  // Lock status for APB_STATUS, with no reset so that it follows the lock
  // through an APB reset and is right in the first access after it.
  sync_bit u_lock_status_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (pll_lock),
    .q     (pll_locked_apb)
  );

endmodule
