module ftb_power_scale #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  input  logic [3:0]       shift,
  output logic [7:0]       scaled
);

  logic [WIDTH-1:0] shifted;
  logic [15:0]      extended;
  logic             round_bit;
  logic [WIDTH:0]   rounded;
  logic             saturated;

  assign shifted   = value >> shift;
  assign extended  = 16'({value, 1'b0});
  assign round_bit = extended[shift];
  assign rounded   = {1'b0, shifted} + (WIDTH+1)'(round_bit);

  assign saturated = |rounded[WIDTH:8];
  assign scaled    = saturated ? 8'd255 : rounded[7:0];

endmodule
