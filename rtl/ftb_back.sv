module ftb_back #(
  parameter int RF_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        fill_notice,
  input  logic [4:0]  fill_notice_channel,
  input  logic [7:0]  fill_notice_ring,
  input  logic        power_early,
  input  logic [4:0]  power_early_channel,
  input  logic [7:0]  power_early_ring,
  input  logic        power_valid,
  input  logic [39:0] power_data,
  input  logic        sample_end,
  input  logic        sample_end_valid,
  input  logic [7:0]  sample_end_ring,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        overrun_flag,
  output logic [31:0] count_stalls,
  output logic [31:0] count_overruns,
  output logic [31:0] count_words,
  output logic [31:0] count_busy
);

  // RF_ENTRIES / 2 entries per row pair, in an A ring and a B ring
  localparam int PAIR_ENTRIES = RF_ENTRIES / 2;
  localparam int A_WORDS = PAIR_ENTRIES >= 8 ? 2 : 1;
  localparam int B_WORDS = PAIR_ENTRIES / 2 - A_WORDS;

  if (RF_ENTRIES != 12 && RF_ENTRIES != 16 && RF_ENTRIES != 20) begin : g_check
    $error("RF_ENTRIES must be 12, 16 or 20");
  end

  // tied to 0, because the fill takes a bank only in its own cycles and the
  // tree sees every fill request before it chooses
  assign count_stalls = '0;

  // buffer banks
  logic [7:0]        fill_enable;
  logic [7:0]        fill_write;
  logic [7:0][7:0]   fill_address;
  logic [7:0][127:0] hold_data;
  logic [7:0]        tree_enable;
  logic [7:0]        tree_write;
  logic [7:0][7:0]   tree_address;
  logic [7:0][1:0]   tree_slot;
  logic [3:0][127:0] slot_word;
  logic [7:0][127:0] read_data;

  ftb_tf_buffer u_buffer (
    .clk          (clk),
    .reset        (reset),
    .fill_enable  (fill_enable),
    .fill_write   (fill_write),
    .fill_address (fill_address),
    .hold_data    (hold_data),
    .tree_enable  (tree_enable),
    .tree_write   (tree_write),
    .tree_address (tree_address),
    .tree_slot    (tree_slot),
    .slot_word    (slot_word),
    .read_data    (read_data)
  );

  ftb_fill u_fill (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .fill_notice         (fill_notice),
    .fill_notice_channel (fill_notice_channel),
    .fill_notice_ring    (fill_notice_ring),
    .power_early         (power_early),
    .power_early_channel (power_early_channel),
    .power_early_ring    (power_early_ring),
    .power_valid         (power_valid),
    .power_data          (power_data),
    .read_data           (read_data),
    .fill_enable         (fill_enable),
    .fill_write          (fill_write),
    .fill_address        (fill_address),
    .hold_data           (hold_data)
  );

  // ring positions holding valid samples
  logic [3:0]  mask_word;
  logic [15:0] mask;

  ftb_ring_valid u_ring_valid (
    .clk              (clk),
    .reset            (reset),
    .sample_end       (sample_end),
    .sample_end_valid (sample_end_valid),
    .sample_end_ring  (sample_end_ring),
    .word             (mask_word),
    .mask             (mask)
  );

  // tree engine
  logic                 fetch_valid;
  logic [1:0]           fetch_role;
  logic [1:0]           fetch_slot;
  logic [2:0]           fetch_bank;
  logic                 fetch_narrow;
  logic [3:0]           fetch_ring_word;
  logic                 read_valid;
  logic                 read_side;
  logic [4*A_WORDS-1:0] a_select;
  logic [4*B_WORDS-1:0] high_select;
  logic [4*B_WORDS-1:0] low_select;
  logic                 low_carry;
  logic [2:0]           a_lane_select;
  logic [5:0]           even_select;
  logic [5:0]           odd_select;
  logic                 land_valid;
  logic                 land_output;
  logic                 land_high;
  logic                 land_side;
  logic [2:0]           land_stream;
  logic [4:0]           land_trial;
  logic [3:0]           land_word;
  logic                 land_spill;
  logic [1:0]           land_register;
  logic                 drain_load;
  logic                 drain_push;
  logic [127:0]         fetched_word;
  logic [4:0]           fifo_count;

  ftb_tree_sequencer #(
    .A_WORDS (A_WORDS),
    .B_WORDS (B_WORDS)
  ) u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .sample_end      (sample_end),
    .sample_end_ring (sample_end_ring),
    .fill_claim      (fill_enable),
    .fifo_count      (fifo_count),
    .tree_enable     (tree_enable),
    .tree_write      (tree_write),
    .tree_address    (tree_address),
    .tree_slot       (tree_slot),
    .fetch_valid     (fetch_valid),
    .fetch_role      (fetch_role),
    .fetch_slot      (fetch_slot),
    .fetch_bank      (fetch_bank),
    .fetch_narrow    (fetch_narrow),
    .fetch_ring_word (fetch_ring_word),
    .read_valid      (read_valid),
    .read_side       (read_side),
    .a_select        (a_select),
    .high_select     (high_select),
    .low_select      (low_select),
    .low_carry       (low_carry),
    .a_lane_select   (a_lane_select),
    .even_select     (even_select),
    .odd_select      (odd_select),
    .land_valid      (land_valid),
    .land_output     (land_output),
    .land_high       (land_high),
    .land_side       (land_side),
    .land_stream     (land_stream),
    .land_trial      (land_trial),
    .land_word       (land_word),
    .land_spill      (land_spill),
    .land_register   (land_register),
    .drain_load      (drain_load),
    .drain_push      (drain_push),
    .overrun_flag    (overrun_flag),
    .count_overruns  (count_overruns),
    .count_busy      (count_busy)
  );

  logic [47:0] a_operand;
  logic [47:0] even_operand;
  logic [47:0] odd_operand;

  ftb_regfile #(
    .A_WORDS (A_WORDS),
    .B_WORDS (B_WORDS)
  ) u_regfile (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .fetch_valid     (fetch_valid),
    .fetch_role      (fetch_role),
    .fetch_slot      (fetch_slot),
    .fetch_bank      (fetch_bank),
    .fetch_narrow    (fetch_narrow),
    .fetch_ring_word (fetch_ring_word),
    .read_data       (read_data),
    .fetched_word    (fetched_word),
    .mask_word       (mask_word),
    .mask            (mask),
    .read_valid      (read_valid),
    .read_side       (read_side),
    .a_select        (a_select),
    .high_select     (high_select),
    .low_select      (low_select),
    .low_carry       (low_carry),
    .a_lane_select   (a_lane_select),
    .even_select     (even_select),
    .odd_select      (odd_select),
    .a_operand       (a_operand),
    .even_operand    (even_operand),
    .odd_operand     (odd_operand)
  );

  // unit 0 makes the even trial, unit 1 the odd trial
  logic [51:0] sum_even;
  logic [51:0] sum_odd;

  ftb_butterfly u_unit0 (
    .a_operand (a_operand),
    .b_operand (even_operand),
    .sum       (sum_even)
  );

  ftb_butterfly u_unit1 (
    .a_operand (a_operand),
    .b_operand (odd_operand),
    .sum       (sum_odd)
  );

  // output words of stage 5, to the fifo or to a spill slot
  logic        push;
  logic [63:0] push_first;
  logic [63:0] push_second;

  assign push = land_valid && land_output && !land_spill;
  assign push_first = {land_stream, land_trial, land_word, sum_even};
  assign push_second = {land_stream, land_trial | 5'd1, land_word, sum_odd};

  ftb_write_buffer u_write_buffer (
    .clk           (clk),
    .test_enable   (test_enable),
    .land_valid    (land_valid),
    .land_output   (land_output),
    .land_high     (land_high),
    .land_side     (land_side),
    .land_spill    (land_spill),
    .land_register (land_register),
    .sum_even      (sum_even),
    .sum_odd       (sum_odd),
    .spill_word    ({push_second, push_first}),
    .slot_word     (slot_word)
  );

  ftb_output_stage u_output (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .push          (push),
    .push_first    (push_first),
    .push_second   (push_second),
    .drain_load    (drain_load),
    .drain_push    (drain_push),
    .drain_data    (fetched_word),
    .fifo_count    (fifo_count),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .count_words   (count_words)
  );

endmodule
