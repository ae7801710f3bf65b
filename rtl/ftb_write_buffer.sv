module ftb_write_buffer (
  input  logic              clk,
  input  logic              test_enable,
  input  logic              land_valid,
  input  logic              land_output,
  input  logic              land_high,
  input  logic              land_side,
  input  logic              land_spill,
  input  logic [1:0]        land_register,
  input  logic [51:0]       sum_even,
  input  logic [51:0]       sum_odd,
  input  logic [127:0]      spill_word,
  output logic [3:0][127:0] slot_word
);

  logic [63:0] lane_even;
  logic [63:0] lane_odd;

  // 13-bit sums widen to the 16-bit workspace lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_even[16 * lane +: 16] = {3'b000, sum_even[13 * lane +: 13]};
    assign lane_odd[16 * lane +: 16] = {3'b000, sum_odd[13 * lane +: 13]};
  end

  // slot 2s takes the even trial of side s and 2s+1 the odd one. A spilled
  // pair goes whole into the slot that its spill slot number selects
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic low_clk;
    logic even_clk;
    logic odd_clk;
    logic low_enable;
    logic word_enable;
    logic even_enable;
    logic odd_enable;

    assign low_enable = land_valid && !land_output && !land_high && land_side == 1'(side);
    assign word_enable = land_valid && !land_output && land_high && land_side == 1'(side);
    assign even_enable = word_enable || (land_valid && land_spill && land_register == 2'(2 * side));
    assign odd_enable = word_enable || (land_valid && land_spill && land_register == 2'(2 * side + 1));

    ftb_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_enable),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    ftb_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (even_enable),
      .test_enable (test_enable),
      .gated_clk   (even_clk)
    );

    ftb_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (odd_enable),
      .test_enable (test_enable),
      .gated_clk   (odd_clk)
    );

    logic [63:0]  low_even;
    logic [63:0]  low_odd;
    logic [127:0] word_even;
    logic [127:0] word_odd;

    always_ff @(posedge low_clk) begin
      low_even <= lane_even;
      low_odd <= lane_odd;
    end

    always_ff @(posedge even_clk) begin
      word_even <= land_spill ? spill_word : {lane_even, low_even};
    end

    always_ff @(posedge odd_clk) begin
      word_odd <= land_spill ? spill_word : {lane_odd, low_odd};
    end

    assign slot_word[2 * side] = word_even;
    assign slot_word[2 * side + 1] = word_odd;
  end

endmodule
