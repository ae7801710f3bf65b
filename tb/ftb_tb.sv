`timescale 1ns / 1ps

module ftb_tb;

  localparam int MAX_SAMPLES = 33280;
  localparam int BLOCK_SAMPLES = 64;
  localparam int STREAM_WORDS = 512;
  localparam int BLOCK_WORDS = 2560;
  localparam int ERROR_LIMIT = 30;

  // register map
  localparam logic [11:0] ID_REG = 12'h000;
  localparam logic [11:0] STATUS_REG = 12'h004;
  localparam logic [11:0] COMMAND_REG = 12'h008;
  localparam logic [11:0] WADDR_REG = 12'h00C;
  localparam logic [11:0] SHIFT_REG = 12'h010;
  localparam logic [11:0] ISHIFT_REG = 12'h014;
  localparam logic [11:0] WDATA_REG = 12'h020;
  localparam logic [11:0] STALLS_REG = 12'h040;
  localparam logic [11:0] FLAGS_REG = 12'h058;

  localparam logic [31:0] BLOCK_ID = 32'h4654_4231;

  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] SWAP = 32'h2;
  localparam logic [31:0] SNAPSHOT = 32'h4;
  localparam logic [31:0] CLEAR = 32'h8;

  // status and flag bits
  localparam int BUSY = 0;
  localparam int COMMIT_BUSY = 1;
  localparam int SWAP_BUSY = 2;
  localparam int SNAP_BUSY = 3;
  localparam int SNAP_VALID = 4;
  localparam int CRESET = 5;
  localparam int LOST = 6;
  localparam int ACTIVE_SET = 0;
  localparam int SET_VALID = 1;
  localparam int OVERRUN = 2;
  localparam int HLOST = 3;

  // golden case
  localparam int GOLDEN_WORDS = 48974;
  localparam int GOLDEN_SAMPLES = 192;
  localparam int GOLDEN_SETS = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  corydalis_ftb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  real    clk_period = 0.9434;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.9434;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // the offset keeps the two clock edges drifting past each other
  initial begin
    #1.2345;
    forever #2.0 hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // reporting
  string test_name = "workload";
  int    error_count = 0;

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("[%0.1f ns] ERROR: %s", $realtime, message);
    if (error_count == ERROR_LIMIT) begin
      $display("[%0.1f ns] stopping after %0d errors", $realtime, ERROR_LIMIT);
      finish_run();
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // loop bounds as variables, so that Verilator keeps the model's loops rolled
  int channels = 32;
  int trials = 32;
  int streams = 5;
  int stages = 5;
  int quads = 8;
  int quad_stations = 4;
  int beams = 4;
  int indices = 16;
  int addresses = 64;
  int lanes = 8;
  int golden_samples = 192;

  // delay of channel c in trial d
  int delay_table [32][32];

  initial begin
    for (int c = 0; c < channels; c++)
      for (int d = 0; d < trials; d++) begin
        delay_table[c][d] = 0;
        for (int s = 1; s <= stages; s++)
          if (((c >> (s - 1)) & 1) == 1)
            delay_table[c][d] += ((d >> (5 - s)) + 1) / 2;
      end
  end

  // weight sets as the block should hold them
  logic [255:0] bank_word [2][64];
  bit           bank_known [2][64];
  logic [35:0]  bank_shifts [2];
  int           active_bank = 1;
  bit           set_valid = 0;
  bit           swap_pending = 0;
  real          swap_time = 0.0;
  logic [35:0]  swap_shifts = '0;
  bit           commit_outstanding = 0;
  int           commit_bank = 0;
  int           commit_address = 0;
  int           swaps_applied = 0;
  int           swap_sample = 0;
  real          swap_lead = 0.0;

  // staging registers as the block should hold them
  logic [5:0]   staged_address = '0;
  logic [31:0]  staged_shift = '0;
  logic [3:0]   staged_ishift = '0;
  logic [255:0] staged_word = '0;

  // requests lost to resets
  bit lost_expected = 0;
  bit lost_possible = 0;
  bit hlost_expected = 0;
  bit hlost_possible = 0;

  initial begin
    for (int b = 0; b < 2; b++) begin
      bank_shifts[b] = '0;
      for (int a = 0; a < addresses; a++) begin
        bank_word[b][a] = '0;
        bank_known[b][a] = 0;
      end
    end
  end

  // input stage as the block should see it
  bit          rx_discard = 1;
  int          rx_word = 0;
  int          rx_bank = 0;
  bit          rx_set_valid = 0;
  logic [31:0] rx_words [256];
  int          model_time = 0;
  int          model_framing = 0;
  int          valid_samples = 0;
  int          blocks_ready = 0;
  logic [7:0]  history [MAX_SAMPLES][5][32];

  // detector extremes seen by the model
  int i8_low_count = 0;
  int i8_high_count = 0;
  int power_full_count = 0;
  int incoherent_full_count = 0;
  int incoherent_zero_count = 0;
  int tie_count = 0;

  // figure window, in samples
  int     window_start_time = -1;
  int     window_end_time = -1;
  bit     window_open = 0;
  longint window_start_cycle = 0;
  longint window_end_cycle = 0;
  int     window_words = 0;
  real    window_start_ns = 0.0;
  real    window_end_ns = 0.0;

  function automatic int round_shift(input int value, input int shift);
    if (shift == 0)
      return value;
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int is_tie(input int value, input int shift);
    if (shift == 0)
      return 0;
    return int'((value & ((1 << shift) - 1)) == (1 << (shift - 1)));
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // beam sums, detection and scaling of one whole sample
  function automatic void detect_sample(input int t, input int bank);
    logic [35:0]       shifts;
    logic [31:0]       word;
    logic [255:0]      weight;
    logic signed [3:0] xr;
    logic signed [3:0] xi;
    logic signed [7:0] wr;
    logic signed [7:0] wi;
    int                beam_i [4];
    int                beam_q [4];
    int                incoherent;
    int                i8;
    int                q8;
    int                power;

    shifts = bank_shifts[bank];
    for (int c = 0; c < channels; c++) begin
      for (int b = 0; b < beams; b++) begin
        beam_i[b] = 0;
        beam_q[b] = 0;
      end
      incoherent = 0;

      for (int q = 0; q < quads; q++) begin
        word = rx_words[8 * c + q];
        weight = bank_word[bank][8 * (c / 4) + q];
        if (!bank_known[bank][8 * (c / 4) + q])
          fail($sformatf("stimulus: sample %0d uses weight word %0d of bank %0d, whose contents are unknown",
                         t, 8 * (c / 4) + q, bank));
        for (int i = 0; i < quad_stations; i++) begin
          xr = word[8 * i +: 4];
          xi = word[8 * i + 4 +: 4];
          incoherent += int'(xr) * int'(xr) + int'(xi) * int'(xi);
          for (int b = 0; b < beams; b++) begin
            wr = weight[16 * (4 * b + i) +: 8];
            wi = weight[16 * (4 * b + i) + 8 +: 8];
            beam_i[b] += int'(wr) * int'(xr) - int'(wi) * int'(xi);
            beam_q[b] += int'(wr) * int'(xi) + int'(wi) * int'(xr);
          end
        end
      end

      for (int b = 0; b < beams; b++) begin
        i8 = clamp(round_shift(beam_i[b], int'(shifts[4 * b +: 4])), -128, 127);
        q8 = clamp(round_shift(beam_q[b], int'(shifts[4 * b +: 4])), -128, 127);
        power = clamp(round_shift(i8 * i8 + q8 * q8, int'(shifts[16 + 4 * b +: 4])), 0, 255);
        history[t][b][c] = power[7:0];
        tie_count += is_tie(beam_i[b], int'(shifts[4 * b +: 4])) + is_tie(beam_q[b], int'(shifts[4 * b +: 4]))
                     + is_tie(i8 * i8 + q8 * q8, int'(shifts[16 + 4 * b +: 4]));
        i8_low_count += int'(i8 == -128) + int'(q8 == -128);
        i8_high_count += int'(i8 == 127) + int'(q8 == 127);
        power_full_count += int'(power == 255);
      end
      tie_count += is_tie(incoherent, int'(shifts[35:32]));
      power = clamp(round_shift(incoherent, int'(shifts[35:32])), 0, 255);
      history[t][4][c] = power[7:0];
      incoherent_full_count += int'(power == 255);
      incoherent_zero_count += int'(power == 0);
    end
  endfunction

  function automatic void apply_swap();
    active_bank = 1 - active_bank;
    bank_shifts[active_bank] = swap_shifts;
    set_valid = 1;
    swap_pending = 0;
    swaps_applied++;
    swap_sample = model_time;
  endfunction

  // a swap that completed less than 64 cycles before a sample start may take either sample
  function automatic void begin_sample(input real accept_time);
    real lead;

    if (swap_pending) begin
      lead = accept_time - swap_time;
      if (lead >= 64.0 * clk_period) begin
        swap_lead = lead;
        apply_swap();
      end
      else if (lead >= 0.0)
        fail($sformatf("stimulus: a swap completed %0.1f ns before the first word of sample %0d",
                       lead, model_time));
    end
    rx_bank = active_bank;
    rx_set_valid = set_valid;
  endfunction

  // stop time and sender mode are used here, so they are declared first
  int stop_time = -1;
  int send_mode = 0;

  function automatic void end_sample(input bit valid);
    if (model_time >= MAX_SAMPLES) begin
      fail("stimulus: the run is longer than the history store");
      return;
    end

    if (valid) begin
      detect_sample(model_time, rx_bank);
      valid_samples++;
    end else begin
      for (int s = 0; s < streams; s++)
        for (int c = 0; c < channels; c++)
          history[model_time][s][c] = '0;
    end
    model_time++;

    if (model_time % BLOCK_SAMPLES == 0)
      blocks_ready = model_time / BLOCK_SAMPLES;
    if (model_time == window_start_time) begin
      window_open = 1;
      window_start_cycle = cycle;
      window_start_ns = $realtime;
    end
    if (model_time == window_end_time) begin
      window_open = 0;
      window_end_cycle = cycle;
      window_end_ns = $realtime;
    end
    if (model_time == stop_time)
      send_mode = 0;
  endfunction

  // framing, discard and validity rules of the input stage
  function automatic void receive_word(input logic [31:0] word, input logic last, input real accept_time);
    if (rx_discard) begin
      if (last) begin
        rx_discard = 0;
        rx_word = 0;
        end_sample(0);
      end
      return;
    end

    if (rx_word == 0)
      begin_sample(accept_time);
    rx_words[rx_word] = word;

    if (last && rx_word != 255) begin
      model_framing++;
      rx_discard = 1;
      rx_word = 0;
      end_sample(0);
    end else if (!last && rx_word == 255) begin
      model_framing++;
      rx_discard = 1;
      rx_word = 0;
      end_sample(0);
    end else if (rx_word == 255) begin
      rx_word = 0;
      end_sample(rx_set_valid);
    end else begin
      rx_word++;
    end
  endfunction

  // golden case files
  logic [32:0]  golden_input [GOLDEN_WORDS];
  logic [255:0] golden_weights [64 * GOLDEN_SETS];
  logic [63:0]  golden_swaps [GOLDEN_SETS];
  logic [39:0]  golden_powers [32 * GOLDEN_SAMPLES];
  logic [63:0]  golden_expected [3 * BLOCK_WORDS];
  bit           golden_active = 0;
  int           golden_index = 0;

  // input sender
  localparam int SEND_IDLE = 0;
  localparam int SEND_WHOLE = 1;
  localparam int SEND_SHORT = 2;
  localparam int SEND_GOLDEN = 3;
  localparam int INJECT_NONE = 0;
  localparam int INJECT_EARLY = 1;
  localparam int INJECT_MISSING = 2;

  int short_length = 4;
  int fast_until = 0;
  int gap_permille = 0;
  int gap_longest = 1;
  int gap_left = 0;
  int data_kind = 0;
  int sender_word = 0;
  int inject_next_kind = INJECT_NONE;
  int inject_next_word = 0;
  int inject_kind = INJECT_NONE;
  int inject_word = 0;
  int pause_time = -1;
  int pause_length = 0;
  int accepted_words = 0;

  // every word carries s_axis_tlast until one is taken, and the next word starts a sample
  bit     release_marker = 0;
  longint release_taken_cycle = -1;

  function automatic logic [31:0] make_sample_word();
    logic [31:0] word;

    word = $urandom;
    if (data_kind == 1)
      for (int n = 0; n < 8; n++)
        case ($urandom_range(3))
          0: word[4 * n +: 4] = 4'h8;
          1: word[4 * n +: 4] = 4'h7;
          default: ;
        endcase
    return word;
  endfunction

  function automatic logic [255:0] make_weight_word(input int kind);
    logic [255:0] word;

    for (int n = 0; n < 8; n++)
      word[32 * n +: 32] = $urandom;
    if (kind == 1)
      for (int n = 0; n < 32; n++)
        case ($urandom_range(3))
          0: word[8 * n +: 8] = 8'h80;
          1: word[8 * n +: 8] = 8'h7f;
          default: ;
        endcase
    return word;
  endfunction

  // the sender has no backpressure, so it moves on whether or not a word is taken
  always @(negedge clk) begin : sender
    logic [31:0] data;
    logic        last;
    bit          ends;

    if (send_mode == SEND_WHOLE && sender_word == 0 && model_time == pause_time && !rx_discard) begin
      gap_left = pause_length;
      pause_time = -1;
    end
    if (send_mode != SEND_IDLE && gap_left == 0 && gap_permille > 0 && $urandom_range(999) < gap_permille)
      gap_left = $urandom_range(1, gap_longest);

    if (send_mode == SEND_IDLE || gap_left > 0) begin
      if (gap_left > 0)
        gap_left--;
      s_axis_tvalid = 1'b0;
      s_axis_tdata = $urandom;
      s_axis_tlast = 1'($urandom_range(1));
    end else begin
      if (send_mode == SEND_GOLDEN) begin
        {last, data} = golden_input[golden_index];
        golden_index++;
        if (golden_index == GOLDEN_WORDS)
          send_mode = SEND_IDLE;
      end else if (release_marker) begin
        data = make_sample_word();
        last = 1'b1;
        if (s_axis_tready) begin
          release_marker = 0;
          release_taken_cycle = cycle;
          sender_word = 0;
        end
      end else begin
        if (sender_word == 0) begin
          inject_kind = inject_next_kind;
          inject_word = inject_next_word;
          inject_next_kind = INJECT_NONE;
        end
        data = make_sample_word();
        if (send_mode == SEND_SHORT) begin
          last = sender_word == short_length - 1;
          ends = last;
        end else if (inject_kind == INJECT_EARLY) begin
          last = sender_word == inject_word;
          ends = last;
        end else if (inject_kind == INJECT_MISSING) begin
          last = 1'b0;
          ends = sender_word == 255;
        end else begin
          last = sender_word == 255;
          ends = last;
        end
        sender_word = ends ? 0 : sender_word + 1;
      end

      s_axis_tvalid = 1'b1;
      s_axis_tdata = data;
      s_axis_tlast = last;
      if (s_axis_tready) begin
        accepted_words++;
        receive_word(data, last, $realtime + clk_period / 2.0);
      end

      if (send_mode == SEND_SHORT && sender_word == 0 && model_time >= fast_until && !rx_discard)
        send_mode = SEND_WHOLE;
    end
  end

  // output scoreboard
  bit     relaxed = 0;
  int     out_count = 0;
  int     words_epoch = 0;
  int     words_checked = 0;
  int     rel_block = -1;
  int     rel_stream = 0;
  int     rel_position = 0;
  int     dropped_blocks = 0;
  int     block_words [MAX_SAMPLES / BLOCK_SAMPLES];
  int     late_words [MAX_SAMPLES / BLOCK_SAMPLES];

  // trial and word index of word i of a stream, in the order of the stage 5 couples
  function automatic int order_trial(input int position);
    int couple;
    int reversed;
    int lane;

    couple = position / 64;
    reversed = ((couple & 1) << 2) | (couple & 2) | ((couple >> 2) & 1);
    lane = position % 4;
    return 2 * reversed + 16 * (lane / 2) + lane % 2;
  endfunction

  function automatic int order_index(input int position);
    return (position / 4) % 16;
  endfunction

  function automatic logic [63:0] expected_word(input int block, input int stream, input int trial,
                                                input int index);
    logic [63:0] word;
    int          t;
    int          u;
    int          sum;

    word = '0;
    for (int j = 0; j < 4; j++) begin
      t = BLOCK_SAMPLES * block + 4 * index + j;
      sum = 0;
      for (int c = 0; c < channels; c++) begin
        u = t - delay_table[c][trial];
        if (u >= 0)
          sum += int'(history[u][stream][c]);
      end
      word[13 * j +: 13] = sum[12:0];
    end
    word[55:52] = index[3:0];
    word[60:56] = trial[4:0];
    word[63:61] = stream[2:0];
    return word;
  endfunction

  function automatic string describe(input logic [63:0] data, input logic [63:0] expected);
    return $sformatf("got %h (%0d %0d %0d %0d), expected %h (%0d %0d %0d %0d)",
                     data, data[12:0], data[25:13], data[38:26], data[51:39],
                     expected, expected[12:0], expected[25:13], expected[38:26], expected[51:39]);
  endfunction

  function automatic void check_strict(input logic [63:0] data, input logic last, input int stream,
                                       input int trial, input int index);
    int          block;
    int          expected_stream;
    int          position;
    logic [63:0] expected;

    block = out_count / BLOCK_WORDS;
    expected_stream = (out_count % BLOCK_WORDS) / STREAM_WORDS;
    position = out_count % STREAM_WORDS;
    out_count++;

    if (block >= blocks_ready) begin
      fail($sformatf("output word %h of block %0d came before the block's last sample was sent",
                     data, block));
      return;
    end
    if (stream != expected_stream || trial != order_trial(position) || index != order_index(position)) begin
      fail($sformatf("block %0d word %0d of stream %0d carries stream %0d trial %0d word %0d, expected trial %0d word %0d (%h)",
                     block, position, expected_stream, stream, trial, index,
                     order_trial(position), order_index(position), data));
      return;
    end
    if (last != (position == STREAM_WORDS - 1))
      fail($sformatf("block %0d stream %0d: m_axis_tlast is %0d on word %0d of the stream",
                     block, stream, last, position));

    expected = expected_word(block, stream, trial, index);
    if (data != expected)
      fail($sformatf("block %0d stream %0d trial %0d word %0d: %s",
                     block, stream, trial, index, describe(data, expected)));
    if (golden_active && block < 3
        && data != golden_expected[BLOCK_WORDS * block + STREAM_WORDS * stream + 16 * trial + index])
      fail($sformatf("block %0d stream %0d trial %0d word %0d differs from the golden case: %s",
                     block, stream, trial, index,
                     describe(data, golden_expected[BLOCK_WORDS * block + STREAM_WORDS * stream
                                                    + 16 * trial + index])));
    words_checked++;
  endfunction

  // an abandoned block sends a prefix of its order, and the next block starts at stream 0
  // (tried newest first, because blocks of invalid samples all begin alike)
  function automatic void check_relaxed(input logic [63:0] data, input logic last, input int stream,
                                        input int trial, input int index);
    logic [63:0] expected;
    bit          placed;

    placed = 0;
    if (rel_block >= 0 && rel_position < STREAM_WORDS && stream == rel_stream
        && trial == order_trial(rel_position) && index == order_index(rel_position)) begin
      expected = expected_word(rel_block, stream, trial, index);
      if (data != expected)
        fail($sformatf("block %0d stream %0d trial %0d word %0d: %s",
                       rel_block, stream, trial, index, describe(data, expected)));
      placed = 1;
    end else if (rel_block >= 0 && rel_position == STREAM_WORDS && rel_stream < 4
                 && stream == rel_stream + 1 && trial == 0 && index == 0) begin
      expected = expected_word(rel_block, stream, trial, index);
      if (data != expected)
        fail($sformatf("block %0d stream %0d trial %0d word %0d: %s",
                       rel_block, stream, trial, index, describe(data, expected)));
      rel_stream++;
      rel_position = 0;
      placed = 1;
    end else if (stream == 0 && trial == 0 && index == 0) begin
      for (int block = blocks_ready - 1; block > rel_block && !placed; block--)
        if (data == expected_word(block, 0, 0, 0)) begin
          if (rel_block >= 0 && !(rel_stream == 4 && rel_position == STREAM_WORDS))
            dropped_blocks++;
          dropped_blocks += block - rel_block - 1;
          rel_block = block;
          rel_stream = 0;
          rel_position = 0;
          placed = 1;
        end
      if (!placed)
        fail($sformatf("the first word of a block fits no block that has all its samples: %s",
                       describe(data, expected_word(rel_block + 1, 0, 0, 0))));
    end else begin
      fail($sformatf("stream %0d trial %0d word %0d (%h) is out of order after word %0d of stream %0d of block %0d",
                     stream, trial, index, data, rel_position, rel_stream, rel_block));
    end
    if (!placed)
      return;

    if (last != (rel_position == STREAM_WORDS - 1))
      fail($sformatf("block %0d stream %0d: m_axis_tlast is %0d on word %0d of the stream",
                     rel_block, rel_stream, last, rel_position));
    rel_position++;
    block_words[rel_block]++;
    if (model_time >= BLOCK_SAMPLES * (rel_block + 2))
      late_words[rel_block]++;
    words_checked++;
  endfunction

  function automatic void check_output(input logic [63:0] data, input logic last);
    int stream;
    int trial;
    int index;

    stream = int'(data[63:61]);
    trial = int'(data[60:56]);
    index = int'(data[55:52]);
    words_epoch++;
    if (window_open)
      window_words++;
    if (stream > 4) begin
      fail($sformatf("output word %h has stream %0d", data, stream));
      return;
    end
    if (relaxed)
      check_relaxed(data, last, stream, trial, index);
    else
      check_strict(data, last, stream, trial, index);
  endfunction

  function automatic bit output_complete();
    if (relaxed)
      return blocks_ready == 0
             || (rel_block == blocks_ready - 1 && rel_stream == 4 && rel_position == STREAM_WORDS);
    return out_count == BLOCK_WORDS * blocks_ready;
  endfunction

  // a compute reset starts a new epoch of time, history and output
  function automatic void model_compute_reset();
    rx_discard = 1;
    rx_word = 0;
    model_time = 0;
    model_framing = 0;
    valid_samples = 0;
    blocks_ready = 0;
    active_bank = 1;
    set_valid = 0;
    if (swap_pending)
      lost_expected = 1;
    swap_pending = 0;
    if (commit_outstanding) begin
      bank_known[commit_bank][commit_address] = 0;
      lost_possible = 1;
      commit_outstanding = 0;
    end
    hlost_expected = 0;
    hlost_possible = 0;
    out_count = 0;
    words_epoch = 0;
    rel_block = -1;
    rel_stream = 0;
    rel_position = 0;
    dropped_blocks = 0;
    for (int b = 0; b < MAX_SAMPLES / BLOCK_SAMPLES; b++) begin
      block_words[b] = 0;
      late_words[b] = 0;
    end
    window_open = 0;
  endfunction

  // an hclk reset may also set LOST, which the interface leaves undefined, so LOST is not checked after one
  function automatic void model_hclk_reset();
    lost_expected = 0;
    lost_possible = swap_pending || commit_outstanding;
    if (swap_pending)
      hlost_expected = 1;
    swap_pending = 0;
    if (commit_outstanding) begin
      bank_known[commit_bank][commit_address] = 0;
      hlost_possible = 1;
      commit_outstanding = 0;
    end
  endfunction

  // output ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_HALF = 1;
  localparam int READY_FIXED = 2;
  localparam int READY_SPARSE = 3;
  localparam int READY_RANDOM = 4;
  localparam int READY_BLOCKS = 5;
  localparam int READY_NEVER = 6;

  // READY_BLOCKS patterns, keyed to the input's place in the block period
  localparam int PERIOD_HIGH = 0;
  localparam int PERIOD_STALL = 1;
  localparam int PERIOD_WINDOW = 2;
  localparam int PERIOD_CYCLES = 256 * BLOCK_SAMPLES;

  int ready_mode = READY_ALWAYS;
  int ready_low_limit = 1024;
  int ready_low_length = 4096;
  int ready_high_length = 512;
  bit ready_level = 1;
  int ready_left = 0;
  int ready_stretch = 1;
  int sparse_hold = 0;
  int ready_low_cycles = 0;
  int ready_cycles = 0;
  int period_kind [MAX_SAMPLES / BLOCK_SAMPLES];
  int period_lead [MAX_SAMPLES / BLOCK_SAMPLES];
  int stall_high = 5632;
  int stall_after = 512;
  int window_after = 256;

  initial begin
    for (int b = 0; b < MAX_SAMPLES / BLOCK_SAMPLES; b++) begin
      period_kind[b] = PERIOD_HIGH;
      period_lead[b] = 0;
    end
  end

  // block b runs while samples 64(b+1) to 64(b+2)-1 arrive, and its deadline ends that period. A
  // stall holds ready low across the deadline, so the queue is full then, and a window raises ready
  // shortly before it, so the queue is draining
  function automatic bit block_period_ready();
    int block;
    int position;
    int kind;

    block = model_time / BLOCK_SAMPLES - 1;
    position = 256 * (model_time % BLOCK_SAMPLES) + rx_word;
    if (block < 0)
      return 1;
    kind = period_kind[block];
    if (block > 0 && period_kind[block - 1] == PERIOD_STALL && position < stall_after)
      return 0;
    if (block > 0 && period_kind[block - 1] == PERIOD_WINDOW && position < window_after)
      return 1;
    if (kind == PERIOD_STALL)
      return position < stall_high;
    if (kind == PERIOD_WINDOW)
      return position >= PERIOD_CYCLES - period_lead[block];
    return 1;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_HALF: begin
        if (ready_left == 0) begin
          if (ready_level)
            ready_stretch = $urandom_range(1, ready_low_limit);
          ready_level = !ready_level;
          ready_left = ready_stretch;
        end
        ready_left--;
        return ready_level;
      end
      READY_FIXED: begin
        if (ready_left == 0) begin
          ready_level = !ready_level;
          ready_left = ready_level ? ready_high_length : ready_low_length;
        end
        ready_left--;
        return ready_level;
      end
      READY_SPARSE: begin
        if (sparse_hold > 0) begin
          sparse_hold--;
          return 0;
        end
        return 1;
      end
      READY_RANDOM:
        return $urandom_range(99) < 70;
      READY_BLOCKS:
        return block_period_ready();
      READY_NEVER:
        return 0;
      default:
        return 1;
    endcase
  endfunction

  // compute reset timing, in clk cycles
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = -1000;
  longint reset_switched = -1;
  bit     fall_seen = 0;
  bit     ready_at_fall = 0;

  // clk edges, counted from the first that samples rst_n low or high. s_axis_tready falls with compute_reset,
  // one edge before the compute domain's first reset edge, and rises one edge after compute_reset falls
  localparam int READY_FALL_EDGE = 3;
  localparam int RESET_FIRST_EDGE = 4;
  localparam int READY_RISE_EDGE = 35;

  // s_axis_tready as seen, and the hclk edges at the clk edges at which compute_reset moved
  bit     entry_seen = 1;
  longint entry_cycle = 6;
  longint entry_hclk_edge = -1;
  bit     exit_seen = 1;
  longint exit_cycle = -1;
  longint exit_hclk_edge = -1;

  // output word withdrawn by the last compute reset
  longint withdraw_edge = -1;
  bit     withdraw_input_valid = 0;
  bit     withdraw_input_ready = 0;
  bit     withdraw_input_taken = 0;

  // when set, m_axis_tready is raised for the last clk edge before the compute reset, edge 3 after rst_n
  // falls, and whether an output word was taken at that edge is recorded
  bit     take_before_reset = 0;
  bit     taken_before_reset = 0;

  always @(negedge rst_n) begin
    rst_fall_cycle = cycle;
    fall_seen = 1;
    ready_at_fall = s_axis_tready;
    entry_seen = 0;
    withdraw_edge = -1;
    taken_before_reset = 0;
  end

  always @(posedge rst_n) begin
    rst_rise_cycle = cycle;
    exit_seen = 0;
  end

  // hclk edges, read at each clk edge so that status reads can be placed against clk events
  longint hclk_edges = 0;
  longint hclk_edges_at_clk = 0;
  longint hclk_edges_at_previous_clk = 0;

  always @(posedge hclk)
    hclk_edges <= hclk_edges + 1;

  always @(posedge clk) begin
    hclk_edges_at_previous_clk = hclk_edges_at_clk;
    hclk_edges_at_clk = hclk_edges;
  end

  // both streams as they stand at each clk edge
  bit          edge_input_valid = 0;
  bit          edge_input_ready = 0;
  bit          edge_output_held = 0;
  bit          edge_output_taken = 0;
  logic [63:0] edge_output_data = '0;

  always @(posedge clk) begin
    edge_input_valid = s_axis_tvalid;
    edge_input_ready = s_axis_tready;
    edge_output_held = m_axis_tvalid && !m_axis_tready;
    edge_output_taken = m_axis_tvalid && m_axis_tready;
    edge_output_data = m_axis_tdata;
  end

  // output monitor
  bit          held_valid = 0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;

  always @(negedge clk) begin : output_monitor
    bit     ready;
    bit     released;
    bit     in_reset;
    bit     output_reset;
    bit     settling;
    longint since_fall;

    since_fall = cycle - rst_fall_cycle;
    released = rst_n && rst_rise_cycle >= rst_fall_cycle;
    if (fall_seen) begin
      in_reset = since_fall >= READY_FALL_EDGE && !(released && cycle >= rst_rise_cycle + READY_RISE_EDGE);
      output_reset = in_reset && since_fall >= RESET_FIRST_EDGE;
    end else begin
      in_reset = cycle >= 6 && !(released && cycle >= rst_rise_cycle + READY_RISE_EDGE);
      output_reset = in_reset;
    end

    if (fall_seen && !entry_seen && since_fall > 0 && !s_axis_tready) begin
      entry_seen = 1;
      entry_cycle = cycle;
      entry_hclk_edge = hclk_edges_at_clk;
      if (!ready_at_fall)
        fail("s_axis_tready was already low when rst_n fell");
      else if (since_fall != READY_FALL_EDGE)
        fail($sformatf("s_axis_tready fell at clk edge %0d after rst_n fell, expected edge %0d", since_fall,
                       READY_FALL_EDGE));
      if (!ready_at_fall || since_fall != READY_FALL_EDGE)
        entry_hclk_edge = -1;
    end
    if (!exit_seen && entry_seen && rst_n && cycle > rst_rise_cycle && cycle > entry_cycle && s_axis_tready) begin
      exit_seen = 1;
      exit_cycle = cycle;
      exit_hclk_edge = hclk_edges_at_previous_clk;
    end

    settling = !rst_n || cycle <= rst_rise_cycle + 45;
    if (cycle >= rst_fall_cycle + 6 && reset_switched != rst_fall_cycle) begin
      reset_switched = rst_fall_cycle;
      model_compute_reset();
    end

    if (in_reset && s_axis_tready)
      fail($sformatf("s_axis_tready is high during a compute reset, at clk edge %0d after rst_n %s",
                     released ? cycle - rst_rise_cycle : since_fall, released ? "rose" : "fell"));
    if (output_reset && m_axis_tvalid)
      fail($sformatf("m_axis_tvalid is high during a compute reset, %0d cycles after s_axis_tready fell",
                     cycle - entry_cycle));
    if (released && cycle >= rst_rise_cycle + READY_RISE_EDGE && !s_axis_tready)
      fail($sformatf("s_axis_tready is low out of reset, at clk edge %0d after rst_n rose", cycle - rst_rise_cycle));
    if (held_valid && !settling
        && (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tlast != held_last))
      fail($sformatf("output word %h changed to %h (valid %0d) before it was taken",
                     held_data, m_axis_tdata, m_axis_tvalid));

    // an offered output word stays until the first edge of the reset, which withdraws it and takes no input word
    if (fall_seen && since_fall > 0 && since_fall < RESET_FIRST_EDGE && edge_output_held
        && (!m_axis_tvalid || m_axis_tdata != edge_output_data))
      fail($sformatf("output word %h changed to %h (valid %0d) at clk edge %0d after rst_n fell, before the reset",
                     edge_output_data, m_axis_tdata, m_axis_tvalid, since_fall));
    if (fall_seen && since_fall > 0 && (!released || cycle < rst_rise_cycle + READY_RISE_EDGE)
        && edge_output_held && !m_axis_tvalid && withdraw_edge < 0) begin
      withdraw_edge = since_fall;
      withdraw_input_valid = edge_input_valid;
      withdraw_input_ready = edge_input_ready;
      withdraw_input_taken = edge_input_valid && edge_input_ready;
      if (withdraw_input_taken)
        fail($sformatf("an input word was taken at clk edge %0d after rst_n fell, at which a compute reset withdrew the output word",
                       since_fall));
      if (edge_input_ready)
        fail($sformatf("s_axis_tready was 1 in the cycle before clk edge %0d after rst_n fell, at which a compute reset withdrew the output word",
                       since_fall));
    end

    if (fall_seen && since_fall == RESET_FIRST_EDGE - 1 && edge_output_taken)
      taken_before_reset = 1;

    ready = next_ready();
    if (take_before_reset && fall_seen && since_fall == RESET_FIRST_EDGE - 2)
      ready = 1;
    m_axis_tready = ready;
    ready_cycles++;
    ready_low_cycles += int'(!ready);
    if (reset_switched >= 0 && !output_reset && m_axis_tvalid && ready) begin
      check_output(m_axis_tdata, m_axis_tlast);
      if (ready_mode == READY_SPARSE)
        sparse_hold = 3;
    end
    held_valid = m_axis_tvalid && !ready && !settling;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
  end

  // ahb-lite master
  localparam logic [1:0] AHB_IDLE = 2'd0;
  localparam logic [1:0] AHB_TRANSFER = 2'd1;
  localparam logic [1:0] AHB_OTHER = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic        write;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  waits;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_issued = 0;
  int           ahb_completed = 0;
  logic [31:0]  ahb_result_data [256];
  logic         ahb_result_error [256];
  longint       ahb_result_edge [256];

  ahb_request_t address_request;
  bit           address_valid = 0;
  bit           address_taken = 0;
  ahb_request_t data_request;
  bit           data_valid = 0;
  bit           error_first = 0;
  int           other_waits = 0;
  bit           other_hold = 0;

  assign hready = hreadyout & ~other_hold;

  function automatic void ahb_apply(input ahb_request_t request, input logic error, input real done_time);
    if (error || request.kind != AHB_TRANSFER || !request.write || request.trans != 2'b10 || request.size != 3'd2)
      return;
    if (request.address == WADDR_REG)
      staged_address = request.data[5:0];
    else if (request.address == SHIFT_REG)
      staged_shift = request.data;
    else if (request.address == ISHIFT_REG)
      staged_ishift = request.data[3:0];
    else if (request.address >= WDATA_REG && request.address < WDATA_REG + 12'h020 && request.address[1:0] == 2'b00)
      staged_word[32 * ((request.address - WDATA_REG) / 4) +: 32] = request.data;
    else if (request.address == COMMAND_REG) begin
      if (request.data[0]) begin
        commit_bank = 1 - active_bank;
        commit_address = int'(staged_address);
        bank_word[commit_bank][commit_address] = staged_word;
        bank_known[commit_bank][commit_address] = 1;
        commit_outstanding = 1;
      end
      // a swap sent behind its commit needs 128 cycles of lead, not 64
      if (request.data[1]) begin
        swap_pending = 1;
        swap_time = request.data[0] ? done_time + 64.0 * clk_period : done_time;
        swap_shifts = {staged_ishift, staged_shift};
      end
    end
  endfunction

  function automatic void ahb_record(input logic [31:0] data, input logic error);
    ahb_result_data[ahb_completed % 256] = data;
    ahb_result_error[ahb_completed % 256] = error;
    ahb_result_edge[ahb_completed % 256] = hclk_edges;
    ahb_completed++;
  endfunction

  function automatic void ahb_complete(input ahb_request_t request, input logic [31:0] data, input logic error);
    ahb_record(data, error);
    ahb_apply(request, error, $realtime + 2.0);
  endfunction

  // inputs change and outputs are read at the falling edge, half a period from either side
  always @(negedge hclk) begin : ahb_master
    bit bus_ready;

    // a transfer cut off by hresetn, or still queued, is recorded as refused, so that later ids stay in step
    if (!hresetn) begin
      if (data_valid)
        ahb_record('0, 1'b1);
      if (address_valid)
        ahb_record('0, 1'b1);
      while (ahb_queue.size() > 0) begin
        void'(ahb_queue.pop_front());
        ahb_record('0, 1'b1);
      end
      address_valid = 0;
      address_taken = 0;
      data_valid = 0;
      other_hold = 0;
      hsel = 1'b0;
      htrans = 2'b00;
    end else begin
      if (address_taken) begin
        address_taken = 0;
        address_valid = 0;
        if (address_request.kind == AHB_IDLE)
          ahb_complete(address_request, '0, 1'b0);
        else begin
          data_valid = 1;
          data_request = address_request;
          error_first = 0;
          other_waits = int'(address_request.waits);
          if (address_request.write)
            hwdata = address_request.data;
          else
            hwdata = $urandom;
        end
      end

      bus_ready = 1;
      if (data_valid && data_request.kind == AHB_OTHER) begin
        if (!hreadyout || hresp)
          fail("the slave answers a transfer to another slave");
        if (other_waits > 0) begin
          other_waits--;
          bus_ready = 0;
        end else begin
          ahb_complete(data_request, '0, 1'b0);
          data_valid = 0;
        end
      end else if (data_valid) begin
        if (!hreadyout) begin
          if (!hresp)
            fail($sformatf("wait state on an OKAY response to address %h", data_request.address));
          if (error_first)
            fail($sformatf("error response to address %h is longer than two cycles", data_request.address));
          error_first = 1;
          bus_ready = 0;
        end else begin
          if (hresp && !error_first)
            fail($sformatf("error response to address %h without its first cycle", data_request.address));
          if (!hresp && error_first)
            fail($sformatf("OKAY after the first cycle of an error response to address %h", data_request.address));
          ahb_complete(data_request, hrdata, hresp);
          data_valid = 0;
        end
      end else if (!hreadyout || hresp) begin
        fail("the slave is not ready, or answers with an error, with no transfer");
      end
      other_hold = !bus_ready && data_request.kind == AHB_OTHER;

      if (!address_valid && ahb_queue.size() > 0) begin
        address_request = ahb_queue.pop_front();
        address_valid = 1;
      end
      if (address_valid && address_request.kind != AHB_IDLE) begin
        hsel = address_request.kind == AHB_TRANSFER;
        htrans = address_request.trans;
        haddr = address_request.address;
        hwrite = address_request.write;
        hsize = address_request.size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 12'($urandom);
        hwrite = 1'($urandom_range(1));
      end
      address_taken = address_valid && bus_ready;
    end
  end

  // traffic when rst_n falls
  bit output_at_reset = 0;
  bit input_at_reset = 0;
  bit ahb_at_reset = 0;

  always @(negedge rst_n) begin
    output_at_reset = m_axis_tvalid;
    input_at_reset = s_axis_tvalid && s_axis_tready;
    ahb_at_reset = data_valid || (hsel && htrans[1]);
  end

  function automatic ahb_request_t transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    ahb_request_t request;

    request.kind = AHB_TRANSFER;
    request.write = write;
    request.trans = 2'b10;
    request.size = 3'd2;
    request.address = address;
    request.data = data;
    request.waits = '0;
    return request;
  endfunction

  function automatic int ahb_push(input ahb_request_t request);
    ahb_queue.push_back(request);
    ahb_issued++;
    return ahb_issued - 1;
  endfunction

  task automatic ahb_wait(input int id);
    wait (ahb_completed > id);
  endtask

  function automatic logic ahb_error_of(input int id);
    return ahb_result_error[id % 256];
  endfunction

  function automatic logic [31:0] ahb_data_of(input int id);
    return ahb_result_data[id % 256];
  endfunction

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int id;

    id = ahb_push(transfer(0, address, '0));
    ahb_wait(id);
    data = ahb_data_of(id);
    error = ahb_error_of(id);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    int id;

    id = ahb_push(transfer(1, address, data));
    ahb_wait(id);
    error = ahb_error_of(id);
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    logic error;

    ahb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h got an error response", address));
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic error;

    ahb_write(address, data, error);
    if (error)
      fail($sformatf("write of %h to %h got an error response", data, address));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input string reason);
    logic error;

    ahb_write(address, data, error);
    if (!error)
      fail($sformatf("write of %h to %h %s got OKAY, not an error response", data, address, reason));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;

    read_okay(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // staging registers, which neither reset clears
  function automatic logic [11:0] staging_address(input int n);
    if (n == 0)
      return WADDR_REG;
    if (n == 1)
      return SHIFT_REG;
    if (n == 2)
      return ISHIFT_REG;
    return WDATA_REG + 12'(4 * (n - 3));
  endfunction

  function automatic logic [31:0] staging_value(input int n);
    if (n == 0)
      return {26'h0, staged_address};
    if (n == 1)
      return staged_shift;
    if (n == 2)
      return {28'h0, staged_ishift};
    return staged_word[32 * (n - 3) +: 32];
  endfunction

  task automatic expect_staging(input int n, input string what);
    expect_read(staging_address(n), 32'hffff_ffff, staging_value(n), what);
  endtask

  task automatic stage_random();
    for (int n = 0; n < 11; n++)
      write_okay(staging_address(n), $urandom);
  endtask

  function automatic int push_status_reads(input int count);
    int first;

    first = ahb_push(transfer(0, STATUS_REG, '0));
    for (int n = 1; n < count; n++)
      void'(ahb_push(transfer(0, STATUS_REG, '0)));
    return first;
  endfunction

  // CRESET must change 2 to 3 hclk edges after the clk edge at which compute_reset changed
  function automatic void check_creset_change(input int first, input int count, input logic level,
                                              input longint change_edge, input logic [31:0] mask_before,
                                              input logic [31:0] status_before, input logic [31:0] status_after,
                                              input string what);
    logic [31:0] status;
    int          found;
    longint      edges;

    found = -1;
    for (int n = 0; n < count; n++) begin
      status = ahb_data_of(first + n);
      if (ahb_error_of(first + n)) begin
        fail($sformatf("status read %0d as compute_reset %s got an error response", n, what));
        return;
      end
      if (n > 0 && ahb_result_edge[(first + n) % 256] != ahb_result_edge[(first + n - 1) % 256] + 1)
        fail($sformatf("stimulus: the status reads as compute_reset %s are not back to back", what));
      if (found < 0 && status[CRESET] == level)
        found = n;
      if (found < 0 && (status & mask_before) != (status_before & mask_before))
        fail($sformatf("STATUS read %0d as compute_reset %s is %h, expected %h under mask %h", n, what, status,
                       status_before, mask_before));
      if (found >= 0 && status != status_after)
        fail($sformatf("STATUS read %0d as compute_reset %s is %h, expected %h", n, what, status, status_after));
    end
    if (found <= 0) begin
      fail($sformatf("stimulus: the status reads as compute_reset %s do not bracket the change of STATUS.CRESET", what));
      return;
    end
    if (change_edge < 0) begin
      fail($sformatf("the clk edge at which compute_reset %s is not known", what));
      return;
    end
    edges = ahb_result_edge[(first + found) % 256] - change_edge;
    if (edges < 2 || edges > 3)
      fail($sformatf("STATUS.CRESET becomes %0d %0d hclk edges after compute_reset %s, not 2 to 3",
                     level, edges, what));
    note($sformatf("STATUS.CRESET becomes %0d %0d hclk edges after compute_reset %s", level, edges, what));
  endfunction

  // an output word is offered early in a stream, so that several hundred more follow
  task automatic wait_output_moving(input int limit);
    longint last_cycle;
    int     position;

    last_cycle = cycle + longint'(limit);
    do begin
      @(negedge clk);
      position = relaxed ? rel_position : out_count % STREAM_WORDS;
    end while (!(m_axis_tvalid && position >= 16 && position <= 256) && cycle < last_cycle);
    if (!(m_axis_tvalid && position >= 16 && position <= 256))
      fail($sformatf("stimulus: no output word was offered early in a stream within %0d cycles", limit));
  endtask

  task automatic wait_not_busy(input bit swap_outstanding = 0, input int limit = 4000);
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      read_okay(STATUS_REG, status);
      if (swap_outstanding && status[BUSY] && !status[SWAP_BUSY])
        fail($sformatf("STATUS.SWAP_BUSY fell before the swap took effect (STATUS %h)", status));
      polls++;
      if (polls == limit) begin
        fail($sformatf("STATUS.BUSY still set after %0d polls (STATUS %h)", limit, status));
        finish_run();
      end
    end while (status[BUSY]);
    commit_outstanding = 0;
  endtask

  task automatic snapshot(output logic [31:0] value [7]);
    logic [31:0] status;

    write_okay(COMMAND_REG, SNAPSHOT);
    wait_not_busy();
    read_okay(STATUS_REG, status);
    if (!status[SNAP_VALID])
      fail("STATUS.SNAP_VALID is clear after a snapshot");
    for (int n = 0; n < 7; n++)
      read_okay(STALLS_REG + 12'(4 * n), value[n]);
  endtask

  task automatic push_commit(input int address, input logic [255:0] word, input logic [31:0] command);
    int id [10];

    id[0] = ahb_push(transfer(1, WADDR_REG, 32'(address)));
    for (int n = 0; n < lanes; n++)
      id[n + 1] = ahb_push(transfer(1, WDATA_REG + 12'(4 * n), word[32 * n +: 32]));
    id[9] = ahb_push(transfer(1, COMMAND_REG, command));
    ahb_wait(id[9]);
    for (int n = 0; n < 10; n++)
      if (ahb_error_of(id[n]))
        fail($sformatf("write %0d of the commit of weight word %0d got an error response", n, address));
  endtask

  task automatic commit_word(input int address, input logic [255:0] word);
    push_commit(address, word, COMMIT);
    wait_not_busy();
  endtask

  task automatic load_set(input int kind);
    for (int a = 0; a < addresses; a++)
      commit_word(a, make_weight_word(kind));
  endtask

  task automatic stage_shifts(input logic [35:0] shifts);
    write_okay(SHIFT_REG, shifts[31:0]);
    write_okay(ISHIFT_REG, {28'h0, shifts[35:32]});
  endtask

  // a swap request is placed early in a sample, so its boundary is never in doubt
  task automatic wait_safe_point(input int latest = 120);
    if (send_mode == SEND_IDLE)
      return;
    do
      @(negedge clk);
    while (!((send_mode == SEND_WHOLE || send_mode == SEND_GOLDEN) && !rx_discard
             && rx_word >= 8 && rx_word <= latest));
  endtask

  task automatic request_swap(input logic [35:0] shifts, input bit wait_done, input int latest = 120);
    stage_shifts(shifts);
    wait_safe_point(latest);
    write_okay(COMMAND_REG, SWAP);
    if (wait_done)
      wait_not_busy();
  endtask

  // the swap must stay outstanding through the commit and take the word into the new set
  task automatic commit_and_swap(input int address, input logic [255:0] word, input logic [35:0] shifts);
    stage_shifts(shifts);
    wait_safe_point(40);
    push_commit(address, word, COMMIT | SWAP);
    wait_not_busy(1);
    if (swap_pending)
      fail($sformatf("STATUS.BUSY fell before the swap written with commit %0d reached its boundary", address));
  endtask

  task automatic wait_time(input int t);
    wait (model_time >= t);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_compute_ready();
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      read_okay(STATUS_REG, status);
      polls++;
      if (polls == 500) begin
        fail("STATUS.CRESET stays set after rst_n was released");
        finish_run();
      end
    end while (status[CRESET]);
    wait (s_axis_tready == 1'b1);
  endtask

  // clk period as simulated, each half rounded to the 1 ps precision
  function automatic real simulated_period();
    return 2.0 * real'(longint'(clk_period * 500.0)) / 1000.0;
  endfunction

  function automatic bit near_clk_edge(input real time_ns);
    longint half_ps;
    longint phase_ps;

    half_ps = longint'(clk_period * 500.0);
    phase_ps = longint'(time_ns * 1000.0) % half_ps;
    return phase_ps < 3 || phase_ps > half_ps - 3;
  endfunction

  // rst_n is asynchronous, so it moves at an arbitrary point of the clk period. Both of its edges are kept
  // 3 ps clear of clk edges, where the synchronizer's first stage and the bench's edge count could take it
  // in either order
  task automatic pulse_rst_n(input real low_ns);
    real delay;

    delay = $urandom_range(1, 997) * 0.001;
    while (near_clk_edge($realtime + delay) || near_clk_edge($realtime + delay + low_ns))
      delay += 0.005;
    #(delay);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic assert_hresetn();
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    model_hclk_reset();
  endtask

  task automatic release_hresetn();
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  endtask

  task automatic start_up(input bit stream_input);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6)
      @(posedge hclk);
    release_hresetn();
    repeat (3)
      @(posedge hclk);
    #0.377;
    rst_n = 1'b1;
    wait_compute_ready();
    if (stream_input) begin
      sender_word = $urandom_range(1, 255);
      send_mode = SEND_WHOLE;
    end
  endtask

  task automatic bring_up(input int kind, input logic [35:0] shifts);
    start_up(1);
    load_set(kind);
    request_swap(shifts, 1);
    note($sformatf("set loaded into bank 0 and active from sample %0d", swap_sample));
  endtask

  task automatic wait_output(input int limit);
    longint last_cycle;

    last_cycle = cycle + longint'(limit);
    while (!output_complete() && cycle < last_cycle)
      @(negedge clk);
    if (!output_complete())
      fail($sformatf("output still incomplete after %0d cycles: %0d words of %0d blocks (block %0d stream %0d)",
                     limit, relaxed ? words_epoch : out_count, blocks_ready, rel_block, rel_stream));
    wait_cycles(200);
  endtask

  logic [31:0] stall_count = '0;
  logic [31:0] overrun_count = '0;
  logic [31:0] busy_count = '0;

  // counters and flags over ahb, once input and output are quiet
  task automatic check_counters();
    logic [31:0] value [7];
    logic [31:0] status;

    snapshot(value);
    stall_count = value[0];
    overrun_count = value[1];
    busy_count = value[4];
    if (value[5] != 32'(model_time))
      fail($sformatf("SAMPLES reads %0d, but %0d samples were sent", value[5], model_time));
    if (value[3] != 32'(model_framing))
      fail($sformatf("FRAMING reads %0d, but %0d framing errors were sent", value[3], model_framing));
    if (value[2] != 32'(words_epoch))
      fail($sformatf("WORDS reads %0d, but %0d words were taken", value[2], words_epoch));
    if (value[6][ACTIVE_SET] != active_bank[0] || value[6][SET_VALID] != set_valid)
      fail($sformatf("FLAGS reads %h, expected active bank %0d and set valid %0d", value[6], active_bank, set_valid));
    if (hlost_expected && !value[6][HLOST])
      fail("FLAGS.HLOST is clear after a request was lost to an hclk reset");
    if (!hlost_expected && !hlost_possible && value[6][HLOST])
      fail("FLAGS.HLOST is set with no request lost to an hclk reset");
    if (!relaxed && blocks_ready > 0 && (value[4] == 0 || value[4] > 32'(BLOCK_SAMPLES * 256)))
      fail($sformatf("BUSY reads %0d, outside one block period", value[4]));
    if (!relaxed && (value[1] != 0 || value[6][OVERRUN]))
      fail($sformatf("overrun with the output inside its tolerated pattern (OVERRUNS %0d, FLAGS %h)",
                     value[1], value[6]));
    if (relaxed && int'(value[1]) != dropped_blocks)
      fail($sformatf("%0d blocks came out incomplete, but OVERRUNS reads %0d", dropped_blocks, value[1]));
    if (relaxed && (value[1] != 0) != value[6][OVERRUN])
      fail($sformatf("OVERRUNS reads %0d but FLAGS.OVERRUN is %0d", value[1], value[6][OVERRUN]));

    read_okay(STATUS_REG, status);
    if (lost_expected && !status[LOST])
      fail("STATUS.LOST is clear after a request was lost to a compute reset");
    if (!lost_expected && !lost_possible && status[LOST])
      fail("STATUS.LOST is set with no request lost to a compute reset");

    note($sformatf("%0d samples (%0d valid), %0d framing errors, %0d words checked, %0d swaps, %0d rounding ties",
                   model_time, valid_samples, model_framing, words_checked, swaps_applied, tie_count));
    note($sformatf("STALLS %0d, OVERRUNS %0d, WORDS %0d, BUSY %0d, FLAGS %h, dropped blocks %0d",
                   value[0], value[1], value[2], value[4], value[6], dropped_blocks));
  endtask

  // shift sets
  localparam logic [35:0] SHIFTS_A = {4'd3, 16'h5545, 16'h6667};
  localparam logic [35:0] SHIFTS_B = {4'd4, 16'h4556, 16'h7676};
  localparam logic [35:0] SHIFTS_C = {4'd2, 16'h6454, 16'h6576};

  task automatic run_workload();
    ready_mode = READY_HALF;
    ready_low_limit = 1024;
    window_start_time = 64;
    window_end_time = 256;
    stop_time = 256;
    bring_up(0, SHIFTS_A);
    wait_time(256);
    wait_output(20000);
    check_counters();

    if (window_end_cycle <= window_start_cycle) begin
      fail("the figure window never closed");
      window_end_cycle = window_start_cycle + 1;
    end
    $display("FIGURE out_words_per_8192 %0d", window_words * 8192 / int'(window_end_cycle - window_start_cycle));
    $display("FIGURE tree_conflict_stalls %0d", stall_count);
    $display("FIGURE tree_busy_cycles %0d", busy_count);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    note($sformatf("window of %0d cycles, %0d words, ready low on %0d of %0d cycles",
                   window_end_cycle - window_start_cycle, window_words, ready_low_cycles, ready_cycles));
    if (stall_count != 0)
      fail($sformatf("the sustained run counted %0d tree stalls", stall_count));
  endtask

  task automatic run_gaps();
    ready_mode = READY_SPARSE;
    bring_up(0, SHIFTS_A);
    gap_permille = 30;
    gap_longest = 6;
    load_set(0);
    wait_time(64);
    wait_output(40000);

    // a swap during a pause at a sample boundary takes the next sample
    stage_shifts(SHIFTS_B);
    pause_length = 400;
    pause_time = model_time + 2;
    wait (pause_time < 0 && gap_left < 380);
    write_okay(COMMAND_REG, SWAP);
    wait_not_busy();
    note($sformatf("swap during a pause completed %0.1f ns before the first word of sample %0d", swap_lead, swap_sample));
    stop_time = 128;
    wait_time(128);
    wait_output(40000);
    check_counters();
    if (stall_count != 0)
      fail($sformatf("input gaps counted %0d tree stalls", stall_count));
  endtask

  task automatic run_framing();
    ready_mode = READY_FIXED;
    ready_low_length = 1024;
    ready_high_length = 1024;
    stop_time = 192;
    bring_up(0, SHIFTS_A);
    wait_time(24);
    inject_next_kind = INJECT_EARLY;
    inject_next_word = 200;
    wait_time(30);
    inject_next_kind = INJECT_MISSING;
    wait_time(36);
    inject_next_kind = INJECT_EARLY;
    inject_next_word = 0;
    wait_time(41);
    inject_next_kind = INJECT_EARLY;
    inject_next_word = 254;
    wait_time(47);
    inject_next_kind = INJECT_MISSING;
    wait_time(49);
    inject_next_kind = INJECT_EARLY;
    inject_next_word = 7;

    // errors in block 2
    wait_time(128);
    inject_next_kind = INJECT_EARLY;
    inject_next_word = 200;
    wait_time(140);
    inject_next_kind = INJECT_MISSING;
    wait_time(192);
    wait_output(20000);
    check_counters();
    if (model_framing != 8)
      fail($sformatf("stimulus: %0d framing errors were sent, not 8", model_framing));
  endtask

  task automatic run_swap();
    logic [255:0] word;

    ready_mode = READY_RANDOM;
    stop_time = 64;
    bring_up(0, SHIFTS_A);
    load_set(0);

    // a refused commit must leave bank 1 alone
    word = make_weight_word(0);
    write_okay(WADDR_REG, 32'd13);
    for (int n = 0; n < lanes; n++)
      write_okay(WDATA_REG + 12'(4 * n), word[32 * n +: 32]);
    request_swap(SHIFTS_B, 0, 24);
    expect_read(STATUS_REG, 32'h7, 32'h5, "status while a swap waits");
    write_refused(COMMAND_REG, COMMIT, "during a pending swap");
    write_refused(COMMAND_REG, SWAP, "during a pending swap");
    write_refused(COMMAND_REG, SNAPSHOT, "during a pending swap");
    write_refused(WADDR_REG, 32'd14, "during a pending swap");
    write_refused(WDATA_REG, ~word[31:0], "during a pending swap");
    write_refused(SHIFT_REG, 32'h0, "during a pending swap");
    write_refused(ISHIFT_REG, 32'h0, "during a pending swap");
    expect_read(WADDR_REG, 32'h3f, 32'd13, "WADDR after refused writes");
    expect_read(WDATA_REG, 32'hffff_ffff, word[31:0], "WDATA0 after refused writes");
    expect_read(SHIFT_REG, 32'hffff_ffff, SHIFTS_B[31:0], "SHIFT after refused writes");
    expect_read(ISHIFT_REG, 32'hf, {28'h0, SHIFTS_B[35:32]}, "ISHIFT after refused writes");
    wait_not_busy();
    note($sformatf("second set active from sample %0d", swap_sample));

    // a shift change alone, then straight back
    request_swap(SHIFTS_C, 1);
    note($sformatf("first set active again with new shifts from sample %0d", swap_sample));
    request_swap(SHIFTS_A, 1);
    note($sformatf("second set active again from sample %0d", swap_sample));

    // one write with COMMIT and SWAP
    commit_and_swap(29, make_weight_word(0), SHIFTS_B);
    note($sformatf("first set active again with word 29 replaced from sample %0d", swap_sample));
    wait_time(64);
    wait_output(20000);
    check_counters();
    if (swaps_applied != 5)
      fail($sformatf("stimulus: %0d swaps took effect, not 5", swaps_applied));
  endtask

  int pulse_periods [3] = '{1, 3, 40};

  task automatic wait_held_output(input int limit);
    longint last_cycle;

    last_cycle = cycle + longint'(limit);
    while (!(m_axis_tvalid && !m_axis_tready) && cycle < last_cycle)
      @(negedge clk);
    if (!(m_axis_tvalid && !m_axis_tready))
      fail($sformatf("stimulus: no output word was offered within %0d cycles", limit));
  endtask

  task automatic run_compute_reset();
    logic [31:0] counts [7];
    logic [31:0] value [7];
    logic [31:0] status;
    logic        error;
    int          attempts;
    int          command_id;
    int          first_id;
    int          step;
    int          samples_at_request;

    // tlast on every word gives a framing error every two words, past 2^14 in all,
    // and the storm ends where ring positions 129 to 159 fill with valid samples,
    // so that leftover history would show after the reset
    ready_mode = READY_RANDOM;
    relaxed = 1;
    start_up(0);
    load_set(0);
    stage_shifts(SHIFTS_A);
    write_okay(COMMAND_REG, SWAP);
    wait_cycles(100);
    short_length = 1;
    fast_until = 128 + 160 * 205;
    sender_word = 0;
    send_mode = SEND_SHORT;

    // a swap dropped by an hclk reset sets HLOST, which only a compute reset clears
    wait_time(fast_until + 4);
    stage_shifts(SHIFTS_B);
    wait_safe_point(30);
    write_okay(COMMAND_REG, SWAP);
    repeat (12)
      @(posedge hclk);
    assert_hresetn();
    repeat (4)
      @(posedge hclk);
    release_hresetn();
    wait_time(fast_until + 42);
    snapshot(counts);
    if (counts[3] != 32'(model_framing))
      fail($sformatf("FRAMING reads %0d after a framing storm, but %0d framing errors were sent", counts[3], model_framing));
    if (!counts[6][HLOST] || !counts[6][OVERRUN])
      fail($sformatf("FLAGS reads %h before the compute reset, expected OVERRUN and HLOST set", counts[6]));
    note($sformatf("%0d framing errors in %0d samples before the reset, FLAGS %h", model_framing, model_time, counts[6]));

    // commit and swap pending, words moving on both streams and status reads in flight. The reactive
    // receiver keeps words in the spill queue for the reset to find
    ready_mode = READY_SPARSE;
    write_okay(WADDR_REG, 32'd21);
    write_okay(WDATA_REG + 12'h004, $urandom);
    stage_shifts(SHIFTS_B);
    wait_output_moving(20000);
    command_id = ahb_push(transfer(1, COMMAND_REG, COMMIT | SWAP));
    first_id = push_status_reads(16);
    ahb_wait(command_id);
    if (ahb_error_of(command_id))
      fail("the COMMIT and SWAP write before the compute reset got an error response");
    @(posedge hclk);
    fork
      pulse_rst_n(300.0);
    join_none
    ahb_wait(first_id + 15);
    if (!output_at_reset || !input_at_reset || !ahb_at_reset || !hresetn)
      fail($sformatf("stimulus: traffic when rst_n fell was output %0d, input %0d, ahb %0d, hresetn %0d",
                     output_at_reset, input_at_reset, ahb_at_reset, hresetn));
    check_creset_change(first_id, 16, 1'b1, entry_hclk_edge, 32'h3d, 32'h15, 32'h70, "rose");

    // the hclk side keeps serving in compute reset, and the first input word taken afterwards ends sample 0
    release_marker = 1;
    if (rst_n)
      fail("stimulus: rst_n rose before the accesses in compute reset began");
    write_okay(WDATA_REG + 12'h008, $urandom);
    step = 0;
    while (!rst_n) begin
      case (step % 4)
        0: write_refused(COMMAND_REG, SNAPSHOT, "in compute reset");
        1: expect_read(STATUS_REG, 32'hffff_ffff, 32'h70, "STATUS in compute reset");
        2: expect_staging((step / 4) % 11, "staging register in compute reset");
        default: expect_read(STALLS_REG + 12'(4 * ((step / 4) % 7)), 32'hffff_ffff, counts[(step / 4) % 7],
                             "snapshot register in compute reset");
      endcase
      step++;
    end
    first_id = push_status_reads(24);
    ahb_wait(first_id + 23);
    check_creset_change(first_id, 24, 1'b0, exit_seen ? exit_hclk_edge : -1, 32'hffff_ffff, 32'h70, 32'h50, "fell");
    if (release_marker)
      fail("no input word was taken after the compute reset");
    note($sformatf("%0d accesses in compute reset, traffic at the reset: output %0d input %0d ahb %0d",
                   step, output_at_reset, input_at_reset, ahb_at_reset));
    note($sformatf("s_axis_tready fell %0d cycles after rst_n and rose %0d cycles after its release; the first word taken, with s_axis_tlast, came %0d cycles after the release",
                   entry_cycle - rst_fall_cycle, exit_cycle - rst_rise_cycle, release_taken_cycle - rst_rise_cycle));

    // snapshot requests from just past the end of the reset
    attempts = 0;
    do begin
      ahb_write(COMMAND_REG, SNAPSHOT, error);
      attempts++;
      if (attempts == 2000) begin
        fail("no snapshot request was accepted after the compute reset");
        finish_run();
      end
    end while (error);
    samples_at_request = model_time;
    read_okay(STATUS_REG, status);
    if (status[CRESET])
      fail($sformatf("a snapshot was accepted while STATUS.CRESET is set (STATUS %h)", status));
    wait_not_busy();
    for (int n = 0; n < 7; n++)
      read_okay(STALLS_REG + 12'(4 * n), value[n]);
    if (value[6][ACTIVE_SET] != 1'b1 || value[6][SET_VALID] || value[6][OVERRUN] || value[6][HLOST])
      fail($sformatf("FLAGS reads %h just after a compute reset", value[6]));
    if (value[0] != 0 || value[1] != 0 || value[2] != 0 || value[3] != 0)
      fail($sformatf("STALLS %0d, OVERRUNS %0d, WORDS %0d and FRAMING %0d just after a compute reset, expected 0",
                     value[0], value[1], value[2], value[3]));
    if (samples_at_request != 1 || model_time != 1)
      fail($sformatf("stimulus: the snapshot after the reset fell in samples %0d to %0d, not in sample 1",
                     samples_at_request, model_time));
    else if (value[5] != 1)
      fail($sformatf("SAMPLES reads %0d after the first word taken out of reset carried s_axis_tlast, expected 1",
                     value[5]));
    note($sformatf("snapshot accepted %0d attempts after the reset ended, SAMPLES %0d", attempts, value[5]));

    read_okay(STATUS_REG, status);
    if (!status[LOST])
      fail($sformatf("STATUS.LOST is clear after a compute reset dropped a swap (STATUS %h)", status));
    if (status[BUSY])
      fail($sformatf("STATUS.BUSY is set after a compute reset dropped every request (STATUS %h)", status));
    write_okay(COMMAND_REG, CLEAR);
    expect_read(STATUS_REG, 32'h1 << LOST, 32'h0, "STATUS.LOST after CLEAR");
    lost_expected = 0;
    lost_possible = 0;
    for (int n = 0; n < 11; n++)
      expect_staging(n, "staging register after a compute reset");

    // history from before the reset must read as zero, and the next two blocks come out whole
    relaxed = 0;
    stop_time = 128;
    load_set(0);
    request_swap(SHIFTS_C, 1);
    wait_time(128);
    wait_output(20000);
    check_counters();

    // short and long pulses against a held output word, with an input word offered in every cycle. The held
    // word is taken at the last edge before the reset and the next one is withdrawn at its first edge, so
    // WORDS, read with no word taken since, must not count the word taken just before the reset
    relaxed = 1;
    stop_time = -1;
    ready_mode = READY_NEVER;
    take_before_reset = 1;
    foreach (pulse_periods[n]) begin
      short_length = 1;
      fast_until = BLOCK_SAMPLES * (model_time / BLOCK_SAMPLES + 1);
      sender_word = 0;
      send_mode = SEND_SHORT;
      wait_held_output(8000);
      wait_cycles($urandom_range(0, 7));
      pulse_rst_n(pulse_periods[n] * simulated_period());
      // STATUS.CRESET may not have risen yet after a short pulse, so the end of the reset is awaited at the
      // port, once the monitor has taken the rise of rst_n
      @(negedge clk);
      wait (exit_seen);
      wait_compute_ready();
      wait_cycles(2);
      if (withdraw_edge < 0)
        fail($sformatf("stimulus: no output word was withdrawn by the reset of %0d clk periods", pulse_periods[n]));
      else if (!withdraw_input_valid)
        fail($sformatf("stimulus: no input word was offered at the edge that withdrew the output word, reset of %0d clk periods",
                       pulse_periods[n]));
      if (!taken_before_reset)
        fail($sformatf("stimulus: no output word was taken at clk edge %0d after rst_n fell, reset of %0d clk periods",
                       RESET_FIRST_EDGE - 1, pulse_periods[n]));
      snapshot(value);
      if (value[2] != 0)
        fail($sformatf("WORDS reads %0d after a compute reset of %0d clk periods with no output word taken since, expected 0",
                       value[2], pulse_periods[n]));
      note($sformatf("rst_n low for %0d clk periods: s_axis_tready fell at clk edge %0d after rst_n fell and rose at edge %0d after it rose, output words taken at edge %0d: %0d, the next withdrawn at edge %0d, s_axis_tready before that edge %0d, input words taken at it %0d, WORDS after the reset %0d",
                     pulse_periods[n], entry_cycle - rst_fall_cycle, exit_cycle - rst_rise_cycle, RESET_FIRST_EDGE - 1,
                     taken_before_reset, withdraw_edge, withdraw_input_ready, withdraw_input_taken, value[2]));
    end
    take_before_reset = 0;
  endtask

  // accesses from the first cycle after hresetn rises
  task automatic release_with_access(input logic [5:0] address);
    int          id [3];
    logic [31:0] data;
    longint      release_edge;

    release_hresetn();
    release_edge = hclk_edges;
    id[0] = ahb_push(transfer(1, WADDR_REG, 32'(address)));
    id[1] = ahb_push(transfer(1, COMMAND_REG, SNAPSHOT));
    id[2] = ahb_push(transfer(0, WADDR_REG, '0));
    ahb_wait(id[2]);
    if (ahb_result_edge[id[0] % 256] != release_edge + 1)
      fail("stimulus: the first access after hresetn rose is not in the first cycle");
    for (int n = 0; n < 3; n++)
      if (ahb_error_of(id[n]))
        fail($sformatf("access %0d after hresetn rose got an error response", n));
    data = ahb_data_of(id[2]);
    if (data[5:0] != address)
      fail($sformatf("WADDR reads %h after a write in the first cycle after hresetn rose", data));
    wait_not_busy();
  endtask

  // reads from the first cycle after hresetn rises, with the compute domain running
  task automatic release_with_reads();
    int          id [19];
    logic [31:0] data;
    longint      release_edge;

    release_hresetn();
    release_edge = hclk_edges;
    id[0] = ahb_push(transfer(0, STATUS_REG, '0));
    for (int n = 0; n < 7; n++)
      id[1 + n] = ahb_push(transfer(0, STALLS_REG + 12'(4 * n), '0));
    for (int n = 0; n < 11; n++)
      id[8 + n] = ahb_push(transfer(0, staging_address(n), '0));
    ahb_wait(id[18]);
    if (ahb_result_edge[id[0] % 256] != release_edge + 1)
      fail("stimulus: the first read after hresetn rose is not in the first cycle");
    for (int n = 0; n < 19; n++)
      if (ahb_error_of(id[n]))
        fail($sformatf("read %0d after hresetn rose got an error response", n));
    data = ahb_data_of(id[0]);
    if (data != 32'h0)
      fail($sformatf("STATUS reads %h in the first cycle after hresetn rose, expected 0", data));
    for (int n = 0; n < 7; n++) begin
      data = ahb_data_of(id[1 + n]);
      if (data != 32'h0)
        fail($sformatf("snapshot register %h reads %h after an hclk reset, expected 0", STALLS_REG + 12'(4 * n), data));
    end
    for (int n = 0; n < 11; n++) begin
      data = ahb_data_of(id[8 + n]);
      if (data != staging_value(n))
        fail($sformatf("staging register %h reads %h after an hclk reset, expected %h", staging_address(n), data,
                       staging_value(n)));
    end
  endtask

  task automatic run_hclk_reset();
    logic [31:0]  flags;
    ahb_request_t request;
    int           id [11];
    int           cut;
    int           words_before;
    int           taken_before;
    int           words_during;
    int           taken_during;

    ready_mode = READY_RANDOM;
    stop_time = 96;
    bring_up(0, SHIFTS_A);

    // a swap that has reached the compute side but waits for its boundary
    wait_time(24);
    stage_shifts(SHIFTS_B);
    wait_safe_point(30);
    write_okay(COMMAND_REG, SWAP);
    repeat (12)
      @(posedge hclk);
    assert_hresetn();
    repeat (4)
      @(posedge hclk);
    release_with_access(6'd17);
    read_okay(FLAGS_REG, flags);
    if (!flags[HLOST])
      fail($sformatf("FLAGS.HLOST is clear after an hclk reset dropped a swap (FLAGS %h)", flags));
    if (flags[ACTIVE_SET] != 1'b0 || !flags[SET_VALID])
      fail($sformatf("the active set changed across an hclk reset (FLAGS %h)", flags));
    note($sformatf("hclk reset with a swap pending at sample %0d, FLAGS %h", model_time, flags));

    // a commit and a swap pending together
    wait_time(30);
    write_okay(WADDR_REG, 32'd9);
    write_okay(WDATA_REG, $urandom);
    stage_shifts(SHIFTS_B);
    wait_safe_point(40);
    write_okay(COMMAND_REG, COMMIT | SWAP);
    assert_hresetn();
    repeat (4)
      @(posedge hclk);
    release_with_access(6'd19);
    read_okay(FLAGS_REG, flags);
    if (flags[ACTIVE_SET] != 1'b0 || !flags[SET_VALID])
      fail($sformatf("the active set changed across an hclk reset (FLAGS %h)", flags));
    note($sformatf("hclk reset with a commit and a swap pending at sample %0d, FLAGS %h", model_time, flags));

    // a one-cycle hclk reset in the first cycle of an error response leaves no response behind
    request = transfer(1, WADDR_REG, 32'h3);
    request.size = 3'd0;
    void'(ahb_push(request));
    @(negedge hreadyout);
    #0.2;
    hresetn = 1'b0;
    model_hclk_reset();
    release_with_access(6'd23);

    // both crossings must work again
    load_set(0);
    request_swap(SHIFTS_C, 1);
    note($sformatf("second set active from sample %0d", swap_sample));

    // an hclk reset while words move on both streams, with staging reads in flight
    stage_random();
    wait_output_moving(30000);
    if (model_time > stop_time - 8)
      fail($sformatf("stimulus: output moves only from sample %0d, too late for input beside it", model_time));
    for (int n = 0; n < 11; n++)
      id[n] = ahb_push(transfer(0, staging_address(n), '0));
    ahb_wait(id[2]);
    assert_hresetn();
    words_before = words_epoch;
    taken_before = accepted_words;
    repeat (8)
      @(posedge hclk);
    words_during = words_epoch - words_before;
    taken_during = accepted_words - taken_before;
    ahb_wait(id[10]);
    cut = 0;
    for (int n = 0; n < 11; n++)
      if (ahb_error_of(id[n]))
        cut++;
      else if (ahb_data_of(id[n]) != staging_value(n))
        fail($sformatf("staging register %h reads %h before an hclk reset, expected %h", staging_address(n),
                       ahb_data_of(id[n]), staging_value(n)));
    if (cut == 0)
      fail("stimulus: no read was in flight when hresetn fell");
    if (words_during == 0)
      fail("no output word moved while hresetn was low");
    if (taken_during == 0)
      fail("no input word was taken while hresetn was low");
    release_with_reads();
    note($sformatf("hclk reset at sample %0d with %0d reads cut off; %0d output and %0d input words moved during it",
                   model_time, cut, words_during, taken_during));

    wait_time(96);
    wait_output(20000);
    check_counters();
  endtask

  task automatic wait_block_sent(input int block, input int limit);
    longint last_cycle;

    last_cycle = cycle + longint'(limit);
    while (block_words[block] < BLOCK_WORDS && cycle < last_cycle)
      @(negedge clk);
    if (block_words[block] < BLOCK_WORDS)
      fail($sformatf("block %0d sent only %0d words within %0d cycles", block, block_words[block], limit));
  endtask

  // blocks 1 to 10 are abandoned with words in the spill queue, 1 and 10 with the queue full and ready
  // low across the deadline, 2 to 9 with ready rising 60 to 480 cycles before it. Blocks 0, 11 and 12
  // run with ready high
  task automatic run_overrun();
    logic [31:0] value [7];
    logic [31:0] reference_busy;
    logic [31:0] later_busy;

    ready_mode = READY_BLOCKS;
    period_kind[1] = PERIOD_STALL;
    for (int b = 2; b < 10; b++) begin
      period_kind[b] = PERIOD_WINDOW;
      period_lead[b] = 60 * (b - 1);
    end
    period_kind[10] = PERIOD_STALL;
    relaxed = 1;
    stop_time = 13 * BLOCK_SAMPLES;
    bring_up(0, SHIFTS_A);

    wait_block_sent(0, 40000);
    snapshot(value);
    reference_busy = value[4];
    if (value[1] != 0)
      fail($sformatf("OVERRUNS reads %0d after block 0 with ready high", value[1]));

    // nothing of an abandoned block may be left behind in the fifo room, the queue or the write buffer
    wait_block_sent(11, 12 * PERIOD_CYCLES);
    snapshot(value);
    later_busy = value[4];
    if (later_busy != reference_busy)
      fail($sformatf("block 11 took %0d cycles after ten abandoned blocks, block 0 took %0d", later_busy,
                     reference_busy));
    if (value[1] != 10 || !value[6][OVERRUN])
      fail($sformatf("OVERRUNS reads %0d and FLAGS %h after ten abandoned blocks", value[1], value[6]));

    wait_time(stop_time);
    wait_output(20000);
    check_counters();
    for (int b = 1; b <= 10; b++)
      note($sformatf("block %0d sent %0d words, %0d of them after its deadline", b, block_words[b],
                     late_words[b]));
    note($sformatf("BUSY %0d for block 0 and %0d for block 11", reference_busy, later_busy));
    if (dropped_blocks != 10)
      fail($sformatf("%0d blocks were abandoned, not 10", dropped_blocks));

    // with ready low from long before the deadline, the fifo is full and the skid and output registers
    // hold a word each, and exactly those words go out once ready rises
    for (int b = 1; b <= 10; b += 9)
      if (late_words[b] < 17 || late_words[b] > 18)
        fail($sformatf("block %0d sent %0d words after a deadline met with a full queue, not 17 or 18", b,
                       late_words[b]));
  endtask

  task automatic run_saturate();
    ready_mode = READY_RANDOM;
    data_kind = 1;
    stop_time = 64;
    bring_up(1, {4'd0, 16'h0ff0, 16'hf0f0});
    load_set(1);
    request_swap({4'd15, 16'hf00f, 16'h0ff0}, 1);
    note($sformatf("second set active from sample %0d", swap_sample));
    wait_time(64);
    wait_output(20000);
    check_counters();
    note($sformatf("I8 or Q8 at -128 %0d times and at 127 %0d times, beam power 255 %0d times, incoherent 255 %0d and 0 %0d times",
                   i8_low_count, i8_high_count, power_full_count, incoherent_full_count, incoherent_zero_count));
    if (i8_low_count == 0 || i8_high_count == 0 || power_full_count == 0
        || incoherent_full_count == 0 || incoherent_zero_count == 0)
      fail("stimulus: the run missed a saturation case");
  endtask

  task automatic run_short_reset();
    logic [255:0] word;
    logic [31:0]  status;
    logic [31:0]  value [7];
    bit           seen_reset;
    int           polls;

    ready_mode = READY_RANDOM;
    stop_time = 64;
    bring_up(0, SHIFTS_A);

    // staged but never committed
    word = ~bank_word[0][7];
    write_okay(WADDR_REG, 32'd7);
    for (int n = 0; n < lanes; n++)
      write_okay(WDATA_REG + 12'(4 * n), word[32 * n +: 32]);
    stage_shifts(SHIFTS_B);
    wait_time(25);
    pulse_rst_n(2.0);

    seen_reset = 0;
    polls = 0;
    do begin
      read_okay(STATUS_REG, status);
      seen_reset |= status[CRESET];
      polls++;
    end while ((!seen_reset || status[CRESET]) && polls < 200);
    if (!seen_reset)
      fail("STATUS.CRESET never rose after a 2 ns pulse on rst_n");
    if (status[LOST] || status[BUSY])
      fail($sformatf("STATUS reads %h after a reset with nothing pending", status));

    wait_time(12);
    snapshot(value);
    if (value[6][SET_VALID] || !value[6][ACTIVE_SET])
      fail($sformatf("FLAGS reads %h after a short reset: a swap followed that was never asked for", value[6]));

    // the bank survives the reset, and no stray commit may have touched it
    request_swap(SHIFTS_B, 1);
    note($sformatf("first set active again from sample %0d without a reload", swap_sample));
    wait_time(64);
    wait_output(20000);
    check_counters();
  endtask

  task automatic run_ahb();
    logic [31:0]  data;
    logic [31:0]  value [7];
    logic [255:0] word;
    logic         error;
    int           id [4];
    ahb_request_t request;
    logic [11:0]  unmapped [9];

    start_up(0);

    // identity and reset values
    expect_read(ID_REG, 32'hffff_ffff, BLOCK_ID, "ID");
    expect_read(STATUS_REG, 32'h7f, 32'h0, "STATUS after reset");
    expect_read(COMMAND_REG, 32'hffff_ffff, 32'h0, "COMMAND");

    // staging registers
    word = make_weight_word(0);
    write_okay(WADDR_REG, 32'hffff_ffea);
    write_okay(SHIFT_REG, 32'h9abc_def1);
    write_okay(ISHIFT_REG, 32'h0000_00fb);
    for (int n = 0; n < lanes; n++)
      write_okay(WDATA_REG + 12'(4 * n), word[32 * n +: 32]);
    expect_read(WADDR_REG, 32'h3f, 32'h2a, "WADDR");
    expect_read(SHIFT_REG, 32'hffff_ffff, 32'h9abc_def1, "SHIFT");
    expect_read(ISHIFT_REG, 32'hf, 32'hb, "ISHIFT");
    for (int n = 0; n < lanes; n++)
      expect_read(WDATA_REG + 12'(4 * n), 32'hffff_ffff, word[32 * n +: 32], "WDATA");

    // unmapped addresses read zero and ignore writes
    unmapped = '{12'h018, 12'h01c, 12'h05c, 12'h060, 12'h0fc, 12'h100, 12'h40c, 12'h80c, 12'hffc};
    for (int n = 0; n < 9; n++) begin
      write_okay(unmapped[n], 32'hffff_ffff);
      expect_read(unmapped[n], 32'hffff_ffff, 32'h0, "unmapped address");
    end
    expect_read(WADDR_REG, 32'h3f, 32'h2a, "WADDR after unmapped writes");
    expect_read(SHIFT_REG, 32'hffff_ffff, 32'h9abc_def1, "SHIFT after unmapped writes");
    expect_read(WDATA_REG + 12'h01c, 32'hffff_ffff, word[255:224], "WDATA7 after unmapped writes");

    // transfers other than words
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      request = transfer(1, WADDR_REG, 32'h15);
      request.size = 3'(size);
      id[0] = ahb_push(request);
      request = transfer(0, ID_REG, '0);
      request.size = 3'(size);
      id[1] = ahb_push(request);
      request = transfer(1, COMMAND_REG, SNAPSHOT);
      request.size = 3'(size);
      id[2] = ahb_push(request);
      ahb_wait(id[2]);
      for (int n = 0; n < 3; n++)
        if (!ahb_error_of(id[n]))
          fail($sformatf("transfer %0d of size %0d got OKAY, not an error response", n, size));
    end
    expect_read(WADDR_REG, 32'h3f, 32'h2a, "WADDR after transfers of other sizes");
    expect_read(STATUS_REG, 32'h1f, 32'h0, "STATUS after a snapshot of the wrong size");

    // idle transfers and transfers to another slave
    request = transfer(1, WADDR_REG, 32'h01);
    request.trans = 2'b00;
    id[0] = ahb_push(request);
    request = transfer(1, WADDR_REG, 32'h02);
    request.kind = AHB_OTHER;
    request.waits = 4'd3;
    id[1] = ahb_push(request);
    id[2] = ahb_push(transfer(0, WADDR_REG, '0));
    ahb_wait(id[2]);
    if (ahb_error_of(id[0]) || ahb_error_of(id[2]))
      fail("an idle transfer or a read behind another slave's wait states got an error response");
    data = ahb_data_of(id[2]);
    if (data[5:0] != 6'h2a)
      fail($sformatf("WADDR reads %h after an idle transfer and another slave's write", data));
    request = transfer(1, WADDR_REG, 32'h02);
    request.kind = AHB_OTHER;
    request.waits = 4'd2;
    id[0] = ahb_push(request);
    id[1] = ahb_push(transfer(1, WADDR_REG, 32'h33));
    id[2] = ahb_push(transfer(0, WADDR_REG, '0));
    ahb_wait(id[2]);
    data = ahb_data_of(id[2]);
    if (ahb_error_of(id[1]) || data[5:0] != 6'h33)
      fail($sformatf("a write held behind another slave's wait states did not land (WADDR %h)", data));

    // snapshot after reset
    id[0] = ahb_push(transfer(1, COMMAND_REG, SNAPSHOT));
    id[1] = ahb_push(transfer(0, STATUS_REG, '0));
    ahb_wait(id[1]);
    data = ahb_data_of(id[1]);
    if (ahb_error_of(id[0]) || data[SNAP_BUSY] != 1'b1 || data[BUSY] != 1'b1)
      fail($sformatf("STATUS reads %h just after a snapshot request", data));
    wait_not_busy();
    snapshot(value);
    for (int n = 0; n < 6; n++)
      if (value[n] != 0)
        fail($sformatf("snapshot register %0d reads %0d after reset", n, value[n]));
    if (value[6][3:0] != 4'b0001)
      fail($sformatf("FLAGS reads %h after reset", value[6]));

    // a swap waits while no input arrives, so BUSY holds
    load_set(0);
    stage_shifts(SHIFTS_A);
    write_okay(COMMAND_REG, SWAP);
    expect_read(STATUS_REG, 32'hf, 32'h5, "STATUS with a swap pending");
    write_refused(COMMAND_REG, COMMIT, "during a pending swap");
    write_refused(COMMAND_REG, SWAP, "during a pending swap");
    write_refused(COMMAND_REG, SNAPSHOT, "during a pending swap");
    write_refused(COMMAND_REG, COMMIT | SNAPSHOT, "during a pending swap");
    write_refused(WADDR_REG, 32'h01, "during a pending swap");
    write_refused(SHIFT_REG, 32'h0, "during a pending swap");
    write_refused(ISHIFT_REG, 32'h0, "during a pending swap");
    write_refused(WDATA_REG + 12'h014, 32'h0, "during a pending swap");
    write_refused(COMMAND_REG, CLEAR, "during a pending swap");
    expect_read(WADDR_REG, 32'h3f, 32'd63, "WADDR after refused writes");
    expect_read(SHIFT_REG, 32'hffff_ffff, SHIFTS_A[31:0], "SHIFT after refused writes");
    expect_read(STATUS_REG, 32'hf, 32'h5, "STATUS with a swap still pending");
    stop_time = 3;
    sender_word = 0;
    send_mode = SEND_WHOLE;
    wait_not_busy();
    wait_time(3);
    snapshot(value);
    if (value[5] != 3 || value[6][1:0] != 2'b10)
      fail($sformatf("SAMPLES %0d and FLAGS %h after the first swap", value[5], value[6]));

    // a commit in flight
    word = make_weight_word(0);
    write_okay(WADDR_REG, 32'd5);
    for (int n = 0; n < lanes; n++)
      write_okay(WDATA_REG + 12'(4 * n), word[32 * n +: 32]);
    id[0] = ahb_push(transfer(1, COMMAND_REG, COMMIT));
    id[1] = ahb_push(transfer(0, STATUS_REG, '0));
    id[2] = ahb_push(transfer(1, WDATA_REG, ~word[31:0]));
    id[3] = ahb_push(transfer(1, COMMAND_REG, COMMIT));
    ahb_wait(id[3]);
    data = ahb_data_of(id[1]);
    if (ahb_error_of(id[0]) || data[2:0] != 3'b011)
      fail($sformatf("STATUS reads %h just after a commit", data));
    if (!ahb_error_of(id[2]))
      fail("a WDATA write during a commit got OKAY");
    if (!ahb_error_of(id[3]))
      fail("a second commit during a commit got OKAY");
    wait_not_busy();
    expect_read(WDATA_REG, 32'hffff_ffff, word[31:0], "WDATA0 after a refused write");

    // access while the compute domain is in reset
    rst_n = 1'b0;
    do
      read_okay(STATUS_REG, data);
    while (!data[CRESET]);
    write_refused(COMMAND_REG, COMMIT, "in compute reset");
    write_refused(COMMAND_REG, SWAP, "in compute reset");
    write_refused(COMMAND_REG, SNAPSHOT, "in compute reset");
    write_okay(WADDR_REG, 32'd44);
    expect_read(WADDR_REG, 32'h3f, 32'd44, "WADDR in compute reset");
    expect_read(STALLS_REG + 12'h014, 32'hffff_ffff, 32'd3, "SAMPLES held in compute reset");
    expect_read(STATUS_REG, 32'h7f, 32'h30, "STATUS in compute reset");
    #3.3;
    rst_n = 1'b1;
    wait_compute_ready();
    snapshot(value);
    if (value[5] != 0 || value[6][1:0] != 2'b01)
      fail($sformatf("SAMPLES %0d and FLAGS %h after a compute reset", value[5], value[6]));
    check_counters();
  endtask

  task automatic run_golden();
    logic [35:0] shifts;
    int          mismatches;
    logic [63:0] expected;

    $readmemh("tests/cases/swap_input.hex", golden_input);
    $readmemh("tests/cases/swap_weights.hex", golden_weights);
    $readmemh("tests/cases/swap_swaps.hex", golden_swaps);
    $readmemh("tests/cases/swap_powers.hex", golden_powers);
    $readmemh("tests/cases/swap_expected.hex", golden_expected);
    golden_active = 1;
    ready_mode = READY_RANDOM;

    // set 0 before the first input word
    start_up(0);
    for (int a = 0; a < addresses; a++)
      commit_word(a, golden_weights[a]);
    shifts = golden_swaps[0][35:0];
    stage_shifts(shifts);
    write_okay(COMMAND_REG, SWAP);
    golden_index = 0;
    send_mode = SEND_GOLDEN;
    wait_not_busy();

    // later sets swap during the sample before their first sample
    for (int n = 1; n < GOLDEN_SETS; n++) begin
      for (int a = 0; a < addresses; a++)
        commit_word(a, golden_weights[64 * n + a]);
      wait_time(int'(golden_swaps[n][63:48]) - 1);
      shifts = golden_swaps[n][35:0];
      request_swap(shifts, 1);
      if (model_time != int'(golden_swaps[n][63:48]))
        fail($sformatf("stimulus: set %0d became active at sample %0d", n, model_time));
    end
    wait (send_mode == SEND_IDLE);
    if (model_time != GOLDEN_SAMPLES)
      fail($sformatf("the golden input made %0d samples, not %0d", model_time, GOLDEN_SAMPLES));
    wait_output(20000);
    check_counters();

    // bench model against the reference model
    mismatches = 0;
    for (int t = 0; t < golden_samples; t++)
      for (int c = 0; c < channels; c++)
        for (int s = 0; s < streams; s++)
          if (history[t][s][c] != golden_powers[32 * t + c][8 * s +: 8]) begin
            if (mismatches < 4)
              fail($sformatf("bench power of sample %0d channel %0d stream %0d is %0d, the golden case has %0d",
                             t, c, s, history[t][s][c], golden_powers[32 * t + c][8 * s +: 8]));
            mismatches++;
          end
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < streams; s++)
        for (int d = 0; d < trials; d++)
          for (int w = 0; w < indices; w++) begin
            expected = expected_word(k, s, d, w);
            if (expected != golden_expected[BLOCK_WORDS * k + STREAM_WORDS * s + 16 * d + w]) begin
              if (mismatches < 8)
                fail($sformatf("bench word of block %0d stream %0d trial %0d word %0d differs from the golden case", k, s, d, w));
              mismatches++;
            end
          end
    note($sformatf("golden case: %0d samples, %0d words compared, %0d differences between bench and reference model",
                   model_time, words_checked, mismatches));
  endtask

  // reactive receiver at full input rate
  task automatic run_sparse_ready();
    logic [31:0] value [7];
    int          figure;

    ready_mode = READY_SPARSE;
    window_start_time = 64;
    window_end_time = 192;
    stop_time = 192;
    bring_up(0, SHIFTS_A);

    // blocks 0 and 1 run beside the fill
    for (int block = 0; block < 2; block++) begin
      wait (out_count >= BLOCK_WORDS * (block + 1));
      snapshot(value);
      note($sformatf("block %0d: BUSY %0d", block, value[4]));
    end
    wait_time(192);
    wait_output(40000);
    check_counters();
    if (window_end_cycle <= window_start_cycle) begin
      fail("the figure window never closed");
      window_end_cycle = window_start_cycle + 1;
    end
    figure = window_words * 8192 / int'(window_end_cycle - window_start_cycle);
    note($sformatf("sparse ready: out_words_per_8192 %0d over %0d cycles, tree_conflict_stalls %0d, overruns %0d, BUSY %0d, ready low on %0d of %0d cycles",
                   figure, window_end_cycle - window_start_cycle, stall_count, overrun_count, busy_count,
                   ready_low_cycles, ready_cycles));
    if (figure < 1280)
      fail($sformatf("the reactive receiver got %0d words per 8192 cycles, not 1280", figure));
    if (stall_count != 0)
      fail($sformatf("the reactive receiver run counted %0d tree stalls", stall_count));
  endtask

  // watchdog, in clk cycles
  longint watchdog_limit = 0;

  initial begin
    wait (watchdog_limit > 0);
    wait (cycle > watchdog_limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
    finish_run();
  end

  initial begin : main
    int seed;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note($sformatf("test %s", test_name));

    case (test_name)
      "workload":      begin watchdog_limit = 130000; run_workload(); end
      "gaps":          begin watchdog_limit = 90000;  run_gaps(); end
      "framing":       begin watchdog_limit = 90000;  run_framing(); end
      "swap":          begin watchdog_limit = 70000;  run_swap(); end
      "compute_reset": begin watchdog_limit = 140000; run_compute_reset(); end
      "hclk_reset":    begin watchdog_limit = 70000;  run_hclk_reset(); end
      "overrun":       begin watchdog_limit = 260000; run_overrun(); end
      "saturate":      begin watchdog_limit = 70000;  run_saturate(); end
      "short_reset":   begin watchdog_limit = 70000;  run_short_reset(); end
      "ahb":           begin watchdog_limit = 40000;  run_ahb(); end
      "golden":        begin watchdog_limit = 110000; run_golden(); end
      "sparse_ready":  begin watchdog_limit = 110000; run_sparse_ready(); end
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("test %s ends at cycle %0d", test_name, cycle));
    finish_run();
  end

endmodule
