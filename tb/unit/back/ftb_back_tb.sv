module ftb_back_tb;

  parameter int RF_ENTRIES = 16;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        fill_notice = 1'b0;
  logic [4:0]  fill_notice_channel = '0;
  logic [7:0]  fill_notice_ring = '0;
  logic        power_valid = 1'b0;
  logic [4:0]  power_channel = '0;
  logic [7:0]  power_ring = '0;
  logic [39:0] power_data = '0;
  logic        sample_end = 1'b0;
  logic        sample_end_valid = 1'b0;
  logic [7:0]  sample_end_ring = '0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        overrun_flag;
  logic [31:0] count_stalls;
  logic [31:0] count_overruns;
  logic [31:0] count_words;
  logic [31:0] count_busy;

  ftb_back #(
    .RF_ENTRIES (RF_ENTRIES)
  ) dut (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (1'b0),
    .fill_notice         (fill_notice),
    .fill_notice_channel (fill_notice_channel),
    .fill_notice_ring    (fill_notice_ring),
    .power_valid         (power_valid),
    .power_channel       (power_channel),
    .power_ring          (power_ring),
    .power_data          (power_data),
    .sample_end          (sample_end),
    .sample_end_valid    (sample_end_valid),
    .sample_end_ring     (sample_end_ring),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tready       (m_axis_tready),
    .overrun_flag        (overrun_flag),
    .count_stalls        (count_stalls),
    .count_overruns      (count_overruns),
    .count_words         (count_words),
    .count_busy          (count_busy)
  );

  always #0.5 clk = !clk;

  // run settings
  int power_latency = 8;
  int samples = 256;
  int drain = 16384;
  int invalid_percent = 10;
  int gap_percent = 0;
  int ready_percent = 50;
  int ready_low = 0;
  int seed = 1;
  int out_file;
  int in_file;

  // events by cycle: notice, power and sample end, as the front would drive them
  int          notice_at [];
  int          power_at [];
  logic [39:0] power_value [];
  int          end_at [];
  logic        end_value [];

  int cycle = 0;
  int last_event = 0;

  initial begin
    int accept;
    int channel;
    void'($value$plusargs("power_latency=%d", power_latency));
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("drain=%d", drain));
    void'($value$plusargs("invalid=%d", invalid_percent));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("ready_low=%d", ready_low));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    notice_at = new[4 * samples * 256 + 1000];
    power_at = new[4 * samples * 256 + 1000];
    power_value = new[4 * samples * 256 + 1000];
    end_at = new[4 * samples * 256 + 1000];
    end_value = new[4 * samples * 256 + 1000];
    for (int index = 0; index < 4 * samples * 256 + 1000; index++) begin
      notice_at[index] = -1;
      power_at[index] = -1;
      end_at[index] = -1;
    end
    in_file = $fopen("powers.txt", "w");
    out_file = $fopen("words.txt", "w");

    // the input schedule, one word per cycle apart from gaps
    accept = 20;
    for (int sample = 0; sample < samples; sample++) begin
      logic valid;
      valid = $urandom_range(99) >= invalid_percent;
      for (int word = 0; word < 256; word++) begin
        while ($urandom_range(99) < gap_percent) begin
          accept++;
        end
        channel = word / 8;
        if (word % 8 == 0) begin
          notice_at[accept] = channel;
        end
        if (word % 8 == 7) begin
          logic [39:0] value;
          value = {$urandom, $urandom};
          power_at[accept + power_latency] = channel;
          power_value[accept + power_latency] = value;
          $fdisplay(in_file, "%0d %0d %010h", sample, channel, value);
        end
        if (word == 255) begin
          end_at[accept + 1] = sample;
          end_value[accept + 1] = valid;
          $fdisplay(in_file, "valid %0d %0d", sample, valid);
          last_event = accept + 1;
        end
        accept++;
      end
    end
  end

  // front registers, updated at the edge that starts each cycle
  int notice_sample = 0;
  int power_sample = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset <= cycle < 8;
    fill_notice <= notice_at[cycle + 1] >= 0;
    power_valid <= power_at[cycle + 1] >= 0;
    sample_end <= end_at[cycle + 1] >= 0;
    if (notice_at[cycle + 1] >= 0) begin
      fill_notice_channel <= 5'(notice_at[cycle + 1]);
      fill_notice_ring <= 8'(notice_sample % 160);
      if (notice_at[cycle + 1] == 31) begin
        notice_sample <= notice_sample + 1;
      end
    end
    if (power_at[cycle + 1] >= 0) begin
      power_channel <= 5'(power_at[cycle + 1]);
      power_ring <= 8'(power_sample % 160);
      power_data <= power_value[cycle + 1];
      if (power_at[cycle + 1] == 31) begin
        power_sample <= power_sample + 1;
      end
    end
    if (end_at[cycle + 1] >= 0) begin
      sample_end_valid <= end_value[cycle + 1];
      sample_end_ring <= 8'(end_at[cycle + 1] % 160);
    end
    if (ready_low > 0) begin
      m_axis_tready <= ((cycle + 1) / ready_low) % 2 == 1;
    end else begin
      m_axis_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // output words
  always @(posedge clk) begin
    if (!reset && m_axis_tvalid && m_axis_tready) begin
      $fdisplay(out_file, "%016h %0d", m_axis_tdata, m_axis_tlast);
    end
    if (!reset && m_axis_tvalid === 1'bx) begin
      $display("ERROR m_axis_tvalid unknown at cycle %0d", cycle);
    end
  end

  // busy figure of each finished block
  logic [31:0] busy_seen = '0;

  always @(posedge clk) begin
    if (count_busy != busy_seen) begin
      busy_seen <= count_busy;
      $display("block finished at cycle %0d, busy %0d cycles", cycle, count_busy);
    end
  end

  initial begin
    wait (last_event > 0);
    wait (cycle == last_event + drain);
    $display("FIGURE stalls %0d", count_stalls);
    $display("FIGURE overruns %0d", count_overruns);
    $display("FIGURE words %0d", count_words);
    $display("FIGURE busy %0d", count_busy);
    $display("FIGURE overrun_flag %0d", overrun_flag);
    $fclose(in_file);
    $fclose(out_file);
    $finish;
  end

endmodule
