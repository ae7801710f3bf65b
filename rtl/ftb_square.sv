module ftb_square (
  input  logic [7:0]  value,
  output logic        square_top,
  output logic [13:0] square_sum,
  output logic [13:0] square_carry
);

  // bit 7 is set only for 128, so it gives 2^14 alone. Row i folds the cross
  // terms x_i x_j (j > i) onto x_i 2^(2i), which halves the partial products
  function automatic logic [13:0] carry_of(logic [13:0] a, logic [13:0] b, logic [13:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [6:0]  low;
  logic [13:0] rows [7];

  assign low        = value[6:0];
  assign square_top = value[7];

  for (genvar i = 0; i < 7; i++) begin : g_row
    assign rows[i] = low[i] ? ((14'(low >> (i + 1)) << (2 * i + 2)) | (14'd1 << (2 * i))) : 14'd0;
  end

  // seven rows to two, with no carry lost because the sum stays below 2^14
  logic [13:0] sum1a;
  logic [13:0] carry1a;
  logic [13:0] sum1b;
  logic [13:0] carry1b;
  logic [13:0] sum2;
  logic [13:0] carry2;
  logic [13:0] sum3;
  logic [13:0] carry3;

  assign sum1a        = rows[0] ^ rows[1] ^ rows[2];
  assign carry1a      = carry_of(rows[0], rows[1], rows[2]);
  assign sum1b        = rows[3] ^ rows[4] ^ rows[5];
  assign carry1b      = carry_of(rows[3], rows[4], rows[5]);
  assign sum2         = sum1a ^ carry1a ^ sum1b;
  assign carry2       = carry_of(sum1a, carry1a, sum1b);
  assign sum3         = sum2 ^ carry2 ^ carry1b;
  assign carry3       = carry_of(sum2, carry2, carry1b);
  assign square_sum   = sum3 ^ carry3 ^ rows[6];
  assign square_carry = carry_of(sum3, carry3, rows[6]);

endmodule
