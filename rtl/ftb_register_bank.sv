module ftb_register_bank (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_enable,
  input  logic         compute_in_reset,
  input  logic         hreset_extended,
  input  logic [9:0]   access_word,
  input  logic         access_write,
  output logic         access_refused,
  output logic [31:0]  access_read_data,
  input  logic         write_strobe,
  input  logic [9:0]   write_word,
  input  logic [31:0]  write_data,
  output logic         commit_toggle,
  output logic         swap_toggle,
  output logic         snapshot_toggle,
  input  logic         commit_ack,
  input  logic         swap_ack,
  input  logic         snapshot_ack,
  output logic [255:0] staged_data,
  output logic [5:0]   staged_address,
  output logic [35:0]  staged_shifts,
  input  logic [195:0] snapshot_held
);

  localparam logic [31:0] IDENTITY = 32'h4654_4231;

  localparam logic [9:0] WORD_ID      = 10'd0;
  localparam logic [9:0] WORD_STATUS  = 10'd1;
  localparam logic [9:0] WORD_COMMAND = 10'd2;
  localparam logic [9:0] WORD_WADDR   = 10'd3;
  localparam logic [9:0] WORD_SHIFT   = 10'd4;
  localparam logic [9:0] WORD_ISHIFT  = 10'd5;
  localparam logic [9:0] WORD_WDATA   = 10'd8;
  localparam logic [9:0] WORD_STALLS  = 10'd16;
  localparam logic [9:0] WORD_FLAGS   = 10'd22;

  logic request_clear;
  logic receive_clear;

  logic commit_level;
  logic commit_arrived;
  logic swap_level;
  logic snapshot_level;
  logic snapshot_arrived;

  logic command_write;
  logic commit_start;
  logic swap_start;
  logic snapshot_start;
  logic lost_clear;
  logic swap_launch;

  logic swap_queued;
  logic commit_pending;
  logic swap_pending;
  logic snapshot_pending;

  logic commit_toggle_next;
  logic swap_toggle_next;
  logic swap_queued_next;
  logic snapshot_toggle_next;
  logic commit_busy_next;
  logic swap_busy_next;
  logic snapshot_busy_next;
  logic busy_next;

  logic lost;
  logic lost_next;
  logic snapshot_valid;

  logic [7:0]   wdata_write;
  logic [7:0]   wdata_clk;
  logic [31:0]  shift;
  logic         shift_clk;
  logic [3:0]   ishift;
  logic [5:0]   waddr;
  logic [5:0][31:0] snapshot_count;
  logic [3:0]   snapshot_flags;
  logic         snapshot_clk;

  logic        staging_word;
  logic [31:0] rw_mask;
  logic [31:0] stored_data;
  logic [31:0] status_word;

  // requests clear on either reset. The acknowledge receivers also stay clear
  // through the extended hclk reset, while stale acknowledges can still be in
  // flight
  assign request_clear = ~hresetn | compute_in_reset;
  assign receive_clear = request_clear | hreset_extended;

  // acknowledge receivers
  ftb_toggle_detect u_commit_ack (
    .clk       (hclk),
    .clear     (receive_clear),
    .toggle_in (commit_ack),
    .level     (commit_level),
    .arrived   (commit_arrived)
  );

  // swap acknowledge used only as a level
  /* verilator lint_off PINCONNECTEMPTY */
  ftb_toggle_detect u_swap_ack (
    .clk       (hclk),
    .clear     (receive_clear),
    .toggle_in (swap_ack),
    .level     (swap_level),
    .arrived   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ftb_toggle_detect u_snapshot_ack (
    .clk       (hclk),
    .clear     (receive_clear),
    .toggle_in (snapshot_ack),
    .level     (snapshot_level),
    .arrived   (snapshot_arrived)
  );

  // command decode
  assign command_write  = write_strobe & (write_word == WORD_COMMAND);
  assign commit_start   = command_write & write_data[0];
  assign swap_start     = command_write & write_data[1];
  assign snapshot_start = command_write & write_data[2];
  assign lost_clear     = command_write & write_data[3];

  // a swap written with a commit waits for it, so that the committed word
  // belongs to the set that the swap makes active
  assign swap_launch = (swap_start & ~commit_start) | (swap_queued & commit_arrived);

  // request toggles
  assign commit_toggle_next   = request_clear ? 1'b0 : commit_toggle ^ commit_start;
  assign swap_toggle_next     = request_clear ? 1'b0 : swap_toggle ^ swap_launch;
  assign snapshot_toggle_next = request_clear ? 1'b0 : snapshot_toggle ^ snapshot_start;
  assign swap_queued_next     = request_clear ? 1'b0 : (swap_queued & ~commit_arrived) | (swap_start & commit_start);

  always_ff @(posedge hclk) begin
    commit_toggle   <= commit_toggle_next;
    swap_toggle     <= swap_toggle_next;
    snapshot_toggle <= snapshot_toggle_next;
    swap_queued     <= swap_queued_next;
  end

  // outstanding requests
  assign commit_pending   = commit_toggle != commit_level;
  assign swap_pending     = swap_toggle != swap_level;
  assign snapshot_pending = snapshot_toggle != snapshot_level;

  // force the busy bits to 0 while the toggles clear, because the receiver
  // levels keep their old values for one edge
  assign commit_busy_next   = ~request_clear & (commit_toggle_next != commit_level);
  assign swap_busy_next     = ~request_clear & (swap_queued_next | (swap_toggle_next != swap_level));
  assign snapshot_busy_next = ~request_clear & (snapshot_toggle_next != snapshot_level);
  assign busy_next          = commit_busy_next | swap_busy_next | snapshot_busy_next;

  // lost requests
  assign lost_next = (compute_in_reset & (commit_pending | swap_pending | swap_queued | snapshot_pending
                                         | commit_start | swap_start | snapshot_start))
                   | (lost & ~lost_clear);

  always_ff @(posedge hclk) begin
    if (!hresetn)
      lost <= 1'b0;
    else
      lost <= lost_next;
  end

  // staged weight word
  genvar index;
  generate
    for (index = 0; index < 8; index++) begin : g_wdata
      assign wdata_write[index] = write_strobe & (write_word == WORD_WDATA + 10'(index));

      ftb_clock_gate u_gate (
        .clk         (hclk),
        .enable      (wdata_write[index]),
        .test_enable (test_enable),
        .gated_clk   (wdata_clk[index])
      );

      logic [31:0] word;

      always_ff @(posedge wdata_clk[index]) begin
        word <= write_data;
      end

      assign staged_data[32*index+:32] = word;
    end
  endgenerate

  // staged address and shifts
  ftb_clock_gate u_shift_gate (
    .clk         (hclk),
    .enable      (write_strobe & (write_word == WORD_SHIFT)),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift <= write_data;
  end

  always_ff @(posedge hclk) begin
    if (write_strobe & (write_word == WORD_WADDR))
      waddr <= write_data[5:0];
    if (write_strobe & (write_word == WORD_ISHIFT))
      ishift <= write_data[3:0];
  end

  assign staged_address = waddr;
  assign staged_shifts  = {ishift, shift};

  // snapshot registers
  ftb_clock_gate u_snapshot_gate (
    .clk         (hclk),
    .enable      (snapshot_arrived | ~hresetn),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int word = 0; word < 6; word++) begin
      if (!hresetn)
        snapshot_count[word] <= '0;
      else
        snapshot_count[word] <= snapshot_held[32*word+:32];
    end
    if (!hresetn)
      snapshot_flags <= '0;
    else
      snapshot_flags <= snapshot_held[195:192];
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      snapshot_valid <= 1'b0;
    else if (snapshot_arrived)
      snapshot_valid <= 1'b1;
  end

  // refusals
  assign staging_word = (access_word == WORD_WADDR) | (access_word == WORD_SHIFT)
                      | (access_word == WORD_ISHIFT) | (access_word[9:3] == 7'd1);

  assign access_refused = access_write
                        & ((staging_word & (commit_busy_next | swap_busy_next))
                         | ((access_word == WORD_COMMAND) & (busy_next | compute_in_reset)));

  // read data
  assign status_word = {25'd0, lost_next, compute_in_reset, snapshot_valid,
                        snapshot_busy_next, swap_busy_next, commit_busy_next, busy_next};

  always_comb begin
    stored_data = '0;
    if (access_word == WORD_ID)
      stored_data = IDENTITY;
    if (access_word == WORD_STATUS)
      stored_data = status_word;
    if (access_word == WORD_WADDR)
      stored_data = {26'd0, waddr};
    if (access_word == WORD_SHIFT)
      stored_data = shift;
    if (access_word == WORD_ISHIFT)
      stored_data = {28'd0, ishift};
    if (access_word[9:3] == 7'd1)
      stored_data = staged_data[32*access_word[2:0]+:32];
    if ((access_word >= WORD_STALLS) & (access_word < WORD_FLAGS))
      stored_data = snapshot_count[access_word[2:0]];
    if (access_word == WORD_FLAGS)
      stored_data = {28'd0, snapshot_flags};
  end

  // a read meeting a completing write to the same register returns the new value
  always_comb begin
    rw_mask = '1;
    if (access_word == WORD_WADDR)
      rw_mask = 32'h0000_003f;
    if (access_word == WORD_ISHIFT)
      rw_mask = 32'h0000_000f;
  end

  assign access_read_data = (write_strobe & staging_word & (write_word == access_word))
                          ? (write_data & rw_mask)
                          : stored_data;

endmodule
