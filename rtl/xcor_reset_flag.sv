// ----------------------------------------------------------------------------
// xcor_reset_flag.sv  Foreign reset seen in a running domain
// ----------------------------------------------------------------------------

module xcor_reset_flag (
  input  logic clk,
  input  logic rst_n,
  input  logic foreign_rst_n,
  input  logic test_mode,
  output logic seen
);

  logic caught_n;

  // The foreign reset sets the catch at once, so a short pulse is never
  // missed, and the catch clears only on a local edge after the reset ends
  xcor_reset_sync u_catch (
    .clk        (clk),
    .rst_n      (foreign_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (caught_n)
  );

  // Two more stages make the flag synchronous before any state uses it,
  // because the catch asserts at an arbitrary point of the cycle
  xcor_sync u_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~caught_n),
    .q     (seen)
  );

endmodule
