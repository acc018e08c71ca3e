// Operand bypass and accumulate forwarding network of the four lanes.
module soap_forward (
  // RR
  input  logic [13:0][39:0] read_data,
  input  logic [13:0][4:0]  rr_select,      // [0] register file, [k+1] WB result of lane k
  input  logic [3:0][3:0]   rr_select_ex2,  // accumulate ports, [k] EX2 result of lane k
  output logic [13:0][39:0] rr_operand,

  // EX1
  input  logic [3:0][39:0]  ex1_acc,
  input  logic [3:0][4:0]   ex1_select,     // [0] own operand, [k+1] EX2 result of lane k
  output logic [3:0][39:0]  ex1_acc_bypass,

  // EX2
  input  logic [3:0][39:0]  ex2_acc,
  input  logic [3:0][4:0]   ex2_select,     // [0] own operand, [k+1] EX2 result of lane k
  output logic [3:0][39:0]  ex2_acc_select,

  // LANE RESULTS
  input  logic [3:0][39:0]  ex2_result,
  input  logic [3:0][39:0]  wb_result
);

  function automatic logic [39:0] pick(input logic [4:0] select, input logic [39:0] own,
                                       input logic [3:0][39:0] lanes);
    pick = {40{select[0]}} & own;
    for (int k = 0; k < 4; k++) begin
      pick = pick | ({40{select[k+1]}} & lanes[k]);
    end
  endfunction

  // RR BYPASS
  always_comb begin
    for (int p = 0; p < 14; p++) begin
      rr_operand[p] = pick(rr_select[p], read_data[p], wb_result);
    end
    for (int k = 0; k < 4; k++) begin
      rr_operand[8+k] = rr_operand[8+k] | pick({rr_select_ex2[k], 1'b0}, 40'd0, ex2_result);
    end
  end

  // EX1 BYPASS
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ex1_acc_bypass[k] = pick(ex1_select[k], ex1_acc[k], ex2_result);
    end
  end

  // EX2 ACCUMULATE FORWARDING
  // The select comes straight from a register, so the loop through the adders holds this mux only.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ex2_acc_select[k] = pick(ex2_select[k], ex2_acc[k], ex2_result);
    end
  end

endmodule
