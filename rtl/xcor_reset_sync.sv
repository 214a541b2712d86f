// ----------------------------------------------------------------------------
// xcor_reset_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module xcor_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  // Test mode hands every flop to the reset pin, so scan controls it
  assign rst_sync_n = test_mode ? rst_n : sync_out;

endmodule
