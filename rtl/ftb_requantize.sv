module ftb_requantize (
  input  logic signed [17:0] value,
  input  logic [3:0]         shift,
  output logic [7:0]         magnitude
);

  // magnitude only, because the detector squares it. For a negative value
  // |(v >>> k) + r| is ~(v >>> k) + ~r, which folds the negation into the
  // rounding increment
  logic signed [17:0] shifted;
  logic [15:0]        extended;
  logic               round_bit;
  logic               negative;
  logic [17:0]        folded;
  logic [17:0]        rounded;
  logic               saturated;

  assign shifted   = value >>> shift;
  assign extended  = 16'({value, 1'b0});
  assign round_bit = extended[shift];
  assign negative  = value[17];
  assign folded    = shifted ^ {18{negative}};
  assign rounded   = folded + 18'(round_bit ^ negative);

  assign saturated = |rounded[17:7];
  assign magnitude = saturated ? (negative ? 8'd128 : 8'd127) : {1'b0, rounded[6:0]};

endmodule
