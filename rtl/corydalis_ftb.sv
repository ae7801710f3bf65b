module corydalis_ftb #(
  parameter int RF_ENTRIES = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // test enable of every clock gate
  logic test_enable;

  assign test_enable = test_mode | scan_en;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic compute_reset;
  logic hreset_in_clk;

  // weight commit and swap, compute side
  logic         commit_valid;
  logic [5:0]   commit_address;
  logic [255:0] commit_data;
  logic         commit_done;
  logic         swap_valid;
  logic [35:0]  swap_shifts;
  logic         swap_done;
  logic         request_lost;

  // powers into the buffer
  logic         fill_notice;
  logic [4:0]   fill_notice_channel;
  logic [7:0]   fill_notice_ring;
  logic         power_early;
  logic [4:0]   power_early_channel;
  logic [7:0]   power_early_ring;
  logic         power_valid;
  logic [39:0]  power_data;
  logic         sample_end;
  logic         sample_end_valid;
  logic [7:0]   sample_end_ring;

  // status
  logic         active_set;
  logic         set_valid;
  logic         overrun_flag;
  logic [31:0]  count_stalls;
  logic [31:0]  count_overruns;
  logic [31:0]  count_words;
  logic [31:0]  count_framing;
  logic [31:0]  count_busy;
  logic [31:0]  count_samples;

  ftb_fabric u_fabric (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_enable     (test_enable),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .compute_reset   (compute_reset),
    .stream_ready    (s_axis_tready),
    .hreset_in_clk   (hreset_in_clk),
    .commit_valid    (commit_valid),
    .commit_address  (commit_address),
    .commit_data     (commit_data),
    .commit_done     (commit_done),
    .swap_valid      (swap_valid),
    .swap_shifts     (swap_shifts),
    .swap_done       (swap_done),
    .request_lost    (request_lost),
    .active_set      (active_set),
    .set_valid       (set_valid),
    .overrun_flag    (overrun_flag),
    .count_stalls    (count_stalls),
    .count_overruns  (count_overruns),
    .count_words     (count_words),
    .count_framing   (count_framing),
    .count_busy      (count_busy),
    .count_samples   (count_samples)
  );

  ftb_front u_front (
    .clk                 (clk),
    .reset               (compute_reset),
    .test_enable         (test_enable),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    // open, because the port comes from the reset control, which lowers it
    // one edge ahead of the front's own ready. The front's ready serves only
    // the front's own testbench
    /* verilator lint_off PINCONNECTEMPTY */
    .s_axis_tready       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .hreset_in_clk       (hreset_in_clk),
    .commit_valid        (commit_valid),
    .commit_address      (commit_address),
    .commit_data         (commit_data),
    .commit_done         (commit_done),
    .swap_valid          (swap_valid),
    .swap_shifts         (swap_shifts),
    .swap_done           (swap_done),
    .request_lost        (request_lost),
    .fill_notice         (fill_notice),
    .fill_notice_channel (fill_notice_channel),
    .fill_notice_ring    (fill_notice_ring),
    .power_early         (power_early),
    .power_early_channel (power_early_channel),
    .power_early_ring    (power_early_ring),
    .power_valid         (power_valid),
    // open, because the back matches on the early channel and ring. These two
    // serve only the front's own testbench
    /* verilator lint_off PINCONNECTEMPTY */
    .power_channel       (),
    .power_ring          (),
    /* verilator lint_on PINCONNECTEMPTY */
    .power_data          (power_data),
    .sample_end          (sample_end),
    .sample_end_valid    (sample_end_valid),
    .sample_end_ring     (sample_end_ring),
    .active_set          (active_set),
    .set_valid           (set_valid),
    .count_framing       (count_framing),
    .count_samples       (count_samples)
  );

  ftb_back #(
    .RF_ENTRIES (RF_ENTRIES)
  ) u_back (
    .clk                 (clk),
    .reset               (compute_reset),
    .test_enable         (test_enable),
    .fill_notice         (fill_notice),
    .fill_notice_channel (fill_notice_channel),
    .fill_notice_ring    (fill_notice_ring),
    .power_early         (power_early),
    .power_early_channel (power_early_channel),
    .power_early_ring    (power_early_ring),
    .power_valid         (power_valid),
    .power_data          (power_data),
    .sample_end          (sample_end),
    .sample_end_valid    (sample_end_valid),
    .sample_end_ring     (sample_end_ring),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tready       (m_axis_tready),
    .overrun_flag        (overrun_flag),
    .count_stalls        (count_stalls),
    .count_overruns      (count_overruns),
    .count_words         (count_words),
    .count_busy          (count_busy)
  );

endmodule
