module ftb_detector (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        result_valid,
  input  logic [71:0] result_i,
  input  logic [71:0] result_q,
  input  logic [12:0] result_incoherent,
  input  logic [35:0] result_shifts,
  input  logic [4:0]  result_channel,
  input  logic [7:0]  result_ring,

  output logic        power_early,
  output logic [4:0]  power_early_channel,
  output logic [7:0]  power_early_ring,
  output logic        power_valid,
  output logic [39:0] power_data,
  output logic [4:0]  power_channel,
  output logic [7:0]  power_ring
);

  // stage valid flags
  logic requantize_valid;
  logic square_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      requantize_valid <= 1'b0;
      square_valid     <= 1'b0;
      sum_valid        <= 1'b0;
      power_valid      <= 1'b0;
    end else begin
      requantize_valid <= result_valid;
      square_valid     <= requantize_valid;
      sum_valid        <= square_valid;
      power_valid      <= sum_valid;
    end
  end

  // clock gates
  logic requantize_clk;
  logic square_clk;
  logic sum_clk;
  logic scale_clk;

  ftb_clock_gate u_requantize_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clk   (requantize_clk)
  );

  ftb_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (requantize_valid),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  ftb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  ftb_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  // channel context
  logic [19:0] requantize_shifts;
  logic [19:0] square_shifts;
  logic [19:0] sum_shifts;
  logic [12:0] requantize_incoherent;
  logic [12:0] square_incoherent;
  logic [12:0] sum_incoherent;
  logic [4:0]  requantize_channel;
  logic [4:0]  square_channel;
  logic [4:0]  sum_channel;
  logic [7:0]  requantize_ring;
  logic [7:0]  square_ring;
  logic [7:0]  sum_ring;

  always_ff @(posedge requantize_clk) begin
    requantize_shifts     <= result_shifts[35:16];
    requantize_incoherent <= result_incoherent;
    requantize_channel    <= result_channel;
    requantize_ring       <= result_ring;
  end

  always_ff @(posedge square_clk) begin
    square_shifts     <= requantize_shifts;
    square_incoherent <= requantize_incoherent;
    square_channel    <= requantize_channel;
    square_ring       <= requantize_ring;
  end

  always_ff @(posedge sum_clk) begin
    sum_shifts     <= square_shifts;
    sum_incoherent <= square_incoherent;
    sum_channel    <= square_channel;
    sum_ring       <= square_ring;
  end

  // channel and ring reset, so that they are never unknown beside power_valid
  always_ff @(posedge clk) begin
    if (reset) begin
      power_channel <= '0;
      power_ring    <= '0;
    end else if (sum_valid) begin
      power_channel <= sum_channel;
      power_ring    <= sum_ring;
    end
  end

  // the channel of the next power word, a cycle ahead
  assign power_early = sum_valid;
  assign power_early_channel = sum_channel;
  assign power_early_ring = sum_ring;

  // beams
  for (genvar beam = 0; beam < 4; beam++) begin : g_beam
    logic [7:0]  magnitude_i;
    logic [7:0]  magnitude_q;
    logic [7:0]  magnitude_i_q;
    logic [7:0]  magnitude_q_q;
    logic        top_i;
    logic        top_q;
    logic [13:0] sum_i;
    logic [13:0] sum_q;
    logic [13:0] carry_i;
    logic [13:0] carry_q;
    logic        top_i_q;
    logic        top_q_q;
    logic [13:0] sum_i_q;
    logic [13:0] sum_q_q;
    logic [13:0] carry_i_q;
    logic [13:0] carry_q_q;
    logic [15:0] beam_power;
    logic [7:0]  beam_scaled;

    ftb_requantize u_requantize_i (
      .value     (result_i[18*beam +: 18]),
      .shift     (result_shifts[4*beam +: 4]),
      .magnitude (magnitude_i)
    );

    ftb_requantize u_requantize_q (
      .value     (result_q[18*beam +: 18]),
      .shift     (result_shifts[4*beam +: 4]),
      .magnitude (magnitude_q)
    );

    always_ff @(posedge requantize_clk) begin
      magnitude_i_q <= magnitude_i;
      magnitude_q_q <= magnitude_q;
    end

    // squares in carry-save form
    ftb_square u_square_i (
      .value        (magnitude_i_q),
      .square_top   (top_i),
      .square_sum   (sum_i),
      .square_carry (carry_i)
    );

    ftb_square u_square_q (
      .value        (magnitude_q_q),
      .square_top   (top_q),
      .square_sum   (sum_q),
      .square_carry (carry_q)
    );

    always_ff @(posedge square_clk) begin
      top_i_q   <= top_i;
      top_q_q   <= top_q;
      sum_i_q   <= sum_i;
      sum_q_q   <= sum_q;
      carry_i_q <= carry_i;
      carry_q_q <= carry_q;
    end

    // power, at most 2^15
    always_ff @(posedge sum_clk)
      beam_power <= {top_i_q & top_q_q, top_i_q ^ top_q_q, 14'd0} + 16'(sum_i_q) + 16'(carry_i_q) +
                    16'(sum_q_q) + 16'(carry_q_q);

    ftb_power_scale #(.WIDTH(16)) u_scale (
      .value  (beam_power),
      .shift  (sum_shifts[4*beam +: 4]),
      .scaled (beam_scaled)
    );

    always_ff @(posedge scale_clk)
      power_data[8*beam +: 8] <= beam_scaled;
  end

  // incoherent sum
  logic [7:0] incoherent_scaled;

  ftb_power_scale #(.WIDTH(13)) u_incoherent_scale (
    .value  (sum_incoherent),
    .shift  (sum_shifts[19:16]),
    .scaled (incoherent_scaled)
  );

  always_ff @(posedge scale_clk)
    power_data[39:32] <= incoherent_scaled;

endmodule
