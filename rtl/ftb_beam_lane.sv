module ftb_beam_lane (
  input  logic               delay_clk,
  input  logic               product_clk,
  input  logic               accumulate_clk,
  input  logic               result_clk,
  input  logic [31:0]        word_data,
  input  logic [63:0]        weight_data,
  input  logic               word_first,
  output logic signed [17:0] beam_i,
  output logic signed [17:0] beam_q
);

  // second weight stage and sample
  logic [31:0] sample;
  logic [63:0] weight;

  always_ff @(posedge delay_clk) begin
    sample <= word_data;
    weight <= weight_data;
  end

  // products
  logic        first;
  logic [17:0] terms_i [8];
  logic [17:0] terms_q [8];

  always_ff @(posedge product_clk)
    first <= word_first;

  for (genvar station = 0; station < 4; station++) begin : g_station
    logic signed [11:0] real_real;
    logic signed [11:0] imag_imag;
    logic signed [11:0] real_imag;
    logic signed [11:0] imag_real;
    logic signed [11:0] real_real_q;
    logic signed [11:0] imag_imag_q;
    logic signed [11:0] real_imag_q;
    logic signed [11:0] imag_real_q;

    ftb_cmac u_cmac (
      .sample    (sample[8*station +: 8]),
      .weight    (weight[16*station +: 16]),
      .real_real (real_real),
      .imag_imag (imag_imag),
      .real_imag (real_imag),
      .imag_real (imag_real)
    );

    always_ff @(posedge product_clk) begin
      real_real_q <= real_real;
      imag_imag_q <= imag_imag;
      real_imag_q <= real_imag;
      imag_real_q <= imag_real;
    end

    // the subtracted term enters inverted, and the accumulator adds the 32 missing ones
    assign terms_i[station]     = 18'(real_real_q);
    assign terms_i[station + 4] = ~18'(imag_imag_q);
    assign terms_q[station]     = 18'(real_imag_q);
    assign terms_q[station + 4] = 18'(imag_real_q);
  end

  // station sum and accumulation
  logic [17:0] total_i_sum;
  logic [17:0] total_i_carry;
  logic [17:0] total_q_sum;
  logic [17:0] total_q_carry;

  ftb_accumulator #(
    .WIDTH      (18),
    .CARRY_INIT (18'd32)
  ) u_accumulate_i (
    .clk         (accumulate_clk),
    .first       (first),
    .terms       (terms_i),
    .total_sum   (total_i_sum),
    .total_carry (total_i_carry)
  );

  ftb_accumulator #(
    .WIDTH      (18),
    .CARRY_INIT (18'd0)
  ) u_accumulate_q (
    .clk         (accumulate_clk),
    .first       (first),
    .terms       (terms_q),
    .total_sum   (total_q_sum),
    .total_carry (total_q_carry)
  );

  // carry-propagate add
  always_ff @(posedge result_clk) begin
    beam_i <= total_i_sum + total_i_carry;
    beam_q <= total_q_sum + total_q_carry;
  end

endmodule
