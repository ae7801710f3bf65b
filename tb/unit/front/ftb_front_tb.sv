module ftb_front_tb;

  logic         clk = 1'b0;
  logic         reset;
  logic         test_enable = 1'b0;
  logic [31:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic         hreset_in_clk;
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

  // expectations, keyed by the cycle in which they must be seen
  typedef struct packed {
    logic [39:0] data;
    logic [4:0]  channel;
    logic [7:0]  ring;
    logic        known;
  } power_t;

  power_t          power_expect [int];
  logic [12:0]     fill_expect [int];
  logic [8:0]      end_expect [int];
  bit              swap_done_expect [int];
  bit              commit_done_expect [int];
  bit              lost_expect [int];

  // model state
  logic [255:0] bank [2][64];
  logic [35:0]  shifts [2];
  bit           shifts_known [2];
  bit           bank_known [2][64];
  int           position;
  bit           discard;
  int           ring;
  longint       samples;
  longint       framing;
  longint       framing_total;
  bit           set;
  bit           set_ok;
  bit           pending;
  bit           armed;
  bit           late;
  bit           ready;
  bit           word_valid;
  logic [31:0]  word_data;
  bit           word_last;
  longint       sum_i [4];
  longint       sum_q [4];
  longint       sum_incoherent;
  bit           channel_known;

  // stimulus requests, consumed at the next falling edge
  bit           request_reset;
  bit           request_commit;
  logic [5:0]   request_address;
  logic [255:0] request_data;
  bit           request_swap;
  logic [35:0]  request_shifts;
  bit           request_hreset;
  int           gap_percent;
  int           pause_permille;
  int           pause;
  int           error_percent;

  // sender
  int           frame_length;
  bit           frame_tlast;
  int           frame_word;

  // statistics
  int cycle;
  int errors;
  int powers_checked;
  int valid_samples;
  int invalid_samples;
  int swaps_taken;
  int swaps_lost;
  int swaps_late;
  int swaps_deferred;
  int ties_positive;
  int ties_negative;
  int saturated_beam;
  int saturated_power;
  int saturated_incoherent;

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic void note_tie(longint value, int shift);
    longint remainder;
    if (shift == 0)
      return;
    remainder = value & ((longint'(1) << shift) - 1);
    if (remainder == (longint'(1) << (shift - 1))) begin
      if (value < 0)
        ties_negative++;
      else
        ties_positive++;
    end
  endfunction

  function automatic logic [39:0] expected_powers(logic [35:0] shift_set);
    logic [39:0] result;
    for (int b = 0; b < 4; b++) begin
      int     shift;
      int     power_shift;
      longint beam_i;
      longint beam_q;
      longint power;
      shift       = int'(shift_set[4*b +: 4]);
      power_shift = int'(shift_set[16 + 4*b +: 4]);
      note_tie(sum_i[b], shift);
      note_tie(sum_q[b], shift);
      beam_i = round_shift(sum_i[b], shift);
      beam_q = round_shift(sum_q[b], shift);
      if (beam_i > 127 || beam_i < -128 || beam_q > 127 || beam_q < -128)
        saturated_beam++;
      beam_i = clamp(beam_i, -128, 127);
      beam_q = clamp(beam_q, -128, 127);
      power  = beam_i * beam_i + beam_q * beam_q;
      note_tie(power, power_shift);
      power  = round_shift(power, power_shift);
      if (power > 255)
        saturated_power++;
      result[8*b +: 8] = 8'(clamp(power, 0, 255));
    end
    begin
      longint incoherent;
      note_tie(sum_incoherent, int'(shift_set[35:32]));
      incoherent = round_shift(sum_incoherent, int'(shift_set[35:32]));
      if (incoherent > 255)
        saturated_incoherent++;
      result[39:32] = 8'(clamp(incoherent, 0, 255));
    end
    return result;
  endfunction

  function automatic void add_word(logic [31:0] data, logic [255:0] weights, bit first);
    if (first) begin
      for (int b = 0; b < 4; b++) begin
        sum_i[b] = 0;
        sum_q[b] = 0;
      end
      sum_incoherent = 0;
    end
    for (int s = 0; s < 4; s++) begin
      longint xr;
      longint xi;
      xr = longint'($signed(data[8*s +: 4]));
      xi = longint'($signed(data[8*s+4 +: 4]));
      sum_incoherent += xr * xr + xi * xi;
      for (int b = 0; b < 4; b++) begin
        longint wr;
        longint wi;
        wr = longint'($signed(weights[16*(4*b+s) +: 8]));
        wi = longint'($signed(weights[16*(4*b+s)+8 +: 8]));
        sum_i[b] += wr * xr - wi * xi;
        sum_q[b] += wr * xi + wi * xr;
      end
    end
  endfunction

  function automatic void model_reset();
    position   = 0;
    discard    = 1;
    ring       = 0;
    samples    = 0;
    framing    = 0;
    set        = 1;
    set_ok     = 0;
    pending    = 0;
    armed      = 0;
    late       = 0;
    word_valid = 0;
  endfunction

  function automatic void drop_future(int from);
    int keys [$];
    foreach (power_expect[k]) if (k >= from) keys.push_back(k);
    foreach (keys[i]) power_expect.delete(keys[i]);
    keys.delete();
    foreach (fill_expect[k]) if (k >= from) keys.push_back(k);
    foreach (keys[i]) fill_expect.delete(keys[i]);
    keys.delete();
    foreach (end_expect[k]) if (k >= from) keys.push_back(k);
    foreach (keys[i]) end_expect.delete(keys[i]);
    keys.delete();
    foreach (swap_done_expect[k]) if (k >= from) keys.push_back(k);
    foreach (keys[i]) swap_done_expect.delete(keys[i]);
    keys.delete();
    foreach (commit_done_expect[k]) if (k >= from) keys.push_back(k);
    foreach (keys[i]) commit_done_expect.delete(keys[i]);
    keys.delete();
    foreach (lost_expect[k]) if (k >= from) keys.push_back(k);
    foreach (keys[i]) lost_expect.delete(keys[i]);
  endfunction

  // one cycle of the model, from the word in the input register and this
  // cycle's requests
  function automatic void model_step(int now, bit in_reset, bit offered, logic [31:0] offered_data,
                                     bit offered_last);
    bit accepted;
    bit kept;
    bit at_last;
    bit ending;
    bit error;
    int next_position;
    bit next_discard;
    bit take;
    bit late_take;
    bit outstanding;
    bit next_read;
    bit next_boundary;
    bit arm;
    bit late_arm;
    bit drop;
    int quad;

    if (in_reset) begin
      drop_future(now + 1);
      model_reset();
      ready = 0;
      return;
    end

    accepted = word_valid;
    kept     = accepted && !discard;
    at_last  = position == 255;
    ending   = accepted && (word_last || (!discard && at_last));
    error    = kept && (word_last != at_last);
    quad     = position % 8;

    next_position = position;
    next_discard  = discard;
    if (accepted) begin
      next_position = (ending || discard) ? 0 : position + 1;
      next_discard  = discard ? !word_last : error;
    end

    if (kept) begin
      int address;
      address = 8 * (position / 32) + quad;
      if (quad == 0)
        channel_known = 1;
      channel_known &= bank_known[set][address];
      add_word(word_data, bank[set][address], quad == 0);
      if (quad == 7) begin
        power_t expect_power;
        expect_power.known   = channel_known && shifts_known[set];
        expect_power.data    = expect_power.known ? expected_powers(shifts[set]) : '0;
        expect_power.channel = 5'(position / 8);
        expect_power.ring    = 8'(ring);
        power_expect[now + 8] = expect_power;
      end
    end

    if (error) begin
      framing++;
      framing_total++;
    end

    late_take     = late && !accepted;
    take          = (ending && armed) || late_take;
    outstanding   = pending || swap_valid;
    next_read     = next_discard || next_position == 255;
    next_boundary = !next_discard && next_position == 0;
    arm           = outstanding && next_read && !commit_valid;
    late_arm      = outstanding && next_boundary && !commit_valid && !late;
    drop          = pending && hreset_in_clk && !arm && !late_arm;

    if (ending) begin
      bit whole;
      whole = kept && word_last && at_last && set_ok;
      end_expect[now + 1] = {whole, 8'(ring)};
      if (whole)
        valid_samples++;
      else
        invalid_samples++;
      samples++;
      ring = (ring + 1) % 160;
    end

    if (commit_valid) begin
      bank[!set][commit_address] = commit_data;
      bank_known[!set][commit_address] = 1;
      commit_done_expect[now + 1] = 1;
    end

    if (swap_valid) begin
      shifts[!set] = swap_shifts;
      shifts_known[!set] = 1;
    end

    if (take) begin
      set = !set;
      set_ok = 1;
      swap_done_expect[now + 1] = 1;
      swaps_taken++;
    end
    if (drop) begin
      lost_expect[now + 1] = 1;
      swaps_lost++;
    end
    if (late_take)
      swaps_late++;
    if (late && accepted)
      swaps_deferred++;
    pending = (outstanding && !arm && !late_arm && !drop) || (late && accepted);
    armed   = !(ending && armed) && (armed || arm);
    late    = late_arm;

    position   = next_position;
    discard    = next_discard;
    word_valid = offered && ready;
    word_data  = offered_data;
    word_last  = offered_last;
    ready      = 1;

    if (word_valid && !discard && position % 8 == 0)
      fill_expect[now + 1] = {5'(position / 8), 8'(ring)};
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s", cycle, what);
  endfunction

  function automatic void check_outputs(int now);
    if (s_axis_tready !== ready)
      fail($sformatf("s_axis_tready %b, expected %b", s_axis_tready, ready));
    if (power_expect.exists(now)) begin
      power_t expect_power;
      expect_power = power_expect[now];
      if (power_valid !== 1'b1)
        fail("power_valid missing");
      else if (power_channel !== expect_power.channel || power_ring !== expect_power.ring)
        fail($sformatf("power channel %0d ring %0d, expected %0d %0d", power_channel, power_ring,
                       expect_power.channel, expect_power.ring));
      else if (expect_power.known && power_data !== expect_power.data)
        fail($sformatf("channel %0d powers %h, expected %h", power_channel, power_data, expect_power.data));
      else if (expect_power.known)
        powers_checked++;
      power_expect.delete(now);
    end else if (power_valid !== 1'b0) begin
      fail("unexpected power_valid");
    end
    if (fill_expect.exists(now)) begin
      if (fill_notice !== 1'b1 || {fill_notice_channel, fill_notice_ring} !== fill_expect[now])
        fail($sformatf("fill_notice %b %0d %0d, expected %h", fill_notice, fill_notice_channel,
                       fill_notice_ring, fill_expect[now]));
      fill_expect.delete(now);
    end else if (fill_notice !== 1'b0) begin
      fail("unexpected fill_notice");
    end
    if (end_expect.exists(now)) begin
      if (sample_end !== 1'b1 || {sample_end_valid, sample_end_ring} !== end_expect[now])
        fail($sformatf("sample_end %b valid %b ring %0d, expected %h", sample_end, sample_end_valid,
                       sample_end_ring, end_expect[now]));
      end_expect.delete(now);
    end else if (sample_end !== 1'b0) begin
      fail("unexpected sample_end");
    end
    if (swap_done !== swap_done_expect.exists(now))
      fail($sformatf("swap_done %b", swap_done));
    swap_done_expect.delete(now);
    if (commit_done !== commit_done_expect.exists(now))
      fail($sformatf("commit_done %b", commit_done));
    commit_done_expect.delete(now);
    if (request_lost !== lost_expect.exists(now))
      fail($sformatf("request_lost %b", request_lost));
    lost_expect.delete(now);
    if (active_set !== set || set_valid !== set_ok)
      fail($sformatf("active_set %b set_valid %b, expected %b %b", active_set, set_valid, set, set_ok));
    if (count_samples !== 32'(samples) || count_framing !== 32'(framing))
      fail($sformatf("count_samples %0d count_framing %0d, expected %0d %0d", count_samples,
                     count_framing, samples, framing));
  endfunction

  // sender frames: 256 words ending in s_axis_tlast, or a broken frame
  function automatic void next_frame();
    int pick;
    frame_word   = 0;
    frame_length = 256;
    frame_tlast  = 1;
    pick = int'($urandom_range(99));
    if (pick < error_percent) begin
      case ($urandom_range(4))
        0: frame_length = int'($urandom_range(1, 255));
        1: frame_tlast = 0;
        2: frame_length = 1;
        3: frame_length = int'($urandom_range(257, 600));
        default: begin
          frame_length = int'($urandom_range(257, 600));
          frame_tlast  = 0;
        end
      endcase
    end
  endfunction

  always @(negedge clk) begin
    bit         offered;
    logic [31:0] data;
    bit         last;

    check_outputs(cycle);

    // stream, with short gaps and occasional long pauses
    if (pause == 0 && int'($urandom_range(999)) < pause_permille)
      pause = int'($urandom_range(20, 400));
    offered = pause == 0 && int'($urandom_range(99)) >= gap_percent;
    if (pause > 0)
      pause--;
    data    = $urandom;
    last    = frame_tlast && frame_word == frame_length - 1;
    s_axis_tvalid <= offered;
    s_axis_tdata  <= data;
    s_axis_tlast  <= last;
    if (offered && s_axis_tready) begin
      frame_word++;
      if (frame_word == frame_length)
        next_frame();
    end

    // fabric side
    reset          <= request_reset;
    commit_valid   <= request_commit;
    commit_address <= request_address;
    commit_data    <= request_data;
    swap_valid     <= request_swap;
    swap_shifts    <= request_shifts;
    hreset_in_clk  <= request_hreset;
    request_commit = 0;
    request_swap   = 0;

    // the model reads the request signals as driven for this cycle
    #1;
    model_step(cycle, reset, offered && s_axis_tready, data, last);
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle % 20000 == 0)
      $display("cycle %0d: powers checked %0d, errors %0d", cycle, powers_checked, errors);
    if (cycle > 2000000) begin
      $display("FAIL: time limit");
      $finish;
    end
  end

  // stimulus helpers
  task automatic commit_word(int address, bit random_data);
    @(posedge clk);
    request_commit  = 1;
    request_address = 6'(address);
    request_data    = random_data ? {8{$urandom}} : '0;
    @(posedge clk);
    while (!commit_done) @(posedge clk);
  endtask

  task automatic load_shadow();
    for (int address = 0; address < 64; address++)
      commit_word(address, 1);
  endtask

  function automatic logic [35:0] random_shifts();
    logic [35:0] value;
    for (int b = 0; b < 4; b++) begin
      value[4*b +: 4]      = 4'($urandom_range(2, 9));
      value[16 + 4*b +: 4] = 4'($urandom_range(3, 9));
    end
    value[35:32] = 4'($urandom_range(1, 6));
    if ($urandom_range(9) == 0) begin
      value[4*$urandom_range(3) +: 4] = 4'($urandom_range(1) ? 0 : 15);
      value[16 + 4*$urandom_range(3) +: 4] = 4'($urandom_range(1) ? 0 : 15);
      value[35:32] = 4'($urandom_range(1) ? 0 : 15);
    end
    return value;
  endfunction

  task automatic swap_and_wait();
    @(posedge clk);
    request_swap   = 1;
    request_shifts = random_shifts();
    @(posedge clk);
    while (!swap_done && !request_lost) @(posedge clk);
  endtask

  // issue a swap in a pause between two samples
  task automatic swap_in_pause(int pause_length, int offset);
    while (frame_word != 0) @(posedge clk);
    pause = pause_length;
    repeat (offset) @(posedge clk);
    swap_and_wait();
  endtask

  // issue a swap a chosen number of words before the end of a sample
  task automatic swap_near_boundary(int words_before);
    while (frame_word != 256 - words_before) @(posedge clk);
    swap_and_wait();
  endtask

  task automatic compute_reset(int length);
    @(posedge clk);
    request_reset = 1;
    repeat (length) @(posedge clk);
    request_reset = 0;
  endtask

  initial begin
    errors = 0;
    cycle  = 0;
    swaps_late = 0;
    swaps_deferred = 0;
    gap_percent    = 0;
    pause_permille = 0;
    pause          = 0;
    framing_total  = 0;
    error_percent  = 0;
    request_reset  = 1;
    request_commit = 0;
    request_swap   = 0;
    request_hreset = 0;
    request_address = '0;
    request_data    = '0;
    request_shifts  = '0;
    model_reset();
    ready = 0;
    for (int b = 0; b < 2; b++) begin
      shifts_known[b] = 0;
      for (int a = 0; a < 64; a++)
        bank_known[b][a] = 0;
    end
    next_frame();
    frame_word = int'($urandom_range(255));
    reset          = 1;
    s_axis_tvalid  = 0;
    commit_valid   = 0;
    swap_valid     = 0;
    hreset_in_clk  = 0;
    repeat (40) @(posedge clk);
    request_reset = 0;

    // first set
    load_shadow();
    swap_and_wait();
    load_shadow();
    swap_and_wait();
    repeat (1200) @(posedge clk);

    // swaps at every distance from the boundary, with and without gaps
    for (int distance = 1; distance <= 8; distance++) begin
      swap_near_boundary(distance);
      repeat (int'($urandom_range(300))) @(posedge clk);
    end
    for (int pause_length = 0; pause_length < 5; pause_length++)
      for (int offset = 0; offset < 5; offset++) begin
        swap_in_pause(pause_length, offset);
        repeat (int'($urandom_range(300))) @(posedge clk);
      end
    swap_in_pause(400, 30);
    pause_permille = 4;
    for (int distance = 1; distance <= 8; distance++) begin
      swap_near_boundary(distance);
      repeat (int'($urandom_range(300))) @(posedge clk);
    end
    pause_permille = 0;
    gap_percent = 20;
    for (int round = 0; round < 12; round++) begin
      repeat (int'($urandom_range(600))) @(posedge clk);
      if (round % 3 == 0)
        load_shadow();
      swap_and_wait();
    end
    gap_percent    = 20;
    pause_permille = 3;
    for (int round = 0; round < 12; round++) begin
      repeat (int'($urandom_range(900))) @(posedge clk);
      swap_and_wait();
    end
    pause_permille = 0;
    gap_percent = 60;
    for (int round = 0; round < 6; round++) begin
      repeat (int'($urandom_range(900))) @(posedge clk);
      swap_and_wait();
    end

    // framing errors and discards
    $display("cycle %0d: %s", cycle, "framing errors and discards");
    gap_percent   = 10;
    error_percent = 30;
    for (int round = 0; round < 60; round++) begin
      repeat (int'($urandom_range(800))) @(posedge clk);
      swap_and_wait();
    end
    error_percent = 0;
    gap_percent   = 0;
    repeat (600) @(posedge clk);

    // commit and swap in one cycle
    $display("cycle %0d: %s", cycle, "commit and swap in one cycle");
    for (int round = 0; round < 4; round++) begin
      for (int address = 0; address < 63; address++)
        commit_word(address, 1);
      @(posedge clk);
      request_commit  = 1;
      request_address = 6'd63;
      request_data    = {8{$urandom}};
      request_swap    = 1;
      request_shifts  = random_shifts();
      @(posedge clk);
      while (!swap_done && !request_lost) @(posedge clk);
      repeat (int'($urandom_range(400))) @(posedge clk);
    end

    // fabric reset against a pending swap
    $display("cycle %0d: %s", cycle, "fabric reset against a pending swap");
    gap_percent = 5;
    for (int round = 0; round < 24; round++) begin
      repeat (int'($urandom_range(300))) @(posedge clk);
      @(posedge clk);
      request_swap   = 1;
      request_shifts = random_shifts();
      repeat (int'($urandom_range(1, 40))) @(posedge clk);
      request_hreset = 1;
      repeat (int'($urandom_range(1, 6))) @(posedge clk);
      request_hreset = 0;
      while (pending || armed || late) @(posedge clk);
    end

    // fabric reset in the cycles around the arming of a swap
    gap_percent = 0;
    for (int round = 0; round < 24; round++) begin
      while (frame_word != 246) @(posedge clk);
      request_swap   = 1;
      request_shifts = random_shifts();
      repeat (round % 12) @(posedge clk);
      request_hreset = 1;
      repeat (2) @(posedge clk);
      request_hreset = 0;
      while (pending || armed || late) @(posedge clk);
    end

    // compute reset in mid traffic, then a first swap
    for (int round = 0; round < 4; round++) begin
      repeat (int'($urandom_range(200, 900))) @(posedge clk);
      compute_reset(int'($urandom_range(32, 60)));
      repeat (int'($urandom_range(0, 300))) @(posedge clk);
      swap_and_wait();
      repeat (800) @(posedge clk);
    end

    repeat (50) @(posedge clk);
    $display("powers checked %0d, samples valid %0d invalid %0d, framing errors %0d",
             powers_checked, valid_samples, invalid_samples, framing_total);
    $display("swaps taken %0d (between samples %0d, deferred %0d) lost %0d, ties +%0d -%0d",
             swaps_taken, swaps_late, swaps_deferred, swaps_lost, ties_positive, ties_negative);
    $display("saturated beam %0d power %0d incoherent %0d", saturated_beam, saturated_power,
             saturated_incoherent);
    if (errors == 0 && powers_checked > 1000 && swaps_lost > 0 && swaps_late > 0 && swaps_deferred > 0 &&
        valid_samples > 50)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
