module ftb_back_tb;

  parameter int RF_ENTRIES = 16;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        fill_notice = 1'b0;
  logic [4:0]  fill_notice_channel = '0;
  logic [7:0]  fill_notice_ring = '0;
  logic        power_early = 1'b0;
  logic [4:0]  power_early_channel = '0;
  logic [7:0]  power_early_ring = '0;
  logic        power_valid = 1'b0;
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
    .power_early         (power_early),
    .power_early_channel (power_early_channel),
    .power_early_ring    (power_early_ring),
    .power_valid         (power_valid),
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
  int cut_percent = 0;
  int ready_percent = 50;
  int ready_low = 0;
  int seed = 1;
  int out_file;
  int in_file;

  // events by cycle: notice, power and sample end, as the front would drive them
  int          notice_at [];
  logic [7:0]  notice_ring [];
  int          power_at [];
  logic [7:0]  power_ring [];
  logic [39:0] power_value [];
  int          end_at [];
  logic        end_value [];

  int cycle = 0;
  int last_event = 0;

  int cuts = 0;
  int close_notices = 0;

  initial begin
    int accept;
    int channel;
    int sample;
    int burst;
    int last_notice;
    void'($value$plusargs("power_latency=%d", power_latency));
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("drain=%d", drain));
    void'($value$plusargs("invalid=%d", invalid_percent));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("cut=%d", cut_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("ready_low=%d", ready_low));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    notice_at = new[4 * samples * 256 + 1000];
    notice_ring = new[4 * samples * 256 + 1000];
    power_at = new[4 * samples * 256 + 1000];
    power_ring = new[4 * samples * 256 + 1000];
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

    // input schedule. A broken sample is followed by a discard up to the next
    // s_axis_tlast, which counts as a sample of its own. Cuts on quad 0 of
    // channel 0 come in runs, so that notices follow 2 cycles apart
    accept = 20;
    sample = 0;
    burst = 0;
    last_notice = 0;
    while (sample < samples) begin
      logic valid;
      int   last_word;
      logic cut;
      valid = $urandom_range(99) >= invalid_percent;
      last_word = 255;
      cut = 1'b0;
      if (burst > 0) begin
        burst--;
        cut = 1'b1;
        last_word = 0;
      end else if ($urandom_range(99) < cut_percent) begin
        cut = 1'b1;
        if ($urandom_range(7) == 0) begin
          last_word = 255;
        end else if ($urandom_range(1) == 0) begin
          last_word = 0;
          burst = $urandom_range(2);
        end else begin
          last_word = $urandom_range(254);
        end
      end
      if (cut) begin
        valid = 1'b0;
        cuts++;
      end
      for (int word = 0; word <= last_word; word++) begin
        while ($urandom_range(99) < gap_percent) begin
          accept++;
        end
        channel = word / 8;
        if (word % 8 == 0) begin
          notice_at[accept] = channel;
          notice_ring[accept] = 8'(sample % 160);
          if (accept - last_notice < 8) begin
            close_notices++;
          end
          last_notice = accept;
        end
        if (word % 8 == 7) begin
          logic [39:0] value;
          value = {$urandom, $urandom};
          power_at[accept + power_latency] = channel;
          power_ring[accept + power_latency] = 8'(sample % 160);
          power_value[accept + power_latency] = value;
          $fdisplay(in_file, "%0d %0d %010h", sample, channel, value);
        end
        if (word == last_word) begin
          end_at[accept + 1] = sample;
          end_value[accept + 1] = valid;
          $fdisplay(in_file, "valid %0d %0d", sample, valid);
          last_event = accept + 1;
        end
        accept++;
      end
      sample++;

      // discarded words, the last with s_axis_tlast
      if (cut && sample < samples) begin
        int discarded;
        discarded = $urandom_range(3) == 0 ? $urandom_range(5) : 0;
        for (int word = 0; word <= discarded; word++) begin
          while ($urandom_range(99) < gap_percent) begin
            accept++;
          end
          accept++;
        end
        end_at[accept] = sample;
        end_value[accept] = 1'b0;
        $fdisplay(in_file, "valid %0d 0", sample);
        last_event = accept;
        sample++;
      end
    end
  end

  // front registers, updated at the edge that starts each cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset <= cycle < 8;
    fill_notice <= notice_at[cycle + 1] >= 0;
    power_early <= power_at[cycle + 2] >= 0;
    power_valid <= power_at[cycle + 1] >= 0;
    sample_end <= end_at[cycle + 1] >= 0;
    if (notice_at[cycle + 1] >= 0) begin
      fill_notice_channel <= 5'(notice_at[cycle + 1]);
      fill_notice_ring <= notice_ring[cycle + 1];
    end
    if (power_at[cycle + 2] >= 0) begin
      power_early_channel <= 5'(power_at[cycle + 2]);
      power_early_ring <= power_ring[cycle + 2];
    end
    if (power_at[cycle + 1] >= 0) begin
      power_data <= power_value[cycle + 1];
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
    $display("FIGURE cuts %0d", cuts);
    $display("FIGURE close_notices %0d", close_notices);
    $fclose(in_file);
    $fclose(out_file);
    $finish;
  end

endmodule
