// Program memory of four single-port macros read as one 128-bit line.
module soap_pmem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fetch_read,
  input  logic [8:0]   fetch_line,
  input  logic         fetch_sequential,
  input  logic [8:0]   fetch_next_line,
  output logic [127:0] fetch_rdata,
  input  logic         load_valid,
  input  logic [9:0]   load_half,
  input  logic [63:0]  load_data
);

  logic [8:0]   macro_addr;
  logic         macro_read;
  logic [1:0]   half_write;   // half-line 0 is words 0 and 1, half-line 1 words 2 and 3
  logic [127:0] macro_dout;
  logic [8:0]   held_line;    // line at the macro outputs, while held is set
  logic         held;
  logic         reread;

  // A program write only happens while the core is halted, so it simply takes the port.
  // The core reset asserts at a clk edge and turns the enables off on this timed path,
  // so the registers in front of the address and data pins, which its asynchronous
  // clears reach later in that cycle, change only while the macros are disabled.
  assign macro_addr = load_valid ? load_half[9:1] : fetch_line;
  assign macro_read = fetch_read & ~load_valid & ~reread & rst_n;
  assign half_write[0] = load_valid & ~load_half[0] & rst_n;
  assign half_write[1] = load_valid & load_half[0] & rst_n;

  // LINE HELD AT THE OUTPUTS
  // The macro outputs hold the last line read until the next read. A fetch of that same
  // line, as in a loop of one line, leaves the macros disabled and the capture flops take
  // the held line again. A program write ends the hold, since it may change that line.
  // Only a sequential fetch is compared, and with fetch's own next-line register, so that
  // the compare runs beside the start and branch select rather than after it.
  assign reread = held & fetch_sequential & (fetch_next_line == held_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_line <= '0;
    end else if (load_valid) begin
      held <= 1'b0;
    end else if (macro_read) begin
      held <= 1'b1;
      held_line <= fetch_line;
    end
  end

  // MACROS
  soap_sram_sp u_word0 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (half_write[0] | macro_read),
    .wen     (half_write[0]),
    .ren     (macro_read),
    .addr    (macro_addr),
    .din     (load_data[31:0]),
    .bm      ({32{1'b1}}),
    .dout    (macro_dout[31:0])
  );

  soap_sram_sp u_word1 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (half_write[0] | macro_read),
    .wen     (half_write[0]),
    .ren     (macro_read),
    .addr    (macro_addr),
    .din     (load_data[63:32]),
    .bm      ({32{1'b1}}),
    .dout    (macro_dout[63:32])
  );

  soap_sram_sp u_word2 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (half_write[1] | macro_read),
    .wen     (half_write[1]),
    .ren     (macro_read),
    .addr    (macro_addr),
    .din     (load_data[31:0]),
    .bm      ({32{1'b1}}),
    .dout    (macro_dout[95:64])
  );

  soap_sram_sp u_word3 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (half_write[1] | macro_read),
    .wen     (half_write[1]),
    .ren     (macro_read),
    .addr    (macro_addr),
    .din     (load_data[63:32]),
    .bm      ({32{1'b1}}),
    .dout    (macro_dout[127:96])
  );

  // CAPTURE
  // The macro output holds its last read, so the capture flops load in every cycle with
  // no logic in front of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_rdata <= '0;
    end else begin
      fetch_rdata <= macro_dout;
    end
  end

endmodule
