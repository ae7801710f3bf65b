module ftb_accumulator #(
  parameter int               WIDTH      = 18,
  parameter int               TERMS      = 8,
  parameter logic [WIDTH-1:0] CARRY_INIT = '0
) (
  input  logic             clk,
  input  logic             first,
  input  logic [WIDTH-1:0] terms [TERMS],
  output logic [WIDTH-1:0] total_sum,
  output logic [WIDTH-1:0] total_carry
);

  // the carry-save sum wraps modulo 2^WIDTH, which is exact because the final
  // value fits. CARRY_INIT, loaded at quad 0, makes up for inverted terms
  function automatic logic [WIDTH-1:0] carry_of(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b,
                                                 logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [WIDTH-1:0] previous_sum;
  logic [WIDTH-1:0] previous_carry;

  assign previous_sum   = first ? '0 : total_sum;
  assign previous_carry = first ? CARRY_INIT : total_carry;

  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;

  if (TERMS == 8) begin : g_ten_rows
    logic [WIDTH-1:0] sum1a;
    logic [WIDTH-1:0] carry1a;
    logic [WIDTH-1:0] sum1b;
    logic [WIDTH-1:0] carry1b;
    logic [WIDTH-1:0] sum1c;
    logic [WIDTH-1:0] carry1c;
    logic [WIDTH-1:0] sum2a;
    logic [WIDTH-1:0] carry2a;
    logic [WIDTH-1:0] sum2b;
    logic [WIDTH-1:0] carry2b;
    logic [WIDTH-1:0] sum3;
    logic [WIDTH-1:0] carry3;
    logic [WIDTH-1:0] sum4;
    logic [WIDTH-1:0] carry4;

    // ten rows to seven
    assign sum1a   = previous_sum ^ previous_carry ^ terms[0];
    assign carry1a = carry_of(previous_sum, previous_carry, terms[0]);
    assign sum1b   = terms[1] ^ terms[2] ^ terms[3];
    assign carry1b = carry_of(terms[1], terms[2], terms[3]);
    assign sum1c   = terms[4] ^ terms[5] ^ terms[6];
    assign carry1c = carry_of(terms[4], terms[5], terms[6]);

    // seven rows to five
    assign sum2a   = sum1a ^ carry1a ^ sum1b;
    assign carry2a = carry_of(sum1a, carry1a, sum1b);
    assign sum2b   = carry1b ^ sum1c ^ carry1c;
    assign carry2b = carry_of(carry1b, sum1c, carry1c);

    // five rows to four
    assign sum3   = sum2a ^ carry2a ^ sum2b;
    assign carry3 = carry_of(sum2a, carry2a, sum2b);

    // four rows to three
    assign sum4   = carry2b ^ terms[7] ^ sum3;
    assign carry4 = carry_of(carry2b, terms[7], sum3);

    // three rows to two
    assign next_sum   = carry3 ^ sum4 ^ carry4;
    assign next_carry = carry_of(carry3, sum4, carry4);
  end else begin : g_six_rows
    logic [WIDTH-1:0] sum1a;
    logic [WIDTH-1:0] carry1a;
    logic [WIDTH-1:0] sum1b;
    logic [WIDTH-1:0] carry1b;
    logic [WIDTH-1:0] sum2;
    logic [WIDTH-1:0] carry2;

    // six rows to two in three levels
    assign sum1a      = previous_sum ^ previous_carry ^ terms[0];
    assign carry1a    = carry_of(previous_sum, previous_carry, terms[0]);
    assign sum1b      = terms[1] ^ terms[2] ^ terms[3];
    assign carry1b    = carry_of(terms[1], terms[2], terms[3]);
    assign sum2       = sum1a ^ carry1a ^ sum1b;
    assign carry2     = carry_of(sum1a, carry1a, sum1b);
    assign next_sum   = sum2 ^ carry2 ^ carry1b;
    assign next_carry = carry_of(sum2, carry2, carry1b);
  end

  always_ff @(posedge clk) begin
    total_sum   <= next_sum;
    total_carry <= next_carry;
  end

endmodule
