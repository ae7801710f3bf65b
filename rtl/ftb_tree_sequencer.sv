module ftb_tree_sequencer #(
  parameter int A_WORDS = 2,
  parameter int B_WORDS = 2
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 sample_end,
  input  logic [7:0]           sample_end_ring,
  input  logic [7:0]           fill_claim,
  input  logic [4:0]           fifo_count,

  output logic [7:0]           tree_enable,
  output logic [7:0]           tree_write,
  output logic [7:0][7:0]      tree_address,
  output logic [7:0][1:0]      tree_slot,

  output logic                 fetch_valid,
  output logic [1:0]           fetch_role,
  output logic [1:0]           fetch_slot,
  output logic [2:0]           fetch_bank,
  output logic                 fetch_narrow,
  output logic [3:0]           fetch_ring_word,

  output logic                 read_valid,
  output logic                 read_side,
  output logic [4*A_WORDS-1:0] a_select,
  output logic [4*B_WORDS-1:0] high_select,
  output logic [4*B_WORDS-1:0] low_select,
  output logic                 low_carry,
  output logic [2:0]           a_lane_select,
  output logic [5:0]           even_select,
  output logic [5:0]           odd_select,

  output logic                 land_valid,
  output logic                 land_output,
  output logic                 land_high,
  output logic                 land_side,
  output logic [2:0]           land_stream,
  output logic [4:0]           land_trial,
  output logic [3:0]           land_word,
  output logic                 land_spill,
  output logic [1:0]           land_register,

  output logic                 drain_load,
  output logic                 drain_push,

  output logic                 overrun_flag,
  output logic [31:0]          count_overruns,
  output logic [31:0]          count_busy
);

  function automatic logic [2:0] bank_function(input logic [4:0] row);
    bank_function = {row[2] ^ row[3] ^ row[4], row[1] ^ row[4], row[0] ^ row[3]};
  endfunction

  // row A of a pair: zeros at the pair bit and the couple bit, side in the couple bit
  function automatic logic [4:0] row_a_of(input logic [2:0] stage, input logic [2:0] couple, input logic side);
    case (stage)
      3'd1:    row_a_of = {couple[2], couple[1], side, couple[0], 1'b0};
      3'd2:    row_a_of = {couple[2], couple[1], side, 1'b0, couple[0]};
      3'd3:    row_a_of = {couple[2], couple[1], 1'b0, couple[0], side};
      3'd4:    row_a_of = {couple[2], 1'b0, couple[1], couple[0], side};
      default: row_a_of = {1'b0, couple[2], couple[1], couple[0], side};
    endcase
  endfunction

  function automatic logic [4:0] pair_bit(input logic [2:0] stage);
    pair_bit = 5'd1 << (stage - 3'd1);
  endfunction

  // trial held by row A before the stage, the bit reverse of its low bits
  function automatic logic [3:0] trial_of(input logic [2:0] stage, input logic [3:0] row);
    case (stage)
      3'd1:    trial_of = 4'd0;
      3'd2:    trial_of = {3'b000, row[0]};
      3'd3:    trial_of = {2'b00, row[0], row[1]};
      3'd4:    trial_of = {1'b0, row[0], row[1], row[2]};
      default: trial_of = {row[0], row[1], row[2], row[3]};
    endcase
  endfunction

  function automatic logic [4:0] first_entry(input logic [2:0] stage);
    case (stage)
      3'd3:    first_entry = 5'd2;
      3'd4:    first_entry = 5'd4;
      3'd5:    first_entry = 5'd8;
      default: first_entry = 5'd0;
    endcase
  endfunction

  function automatic logic [3:0] a_first(input logic [2:0] stage);
    case (stage)
      3'd3:    a_first = 4'd1;
      3'd4:    a_first = 4'd2;
      3'd5:    a_first = 4'd4;
      default: a_first = 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] a_count(input logic [2:0] stage);
    case (stage)
      3'd1:    a_count = 4'd6;
      3'd2:    a_count = 4'd12;
      3'd3:    a_count = 4'd11;
      3'd4:    a_count = 4'd10;
      default: a_count = 4'd8;
    endcase
  endfunction

  function automatic logic [3:0] b_first(input logic [2:0] stage, input logic wide_shift);
    case (stage)
      3'd4:    b_first = 4'd1;
      3'd5:    b_first = wide_shift ? 4'd2 : 4'd3;
      default: b_first = 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] b_count(input logic [2:0] stage);
    case (stage)
      3'd1:    b_count = 4'd6;
      3'd4:    b_count = 4'd11;
      3'd5:    b_count = 4'd9;
      default: b_count = 4'd12;
    endcase
  endfunction

  // word of the A ring and entry of the upper B operand, relative to the
  // first word the pair fetches
  function automatic logic [3:0] a_need_of(input logic [2:0] stage, input logic [3:0] pair_entry);
    a_need_of = stage == 3'd1 ? {1'b0, pair_entry[3:1]} : pair_entry - a_first(stage);
  endfunction

  // whole-word part of the pair's B delay: bits 3:2 of its trial
  function automatic logic [4:0] b_high_of(input logic [2:0] stage, input logic couple_low, input logic side,
                                           input logic [4:0] entry);
    logic [1:0] shift;
    case (stage)
      3'd4:    shift = {1'b0, side};
      3'd5:    shift = {side, couple_low};
      default: shift = 2'd0;
    endcase
    b_high_of = stage == 3'd1 ? {1'b0, entry[4:1]} : entry - {3'b000, shift} - {b_first(stage, shift[1]), 1'b0};
  endfunction

  function automatic logic [7:0] workspace_address(input logic [1:0] group, input logic [3:0] word);
    workspace_address = 8'd200 + {3'b000, group, 3'b000} + {4'b0000, group, 2'b00} + {4'b0000, word};
  endfunction

  function automatic logic [7:0] ring_address(input logic [2:0] stream, input logic [1:0] group,
                                              input logic [3:0] word);
    ring_address = {stream, 5'b00000} + {2'b00, stream, 3'b000} + {3'b000, group, 3'b000}
                 + {5'b00000, group, 1'b0} + {4'b0000, word};
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot, input int words);
    next_slot = slot == 2'(words - 1) ? 2'd0 : slot + 2'd1;
  endfunction

  // spill slot n is in bank n[2:0] at line n[7:3]. Lines 8 to 23 are stream 0's ring words of samples
  // 64k - 32 to 64k + 31, which no later read of block k or k + 1 needs
  function automatic logic [7:0] spill_address(input logic [4:0] line, input logic [3:0] base);
    logic [2:0] quarter;
    logic [4:0] ring_sum;
    logic [3:0] ring_word;
    quarter = line[4:2] - 3'd2;
    ring_sum = {1'b0, base} + {2'b00, quarter};
    ring_word = ring_sum >= 5'd10 ? 4'(ring_sum - 5'd10) : ring_sum[3:0];
    spill_address = line[4:3] == 2'b00 ? {5'b11111, line[2:0]} : ring_address(3'd0, line[1:0], ring_word);
  endfunction

  function automatic logic [7:0] next_spill(input logic [7:0] slot);
    next_spill = slot == 8'd191 ? 8'd0 : slot + 8'd1;
  endfunction

  // block control
  logic [5:0]  sample_count;
  logic        block_ready;
  logic [4:0]  base_sum;
  logic [3:0]  base_word;
  logic        waiting;
  logic        running;
  logic [3:0]  wait_count;
  logic [3:0]  block_base;
  logic        finished;
  logic        finished_last;
  logic        overrun;
  logic [31:0] busy_count;

  assign block_ready = sample_end && sample_count == 6'd63;
  // window start, 95 samples before the block's last one, in ring words
  assign base_sum = {1'b0, sample_end_ring[7:4]} + 5'd4 + 5'(sample_end_ring[3:0] == 4'hF);
  assign base_word = base_sum >= 5'd10 ? 4'(base_sum - 5'd10) : base_sum[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_count <= '0;
      waiting <= 1'b0;
      running <= 1'b0;
      wait_count <= '0;
      overrun <= 1'b0;
      overrun_flag <= 1'b0;
      count_overruns <= '0;
    end else begin
      if (sample_end) begin
        sample_count <= sample_count + 6'd1;
      end
      overrun <= block_ready && (waiting || (running && !finished));
      if (overrun) begin
        overrun_flag <= 1'b1;
        if (count_overruns != 32'hFFFF_FFFF) begin
          count_overruns <= count_overruns + 32'd1;
        end
      end
      if (block_ready) begin
        waiting <= 1'b1;
        running <= 1'b0;
        wait_count <= '0;
      end else if (waiting) begin
        wait_count <= wait_count + 4'd1;
        if (wait_count == 4'd14) begin
          waiting <= 1'b0;
          running <= 1'b1;
        end
      end else if (finished) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_ready) begin
      block_base <= base_word;
    end
  end

  // overrun count and busy figure a cycle late, to keep the end-of-block test out of their carry chains
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_count <= '0;
      count_busy <= '0;
      finished_last <= 1'b0;
    end else begin
      busy_count <= running ? busy_count + 32'd1 : 32'd0;
      finished_last <= finished;
      if (finished_last) begin
        count_busy <= busy_count;
      end
    end
  end

  // operation side
  logic [2:0] op_stream;
  logic [2:0] op_stage;
  logic [2:0] op_couple;
  logic [4:0] op_entry;
  logic       op_side;
  logic       op_done;
  logic [1:0] a_head [2];
  logic [1:0] b_head [2];

  logic [4:0] op_row_a;
  logic [4:0] op_row_b;
  logic [3:0] op_trial;
  logic       op_narrow;
  logic       op_first;
  logic       op_last;
  logic       low_fetch;
  logic       low_zero;
  logic [3:0] a_need;
  logic [4:0] b_high;
  logic [3:0] b_need;
  logic       a_half;
  logic [1:0] a_slot;
  logic [1:0] high_slot;
  logic [1:0] low_slot;

  assign op_row_a = row_a_of(op_stage, op_couple, op_side);
  assign op_row_b = op_row_a | pair_bit(op_stage);
  assign op_trial = trial_of(op_stage, op_row_a[3:0]);
  assign op_narrow = op_stage == 3'd1;
  assign op_first = op_entry == first_entry(op_stage);
  assign op_last = op_entry == 5'd23;
  assign low_fetch = op_first && op_stage >= 3'd3;
  assign low_zero = op_narrow ? op_entry < 5'd2 : op_stage == 3'd2 && op_first;
  assign b_need = b_high[4:1];
  assign a_half = op_narrow ? op_entry[1] : op_entry[0];
  assign a_slot = a_head[op_side];
  assign low_slot = b_head[op_side];
  assign high_slot = low_fetch && b_high[1] ? next_slot(b_head[op_side], B_WORDS) : b_head[op_side];

  // next operation, with a_need and b_high registered so that the issue test starts from flops
  logic [2:0] next_op_stream;
  logic [2:0] next_op_stage;
  logic [2:0] next_op_couple;
  logic [4:0] next_op_entry;
  logic       next_op_done;

  always_comb begin
    next_op_stream = op_stream;
    next_op_stage = op_stage;
    next_op_couple = op_couple;
    next_op_entry = op_entry;
    next_op_done = op_done;
    if (op_side && op_last) begin
      next_op_couple = op_couple + 3'd1;
      if (op_couple == 3'd7) begin
        next_op_stage = op_stage == 3'd5 ? 3'd1 : op_stage + 3'd1;
        if (op_stage == 3'd5) begin
          next_op_stream = op_stream + 3'd1;
          next_op_done = op_stream == 3'd4;
        end
      end
      next_op_entry = first_entry(next_op_stage);
    end else if (op_side) begin
      next_op_entry = op_entry + 5'd1;
    end
  end

  // fetch side state, one position per ring
  logic [2:0]  fetch_stream;
  logic [2:0]  fetch_stage;
  logic [2:0]  fetch_couple [4];
  logic [3:0]  fetch_word [4];
  logic [3:0]  fetch_done;
  logic [1:0]  fetch_tail [4];
  logic [1:0]  occupancy [4];
  logic [12:0] position [4];
  logic [12:0] position_delay [4];
  logic [2:0]  next_stream;
  logic [2:0]  next_stage;

  assign next_stream = fetch_stage == 3'd5 ? fetch_stream + 3'd1 : fetch_stream;
  assign next_stage = fetch_stage == 3'd5 ? 3'd1 : fetch_stage + 3'd1;

  for (genvar role = 0; role < 4; role++) begin : g_position
    assign position[role] = fetch_done[role] ? {next_stream, next_stage, 7'd0}
                                             : {fetch_stream, fetch_stage, fetch_couple[role], fetch_word[role]};
  end

  // a fetch decided two cycles back is in the register file for a read now
  always_ff @(posedge clk) begin
    for (int role = 0; role < 4; role++) begin
      position_delay[role] <= position[role];
    end
  end

  // spill queue and write buffer state
  logic [7:0]      spill_head;
  logic [7:0]      spill_tail;
  logic [7:0]      spill_count;
  logic            head_ready;
  logic [2:0]      drain_stage;
  logic [3:0]      pending;
  logic [3:0][2:0] pending_bank;
  logic [3:0][7:0] pending_address;
  logic [3:0]      spill_held;
  logic [3:0][5:0] spill_tag;
  logic            draining;
  logic            spill_open;
  logic            spill_unwritten;

  // operation issue
  logic       present_a;
  logic       present_b;
  logic [5:0] queued;
  logic       fifo_room;
  logic       direct;
  logic       issue;
  logic       spill_issue;
  logic       pop_a;
  logic       pop_b;
  logic [3:0] pop_ready;
  logic [3:0] pop;

  logic        tag1_valid;
  logic        tag1_output;
  logic        tag1_spill;
  logic [7:0]  tag1_slot;
  logic        tag1_high;
  logic        tag1_side;
  logic [2:0]  tag1_stream;
  logic [4:0]  tag1_trial;
  logic [3:0]  tag1_word;
  logic [1:0][2:0] tag1_bank;
  logic [1:0][7:0] tag1_address;
  logic        tag2_valid;
  logic        tag2_output;
  logic        tag2_spill;
  logic [7:0]  tag2_slot;
  logic        tag2_high;
  logic        tag2_side;
  logic [2:0]  tag2_stream;
  logic [4:0]  tag2_trial;
  logic [3:0]  tag2_word;
  logic [1:0][2:0] tag2_bank;
  logic [1:0][7:0] tag2_address;

  assign present_a = position_delay[{op_side, 1'b0}] > {op_stream, op_stage, op_couple, a_need};
  assign present_b = position_delay[{op_side, 1'b1}] > {op_stream, op_stage, op_couple, b_need};

  // fifo places counted with the words on their way to it
  assign draining = drain_stage != 3'b000;
  assign queued = {1'b0, fifo_count} + {3'b000, tag1_valid && tag1_output && !tag1_spill, 1'b0}
                + {3'b000, tag2_valid && tag2_output && !tag2_spill, 1'b0}
                + {3'b000, drain_stage[0], 1'b0} + {3'b000, drain_stage[1], 1'b0}
                + {3'b000, drain_stage[2], 1'b0};
  assign fifo_room = queued <= 6'd14;

  // stage 5 goes straight to the fifo only behind an empty spill queue, which keeps the order. Other
  // stages wait while spilled words still need the write buffer
  assign direct = spill_count == 8'd0 && !draining && fifo_room;
  assign spill_open = spill_count != 8'd192 && !(pending[spill_tail[1:0]] && spill_held[spill_tail[1:0]]);
  assign spill_unwritten = (pending & spill_held) != 4'b0000
                        || (tag1_valid && tag1_spill) || (tag2_valid && tag2_spill);
  assign issue = running && !op_done && !block_ready && present_a && present_b
              && (op_stage == 3'd5 ? direct || spill_open : !spill_unwritten);
  assign spill_issue = issue && op_stage == 3'd5 && !direct;
  // words the operation releases if it issues, from flops
  assign pop_a = op_narrow ? op_entry[1:0] == 2'b11 : op_entry[0];
  assign pop_b = op_narrow ? op_entry[1:0] == 2'b11 : low_fetch || b_high[0] || op_last;
  assign pop_ready = op_side ? {pop_b, pop_a, 2'b00} : {2'b00, pop_b, pop_a};
  assign pop = issue ? pop_ready : 4'b0000;

  // a block finishes when its last word is in the fifo, at the deadline edge included
  assign finished = running && op_done && !tag1_valid && !tag2_valid && spill_count == 8'd0 && !draining;

  always_ff @(posedge clk) begin
    if (reset || block_ready) begin
      op_stream <= '0;
      op_stage <= 3'd1;
      op_couple <= '0;
      op_entry <= '0;
      op_side <= 1'b0;
      op_done <= 1'b0;
      a_need <= '0;
      b_high <= '0;
      a_head[0] <= '0;
      a_head[1] <= '0;
      b_head[0] <= '0;
      b_head[1] <= '0;
    end else if (issue) begin
      op_side <= !op_side;
      op_stream <= next_op_stream;
      op_stage <= next_op_stage;
      op_couple <= next_op_couple;
      op_entry <= next_op_entry;
      op_done <= next_op_done;
      a_need <= a_need_of(next_op_stage, next_op_entry[4:1]);
      b_high <= b_high_of(next_op_stage, next_op_couple[0], !op_side, next_op_entry);
      if (pop_a) begin
        a_head[op_side] <= next_slot(a_head[op_side], A_WORDS);
      end
      if (pop_b) begin
        b_head[op_side] <= next_slot(b_head[op_side], B_WORDS);
      end
    end
  end

  // read selects for the cycle after the issue
  logic [1:0] byte_select;
  logic       wide_select;
  logic [3:0] halfword_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_side <= op_side;
    for (int entry = 0; entry < 4 * A_WORDS; entry++) begin
      a_select[entry] <= entry == 2 * (A_WORDS * int'(op_side) + int'(a_slot)) + int'(a_half);
    end
    for (int entry = 0; entry < 4 * B_WORDS; entry++) begin
      high_select[entry] <= entry == 2 * (B_WORDS * int'(op_side) + int'(high_slot)) + int'(b_high[0]);
      low_select[entry] <= low_fetch && entry == 2 * (B_WORDS * int'(op_side) + int'(low_slot)) + int'(!b_high[0]);
    end
    low_carry <= !low_fetch && !low_zero;
    if (op_narrow) begin
      byte_select <= op_entry[0] ? 2'b10 : 2'b01;
      wide_select <= 1'b0;
      halfword_select <= 4'b0000;
    end else begin
      byte_select <= 2'b00;
      wide_select <= 1'b1;
      halfword_select <= 4'b0001 << (2'd3 - op_trial[1:0]);
    end
  end

  // one byte select register for all three operands and both halves, because synthesis merges
  // registers that load the same value and the copies then have no flop
  assign a_lane_select = {byte_select, wide_select};
  assign even_select = {byte_select, halfword_select};
  assign odd_select = even_select;

  // operation tags down the read and add stages
  always_ff @(posedge clk) begin
    if (reset || block_ready) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_output <= op_stage == 3'd5;
    tag1_spill <= op_stage == 3'd5 && !direct;
    tag1_slot <= spill_tail;
    tag1_high <= op_entry[0];
    tag1_side <= op_side;
    tag1_stream <= op_stream;
    tag1_trial <= {op_trial, 1'b0};
    tag1_word <= 4'(op_entry - 5'd8);
    tag1_bank[0] <= op_stage == 3'd5 ? spill_tail[2:0] : bank_function(op_row_a) ^ op_stream;
    tag1_bank[1] <= bank_function(op_row_b) ^ op_stream;
    tag1_address[0] <= op_stage == 3'd5 ? spill_address(spill_tail[7:3], block_base)
                                        : workspace_address(op_row_a[4:3], op_entry[4:1]);
    tag1_address[1] <= workspace_address(op_row_b[4:3], op_entry[4:1]);
    tag2_output <= tag1_output;
    tag2_spill <= tag1_spill;
    tag2_slot <= tag1_slot;
    tag2_high <= tag1_high;
    tag2_side <= tag1_side;
    tag2_stream <= tag1_stream;
    tag2_trial <= tag1_trial;
    tag2_word <= tag1_word;
    tag2_bank <= tag1_bank;
    tag2_address <= tag1_address;
  end

  assign land_valid = tag2_valid && !block_ready;
  assign land_output = tag2_output;
  assign land_high = tag2_high;
  assign land_side = tag2_side;
  assign land_stream = tag2_stream;
  assign land_trial = tag2_trial;
  assign land_word = tag2_word;
  assign land_spill = tag2_spill;
  assign land_register = tag2_slot[1:0];

  // words waiting in the write buffer
  logic [3:0]      write_grant;
  logic [7:0]      write_taken;
  logic [7:0]      write_wanted;
  logic [7:0][1:0] write_slot;

  // lowest waiting slot per bank from flops, masked only by the fill's late requests
  always_comb begin
    write_wanted = '0;
    write_slot = '0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (pending[slot]) begin
        write_wanted[pending_bank[slot]] = 1'b1;
        write_slot[pending_bank[slot]] = 2'(slot);
      end
    end
  end

  // no write reaches the banks in the cycle of an abandonment, spilled words included
  assign write_taken = write_wanted & ~fill_claim & {8{!block_ready}};

  for (genvar slot = 0; slot < 4; slot++) begin : g_grant
    assign write_grant[slot] = pending[slot] && write_taken[pending_bank[slot]]
                            && write_slot[pending_bank[slot]] == 2'(slot);
  end

  // a workspace result lands in both words of its side, a spilled one in word slot[1:0]
  logic [3:0] land_workspace;
  logic [3:0] land_spilled;

  for (genvar slot = 0; slot < 4; slot++) begin : g_land
    assign land_workspace[slot] = land_valid && !land_output && land_high && land_side == 1'(slot / 2);
    assign land_spilled[slot] = land_valid && land_spill && land_register == 2'(slot);
  end

  always_ff @(posedge clk) begin
    if (reset || block_ready) begin
      pending <= '0;
      spill_held <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (land_workspace[slot] || land_spilled[slot]) begin
          pending[slot] <= 1'b1;
          spill_held[slot] <= land_spilled[slot];
        end else if (write_grant[slot]) begin
          pending[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (land_workspace[slot]) begin
        pending_bank[slot] <= tag2_bank[slot % 2];
        pending_address[slot] <= tag2_address[slot % 2];
      end else if (land_spilled[slot]) begin
        pending_bank[slot] <= tag2_bank[0];
        pending_address[slot] <= tag2_address[0];
        spill_tag[slot] <= tag2_slot[7:2];
      end
    end
  end

  // fetch choice, the ring with fewest words of those with room on a free bank. Room depends on
  // the issue, which settles late, so both outcomes are worked out and the issue selects one
  logic [4:0] fetch_row [4];
  logic [2:0] fetch_bank_of [4];
  logic [7:0] fetch_address_of [4];
  logic [3:0] fetch_ring_of [4];
  logic [3:0] fetch_last;
  logic [3:0] free;
  logic [3:0] room;
  logic [3:0] eligible_held;
  logic [3:0] eligible_issued;
  logic       fetch_go;
  logic [1:0] fetch_choice;

  for (genvar role = 0; role < 4; role++) begin : g_fetch
    logic [4:0] row_a;
    logic       wide_shift;
    logic [3:0] first_word;
    logic [4:0] ring_sum;
    logic [3:0] fetch_count;

    assign row_a = row_a_of(fetch_stage, fetch_couple[role], 1'(role / 2));
    assign wide_shift = fetch_stage == 3'd5 && row_a[0];
    assign fetch_row[role] = role % 2 == 1 ? row_a | pair_bit(fetch_stage) : row_a;
    assign fetch_count = role % 2 == 1 ? b_count(fetch_stage) : a_count(fetch_stage);
    assign fetch_last[role] = fetch_word[role] == fetch_count - 4'd1;
    assign first_word = role % 2 == 1 ? b_first(fetch_stage, wide_shift) : a_first(fetch_stage);
    assign fetch_bank_of[role] = bank_function(fetch_row[role]) ^ fetch_stream;
    assign ring_sum = {1'b0, block_base} + {1'b0, fetch_word[role]};
    assign fetch_ring_of[role] = ring_sum >= 5'd10 ? 4'(ring_sum - 5'd10) : ring_sum[3:0];
    assign fetch_address_of[role] = fetch_stage == 3'd1
                                  ? ring_address(fetch_stream, fetch_row[role][4:3], fetch_ring_of[role])
                                  : workspace_address(fetch_row[role][4:3], first_word + fetch_word[role]);
    assign room[role] = occupancy[role] < 2'(role % 2 == 1 ? B_WORDS : A_WORDS);
    assign free[role] = running && !block_ready && !fetch_done[role]
                      && !fill_claim[fetch_bank_of[role]] && !write_wanted[fetch_bank_of[role]];
    assign eligible_held[role] = free[role] && room[role];
    assign eligible_issued[role] = free[role] && (room[role] || pop_ready[role]);
  end

  // ring order by occupancy, ties to the lower ring, from flops
  logic [3:0][3:0] ahead;
  logic [3:0]      chosen_held;
  logic [3:0]      chosen_issued;
  logic [3:0]      chosen;

  for (genvar role = 0; role < 4; role++) begin : g_choice
    logic [3:0] beaten_held;
    logic [3:0] beaten_issued;

    for (genvar other = 0; other < 4; other++) begin : g_other
      if (other == role) begin : g_self
        assign ahead[role][other] = 1'b1;
      end else begin : g_pair
        assign ahead[role][other] = occupancy[role] < occupancy[other]
                                 || (occupancy[role] == occupancy[other] && role < other);
      end
      assign beaten_held[other] = eligible_held[other] && !ahead[role][other];
      assign beaten_issued[other] = eligible_issued[other] && !ahead[role][other];
    end

    assign chosen_held[role] = eligible_held[role] && beaten_held == 4'b0000;
    assign chosen_issued[role] = eligible_issued[role] && beaten_issued == 4'b0000;
  end

  assign chosen = issue ? chosen_issued : chosen_held;
  assign fetch_go = |chosen;
  assign fetch_choice = {chosen[3] || chosen[2], chosen[3] || chosen[1]};

  // head slot drain, only without a fetch and, like the fetch, for both outcomes of the issue
  logic [2:0] drain_bank;
  logic [7:0] drain_address;
  logic       drain_free;
  logic       drain_go;

  assign drain_bank = spill_head[2:0];
  assign drain_address = spill_address(spill_head[7:3], block_base);
  assign drain_free = running && !block_ready && head_ready && fifo_room
                   && !fill_claim[drain_bank] && !write_wanted[drain_bank];
  assign drain_go = issue ? drain_free && chosen_issued == 4'b0000 : drain_free && chosen_held == 4'b0000;

  // bank requests for the next cycle
  logic [7:0] fetch_address;

  always_comb begin
    fetch_address = drain_address & {8{drain_go}};
    for (int role = 0; role < 4; role++) begin
      fetch_address = fetch_address | (fetch_address_of[role] & {8{chosen[role]}});
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      tree_enable[bank] = write_taken[bank] || (drain_go && drain_bank == 3'(bank));
      tree_write[bank] = write_taken[bank];
      tree_slot[bank] = write_slot[bank];
      tree_address[bank] = write_taken[bank] ? pending_address[write_slot[bank]] : fetch_address;
      for (int role = 0; role < 4; role++) begin
        if (chosen[role] && fetch_bank_of[role] == 3'(bank)) begin
          tree_enable[bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_go;
    end
  end

  // fetch fields from the one-hot choice
  logic [1:0] chosen_slot;
  logic [2:0] chosen_bank;
  logic [3:0] chosen_ring_word;

  always_comb begin
    chosen_slot = '0;
    chosen_bank = '0;
    chosen_ring_word = '0;
    for (int role = 0; role < 4; role++) begin
      chosen_slot = chosen_slot | (fetch_tail[role] & {2{chosen[role]}});
      chosen_bank = chosen_bank | (fetch_bank_of[role] & {3{chosen[role]}});
      chosen_ring_word = chosen_ring_word | (fetch_ring_of[role] & {4{chosen[role]}});
    end
  end

  // a drained word takes the fetch's read path, and the register file does not store it
  always_ff @(posedge clk) begin
    fetch_role <= fetch_choice;
    fetch_slot <= chosen_slot;
    fetch_bank <= chosen_bank | (drain_bank & {3{drain_go}});
    fetch_narrow <= fetch_stage == 3'd1 && !drain_go;
    fetch_ring_word <= chosen_ring_word;
  end

  // fetch positions, ring tails and occupancy
  logic advance;

  assign advance = running && fetch_done == 4'b1111 && !(fetch_stage == 3'd5 && fetch_stream == 3'd4)
                && (fetch_stage == 3'd5
                    || ({op_stream, op_stage} != {fetch_stream, fetch_stage}
                        && !tag1_valid && !tag2_valid && pending == 4'b0000));

  always_ff @(posedge clk) begin
    if (reset || block_ready) begin
      fetch_stream <= '0;
      fetch_stage <= 3'd1;
      fetch_done <= '0;
      for (int role = 0; role < 4; role++) begin
        fetch_couple[role] <= '0;
        fetch_word[role] <= '0;
        fetch_tail[role] <= '0;
        occupancy[role] <= '0;
      end
    end else begin
      for (int role = 0; role < 4; role++) begin
        occupancy[role] <= occupancy[role] + 2'(chosen[role]) - 2'(pop[role]);
      end
      if (advance) begin
        fetch_stream <= next_stream;
        fetch_stage <= next_stage;
        fetch_done <= '0;
        for (int role = 0; role < 4; role++) begin
          fetch_couple[role] <= '0;
          fetch_word[role] <= '0;
        end
      end else begin
        for (int role = 0; role < 4; role++) begin
          if (chosen[role]) begin
            fetch_tail[role] <= next_slot(fetch_tail[role], role % 2 == 1 ? B_WORDS : A_WORDS);
            if (fetch_last[role]) begin
              fetch_word[role] <= '0;
              if (fetch_couple[role] == 3'd7) begin
                fetch_done[role] <= 1'b1;
              end else begin
                fetch_couple[role] <= fetch_couple[role] + 3'd1;
              end
            end else begin
              fetch_word[role] <= fetch_word[role] + 4'd1;
            end
          end
        end
      end
    end
  end

  // spill slots are taken at the issue and freed at the drain
  logic [7:0] head_next;
  logic [3:0] still_held;
  logic       head_held;
  logic       next_held;
  logic       ready_same;
  logic       ready_next;

  assign head_next = next_spill(spill_head);

  // drain test a cycle ahead, for the head and for the slot after it in case this cycle drains. A slot
  // is ready once its word is neither in the add stages nor in the write buffer
  assign still_held = pending & spill_held & ~write_grant;
  assign head_held = (tag1_valid && tag1_spill && tag1_slot == spill_head)
                  || (tag2_valid && tag2_spill && tag2_slot == spill_head)
                  || (still_held[spill_head[1:0]] && spill_tag[spill_head[1:0]] == spill_head[7:2]);
  assign next_held = (tag1_valid && tag1_spill && tag1_slot == head_next)
                  || (tag2_valid && tag2_spill && tag2_slot == head_next)
                  || (still_held[head_next[1:0]] && spill_tag[head_next[1:0]] == head_next[7:2]);
  assign ready_same = spill_count != 8'd0 && !head_held;
  assign ready_next = spill_count >= 8'd2 && !next_held;

  always_ff @(posedge clk) begin
    if (reset || block_ready) begin
      spill_head <= '0;
      spill_tail <= '0;
      spill_count <= '0;
      head_ready <= 1'b0;
      drain_stage <= '0;
    end else begin
      if (spill_issue) begin
        spill_tail <= next_spill(spill_tail);
      end
      if (drain_go) begin
        spill_head <= head_next;
      end
      spill_count <= spill_count + 8'(spill_issue) - 8'(drain_go);
      head_ready <= drain_go ? ready_next : ready_same;
      drain_stage <= {drain_stage[1:0], drain_go};
    end
  end

  // a drained word is on the read path two cycles after the drain and enters the fifo at the edge
  // after its register loads, unless the block is abandoned in that cycle
  assign drain_load = drain_stage[1];
  assign drain_push = drain_stage[2] && !block_ready;

endmodule
