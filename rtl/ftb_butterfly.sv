module ftb_butterfly (
  input  logic [47:0] a_operand,
  input  logic [47:0] b_operand,
  output logic [51:0] sum
);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign sum[13 * lane +: 13] = {1'b0, a_operand[12 * lane +: 12]} + {1'b0, b_operand[12 * lane +: 12]};
  end

endmodule
