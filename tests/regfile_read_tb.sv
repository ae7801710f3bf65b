`timescale 1ns / 1ps

module regfile_read_tb;

  localparam int A_WORDS = 1;
  localparam int B_WORDS = 2;
  localparam int WRITES = 400;

  logic                 clk = 1'b0;
  logic                 reset = 1'b1;
  logic                 test_enable = 1'b0;
  logic                 fetch_valid = 1'b0;
  logic [1:0]           fetch_role = '0;
  logic [1:0]           fetch_slot = '0;
  logic [2:0]           fetch_bank = '0;
  logic                 fetch_narrow = 1'b0;
  logic [3:0]           fetch_ring_word = '0;
  logic [7:0][127:0]    read_data = 'x;
  logic [127:0]         fetched_word;
  logic [3:0]           mask_word;
  logic [15:0]          mask = '1;
  logic                 read_valid = 1'b0;
  logic                 read_side = 1'b0;
  logic [4*A_WORDS-1:0] a_select = '0;
  logic [4*B_WORDS-1:0] high_select = '0;
  logic [4*B_WORDS-1:0] low_select = '0;
  logic                 low_carry = 1'b0;
  logic [2:0]           a_lane_select = 3'b001;
  logic [5:0]           even_select = 6'b001000;
  logic [5:0]           odd_select = 6'b000001;
  logic [47:0]          a_operand;
  logic [47:0]          even_operand;
  logic [47:0]          odd_operand;

  ftb_regfile #(
    .A_WORDS (A_WORDS),
    .B_WORDS (B_WORDS)
  ) dut (.*);

  always #0.4717 clk = ~clk;

  // low 12 bits of each 16-bit lane, as the 16-bit alignment passes them
  function automatic logic [47:0] lanes(input logic [63:0] entry);
    for (int lane = 0; lane < 4; lane++)
      lanes[12 * lane +: 12] = entry[16 * lane +: 12];
  endfunction

  int checked = 0;
  int wrong = 0;

  // a word fetched from a bank and written into one word of a ring, then read
  // through the selects presented in the cycle right after the entry write
  task automatic write_then_read(input bit b_ring, input int word);
    logic [127:0] value;
    int           bank;
    int           half;

    value = {$urandom, $urandom, $urandom, $urandom};
    bank = $urandom_range(7);
    half = $urandom_range(1);

    @(negedge clk);
    fetch_valid = 1'b1;
    fetch_role = {1'(b_ring ? word / B_WORDS : word / A_WORDS), b_ring};
    fetch_slot = 2'(b_ring ? word % B_WORDS : word % A_WORDS);
    fetch_bank = 3'(bank);

    // bank data in the cycle after the fetch, entry written at the edge that ends it
    @(negedge clk);
    fetch_valid = 1'b0;
    read_data = 'x;
    read_data[bank] = value;

    // read in the next cycle
    @(negedge clk);
    read_data = 'x;
    read_valid = 1'b1;
    read_side = b_ring ? 1'(word / B_WORDS) : 1'(word / A_WORDS);
    a_select = '0;
    high_select = '0;
    low_select = '0;
    if (b_ring) begin
      high_select[2 * word + 1] = 1'b1;
      low_select[2 * word] = 1'b1;
    end else begin
      a_select[2 * word + half] = 1'b1;
    end

    @(negedge clk);
    read_valid = 1'b0;
    checked++;
    if (b_ring) begin
      if (even_operand !== lanes(value[127:64]) || odd_operand !== lanes(value[63:0])) begin
        wrong++;
        if (wrong <= 4)
          $display("NOTE regfile_read: B word %0d read %h %h, written %h", word, even_operand, odd_operand, value);
      end
    end else if (a_operand !== lanes(value[64 * half +: 64])) begin
      wrong++;
      if (wrong <= 4)
        $display("NOTE regfile_read: A word %0d half %0d read %h, written %h", word, half, a_operand, value);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (int index = 0; index < WRITES; index++) begin
      if ($urandom_range(1))
        write_then_read(1'b1, $urandom_range(2 * B_WORDS - 1));
      else
        write_then_read(1'b0, $urandom_range(2 * A_WORDS - 1));
    end

    if (checked == WRITES && wrong == 0)
      $display("PASS regfile_read next cycle: %0d words read in the cycle after their write", checked);
    else
      $display("FAIL regfile_read next cycle: %0d of %0d words not read back in the cycle after their write", wrong,
               checked);
    $finish;
  end

endmodule
