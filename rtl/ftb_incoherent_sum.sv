module ftb_incoherent_sum (
  input  logic        delay_clk,
  input  logic        product_clk,
  input  logic        accumulate_clk,
  input  logic        result_clk,
  input  logic [31:0] word_data,
  input  logic        word_first,
  output logic [12:0] power
);

  logic [31:0] sample;

  always_ff @(posedge delay_clk)
    sample <= word_data;

  // station powers
  logic        first;
  logic [12:0] terms [4];

  always_ff @(posedge product_clk)
    first <= word_first;


  for (genvar station = 0; station < 4; station++) begin : g_station
    logic signed [7:0] sample_real;
    logic signed [7:0] sample_imag;
    logic signed [7:0] square_real;
    logic signed [7:0] square_imag;
    logic [7:0]        station_power;
    logic [7:0]        station_power_q;

    assign sample_real = 8'(signed'(sample[8*station +: 4]));
    assign sample_imag = 8'(signed'(sample[8*station+4 +: 4]));
    assign square_real = sample_real * sample_real;
    assign square_imag = sample_imag * sample_imag;

    assign station_power = square_real + square_imag;

    always_ff @(posedge product_clk)
      station_power_q <= station_power;

    assign terms[station] = 13'(station_power_q);
  end

  // accumulation
  logic [12:0] total_sum;
  logic [12:0] total_carry;

  ftb_accumulator #(
    .WIDTH      (13),
    .TERMS      (4),
    .CARRY_INIT (13'd0)
  ) u_accumulate (
    .clk         (accumulate_clk),
    .first       (first),
    .terms       (terms),
    .total_sum   (total_sum),
    .total_carry (total_carry)
  );

  always_ff @(posedge result_clk)
    power <= total_sum + total_carry;

endmodule
