module ftb_output_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         push,
  input  logic [63:0]  push_first,
  input  logic [63:0]  push_second,
  input  logic         drain_load,
  input  logic         drain_push,
  input  logic [127:0] drain_data,
  output logic [4:0]   fifo_count,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic [31:0]  count_words
);

  logic [63:0]  head;
  logic         pop;
  logic         load_output;
  logic         head_last;
  logic [63:0]  skid_data;
  logic         skid_valid;
  logic         skid_last;
  logic         sent;
  logic         drain_clk;
  logic [127:0] drain_word;
  logic         fifo_push;
  logic [63:0]  fifo_first;
  logic [63:0]  fifo_second;

  // drained spill slot, first word in the low half
  ftb_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load),
    .test_enable (test_enable),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_word <= drain_data;
  end

  assign fifo_push = push || drain_push;
  assign fifo_first = drain_push ? drain_word[63:0] : push_first;
  assign fifo_second = drain_push ? drain_word[127:64] : push_second;

  // the issue rule keeps direct pairs out while a drain is in flight
  one_push : assert property (@(posedge clk) disable iff (reset) !(push && drain_push));

  ftb_fifo u_fifo (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (fifo_push),
    .push_first  (fifo_first),
    .push_second (fifo_second),
    .pop         (pop),
    .head        (head),
    .count       (fifo_count)
  );

  // last word of a stream is trial 31, word 15, whichever way it came
  assign head_last = head[60:56] == 5'd31 && head[55:52] == 4'd15;

  // skid register, so that the fifo read never depends on m_axis_tready
  assign pop = fifo_count != 5'd0 && !skid_valid;
  assign load_output = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_output) begin
      m_axis_tvalid <= skid_valid || pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  // tlast is a control output, so it is reset
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tlast <= 1'b0;
    end else if (load_output) begin
      m_axis_tlast <= skid_valid ? skid_last : pop && head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      m_axis_tdata <= skid_valid ? skid_data : head;
    end
    if (!load_output && pop) begin
      skid_data <= head;
      skid_last <= head_last;
    end
  end

  // words sent
  always_ff @(posedge clk) begin
    if (reset) begin
      sent <= 1'b0;
      count_words <= '0;
    end else begin
      sent <= m_axis_tvalid && m_axis_tready;
      if (sent) begin
        count_words <= count_words + 32'd1;
      end
    end
  end

endmodule
