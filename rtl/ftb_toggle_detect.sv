module ftb_toggle_detect (
  input  logic clk,
  input  logic clear,
  input  logic toggle_in,
  output logic level,
  output logic arrived
);

  logic       synced;
  logic [1:0] late;

  ftb_sync2 #(
    .USE_RESET (1'b0)
  ) u_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (toggle_in),
    .sync_out (synced)
  );

  // two extra stages keep a toggle behind the sending domain's reset
  // indication, which comes straight from its synchronizer. The two
  // synchronizers can resolve up to two edges apart, and a toggle cleared by
  // that reset must still land inside the clear
  always_ff @(posedge clk) begin
    if (clear) begin
      late  <= '0;
      level <= 1'b0;
    end else begin
      late  <= {late[0], synced};
      level <= late[1];
    end
  end

  assign arrived = (late[1] != level) & ~clear;

endmodule
