module ftb_front (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         hreset_in_clk,
  input  logic         commit_valid,
  input  logic [5:0]   commit_address,
  input  logic [255:0] commit_data,
  output logic         commit_done,
  input  logic         swap_valid,
  input  logic [35:0]  swap_shifts,
  output logic         swap_done,
  output logic         request_lost,

  output logic         fill_notice,
  output logic [4:0]   fill_notice_channel,
  output logic [7:0]   fill_notice_ring,
  output logic         power_early,
  output logic [4:0]   power_early_channel,
  output logic [7:0]   power_early_ring,
  output logic         power_valid,
  output logic [4:0]   power_channel,
  output logic [7:0]   power_ring,
  output logic [39:0]  power_data,
  output logic         sample_end,
  output logic         sample_end_valid,
  output logic [7:0]   sample_end_ring,

  output logic         active_set,
  output logic         set_valid,
  output logic [31:0]  count_framing,
  output logic [31:0]  count_samples
);

  // input word
  logic        word_accepted;
  logic        word_discard;
  logic        word_valid;
  logic [31:0] word_data;
  logic [7:0]  word_position;
  logic [7:0]  word_ring;
  logic        word_ending;
  logic [7:0]  next_position;
  logic        next_discard;

  ftb_input_stage u_input (
    .clk                 (clk),
    .reset               (reset),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .set_valid           (set_valid),
    .word_accepted       (word_accepted),
    .word_discard        (word_discard),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_position       (word_position),
    .word_ring           (word_ring),
    .word_ending         (word_ending),
    .next_position       (next_position),
    .next_discard        (next_discard),
    .fill_notice         (fill_notice),
    .fill_notice_channel (fill_notice_channel),
    .fill_notice_ring    (fill_notice_ring),
    .sample_end          (sample_end),
    .sample_end_valid    (sample_end_valid),
    .sample_end_ring     (sample_end_ring),
    .count_framing       (count_framing),
    .count_samples       (count_samples)
  );

  // weights
  logic [255:0] weight_data;
  logic [35:0]  shifts_set0;
  logic [35:0]  shifts_set1;

  ftb_weight_banks u_weights (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .word_accepted  (word_accepted),
    .word_discard   (word_discard),
    .word_ending    (word_ending),
    .next_position  (next_position),
    .next_discard   (next_discard),
    .hreset_in_clk  (hreset_in_clk),
    .commit_valid   (commit_valid),
    .commit_address (commit_address),
    .commit_data    (commit_data),
    .commit_done    (commit_done),
    .swap_valid     (swap_valid),
    .swap_shifts    (swap_shifts),
    .swap_done      (swap_done),
    .request_lost   (request_lost),
    .weight_data    (weight_data),
    .shifts_set0    (shifts_set0),
    .shifts_set1    (shifts_set1),
    .active_set     (active_set),
    .set_valid      (set_valid)
  );

  // beams and incoherent sum
  logic        result_valid;
  logic [71:0] result_i;
  logic [71:0] result_q;
  logic [12:0] result_incoherent;
  logic [35:0] result_shifts;
  logic [4:0]  result_channel;
  logic [7:0]  result_ring;

  ftb_beam_array u_beams (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_position     (word_position),
    .word_ring         (word_ring),
    .word_set          (active_set),
    .weight_data       (weight_data),
    .shifts_set0       (shifts_set0),
    .shifts_set1       (shifts_set1),
    .result_valid      (result_valid),
    .result_i          (result_i),
    .result_q          (result_q),
    .result_incoherent (result_incoherent),
    .result_shifts     (result_shifts),
    .result_channel    (result_channel),
    .result_ring       (result_ring)
  );

  ftb_detector u_detector (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .result_valid        (result_valid),
    .result_i            (result_i),
    .result_q            (result_q),
    .result_incoherent   (result_incoherent),
    .result_shifts       (result_shifts),
    .result_channel      (result_channel),
    .result_ring         (result_ring),
    .power_early         (power_early),
    .power_early_channel (power_early_channel),
    .power_early_ring    (power_early_ring),
    .power_valid         (power_valid),
    .power_data          (power_data),
    .power_channel       (power_channel),
    .power_ring          (power_ring)
  );

endmodule
