module ftb_regfile #(
  parameter int A_WORDS = 2,
  parameter int B_WORDS = 2
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,

  input  logic                     fetch_valid,
  input  logic [1:0]               fetch_role,
  input  logic [1:0]               fetch_slot,
  input  logic [2:0]               fetch_bank,
  input  logic                     fetch_narrow,
  input  logic [3:0]               fetch_ring_word,
  input  logic [7:0][127:0]        read_data,
  output logic [127:0]             fetched_word,
  output logic [3:0]               mask_word,
  input  logic [15:0]              mask,

  input  logic                     read_valid,
  input  logic                     read_side,
  input  logic [4*A_WORDS-1:0]     a_select,
  input  logic [4*B_WORDS-1:0]     high_select,
  input  logic [4*B_WORDS-1:0]     low_select,
  input  logic                     low_carry,
  input  logic [2:0]               a_lane_select,
  input  logic [5:0]               even_select,
  input  logic [5:0]               odd_select,

  output logic [47:0]              a_operand,
  output logic [47:0]              even_operand,
  output logic [47:0]              odd_operand
);

  localparam int A_ENTRIES = 4 * A_WORDS;
  localparam int B_ENTRIES = 4 * B_WORDS;

  // write port, the bank word two cycles after the fetch
  logic         write_valid;
  logic [1:0]   write_role;
  logic [1:0]   write_slot;
  logic [2:0]   write_bank;
  logic         write_narrow;
  logic [127:0] bank_word;
  logic [127:0] write_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_role <= fetch_role;
    write_slot <= fetch_slot;
    write_bank <= fetch_bank;
    write_narrow <= fetch_narrow;
    mask_word <= fetch_ring_word;
  end

  assign bank_word = read_data[write_bank];

  // samples of invalid ring positions read as zero in stage 1
  for (genvar sample = 0; sample < 16; sample++) begin : g_mask
    assign write_word[8 * sample +: 8] = bank_word[8 * sample +: 8] & {8{!write_narrow || mask[sample]}};
  end

  assign fetched_word = write_word;

  // entries: index 2k of a ring holds the low half of word k, 2k+1 the high half
  logic [63:0] a_entry [A_ENTRIES];
  logic [63:0] b_entry [B_ENTRIES];

  for (genvar word = 0; word < 2 * A_WORDS; word++) begin : g_a_word
    logic word_clk;

    ftb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && !write_role[0] && write_role[1] == 1'(word / A_WORDS)
                    && write_slot == 2'(word % A_WORDS)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= write_word;
    end

    assign a_entry[2 * word] = stored[63:0];
    assign a_entry[2 * word + 1] = stored[127:64];
  end

  for (genvar word = 0; word < 2 * B_WORDS; word++) begin : g_b_word
    logic word_clk;

    ftb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_role[0] && write_role[1] == 1'(word / B_WORDS)
                    && write_slot == 2'(word % B_WORDS)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= write_word;
    end

    assign b_entry[2 * word] = stored[63:0];
    assign b_entry[2 * word + 1] = stored[127:64];
  end

  // read ports, one-hot selects from registers
  logic [63:0] a_data;
  logic [63:0] high_data;
  logic [63:0] low_data;
  logic [63:0] carry [2];

  always_comb begin
    a_data = '0;
    for (int entry = 0; entry < A_ENTRIES; entry++) begin
      a_data = a_data | (a_entry[entry] & {64{a_select[entry]}});
    end
    high_data = '0;
    low_data = low_carry ? carry[read_side] : '0;
    for (int entry = 0; entry < B_ENTRIES; entry++) begin
      high_data = high_data | (b_entry[entry] & {64{high_select[entry]}});
      low_data = low_data | (b_entry[entry] & {64{low_select[entry]}});
    end
  end

  // the lower entry of the next operation is this operation's upper entry
  for (genvar side = 0; side < 2; side++) begin : g_carry
    logic carry_clk;

    ftb_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid && read_side == 1'(side)),
      .test_enable (test_enable),
      .gated_clk   (carry_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge carry_clk) begin
      stored <= high_data;
    end

    assign carry[side] = stored;
  end

  // alignment, halfword h of {high, low} for 16-bit rows and byte 7 + y for 8-bit rows
  logic [7:0][15:0] halfword;
  logic [8:0][7:0] byte_lane;

  assign halfword = {high_data, low_data};
  assign byte_lane = {high_data, low_data[63:56]};

  logic [47:0] a_aligned;
  logic [47:0] even_aligned;
  logic [47:0] odd_aligned;

  for (genvar lane = 0; lane < 4; lane++) begin : g_align
    assign a_aligned[12 * lane +: 12] = (a_data[16 * lane +: 12] & {12{a_lane_select[0]}})
                                      | ({4'b0000, a_data[8 * lane +: 8]} & {12{a_lane_select[1]}})
                                      | ({4'b0000, a_data[32 + 8 * lane +: 8]} & {12{a_lane_select[2]}});
    assign even_aligned[12 * lane +: 12] = (halfword[lane + 1][11:0] & {12{even_select[0]}})
                                         | (halfword[lane + 2][11:0] & {12{even_select[1]}})
                                         | (halfword[lane + 3][11:0] & {12{even_select[2]}})
                                         | (halfword[lane + 4][11:0] & {12{even_select[3]}})
                                         | ({4'b0000, byte_lane[lane + 1]} & {12{even_select[4]}})
                                         | ({4'b0000, byte_lane[lane + 5]} & {12{even_select[5]}});
    assign odd_aligned[12 * lane +: 12] = (halfword[lane][11:0] & {12{odd_select[0]}})
                                        | (halfword[lane + 1][11:0] & {12{odd_select[1]}})
                                        | (halfword[lane + 2][11:0] & {12{odd_select[2]}})
                                        | (halfword[lane + 3][11:0] & {12{odd_select[3]}})
                                        | ({4'b0000, byte_lane[lane]} & {12{odd_select[4]}})
                                        | ({4'b0000, byte_lane[lane + 4]} & {12{odd_select[5]}});
  end

  // operand registers
  logic operand_clk;

  ftb_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_operand <= a_aligned;
    even_operand <= even_aligned;
    odd_operand <= odd_aligned;
  end

endmodule
