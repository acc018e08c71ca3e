// Single-port 512x32 macro reduced to one row for the memory proofs.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  // The model keeps the content of one row only. The property drives the row and the read
  // data of every other row, a free value in each cycle, so that the proof holds for any
  // content of the other rows.
  logic [8:0]  watched_row;
  logic [31:0] other_data;
  logic [31:0] content;         // the watched row
  logic        hit;
  logic [31:0] merged;

  assign hit = (A_ADDR == watched_row);
  assign merged = (content & ~A_BM) | (A_DIN & A_BM);

  // PORT
  // A write with the read enable also sends the written word to the output, and the output
  // otherwise changes only on a read.
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (hit) content <= merged;
      if (A_REN) A_DOUT <= hit ? merged : other_data;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= hit ? content : other_data;
    end
  end

  // The model leaves out the BIST multiplexer, which the wrapper holds in functional mode.
  always_comb bist_off: assert (!A_BIST_EN);

endmodule
