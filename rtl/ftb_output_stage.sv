module ftb_output_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        push,
  input  logic [63:0] push_first,
  input  logic [63:0] push_second,
  output logic [4:0]  fifo_count,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic [31:0] count_words
);

  logic [63:0] head;
  logic        pop;
  logic        load_output;
  logic        head_last;
  logic [63:0] skid_data;
  logic        skid_valid;
  logic        skid_last;
  logic        sent;

  ftb_fifo u_fifo (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (push),
    .push_first  (push_first),
    .push_second (push_second),
    .pop         (pop),
    .head        (head),
    .count       (fifo_count)
  );

  // last word of a stream is trial 31, word 15
  assign head_last = head[60:56] == 5'd31 && head[55:52] == 4'd15;

  // the skid register takes a word while the output is held, so the fifo read
  // depends only on registers and never on m_axis_tready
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

  // tlast is a control output, so it is reset and only taken with a word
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
