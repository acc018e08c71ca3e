// Two-port 512x32 macro reduced to one row for the memory proofs.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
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
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // The model keeps the content of one row only. The property drives the row and the read
  // data of every other row, a free value in each cycle, so that the proof holds for any
  // content of the other rows.
  logic [8:0]  watched_row;
  logic [31:0] a_other_data;
  logic [31:0] b_other_data;
  logic [31:0] content;         // the watched row
  logic        a_hit;
  logic        b_hit;
  logic [31:0] a_merged;
  logic [31:0] b_merged;

  assign a_hit = (A_ADDR == watched_row);
  assign b_hit = (B_ADDR == watched_row);
  assign a_merged = (content & ~A_BM) | (A_DIN & A_BM);
  assign b_merged = (content & ~B_BM) | (B_DIN & B_BM);

  // PORTS
  // Both ports run on clk in the design, so one process serves both. A write with the read
  // enable also sends the written word to that port's output, and an output otherwise
  // changes only on a read of its port.
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (a_hit) content <= a_merged;
      if (A_REN) A_DOUT <= a_hit ? a_merged : a_other_data;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= a_hit ? content : a_other_data;
    end

    if (B_MEN && B_WEN) begin
      if (b_hit) content <= b_merged;
      if (B_REN) B_DOUT <= b_hit ? b_merged : b_other_data;
    end else if (B_MEN && B_REN) begin
      B_DOUT <= b_hit ? content : b_other_data;
    end
  end

  // CHECKS
  // The macro has no collision logic: a write on one port and an access on the other to
  // the same row in one cycle leave the row and the read data undefined. The model would
  // keep port B's write, so the memory unit must never let this happen.
  always_comb begin
    bist_off: assert (!A_BIST_EN && !B_BIST_EN);
    no_collision: assert (!(A_MEN && B_MEN && a_hit && b_hit && (A_WEN || B_WEN)));
  end

endmodule
