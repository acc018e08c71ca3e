// Reset synchronizer whose assertion and release both take effect at clock edges.
module soap_reset_clocked #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] sync_stages;

  // No asynchronous clear here: the domain's registers must change only at clk edges,
  // also when the reset asserts, so both edges of arst_n pass the stages.
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[STAGES-2:0], arst_n};
  end

  // Test mode hands the raw reset straight to the domain so that scan can control it.
  assign rst_n = test_mode ? arst_n : sync_stages[STAGES-1];

endmodule
