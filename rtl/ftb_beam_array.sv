module ftb_beam_array (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         word_valid,
  input  logic [31:0]  word_data,
  input  logic [7:0]   word_position,
  input  logic [7:0]   word_ring,
  input  logic         word_set,
  input  logic [255:0] weight_data,
  input  logic [35:0]  shifts_set0,
  input  logic [35:0]  shifts_set1,

  output logic         result_valid,
  output logic [71:0]  result_i,
  output logic [71:0]  result_q,
  output logic [12:0]  result_incoherent,
  output logic [35:0]  result_shifts,
  output logic [4:0]   result_channel,
  output logic [7:0]   result_ring
);

  // stage valid flags and channel context
  logic       product_last;
  logic [4:0] product_channel;
  logic [7:0] product_ring;
  logic       product_set;
  logic [4:0] accumulate_channel;
  logic [7:0] accumulate_ring;
  logic       accumulate_set;
  logic       delay_valid;
  logic       product_valid;
  logic       accumulate_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid     <= 1'b0;
      product_valid   <= 1'b0;
      accumulate_done <= 1'b0;
      result_valid    <= 1'b0;
    end else begin
      delay_valid     <= word_valid;
      product_valid   <= delay_valid;
      accumulate_done <= product_valid & product_last;
      result_valid    <= accumulate_done;
    end
  end

  // clock gates
  logic delay_clk;
  logic product_clk;
  logic accumulate_clk;
  logic result_clk;

  ftb_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (test_enable),
    .gated_clk   (delay_clk)
  );

  ftb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (delay_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  ftb_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  ftb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (accumulate_done),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  // word context
  logic         delay_first;
  logic         delay_last;
  logic [4:0]   delay_channel;
  logic [7:0]   delay_ring;
  logic         delay_set;

  always_ff @(posedge delay_clk) begin
    delay_first   <= word_position[2:0] == 3'd0;
    delay_last    <= word_position[2:0] == 3'd7;
    delay_channel <= word_position[7:3];
    delay_ring    <= word_ring;
    delay_set     <= word_set;
  end

  // channel context through the product and accumulate stages
  always_ff @(posedge product_clk) begin
    product_last    <= delay_last;
    product_channel <= delay_channel;
    product_ring    <= delay_ring;
    product_set     <= delay_set;
  end

  always_ff @(posedge accumulate_clk) begin
    accumulate_channel <= product_channel;
    accumulate_ring    <= product_ring;
    accumulate_set     <= product_set;
  end

  // beam lanes
  for (genvar beam = 0; beam < 4; beam++) begin : g_lane
    ftb_beam_lane u_lane (
      .delay_clk      (delay_clk),
      .product_clk    (product_clk),
      .accumulate_clk (accumulate_clk),
      .result_clk     (result_clk),
      .word_data      (word_data),
      .weight_data    (weight_data[64*beam +: 64]),
      .word_first     (delay_first),
      .beam_i         (result_i[18*beam +: 18]),
      .beam_q         (result_q[18*beam +: 18])
    );
  end

  ftb_incoherent_sum u_incoherent (
    .delay_clk      (delay_clk),
    .product_clk    (product_clk),
    .accumulate_clk (accumulate_clk),
    .result_clk     (result_clk),
    .word_data      (word_data),
    .word_first     (delay_first),
    .power          (result_incoherent)
  );

  // channel result context, with the shifts of the set that formed it
  always_ff @(posedge result_clk) begin
    result_channel <= accumulate_channel;
    result_ring    <= accumulate_ring;
    result_shifts  <= accumulate_set ? shifts_set1 : shifts_set0;
  end

endmodule
