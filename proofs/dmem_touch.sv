// Loads, stores and stream reads of soap_dmem against the data memory content.
module dmem_touch (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  a_load,
  input logic                  a_store,
  input logic                  a_round,
  input logic [9:0]            a_word,
  input logic [9:0]            a_next_word,
  input logic [1:0]            a_offset,
  input logic [39:0]           a_store_data,
  input logic                  b_wr_valid,
  input logic [9:0]            b_wr_word,
  input logic [63:0]           b_wr_data,
  input logic                  b_rd_valid,
  input logic [9:0]            b_rd_word,
  input logic [1:0][1:0][31:0] a_other_data,  // [bank][macro] read data of the rows not watched
  input logic [1:0][1:0][31:0] b_other_data
);

  logic [63:0] a_load_data;
  logic        b_wr_ready;
  logic        b_rd_ready;
  logic        b_rd_data_valid;
  logic [63:0] b_rd_data;

  // Every other port takes the signal of its name, so a port added to the unit stops the
  // proof here rather than being left free.
  soap_dmem dut (
    .scan_en (1'b0),    // functional mode only
    .*
  );

  // WATCHED WORD
  // One word, chosen freely and fixed for the run, stands for every word of either bank.
  // The macros of both banks keep their row, so the other bank keeps the word beside it.
  logic       started = 1'b0;
  logic [9:0] watched_word;         // no initial value: any word

  always_ff @(posedge clk) begin
    started <= 1'b1;
    watched_word <= watched_word;
  end

  // MACRO MODELS
  assign dut.u_bank0_lo.u_macro.watched_row = watched_word[9:1];
  assign dut.u_bank0_hi.u_macro.watched_row = watched_word[9:1];
  assign dut.u_bank1_lo.u_macro.watched_row = watched_word[9:1];
  assign dut.u_bank1_hi.u_macro.watched_row = watched_word[9:1];
  assign dut.u_bank0_lo.u_macro.a_other_data = a_other_data[0][0];
  assign dut.u_bank0_hi.u_macro.a_other_data = a_other_data[0][1];
  assign dut.u_bank1_lo.u_macro.a_other_data = a_other_data[1][0];
  assign dut.u_bank1_hi.u_macro.a_other_data = a_other_data[1][1];
  assign dut.u_bank0_lo.u_macro.b_other_data = b_other_data[0][0];
  assign dut.u_bank0_hi.u_macro.b_other_data = b_other_data[0][1];
  assign dut.u_bank1_lo.u_macro.b_other_data = b_other_data[1][0];
  assign dut.u_bank1_hi.u_macro.b_other_data = b_other_data[1][1];

  logic [63:0] macro_content;       // the watched word in its bank

  assign macro_content = watched_word[0]
                         ? {dut.u_bank1_hi.u_macro.content, dut.u_bank1_lo.u_macro.content}
                         : {dut.u_bank0_hi.u_macro.content, dut.u_bank0_lo.u_macro.content};

  // STORE REFERENCE
  // Halfwords of the watched word that a store writes, from the interface rules: a 32-bit
  // store writes two halfwords from the address on, continuing in the next word, and a
  // rounded store writes one, rounded and saturated with the 40-bit add wrapping.
  logic [39:0]      rounded_sum;
  logic [15:0]      rounded_half;
  logic [3:0]       store_mask;
  logic [3:0][15:0] store_halves;

  assign rounded_sum = a_store_data + 40'h8000;

  always_comb begin
    if ($signed(rounded_sum[39:16]) > 24'sd32767) rounded_half = 16'h7FFF;
    else if ($signed(rounded_sum[39:16]) < -24'sd32768) rounded_half = 16'h8000;
    else rounded_half = rounded_sum[31:16];
  end

  always_comb begin
    store_mask = '0;
    store_halves = '0;
    if (a_store && (a_word == watched_word)) begin
      store_mask[a_offset] = 1'b1;
      store_halves[a_offset] = a_round ? rounded_half : a_store_data[15:0];
      if (!a_round && (a_offset != 2'd3)) begin
        store_mask[a_offset + 2'd1] = 1'b1;
        store_halves[a_offset + 2'd1] = a_store_data[31:16];
      end
    end
    if (a_store && !a_round && (a_offset == 2'd3) && (a_next_word == watched_word)) begin
      store_mask[0] = 1'b1;
      store_halves[0] = a_store_data[31:16];
    end
  end

  // MEMORY REFERENCE
  // Content of the watched word as the macros should hold it. An access in cycle t reaches
  // the macros at the edge ending t+1, on both ports, unless the reset is asserted at the
  // edge ending t. Once registered it completes, also in reset. A stream write lands after
  // a store of the same cycle on the word, so it overwrites the store's halfwords.
  logic [63:0]      word_content;
  logic [3:0]       pending_mask;
  logic [3:0][15:0] pending_halves;
  logic             pending_stream;   // stream write of the watched word
  logic [63:0]      pending_stream_data;

  always_ff @(posedge clk) begin
    pending_mask <= rst_n ? store_mask : 4'd0;
    pending_halves <= store_halves;
    pending_stream <= rst_n && b_wr_valid && b_wr_ready && (b_wr_word == watched_word);
    pending_stream_data <= b_wr_data;

    for (int half = 0; half < 4; half++) begin
      if (pending_mask[half]) word_content[16*half +: 16] <= pending_halves[half];
    end
    if (pending_stream) word_content <= pending_stream_data;
  end

  // LOAD REFERENCE
  // A load in cycle t reads the macros at the edge ending t+1 and gives its data in EX3,
  // cycle t+3. Result halfword i is halfword offset+i of the window across the two words.
  logic [3:0]            load_check;      // result halfwords that come from the watched word
  logic [3:0][1:0]       load_select;     // their halfword in that word
  logic [3:1]            load_live;       // a load i cycles ago, with no reset since
  logic [3:1][3:0]       check_stage;
  logic [3:1][3:0][1:0]  select_stage;
  logic [3:2][3:0][15:0] load_expected;
  logic [3:0][15:0]      check_bits;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      load_check[i] = (a_offset + 3'(i) < 3'd4) ? (a_word == watched_word)
                                                : (a_next_word == watched_word);
      load_select[i] = a_offset + 2'(i);
    end
  end

  always_ff @(posedge clk) begin
    load_live <= {load_live[2:1] & {2{rst_n}}, rst_n && a_load};
    check_stage <= {check_stage[2:1], load_check};
    select_stage <= {select_stage[2:1], load_select};

    // the macro read takes the content as it stands in cycle t+1, or the word that a
    // stream write of cycle t puts there
    for (int i = 0; i < 4; i++) begin
      load_expected[2][i] <= pending_stream ? pending_stream_data[16*select_stage[1][i] +: 16]
                                            : word_content[16*select_stage[1][i] +: 16];
    end
    load_expected[3] <= load_expected[2];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) check_bits[i] = {16{check_stage[3][i]}};
  end

  // STREAM READ REFERENCE
  logic [3:1]       read_live;          // a stream read i cycles ago, with no reset since
  logic [3:1]       read_watched;
  logic [3:2][63:0] read_expected;

  always_ff @(posedge clk) begin
    read_live <= {read_live[2:1] & {2{rst_n}}, rst_n && b_rd_valid && b_rd_ready};
    read_watched <= {read_watched[2:1], b_rd_word == watched_word};
    read_expected <= {read_expected[2], word_content};
  end

  // ENVIRONMENT
  always_comb begin
    // start from reset with the watched word as the macros hold it
    if (!started) begin
      assume (!rst_n);
      assume (word_content == macro_content);
      // the macro enables have no asynchronous clear, so the run starts one edge into reset
      assume (dut.a_men == '0 && dut.b_men == '0);
      assume (pending_mask == '0 && !pending_stream);
    end

    // one access at a time on port A, and a next word that is used lies in the other bank
    assume (!(a_load && a_store));
    if ((a_load && (a_offset != 2'd0)) || (a_store && !a_round && (a_offset == 2'd3))) begin
      assume (a_next_word[0] != a_word[0]);
    end
  end

  // PROPERTIES
  always_comb begin
    // a stream write waits only for a stream read
    write_never_waits: assert (b_wr_ready || b_rd_valid);

    if (started) begin
      // stores and stream writes change exactly their halfwords of the watched word
      word_written: assert (macro_content == word_content);

      // the halfwords of the window that lie in the watched word
      if (rst_n && load_live[3]) begin
        load_data: assert ((a_load_data & check_bits) == (load_expected[3] & check_bits));
      end

      // stream reads answer in the third cycle with the word's content
      if (rst_n && read_live[3]) begin
        read_valid: assert (b_rd_data_valid);
        if (read_watched[3]) read_data: assert (b_rd_data == read_expected[3]);
      end
    end
  end

  // COVERAGE
  logic [3:1][2:0] load_place;          // {first bank, offset} of the load i cycles ago

  always_ff @(posedge clk) begin
    load_place <= {load_place[2:1], a_word[0], a_offset};
  end

  // a load at each offset and first bank with data from the watched word
  for (genvar place = 0; place < 8; place++) begin : place_cover
    always_comb begin
      load_checked: cover (started && rst_n && load_live[3] && (load_place[3] == 3'(place))
                           && (check_stage[3] != 4'd0) && (load_expected[3] != '0));
    end
  end

  always_comb begin
    stream_read_checked: cover (started && rst_n && read_live[3] && read_watched[3]
                                && (read_expected[3] != '0));
    load_meets_write: cover (started && rst_n && load_live[3] && (check_stage[3] != 4'd0)
                             && (dut.load_met[2] != 2'd0));
    saturated_store: cover (started && rst_n && a_store && a_round && (store_mask != 4'd0)
                            && (rounded_half == 16'h8000));
  end

endmodule
