// Reset synchronizer with asynchronous assertion and two-flop release.
module soap_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_first;
  logic sync_last;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_first <= 1'b0;
      sync_last <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_last <= sync_first;
    end
  end

  // Test mode hands the raw reset straight to the domain so that scan can control it.
  assign rst_n = test_mode ? arst_n : sync_last;

endmodule
