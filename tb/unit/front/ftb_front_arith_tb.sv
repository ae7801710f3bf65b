module ftb_front_arith_tb;

  logic [7:0]         square_value;
  logic               square_top;
  logic [13:0]        square_sum;
  logic [13:0]        square_carry;
  logic signed [17:0] beam_value;
  logic [3:0]         shift;
  logic [7:0]         magnitude;
  logic [15:0]        power_value;
  logic [7:0]         scaled;

  ftb_square u_square (
    .value        (square_value),
    .square_top   (square_top),
    .square_sum   (square_sum),
    .square_carry (square_carry)
  );

  ftb_requantize u_requantize (
    .value     (beam_value),
    .shift     (shift),
    .magnitude (magnitude)
  );

  ftb_power_scale #(.WIDTH(16)) u_scale (
    .value  (power_value),
    .shift  (shift),
    .scaled (scaled)
  );

  int errors = 0;

  function automatic longint round_shift(longint value, int k);
    if (k == 0)
      return value;
    return (value + (longint'(1) << (k - 1))) >>> k;
  endfunction

  // every magnitude, every 18-bit beam value and every 16-bit power at every shift
  initial begin
    for (int value = 0; value <= 128; value++) begin
      square_value = 8'(value);
      #1;
      if (32'(square_top) * 16384 + 32'(square_sum) + 32'(square_carry) != value * value) begin
        errors++;
        $display("square of %0d wrong", value);
      end
    end
    for (int k = 0; k < 16; k++) begin
      shift = 4'(k);
      for (int value = -131072; value < 131072; value++) begin
        longint expected;
        beam_value = 18'(value);
        #1;
        expected = round_shift(value, k);
        expected = expected > 127 ? 127 : expected < -128 ? 128 : expected < 0 ? -expected : expected;
        if (longint'(magnitude) != expected) begin
          errors++;
          if (errors < 10)
            $display("requantize %0d by %0d gives %0d, expected %0d", value, k, magnitude, expected);
        end
      end
      for (int value = 0; value < 65536; value++) begin
        longint expected;
        power_value = 16'(value);
        #1;
        expected = round_shift(value, k);
        expected = expected > 255 ? 255 : expected;
        if (longint'(scaled) != expected) begin
          errors++;
          if (errors < 10)
            $display("scale %0d by %0d gives %0d, expected %0d", value, k, scaled, expected);
        end
      end
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
