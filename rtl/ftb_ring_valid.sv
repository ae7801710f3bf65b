module ftb_ring_valid (
  input  logic        clk,
  input  logic        reset,
  input  logic        sample_end,
  input  logic        sample_end_valid,
  input  logic [7:0]  sample_end_ring,
  input  logic [3:0]  word,
  output logic [15:0] mask
);

  logic [159:0] valid;

  always_ff @(posedge clk) begin
    for (int position = 0; position < 160; position++) begin
      if (reset) begin
        valid[position] <= 1'b0;
      end else if (sample_end && sample_end_ring == 8'(position)) begin
        valid[position] <= sample_end_valid;
      end
    end
  end

  always_comb begin
    mask = '0;
    for (int index = 0; index < 10; index++) begin
      if (word == 4'(index)) begin
        mask = valid[16 * index +: 16];
      end
    end
  end

endmodule
