// Data memory of two interleaved 64-bit banks, port A for the core and port B for the streams.
module soap_dmem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PORT A (RR)
  input  logic        a_load,
  input  logic        a_store,
  input  logic        a_round,
  input  logic [9:0]  a_word,
  input  logic [9:0]  a_next_word,
  input  logic [1:0]  a_offset,
  input  logic [39:0] a_store_data,

  // PORT A (EX3)
  output logic [63:0] a_load_data,

  // PORT B
  input  logic        b_wr_valid,
  input  logic [9:0]  b_wr_word,
  input  logic [63:0] b_wr_data,
  output logic        b_wr_ready,
  input  logic        b_rd_valid,
  input  logic [9:0]  b_rd_word,
  output logic        b_rd_ready,
  output logic        b_rd_data_valid,
  output logic [63:0] b_rd_data
);

  // PORT A ACCESS
  logic        a_access;
  logic        a_both_banks;
  logic        a_first_bank;
  logic [3:0]  first_mask;
  logic [3:0]  second_mask;

  assign a_access = a_load || a_store;
  assign a_first_bank = a_word[0];

  // An unaligned window and a 32-bit store at offset 3 continue in the next word, in the other bank.
  assign a_both_banks = a_load ? (a_offset != 2'd0) : (!a_round && (a_offset == 2'd3));

  always_comb begin
    if (a_round) begin
      first_mask = 4'b0001 << a_offset;
    end else begin
      first_mask = 4'b0011 << a_offset;
    end
    second_mask = {3'b000, !a_round && (a_offset == 2'd3)};
  end

  // MACROS TOUCHED
  // Halfwords of each bank's word that the access uses: a load reads four from the offset
  // on, across the two words, and a store writes the halfwords of its masks. Each macro
  // holds two halfwords (low: 0 and 1, high: 2 and 3) and is enabled only when the access
  // uses one of them, so an unaligned load reads two or three macros rather than four. The
  // bank merge in EX3 selects only halfwords that were read.
  logic [3:0]      load_first_mask;
  logic [1:0][3:0] touch;

  assign load_first_mask = 4'b1111 << a_offset;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (a_first_bank == 1'(bank)) begin
        touch[bank] = a_load ? load_first_mask : first_mask;
      end else begin
        touch[bank] = a_load ? ~load_first_mask : second_mask;
      end
    end
  end

  // STORE DATA
  logic [23:0] store_rounded;
  logic [15:0] store_half;
  logic [63:0] store_bits;

  assign store_rounded = a_store_data[39:16] + 24'(a_store_data[15]);

  always_comb begin
    if ((&store_rounded[23:15]) || !(|store_rounded[23:15])) begin
      store_half = store_rounded[15:0];
    end else if (store_rounded[23]) begin
      store_half = 16'h8000;
    end else begin
      store_half = 16'h7FFF;
    end
  end

  // Both banks get the same pattern and the halfword masks pick what each one writes.
  always_comb begin
    if (a_round) begin
      store_bits = {4{store_half}};
    end else if (a_offset[0]) begin
      store_bits = {2{a_store_data[15:0], a_store_data[31:16]}};
    end else begin
      store_bits = {2{a_store_data[31:16], a_store_data[15:0]}};
    end
  end

  // PORT B ARBITRATION
  // A port-B write never waits for port A. Where it meets a port-A access on one word at one
  // macro edge, port A makes no access in that word's bank and port B's write takes the word:
  // a store's halfwords in that word are lost as if the write had landed after it, and a load
  // takes that bank's halfwords from port B's output, which the write sends there (the macro's
  // write-through). No row is ever accessed on both ports at one edge, since the macros have
  // no collision logic. A port-B read waits while port A uses its word; the result engine
  // reads only while the core is halted, so in use it never waits for port A.
  logic            b_rd_held;
  logic            b_read;
  logic            b_write;
  logic [1:0]      b_meets;      // [bank] the port-B write takes a word that port A uses there

  assign b_rd_held = a_access && ((b_rd_word == a_word)
                                  || (a_both_banks && (b_rd_word == a_next_word)));

  assign b_rd_ready = !b_rd_held;
  assign b_wr_ready = !b_rd_valid;
  assign b_read = b_rd_valid && b_rd_ready;
  assign b_write = b_wr_valid && b_wr_ready;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      b_meets[bank] = b_write && a_access && (b_wr_word[0] == 1'(bank))
                      && ((b_wr_word == a_word) || (a_both_banks && (b_wr_word == a_next_word)));
    end
  end

  // MACRO INPUT REGISTERS
  // Port A loads these at the end of RR and the macros take them at the end of EX1.
  logic [1:0][1:0]  a_men;      // [bank][macro], macro 0 the low and 1 the high 32 bits
  logic [1:0][1:0]  a_wen;
  logic [1:0][1:0]  a_ren;
  logic [1:0][8:0]  a_row;
  logic [1:0][63:0] a_din;
  logic [1:0][3:0]  a_mask;
  logic [1:0][63:0] a_bm;
  logic [1:0]       b_men;
  logic [1:0]       b_wen;
  logic [1:0]       b_ren;
  logic [1:0][8:0]  b_row;
  logic [1:0][63:0] b_din;

  // No asynchronous clear here: a macro pin may change only at a clk edge. The core
  // reset asserts at a clk edge and clears the enables at the next one, so an access
  // that is already registered completes whole and no later one starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_men <= '0;
      a_wen <= '0;
      a_ren <= '0;
      b_men <= '0;
      b_wen <= '0;
      b_ren <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int half = 0; half < 2; half++) begin
          a_men[bank][half] <= a_access && (|touch[bank][2*half +: 2]) && !b_meets[bank];
          a_wen[bank][half] <= a_store && (|touch[bank][2*half +: 2]) && !b_meets[bank];
          a_ren[bank][half] <= a_load && (|touch[bank][2*half +: 2]) && !b_meets[bank];
        end
        b_men[bank] <= (b_read && (b_rd_word[0] == 1'(bank)))
                       || (b_write && (b_wr_word[0] == 1'(bank)));
        b_wen[bank] <= b_write && (b_wr_word[0] == 1'(bank));
        // write-through only where a load takes the written word
        b_ren[bank] <= (b_read && (b_rd_word[0] == 1'(bank))) || (a_load && b_meets[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      a_row[bank] <= (a_first_bank == 1'(bank)) ? a_word[9:1] : a_next_word[9:1];
      a_din[bank] <= store_bits;
      a_mask[bank] <= (a_first_bank == 1'(bank)) ? first_mask : second_mask;
      b_row[bank] <= b_read ? b_rd_word[9:1] : b_wr_word[9:1];
      b_din[bank] <= b_wr_data;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int half = 0; half < 4; half++) begin
        a_bm[bank][16*half +: 16] = {16{a_mask[bank][half]}};
      end
    end
  end

  // MACROS
  logic [1:0][63:0] a_dout;
  logic [1:0][63:0] b_dout;

  soap_sram_tp u_bank0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (a_men[0][0]),
    .a_wen   (a_wen[0][0]),
    .a_ren   (a_ren[0][0]),
    .a_addr  (a_row[0]),
    .a_din   (a_din[0][31:0]),
    .a_bm    (a_bm[0][31:0]),
    .a_dout  (a_dout[0][31:0]),
    .b_men   (b_men[0]),
    .b_wen   (b_wen[0]),
    .b_ren   (b_ren[0]),
    .b_addr  (b_row[0]),
    .b_din   (b_din[0][31:0]),
    .b_bm    (32'hFFFF_FFFF),
    .b_dout  (b_dout[0][31:0])
  );

  soap_sram_tp u_bank0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (a_men[0][1]),
    .a_wen   (a_wen[0][1]),
    .a_ren   (a_ren[0][1]),
    .a_addr  (a_row[0]),
    .a_din   (a_din[0][63:32]),
    .a_bm    (a_bm[0][63:32]),
    .a_dout  (a_dout[0][63:32]),
    .b_men   (b_men[0]),
    .b_wen   (b_wen[0]),
    .b_ren   (b_ren[0]),
    .b_addr  (b_row[0]),
    .b_din   (b_din[0][63:32]),
    .b_bm    (32'hFFFF_FFFF),
    .b_dout  (b_dout[0][63:32])
  );

  soap_sram_tp u_bank1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (a_men[1][0]),
    .a_wen   (a_wen[1][0]),
    .a_ren   (a_ren[1][0]),
    .a_addr  (a_row[1]),
    .a_din   (a_din[1][31:0]),
    .a_bm    (a_bm[1][31:0]),
    .a_dout  (a_dout[1][31:0]),
    .b_men   (b_men[1]),
    .b_wen   (b_wen[1]),
    .b_ren   (b_ren[1]),
    .b_addr  (b_row[1]),
    .b_din   (b_din[1][31:0]),
    .b_bm    (32'hFFFF_FFFF),
    .b_dout  (b_dout[1][31:0])
  );

  soap_sram_tp u_bank1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (a_men[1][1]),
    .a_wen   (a_wen[1][1]),
    .a_ren   (a_ren[1][1]),
    .a_addr  (a_row[1]),
    .a_din   (a_din[1][63:32]),
    .a_bm    (a_bm[1][63:32]),
    .a_dout  (a_dout[1][63:32]),
    .b_men   (b_men[1]),
    .b_wen   (b_wen[1]),
    .b_ren   (b_ren[1]),
    .b_addr  (b_row[1]),
    .b_din   (b_din[1][63:32]),
    .b_bm    (32'hFFFF_FFFF),
    .b_dout  (b_dout[1][63:32])
  );

  // CAPTURE REGISTERS
  // These take the macro outputs with no logic in front, because the read leaves about 0.1 ns.
  logic [1:0][63:0] a_capture;
  logic [1:0][63:0] b_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_capture <= '0;
      b_capture <= '0;
    end else begin
      a_capture <= a_dout;
      b_capture <= b_dout;
    end
  end

  // PORT A LOAD PIPELINE
  logic [2:0][2:0] load_place;   // {first bank, offset} in EX1, EX2, EX3
  logic [2:0][1:0] load_met;     // [stage][bank] the bank's word comes from port B's write

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_place <= '0;
      load_met <= '0;
    end else begin
      load_place <= {load_place[1:0], a_first_bank, a_offset};
      load_met <= {load_met[1:0], b_meets & {2{a_load}}};
    end
  end

  // EX3 BANK MERGE AND ALIGN
  logic [1:0][63:0] bank_words;
  logic [127:0]     window_words;
  logic [1:0]       window_offset;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_words[bank] = load_met[2][bank] ? b_capture[bank] : a_capture[bank];
    end
  end

  assign window_offset = load_place[2][1:0];
  assign window_words = load_place[2][2] ? {bank_words[0], bank_words[1]}
                                         : {bank_words[1], bank_words[0]};
  assign a_load_data = window_words[16*window_offset +: 64];

  // PORT B READ PIPELINE
  // A read returns its data in the third cycle after the cycle of its transfer, behind the macro
  // input register, the macro access and the capture register. The result engine relies on it.
  logic [2:0] read_busy;
  logic [2:0] read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= '0;
      read_bank <= '0;
    end else begin
      read_busy <= {read_busy[1:0], b_read};
      read_bank <= {read_bank[1:0], b_rd_word[0]};
    end
  end

  assign b_rd_data_valid = read_busy[2];
  assign b_rd_data = read_bank[2] ? b_capture[1] : b_capture[0];

endmodule
