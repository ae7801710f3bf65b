module ftb_cmac (
  input  logic [7:0]         sample,
  input  logic [15:0]        weight,
  output logic signed [11:0] real_real,
  output logic signed [11:0] imag_imag,
  output logic signed [11:0] real_imag,
  output logic signed [11:0] imag_real
);

  logic signed [11:0] sample_real;
  logic signed [11:0] sample_imag;
  logic signed [11:0] weight_real;
  logic signed [11:0] weight_imag;

  assign sample_real = 12'(signed'(sample[3:0]));
  assign sample_imag = 12'(signed'(sample[7:4]));
  assign weight_real = 12'(signed'(weight[7:0]));
  assign weight_imag = 12'(signed'(weight[15:8]));

  assign real_real = weight_real * sample_real;
  assign imag_imag = weight_imag * sample_imag;
  assign real_imag = weight_real * sample_imag;
  assign imag_real = weight_imag * sample_real;

endmodule
