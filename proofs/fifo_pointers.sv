// Pointers of the input FIFO across both resets, on two free-running clocks.
module fifo_pointers (
  input logic        step_clock,     // the solver's step, see below
  input logic        clk,
  input logic        fe_clk,
  input logic        rst_n,
  input logic        fe_rst_n,
  input logic [63:0] sample_data,
  input logic        sample_valid,
  input logic        core_running,
  input logic        x_wr_ready,
  input logic        y_wr_ready,
  input logic        csr_ready
);

  // Half periods in solver steps. fe_clk is the slower clock, as in the design (10.172 ns
  // against 7.14 ns), and every ratio of periods from 1.33 to 2.5 is covered.
  localparam int CLK_HALF_MIN = 2;
  localparam int CLK_HALF_MAX = 3;
  localparam int FE_HALF_MIN = 4;
  localparam int FE_HALF_MAX = 5;
  localparam int RESET_CYCLES = 8;    // interface specification, section "Resets"

  // CLK SIDE RESETS
  // Both come from rst_n as the top level makes them: the core reset at clk edges, and the
  // port reset, which asserts at once, for sample_ready.
  logic core_rst_n;
  logic port_rst_n;

  soap_reset_clocked u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  soap_reset_sync u_port_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (port_rst_n)
  );

  // INPUT STREAM
  logic        sample_ready;
  logic        pmem_load_valid;
  logic [9:0]  pmem_load_half;
  logic [63:0] pmem_load_data;
  logic        x_wr_valid;
  logic [9:0]  x_wr_word;
  logic [63:0] x_wr_data;
  logic        y_wr_valid;
  logic [9:0]  y_wr_word;
  logic [63:0] y_wr_data;
  logic        csr_valid;
  logic [7:0]  csr_index;
  logic [31:0] csr_data;
  logic        err_prog;
  logic        err_packet;

  soap_stream_in u_stream_in (
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .*
  );

  // POINTERS
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] read_bin;
  logic [3:0] read_gray;
  logic [7:0] write_sync;     // both stages, in clk
  logic [7:0] read_sync;      // both stages, in fe_clk
  logic [3:0] write_bin_seen;
  logic       read_enable;

  assign write_bin = u_stream_in.write_bin;
  assign write_gray = u_stream_in.write_gray;
  assign read_bin = u_stream_in.read_bin;
  assign read_gray = u_stream_in.read_gray;
  assign write_sync = {u_stream_in.u_write_pointer_sync.sync_last, u_stream_in.u_write_pointer_sync.sync_first};
  assign read_sync = {u_stream_in.u_read_pointer_sync.sync_last, u_stream_in.u_read_pointer_sync.sync_first};
  assign write_bin_seen = u_stream_in.write_bin_seen;
  assign read_enable = u_stream_in.read_enable;

  // PREVIOUS STEP
  // The script turns the flops on step_clock into flops of the solver's global step,
  // because the SystemVerilog reader has no global clocking. Each holds its signal as it
  // was one step before.
  logic       started = 1'b0;
  logic       clk_before;
  logic       fe_clk_before;
  logic [2:0] clk_held_before;    // steps that clk had kept its value
  logic [2:0] fe_clk_held_before;
  logic       rst_n_before;
  logic       fe_rst_n_before;
  logic [7:0] write_pair_before;
  logic [7:0] read_pair_before;
  logic [7:0] write_sync_before;
  logic [7:0] read_sync_before;
  logic [3:0] write_bin_seen_before;
  logic       read_enable_before;

  logic       clock_rose;
  logic       fe_clock_rose;
  logic [2:0] clk_held;
  logic [2:0] fe_clk_held;

  assign clock_rose = clk && !clk_before;
  assign fe_clock_rose = fe_clk && !fe_clk_before;
  assign clk_held = (clk != clk_before) ? 3'd1 : clk_held_before + 3'd1;
  assign fe_clk_held = (fe_clk != fe_clk_before) ? 3'd1 : fe_clk_held_before + 3'd1;

  always_ff @(posedge step_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    fe_clk_before <= fe_clk;
    clk_held_before <= clk_held;
    fe_clk_held_before <= fe_clk_held;
    rst_n_before <= rst_n;
    fe_rst_n_before <= fe_rst_n;
    write_pair_before <= {write_bin, write_gray};
    read_pair_before <= {read_bin, read_gray};
    write_sync_before <= write_sync;
    read_sync_before <= read_sync;
    write_bin_seen_before <= write_bin_seen;
    read_enable_before <= read_enable;
  end

  // RESET LENGTHS
  // Rising edges of each clock while a reset is asserted, up to the minimum.
  logic [3:0] rst_clk_edges = '0;
  logic [3:0] rst_fe_edges = '0;
  logic [3:0] fe_rst_clk_edges = '0;
  logic [3:0] fe_rst_fe_edges = '0;
  logic       initialized = 1'b0; // the power-up reset has lasted its minimum on both sides

  always_ff @(posedge step_clock) begin
    if (rst_n) begin
      rst_clk_edges <= '0;
      rst_fe_edges <= '0;
    end else begin
      if (clock_rose && rst_clk_edges != 4'(RESET_CYCLES)) rst_clk_edges <= rst_clk_edges + 4'd1;
      if (fe_clock_rose && rst_fe_edges != 4'(RESET_CYCLES)) rst_fe_edges <= rst_fe_edges + 4'd1;
    end

    if (fe_rst_n) begin
      fe_rst_clk_edges <= '0;
      fe_rst_fe_edges <= '0;
    end else begin
      if (clock_rose && fe_rst_clk_edges != 4'(RESET_CYCLES)) fe_rst_clk_edges <= fe_rst_clk_edges + 4'd1;
      if (fe_clock_rose && fe_rst_fe_edges != 4'(RESET_CYCLES)) fe_rst_fe_edges <= fe_rst_fe_edges + 4'd1;
    end

    if (rst_clk_edges == 4'(RESET_CYCLES) && rst_fe_edges == 4'(RESET_CYCLES)
        && fe_rst_clk_edges == 4'(RESET_CYCLES) && fe_rst_fe_edges == 4'(RESET_CYCLES)) begin
      initialized <= 1'b1;
    end
  end

  // WRITE HISTORY
  // Steps since the write pointer last held each value, up to 15. The synchronized copy
  // samples it at one rising edge of clk and passes it on at the next, so it is at most
  // two clk periods and a step old.
  localparam int SEEN_AGE_MAX = 4 * CLK_HALF_MAX + 1;

  logic [15:0][3:0] write_age = '1;

  always_ff @(posedge step_clock) begin
    for (int value = 0; value < 16; value++) begin
      if (write_bin == 4'(value)) write_age[value] <= 4'd1;
      else if (write_age[value] != 4'd15) write_age[value] <= write_age[value] + 4'd1;
    end
  end

  // ENVIRONMENT
  always_comb begin
    // both resets asserted at power-up, each clock in any phase
    if (!started) begin
      assume (!rst_n && !fe_rst_n);
      assume (clk_held_before >= 3'd1 && clk_held_before <= 3'(CLK_HALF_MAX));
      assume (fe_clk_held_before >= 3'd1 && fe_clk_held_before <= 3'(FE_HALF_MAX));
    end

    // half periods within their bounds
    assume (clk_held <= 3'(CLK_HALF_MAX));
    assume (fe_clk_held <= 3'(FE_HALF_MAX));
    if (started && clk != clk_before) assume (clk_held_before >= 3'(CLK_HALF_MIN));
    if (started && fe_clk != fe_clk_before) assume (fe_clk_held_before >= 3'(FE_HALF_MIN));

    // Each reset asserts at any step and releases after its minimum, counted as rising
    // edges of both clocks. Eight edges can span a little less than eight periods, so the
    // proof also takes resets slightly shorter than the specification allows.
    if (started && rst_n && !rst_n_before) begin
      assume (rst_clk_edges == 4'(RESET_CYCLES) && rst_fe_edges == 4'(RESET_CYCLES));
    end
    if (started && fe_rst_n && !fe_rst_n_before) begin
      assume (fe_rst_clk_edges == 4'(RESET_CYCLES) && fe_rst_fe_edges == 4'(RESET_CYCLES));
    end
  end

  // PROPERTIES
  always_comb begin
    if (started) begin
      // each pointer pair and each synchronizer moves only at a rising edge of its clock
      if ({write_bin, write_gray} != write_pair_before) write_pair_on_edge: assert (fe_clock_rose);
      if ({read_bin, read_gray} != read_pair_before) read_pair_on_edge: assert (clock_rose);
      if (write_sync != write_sync_before) write_sync_on_edge: assert (clock_rose);
      if (read_sync != read_sync_before) read_sync_on_edge: assert (fe_clock_rose);
    end

    if (initialized) begin
      // each Gray copy matches its binary pointer
      write_gray_coded: assert (write_gray == (write_bin ^ (write_bin >> 1)));
      read_gray_coded: assert (read_gray == (read_bin ^ (read_bin >> 1)));

      // the read side sees a write pointer that the write side held, one step at a time
      if (read_enable && write_bin_seen != write_bin) begin
        seen_write_held: assert (write_age[write_bin_seen] <= 4'(SEEN_AGE_MAX));
      end
      if (read_enable && read_enable_before && write_bin_seen != write_bin_seen_before) begin
        seen_write_step: assert (write_bin_seen == write_bin_seen_before + 4'd1);
      end
    end
  end

  // COVERAGE
  // Words cross after power-up, and again after a later reset of either side. The traces
  // are longer than the SMT cover search reaches in minutes, so each reach task states
  // one of them as an assertion of its negation, which bounded model checking must break.
  logic [1:0] rst_releases = '0;
  logic [1:0] fe_rst_releases = '0;

  always_ff @(posedge step_clock) begin
    if (rst_n && !rst_n_before && rst_releases != 2'd2) rst_releases <= rst_releases + 2'd1;
    if (fe_rst_n && !fe_rst_n_before && fe_rst_releases != 2'd2) fe_rst_releases <= fe_rst_releases + 2'd1;
  end

`ifdef REACH
  // The clocks run at their shortest half periods here, which keeps the search short and
  // every trace found one that the proof also admits.
  always_comb begin
    assume (clk_held <= 3'(CLK_HALF_MIN));
    assume (fe_clk_held <= 3'(FE_HALF_MIN));
  end

  always_comb begin
    if (started) begin
      reach_words_crossed: assert (!(initialized && read_enable && u_stream_in.pop && read_bin == 4'd1));
      reach_after_core_reset: assert (!(rst_releases == 2'd2 && read_enable && u_stream_in.pop));
      reach_after_front_end_reset: assert (!(fe_rst_releases == 2'd2 && read_enable && u_stream_in.pop));
    end
  end
`endif

endmodule
