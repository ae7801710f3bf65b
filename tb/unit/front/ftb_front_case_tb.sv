module ftb_front_case_tb;

  localparam int MAX_WORDS   = 65536;
  localparam int MAX_SAMPLES = 256;
  localparam int MAX_SETS    = 8;

  logic         clk = 1'b0;
  logic         reset;
  logic         test_enable = 1'b0;
  logic [31:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic         hreset_in_clk = 1'b0;
  logic         commit_valid;
  logic [5:0]   commit_address;
  logic [255:0] commit_data;
  logic         commit_done;
  logic         swap_valid;
  logic [35:0]  swap_shifts;
  logic         swap_done;
  logic         request_lost;
  logic         fill_notice;
  logic [4:0]   fill_notice_channel;
  logic [7:0]   fill_notice_ring;
  logic         power_valid;
  logic [4:0]   power_channel;
  logic [7:0]   power_ring;
  logic [39:0]  power_data;
  logic         sample_end;
  logic         sample_end_valid;
  logic [7:0]   sample_end_ring;
  logic         active_set;
  logic         set_valid;
  logic [31:0]  count_framing;
  logic [31:0]  count_samples;

  ftb_front dut (.*);

  always #5 clk = ~clk;

  // case files
  logic [32:0]  input_words [MAX_WORDS];
  logic [255:0] weights [64 * MAX_SETS];
  logic [63:0]  swaps [MAX_SETS];
  logic [39:0]  powers [32 * MAX_SAMPLES];
  int           word_count;
  int           set_count;
  int           sample_count;
  int           word_sample [MAX_WORDS];
  int           word_first_index [MAX_SAMPLES];

  // results
  logic [39:0]  got [32 * MAX_SAMPLES];
  bit           got_seen [32 * MAX_SAMPLES];
  bit           sample_valid [MAX_SAMPLES];
  int           samples_ended;
  int           errors;
  int           gap_percent;
  bit           streaming;

  // data lines of a case file, which begins with a comment line
  function automatic int count_lines(string path);
    int    file;
    int    count;
    string line;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fgets(line, file) != 0)
      if (line.len() > 1 && line.substr(0, 1) != "//")
        count++;
    $fclose(file);
    return count;
  endfunction

  // sample index of every word, by the framing rules
  task automatic frame_words();
    bit discarding;
    int length;
    int sample;
    discarding = 1;
    length = 0;
    sample = 0;
    word_first_index[0] = 0;
    for (int w = 0; w < word_count; w++) begin
      bit last;
      last = input_words[w][32];
      word_sample[w] = sample;
      if (discarding) begin
        if (last) begin
          discarding = 0;
          sample++;
          word_first_index[sample] = w + 1;
        end
      end else begin
        length++;
        if (last || length == 256) begin
          discarding = !(last && length == 256);
          length = 0;
          sample++;
          word_first_index[sample] = w + 1;
        end
      end
    end
    sample_count = sample;
  endtask

  task automatic commit_set(int set_number);
    for (int address = 0; address < 64; address++) begin
      @(negedge clk);
      commit_valid   <= 1'b1;
      commit_address <= 6'(address);
      commit_data    <= weights[64 * set_number + address];
      @(negedge clk);
      commit_valid   <= 1'b0;
    end
  endtask

  task automatic request_swap(int set_number);
    @(negedge clk);
    swap_valid  <= 1'b1;
    swap_shifts <= swaps[set_number][35:0];
    @(negedge clk);
    swap_valid  <= 1'b0;
  endtask

  // stream
  int next_word;

  always @(negedge clk) begin
    if (reset || !streaming) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready)
        next_word++;
      if (next_word < word_count && int'($urandom_range(99)) >= gap_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= input_words[next_word][31:0];
        s_axis_tlast  <= input_words[next_word][32];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // collect
  always @(posedge clk) begin
    if (!reset && sample_end) begin
      sample_valid[samples_ended] = sample_end_valid;
      if (sample_end_ring != 8'(samples_ended % 160)) begin
        errors++;
        $display("sample %0d ended with ring %0d", samples_ended, sample_end_ring);
      end
      samples_ended++;
    end
    if (!reset && power_valid) begin
      int sample;
      sample = samples_ended - ((samples_ended - int'(power_ring)) % 160);
      got[32 * sample + int'(power_channel)] = power_data;
      got_seen[32 * sample + int'(power_channel)] = 1;
    end
  end

  initial begin
    string name;
    string directory;
    if (!$value$plusargs("case=%s", name))
      name = "random";
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 0;
    $readmemh({directory, "/", name, "_input.hex"}, input_words);
    $readmemh({directory, "/", name, "_weights.hex"}, weights);
    $readmemh({directory, "/", name, "_swaps.hex"}, swaps);
    $readmemh({directory, "/", name, "_powers.hex"}, powers);
    word_count = count_lines({directory, "/", name, "_input.hex"});
    set_count  = count_lines({directory, "/", name, "_swaps.hex"});
    frame_words();
    $display("case %s: %0d words, %0d samples, %0d sets", name, word_count, sample_count, set_count);

    errors = 0;
    samples_ended = 0;
    next_word = 0;
    streaming = 0;
    reset = 1'b1;
    commit_valid = 1'b0;
    swap_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    repeat (40) @(negedge clk);
    reset <= 1'b0;
    repeat (3) @(negedge clk);

    // set 0 before the first word, later sets during the sample before their first
    commit_set(0);
    request_swap(0);
    streaming = 1;
    for (int set_number = 1; set_number < set_count; set_number++) begin
      int first_sample;
      first_sample = int'(swaps[set_number][63:48]);
      while (next_word < word_first_index[first_sample - 1]) @(negedge clk);
      commit_set(set_number);
      request_swap(set_number);
      if (next_word >= word_first_index[first_sample] - 1) begin
        errors++;
        $display("swap of set %0d was late", set_number);
      end
    end

    while (next_word < word_count) @(negedge clk);
    repeat (20) @(negedge clk);

    // every valid sample must have all 32 channels exactly as the model gives
    begin
      int checked;
      int invalid;
      checked = 0;
      invalid = 0;
      for (int t = 0; t < samples_ended; t++) begin
        bit model_valid;
        model_valid = 0;
        for (int c = 0; c < 32; c++)
          model_valid |= powers[32 * t + c] != '0;
        if (model_valid != sample_valid[t]) begin
          errors++;
          $display("sample %0d valid %b, model %b", t, sample_valid[t], model_valid);
        end
        if (!sample_valid[t]) begin
          invalid++;
          $write(" %0d", t);
          continue;
        end
        for (int c = 0; c < 32; c++) begin
          if (!got_seen[32 * t + c] || got[32 * t + c] !== powers[32 * t + c]) begin
            errors++;
            if (errors < 20)
              $display("sample %0d channel %0d: %h, expected %h", t, c, got[32 * t + c], powers[32 * t + c]);
          end else begin
            checked++;
          end
        end
      end
      $display("\ninvalid samples above; %0d samples ended, %0d channel powers checked", samples_ended, checked);
      if (samples_ended != sample_count)
        $display("FAIL: %0d samples expected", sample_count);
      else if (errors == 0 && checked > 0)
        $display("PASS");
      else
        $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
