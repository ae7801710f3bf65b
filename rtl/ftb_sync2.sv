module ftb_sync2 #(
  parameter int WIDTH     = 1,
  parameter bit USE_RESET = 1'b1
) (
  input  logic             clk,
  // reset unread when USE_RESET is 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             reset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // no reset logic here, so that the first stage sees only async_in even where
  // synthesis keeps the hierarchy and cannot fold a reset tied to 0
  generate
    if (USE_RESET) begin : g_reset
      always_ff @(posedge clk) begin
        if (reset) begin
          stage1 <= '0;
          stage2 <= '0;
        end else begin
          stage1 <= async_in;
          stage2 <= stage1;
        end
      end
    end else begin : g_free
      always_ff @(posedge clk) begin
        stage1 <= async_in;
        stage2 <= stage1;
      end
    end
  endgenerate

  assign sync_out = stage2;

endmodule
