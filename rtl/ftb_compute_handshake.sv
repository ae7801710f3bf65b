module ftb_compute_handshake (
  input  logic         clk,
  input  logic         compute_reset,
  input  logic         hreset_synced,
  input  logic         test_enable,
  input  logic         commit_toggle,
  input  logic         swap_toggle,
  input  logic         snapshot_toggle,
  input  logic [255:0] staged_data,
  input  logic [5:0]   staged_address,
  input  logic [35:0]  staged_shifts,
  output logic         commit_ack,
  output logic         swap_ack,
  output logic         snapshot_ack,
  output logic [195:0] snapshot_held,
  output logic         commit_valid,
  output logic [5:0]   commit_address,
  output logic [255:0] commit_data,
  input  logic         commit_done,
  output logic         swap_valid,
  output logic [35:0]  swap_shifts,
  input  logic         swap_done,
  input  logic         request_lost,
  input  logic         active_set,
  input  logic         set_valid,
  input  logic         overrun_flag,
  input  logic [31:0]  count_stalls,
  input  logic [31:0]  count_overruns,
  input  logic [31:0]  count_words,
  input  logic [31:0]  count_framing,
  input  logic [31:0]  count_busy,
  input  logic [31:0]  count_samples
);

  logic clear;

  logic commit_level;
  logic commit_arrived;
  logic commit_present;
  logic commit_wanted;
  logic commit_clk;
  logic swap_level;
  logic swap_arrived;
  logic swap_present;
  logic swap_wanted;
  logic swap_served;
  logic swap_at_front;
  logic swap_clk;
  logic snapshot_level;
  logic snapshot_arrived;
  logic snapshot_clk;
  logic hclk_lost;

  assign clear = compute_reset | hreset_synced;

  // weight commit
  ftb_toggle_detect u_commit_request (
    .clk       (clk),
    .clear     (clear),
    .toggle_in (commit_toggle),
    .level     (commit_level),
    .arrived   (commit_arrived)
  );

  // hold a commit while the front still has a swap, because the armed swap
  // already reads the bank that the commit would write. This happens only
  // after an hclk reset
  assign commit_present = (commit_arrived | commit_wanted) & ~swap_at_front & ~swap_valid;

  ftb_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_present),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_data    <= staged_data;
    commit_address <= staged_address;
  end

  // the acknowledge takes the served request's value, so that a late
  // commit_done cannot make the toggles differ
  always_ff @(posedge clk) begin
    if (clear) begin
      commit_wanted <= 1'b0;
      commit_valid  <= 1'b0;
      commit_ack    <= 1'b0;
    end else begin
      commit_wanted <= (commit_arrived | commit_wanted) & ~commit_present;
      commit_valid  <= commit_present;
      if (commit_done)
        commit_ack <= commit_level;
    end
  end

  // swap request
  ftb_toggle_detect u_swap_request (
    .clk       (clk),
    .clear     (clear),
    .toggle_in (swap_toggle),
    .level     (swap_level),
    .arrived   (swap_arrived)
  );

  // a swap armed before an hclk reset still completes after it, so a new swap
  // is held until then. The acknowledge takes the presented swap's value, so
  // that the old swap_done cannot acknowledge the new request
  assign swap_present = (swap_arrived | swap_wanted) & ~swap_at_front & ~swap_valid;

  ftb_clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (swap_present),
    .test_enable (test_enable),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    swap_shifts <= staged_shifts;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      swap_wanted <= 1'b0;
      swap_valid  <= 1'b0;
      swap_served <= 1'b0;
      swap_ack    <= 1'b0;
    end else begin
      swap_wanted <= (swap_arrived | swap_wanted) & ~swap_present;
      swap_valid  <= swap_present;
      if (swap_present)
        swap_served <= swap_level ^ swap_arrived;
      if (swap_done)
        swap_ack <= swap_served;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_reset)
      swap_at_front <= 1'b0;
    else
      swap_at_front <= (swap_at_front | swap_valid) & ~(swap_done | request_lost);
  end

  // requests lost to an hclk reset
  always_ff @(posedge clk) begin
    if (compute_reset)
      hclk_lost <= 1'b0;
    else if (request_lost)
      hclk_lost <= 1'b1;
  end

  // status snapshot
  ftb_toggle_detect u_snapshot_request (
    .clk       (clk),
    .clear     (clear),
    .toggle_in (snapshot_toggle),
    .level     (snapshot_level),
    .arrived   (snapshot_arrived)
  );

  ftb_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_arrived),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_held <= {hclk_lost, overrun_flag, set_valid, active_set,
                      count_samples, count_busy, count_framing,
                      count_words, count_overruns, count_stalls};
  end

  // acknowledge a cycle after the capture, so that the held values settle a
  // full cycle before the hclk side sees it
  always_ff @(posedge clk) begin
    if (clear)
      snapshot_ack <= 1'b0;
    else
      snapshot_ack <= snapshot_level;
  end

endmodule
