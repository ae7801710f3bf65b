module ftb_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        push,
  input  logic [63:0] push_first,
  input  logic [63:0] push_second,
  input  logic        pop,
  output logic [63:0] head,
  output logic [4:0]  count
);

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  second_pointer;
  logic [63:0] entry [16];

  assign second_pointer = write_pointer + 4'd1;

  // pushes come in pairs, and the sequencer never pushes beyond 16
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd2;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + (push ? 5'd2 : 5'd0) - (pop ? 5'd1 : 5'd0);
    end
  end

  // storage, one clock gate per entry
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic gated_clk;
    logic first;
    logic second;

    assign first = push && write_pointer == 4'(index);
    assign second = push && second_pointer == 4'(index);

    ftb_clock_gate u_gate (
      .clk         (clk),
      .enable      (first || second),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= first ? push_first : push_second;
    end

    assign entry[index] = stored;
  end

  assign head = entry[read_pointer];

endmodule
