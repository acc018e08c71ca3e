// Input pins of the program and data memory macros against the rising edges of clk.
module macro_pins (
  input logic                  clk,
  input logic                  rst_n,         // the block's reset port, any phase
  input logic                  step_clock,    // the solver's step, see below
  input logic [150:0]          dmem_next,     // what the other units give the data memory at the next edge
  input logic [94:0]           pmem_next,     // and the program memory
  input logic [1:0][1:0][31:0] a_other_data,  // [bank][macro] read data of the rows not watched
  input logic [1:0][1:0][31:0] b_other_data,
  input logic [3:0][31:0]      other_data
);

  // CORE RESET
  // The clk domain's reset as the top level makes it, from the module that soapberry
  // instantiates as u_core_reset; the script names it in CORE_RESET.
  logic core_rst_n;

  `CORE_RESET u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  // OTHER UNITS
  // Decode, the address generators, the register file, fetch, control and both streams
  // drive the memories from flops of the clk domain under the core reset. Here those flops
  // take free values at every rising edge.
  logic        a_load;
  logic        a_store;
  logic        a_round;
  logic [9:0]  a_word;
  logic [9:0]  a_next_word;
  logic [1:0]  a_offset;
  logic [39:0] a_store_data;
  logic        b_wr_valid;
  logic [9:0]  b_wr_word;
  logic [63:0] b_wr_data;
  logic        b_rd_valid;
  logic [9:0]  b_rd_word;

  logic        fetch_read;
  logic [8:0]  fetch_line;
  logic        fetch_sequential;
  logic [8:0]  fetch_next_line;
  logic        load_valid;
  logic [9:0]  load_half;
  logic [63:0] load_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      {a_load, a_store, a_round, a_word, a_next_word, a_offset, a_store_data,
       b_wr_valid, b_wr_word, b_wr_data, b_rd_valid, b_rd_word} <= '0;
      {fetch_read, fetch_line, fetch_sequential, fetch_next_line,
       load_valid, load_half, load_data} <= '0;
    end else begin
      {a_load, a_store, a_round, a_word, a_next_word, a_offset, a_store_data,
       b_wr_valid, b_wr_word, b_wr_data, b_rd_valid, b_rd_word} <= dmem_next;
      {fetch_read, fetch_line, fetch_sequential, fetch_next_line,
       load_valid, load_half, load_data} <= pmem_next;
    end
  end

  // MEMORIES
  logic [63:0]  a_load_data;
  logic         b_wr_ready;
  logic         b_rd_ready;
  logic         b_rd_data_valid;
  logic [63:0]  b_rd_data;
  logic [127:0] fetch_rdata;

  soap_dmem u_dmem (
    .rst_n   (core_rst_n),
    .scan_en (1'b0),
    .*
  );

  soap_pmem u_pmem (
    .rst_n   (core_rst_n),
    .scan_en (1'b0),
    .*
  );

  // MACRO MODELS
  // Any row, fixed for the run, is the one the models keep.
  logic [8:0] watched_row;

  always_ff @(posedge clk) watched_row <= watched_row;

  assign u_dmem.u_bank0_lo.u_macro.watched_row = watched_row;
  assign u_dmem.u_bank0_hi.u_macro.watched_row = watched_row;
  assign u_dmem.u_bank1_lo.u_macro.watched_row = watched_row;
  assign u_dmem.u_bank1_hi.u_macro.watched_row = watched_row;
  assign u_dmem.u_bank0_lo.u_macro.a_other_data = a_other_data[0][0];
  assign u_dmem.u_bank0_hi.u_macro.a_other_data = a_other_data[0][1];
  assign u_dmem.u_bank1_lo.u_macro.a_other_data = a_other_data[1][0];
  assign u_dmem.u_bank1_hi.u_macro.a_other_data = a_other_data[1][1];
  assign u_dmem.u_bank0_lo.u_macro.b_other_data = b_other_data[0][0];
  assign u_dmem.u_bank0_hi.u_macro.b_other_data = b_other_data[0][1];
  assign u_dmem.u_bank1_lo.u_macro.b_other_data = b_other_data[1][0];
  assign u_dmem.u_bank1_hi.u_macro.b_other_data = b_other_data[1][1];

  assign u_pmem.u_word0.u_macro.watched_row = watched_row;
  assign u_pmem.u_word1.u_macro.watched_row = watched_row;
  assign u_pmem.u_word2.u_macro.watched_row = watched_row;
  assign u_pmem.u_word3.u_macro.watched_row = watched_row;
  assign u_pmem.u_word0.u_macro.other_data = other_data[0];
  assign u_pmem.u_word1.u_macro.other_data = other_data[1];
  assign u_pmem.u_word2.u_macro.other_data = other_data[2];
  assign u_pmem.u_word3.u_macro.other_data = other_data[3];

  // MACRO PINS
  // Every input pin but the clocks, as the models receive them, enables first.
  localparam int PINS = 155;
  localparam int MEN = 154;
  localparam int WEN = 153;

  `define MACRO_PINS(macro, port) \
    {macro.port``_MEN, macro.port``_WEN, macro.port``_REN, macro.port``_ADDR, \
     macro.port``_DIN, macro.port``_BM, macro.port``_DLY, macro.port``_BIST_CLK, \
     macro.port``_BIST_EN, macro.port``_BIST_MEN, macro.port``_BIST_WEN, macro.port``_BIST_REN, \
     macro.port``_BIST_ADDR, macro.port``_BIST_DIN, macro.port``_BIST_BM}

  logic [3:0][PINS-1:0] dmem_a_pins;   // bank0_lo, bank0_hi, bank1_lo, bank1_hi
  logic [3:0][PINS-1:0] dmem_b_pins;
  logic [3:0][PINS-1:0] pmem_pins;     // word0 to word3

  assign dmem_a_pins = {`MACRO_PINS(u_dmem.u_bank1_hi.u_macro, A), `MACRO_PINS(u_dmem.u_bank1_lo.u_macro, A),
                        `MACRO_PINS(u_dmem.u_bank0_hi.u_macro, A), `MACRO_PINS(u_dmem.u_bank0_lo.u_macro, A)};
  assign dmem_b_pins = {`MACRO_PINS(u_dmem.u_bank1_hi.u_macro, B), `MACRO_PINS(u_dmem.u_bank1_lo.u_macro, B),
                        `MACRO_PINS(u_dmem.u_bank0_hi.u_macro, B), `MACRO_PINS(u_dmem.u_bank0_lo.u_macro, B)};
  assign pmem_pins = {`MACRO_PINS(u_pmem.u_word3.u_macro, A), `MACRO_PINS(u_pmem.u_word2.u_macro, A),
                      `MACRO_PINS(u_pmem.u_word1.u_macro, A), `MACRO_PINS(u_pmem.u_word0.u_macro, A)};

  `undef MACRO_PINS

  // WATCHED PIN
  // One pin of each group, chosen freely and fixed for the run, stands for every pin.
  logic [1:0] watched_macro;
  logic [7:0] watched_pin;
  logic       dmem_a_pin;
  logic       dmem_b_pin;
  logic       pmem_pin;

  always_ff @(posedge clk) begin
    watched_macro <= watched_macro;
    watched_pin <= watched_pin;
  end

  assign dmem_a_pin = dmem_a_pins[watched_macro][watched_pin];
  assign dmem_b_pin = dmem_b_pins[watched_macro][watched_pin];
  assign pmem_pin = pmem_pins[watched_macro][watched_pin];

  // PREVIOUS STEP
  // The script turns the flops on step_clock into flops of the solver's global step,
  // because the SystemVerilog reader has no global clocking. Each holds its signal as it
  // was one step before.
  logic started = 1'b0;
  logic clk_before;
  logic rst_n_before;
  logic dmem_a_before;
  logic dmem_b_before;
  logic pmem_before;
  logic [3:0] dmem_write_before;
  logic [3:0] pmem_write_before;

  always_ff @(posedge step_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    rst_n_before <= rst_n;
    dmem_a_before <= dmem_a_pin;
    dmem_b_before <= dmem_b_pin;
    pmem_before <= pmem_pin;
    for (int macro = 0; macro < 4; macro++) begin
      dmem_write_before[macro] <= dmem_a_pins[macro][MEN] && dmem_a_pins[macro][WEN];
      pmem_write_before[macro] <= pmem_pins[macro][MEN] && pmem_pins[macro][WEN];
    end
  end

  logic clock_rose;

  assign clock_rose = clk && !clk_before;

  // ENVIRONMENT
  always_comb begin
    // Start from reset, as every power-up does, once the core reset has cleared the macro
    // enables. Before that the flops hold their random power-up values, which only the
    // models' collision check would see, on memories that hold nothing yet.
    if (!started) begin
      assume (!rst_n && !core_rst_n);
      for (int macro = 0; macro < 4; macro++) begin
        assume (!dmem_a_pins[macro][MEN] && !dmem_b_pins[macro][MEN] && !pmem_pins[macro][MEN]);
      end
    end

    assume (watched_pin < 8'(PINS));

    // the data memory's own rules on port A (see dmem_touch)
    assume (!(a_load && a_store));
    if ((a_load && (a_offset != 2'd0)) || (a_store && !a_round && (a_offset == 2'd3))) begin
      assume (a_next_word[0] != a_word[0]);
    end
  end

  // PROPERTIES
  always_comb begin
    if (started) begin
      if (dmem_a_pin != dmem_a_before) dmem_port_a_on_edge: assert (clock_rose);
      if (dmem_b_pin != dmem_b_before) dmem_port_b_on_edge: assert (clock_rose);
      if (pmem_pin != pmem_before) pmem_on_edge: assert (clock_rose);
    end
  end

  // COVERAGE
  // The reset port falls between two edges while a write is at the pins.
  always_comb begin
    dmem_write_at_reset: cover (started && rst_n_before && !rst_n && !clock_rose && (|dmem_write_before));
    pmem_write_at_reset: cover (started && rst_n_before && !rst_n && !clock_rose && (|pmem_write_before));
  end

endmodule
