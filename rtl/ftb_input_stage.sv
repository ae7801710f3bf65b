module ftb_input_stage (
  input  logic        clk,
  input  logic        reset,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        set_valid,

  output logic        word_accepted,
  output logic        word_discard,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [7:0]  word_position,
  output logic [7:0]  word_ring,
  output logic        word_ending,
  output logic [7:0]  next_position,
  output logic        next_discard,

  output logic        fill_notice,
  output logic [4:0]  fill_notice_channel,
  output logic [7:0]  fill_notice_ring,

  output logic        sample_end,
  output logic        sample_end_valid,
  output logic [7:0]  sample_end_ring,

  output logic [31:0] count_framing,
  output logic [31:0] count_samples
);

  // port registers
  logic [31:0] port_data;
  logic        port_valid;
  logic        port_last;
  logic        ready;
  logic        ready_delayed;

  always_ff @(posedge clk) begin
    port_data  <= s_axis_tdata;
    port_valid <= s_axis_tvalid;
    port_last  <= s_axis_tlast;
  end

  // ready_delayed is the ready level seen by the word now in the port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ready         <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      ready         <= 1'b1;
      ready_delayed <= ready;
    end
  end

  assign s_axis_tready = ready;

  // word position and discard state
  logic [7:0] position;
  logic       discard;
  logic [7:0] ring;
  logic       accepted;
  logic       kept;
  logic       at_last_word;
  logic       ending;
  logic       framing_error;
  logic       whole_sample;

  assign accepted      = port_valid & ready_delayed;
  assign kept          = accepted & ~discard;
  assign at_last_word  = &position;
  assign ending        = accepted & (port_last | (~discard & at_last_word));
  assign framing_error = kept & (port_last ^ at_last_word);
  assign whole_sample  = kept & port_last & at_last_word;

  always_comb begin
    next_position = position;
    next_discard  = discard;
    if (accepted) begin
      next_position = (ending | discard) ? 8'd0 : position + 8'd1;
      next_discard  = discard ? ~port_last : framing_error;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
      discard  <= 1'b1;
      ring     <= '0;
    end else begin
      position <= next_position;
      discard  <= next_discard;
      if (ending)
        ring <= (ring == 8'd159) ? 8'd0 : ring + 8'd1;
    end
  end

  assign word_accepted = accepted;
  assign word_discard  = discard;
  assign word_valid    = kept;
  assign word_data     = port_data;
  assign word_position = position;
  assign word_ring     = ring;
  assign word_ending   = ending;

  // fill notice, valid while quad 0 is in the port registers, so s_axis_tvalid
  // reaches this flop through one gate with a qualifier from registers only
  logic notice_armed;

  assign notice_armed = ready & ~next_discard & (next_position[2:0] == 3'd0);

  always_ff @(posedge clk) begin
    if (reset)
      fill_notice <= 1'b0;
    else
      fill_notice <= s_axis_tvalid & notice_armed;
  end

  assign fill_notice_channel = position[7:3];
  assign fill_notice_ring    = ring;

  // sample end
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_end       <= 1'b0;
      sample_end_valid <= 1'b0;
      sample_end_ring  <= '0;
    end else begin
      sample_end       <= ending;
      sample_end_valid <= whole_sample & set_valid;
      sample_end_ring  <= ring;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      count_framing <= '0;
      count_samples <= '0;
    end else begin
      if (framing_error && !(&count_framing))
        count_framing <= count_framing + 32'd1;
      if (ending)
        count_samples <= count_samples + 32'd1;
    end
  end

endmodule
