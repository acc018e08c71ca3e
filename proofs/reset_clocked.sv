// Assertion and release of the core reset through soap_reset_clocked outside test mode.
module reset_clocked (
  input logic clk,
  input logic arst_n
);

  logic rst_n;

  soap_reset_clocked dut (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (1'b0),
    .rst_n     (rst_n)
  );

  // EDGES SINCE THE LAST CHANGE OF ARST_N
  // Rising clock edges seen with arst_n steady since it last changed.
  logic       started = 1'b0;
  logic       clk_before = 1'b0;
  logic       arst_before = 1'b0;
  logic       clock_rose;
  logic [1:0] edges_before = 2'd0;
  logic [1:0] edges_steady;

  assign clock_rose = clk & ~clk_before;

  always_comb begin
    if (arst_n != arst_before) edges_steady = 2'd0;
    else if (clock_rose && edges_before != 2'd3) edges_steady = edges_before + 2'd1;
    else edges_steady = edges_before;
  end

  logic arst_at_edge = 1'b0;        // arst_n as the last rising clock edge took it

  always @($global_clock) begin
    if (clock_rose) arst_at_edge <= arst_before;
  end

  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    arst_before <= arst_n;
    edges_before <= edges_steady;
  end

  // ENVIRONMENT
  // The run starts in reset, and the checks start once it has been held for two edges,
  // as at every power-up, so that both stages hold a defined value.
  logic powered = 1'b0;

  always @($global_clock) begin
    if (!arst_n && edges_steady >= 2'd2) powered <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!arst_n && !clk);
  end

  // PROPERTIES
  always @($global_clock) begin
    if (powered) begin
      // both edges of the domain reset come only with a rising clock edge
      if ($changed(rst_n)) change_on_edge: assert ($rose(clk));

      // and it takes the level that arst_n had at the edge before, so the edge that may
      // meet arst_n inside the first stage's window upsets only that stage
      if ($changed(rst_n)) two_stages: assert (rst_n == arst_at_edge);

      // two edges at a steady level always reach the domain
      if (edges_before >= 2'd2 && arst_n == arst_before) follows: assert (rst_n == arst_n);
    end

    asserted: cover (powered && $fell(rst_n));
    released: cover (powered && $rose(rst_n));
  end

endmodule
