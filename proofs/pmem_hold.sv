// Fetch data of soap_pmem against the program memory content, with the held line.
module pmem_hold (
  input logic             clk,
  input logic             rst_n,
  input logic             fetch_read,
  input logic [8:0]       fetch_line,
  input logic             fetch_sequential,
  input logic [8:0]       fetch_next_line,
  input logic             load_valid,
  input logic [9:0]       load_half,
  input logic [63:0]      load_data,
  input logic [3:0][31:0] other_data    // read data of the lines not watched
);

  logic [127:0] fetch_rdata;

  // Every other port takes the signal of its name, so a port added to the unit stops the
  // proof here rather than being left free.
  soap_pmem dut (
    .scan_en (1'b0),    // functional mode only
    .*
  );

  // WATCHED LINE
  // One line, chosen freely and fixed for the run, stands for every line. Its content is
  // kept here from the program writes alone.
  logic         started = 1'b0;
  logic [8:0]   watched_line;       // no initial value: any line
  logic [127:0] line_content;
  logic [127:0] macro_content;
  logic [127:0] macro_dout;

  assign macro_content = {dut.u_word3.u_macro.content, dut.u_word2.u_macro.content,
                          dut.u_word1.u_macro.content, dut.u_word0.u_macro.content};
  assign macro_dout = {dut.u_word3.u_macro.A_DOUT, dut.u_word2.u_macro.A_DOUT,
                       dut.u_word1.u_macro.A_DOUT, dut.u_word0.u_macro.A_DOUT};

  always_ff @(posedge clk) begin
    started <= 1'b1;
    watched_line <= watched_line;
    if (load_valid && (load_half[9:1] == watched_line)) begin
      line_content[64*load_half[0] +: 64] <= load_data;
    end
  end

  // MACRO MODELS
  assign dut.u_word0.u_macro.watched_row = watched_line;
  assign dut.u_word1.u_macro.watched_row = watched_line;
  assign dut.u_word2.u_macro.watched_row = watched_line;
  assign dut.u_word3.u_macro.watched_row = watched_line;
  assign dut.u_word0.u_macro.other_data = other_data[0];
  assign dut.u_word1.u_macro.other_data = other_data[1];
  assign dut.u_word2.u_macro.other_data = other_data[2];
  assign dut.u_word3.u_macro.other_data = other_data[3];

  // FETCH CHECK PIPELINE
  // A fetch read in cycle t reaches the macro outputs at the edge ending t and fetch_rdata
  // at the next edge, where F3 uses it in cycle t+2.
  logic         check_macro;        // fetch of the watched line one cycle ago
  logic         check_capture;      // and two cycles ago, with its capture out of reset
  logic         held_macro;         // that fetch left the macros disabled
  logic         held_capture;
  logic [127:0] expected_macro;
  logic [127:0] expected_capture;

  always_ff @(posedge clk) begin
    check_macro <= fetch_read && (fetch_line == watched_line);
    held_macro <= dut.reread;
    expected_macro <= line_content;
    check_capture <= check_macro && rst_n;
    held_capture <= held_macro;
    expected_capture <= expected_macro;
  end

  // ENVIRONMENT
  always_comb begin
    // start from reset with the watched line as the macros hold it
    if (!started) begin
      assume (!rst_n);
      assume (line_content == macro_content);
    end

    // a program write comes only while the core is halted, when fetch reads nothing
    assume (!(fetch_read && load_valid));
    // the parser and fetch share the core reset, so neither asks for the macros in reset
    if (!rst_n) assume (!load_valid && !fetch_read);

    // fetch marks a line issued from its next-line register as sequential
    if (fetch_sequential) assume (fetch_line == fetch_next_line);
  end

  // PROPERTIES
  always_comb begin
    // the line as it was at the fetch
    if (started && check_capture && rst_n) begin
      fetch_data: assert (fetch_rdata == expected_capture);
    end

    // program writes land in the watched line, whole half-lines
    if (started) line_written: assert (macro_content == line_content);

    // the outputs still show the watched line while it is held, which the hold relies on
    if (started && dut.held && (dut.held_line == watched_line)) begin
      held_line_at_outputs: assert (macro_dout == line_content);
    end
  end

  // COVERAGE
  logic written = 1'b0;             // the watched line has had a program write
  logic reset_again = 1'b0;         // a reset after the first

  always_ff @(posedge clk) begin
    if (load_valid && (load_half[9:1] == watched_line)) written <= 1'b1;
    if (started && !rst_n) reset_again <= 1'b1;
  end

  always_comb begin
    held_fetch_checked: cover (started && check_capture && rst_n && held_capture);
    written_line_held: cover (started && check_capture && rst_n && held_capture && written
                              && (expected_capture[63:0] != 64'd0)
                              && (expected_capture[127:64] != 64'd0));
    held_after_reset: cover (started && check_capture && rst_n && held_capture && reset_again);
  end

endmodule
