module ftb_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  output logic compute_reset,
  output logic stream_ready,
  output logic hreset_synced,
  output logic hreset_in_clk,
  output logic compute_in_reset,
  output logic hreset_extended
);

  logic       rst_n_synced;
  logic       compute_reset_next;
  logic [4:0] release_count;
  logic [2:0] extend_count;

  // compute reset
  ftb_sync2 #(
    .USE_RESET (1'b0)
  ) u_rst_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_n),
    .sync_out (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_synced) begin
      compute_reset <= 1'b1;
      release_count <= '0;
    end else if (compute_reset) begin
      release_count <= release_count + 5'd1;
      if (release_count == 5'd31)
        compute_reset <= 1'b0;
    end
  end

  // s_axis_tready falls at the edge at which compute_reset rises, so that the
  // port takes no word at the first edge at which the input stage is in reset,
  // and rises with the input stage's own ready, one edge after compute_reset
  // falls
  assign compute_reset_next = ~rst_n_synced | (compute_reset & (release_count != 5'd31));

  always_ff @(posedge clk) begin
    stream_ready <= ~compute_reset & ~compute_reset_next;
  end

  // compute reset seen from hclk
  ftb_sync2 #(
    .USE_RESET (1'b0)
  ) u_creset_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (compute_reset),
    .sync_out (compute_in_reset)
  );

  // hold the hclk reset state for eight cycles after hresetn rises, so that the
  // compute side's cleared acknowledges reach the hclk synchronizers before
  // their clear ends
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreset_extended <= 1'b1;
      extend_count    <= '0;
    end else if (hreset_extended) begin
      extend_count <= extend_count + 3'd1;
      if (extend_count == 3'd7)
        hreset_extended <= 1'b0;
    end
  end

  // hclk reset seen from clk
  ftb_sync2 #(
    .USE_RESET (1'b0)
  ) u_hreset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (hreset_extended),
    .sync_out (hreset_synced)
  );

  // the front gets a copy one cycle behind the fabric's own clear, so that
  // commit_valid and swap_valid are never 1 while hreset_in_clk is 1
  always_ff @(posedge clk) begin
    hreset_in_clk <= hreset_synced;
  end

endmodule
