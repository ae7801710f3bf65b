module ftb_fabric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_enable,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  output logic         compute_reset,
  output logic         stream_ready,
  output logic         hreset_in_clk,

  output logic         commit_valid,
  output logic [5:0]   commit_address,
  output logic [255:0] commit_data,
  input  logic         commit_done,
  output logic         swap_valid,
  output logic [35:0]  swap_shifts,
  input  logic         swap_done,
  input  logic         request_lost,

  input  logic         active_set,
  input  logic         set_valid,
  input  logic         overrun_flag,
  input  logic [31:0]  count_stalls,
  input  logic [31:0]  count_overruns,
  input  logic [31:0]  count_words,
  input  logic [31:0]  count_framing,
  input  logic [31:0]  count_busy,
  input  logic [31:0]  count_samples
);

  // reset states
  logic hreset_synced;
  logic compute_in_reset;
  logic hreset_extended;

  // register port
  logic [9:0]  access_word;
  logic        access_write;
  logic        access_refused;
  logic [31:0] access_read_data;
  logic        write_strobe;
  logic [9:0]  write_word;

  // handshakes
  logic         commit_toggle;
  logic         swap_toggle;
  logic         snapshot_toggle;
  logic         commit_ack;
  logic         swap_ack;
  logic         snapshot_ack;
  logic [255:0] staged_data;
  logic [5:0]   staged_address;
  logic [35:0]  staged_shifts;
  logic [195:0] snapshot_held;

  ftb_reset_control u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .compute_reset    (compute_reset),
    .stream_ready     (stream_ready),
    .hreset_synced    (hreset_synced),
    .hreset_in_clk    (hreset_in_clk),
    .compute_in_reset (compute_in_reset),
    .hreset_extended  (hreset_extended)
  );

  ftb_ahb_slave u_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .access_word      (access_word),
    .access_write     (access_write),
    .access_refused   (access_refused),
    .access_read_data (access_read_data),
    .write_strobe     (write_strobe),
    .write_word       (write_word)
  );

  ftb_register_bank u_bank (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .test_enable      (test_enable),
    .compute_in_reset (compute_in_reset),
    .hreset_extended  (hreset_extended),
    .access_word      (access_word),
    .access_write     (access_write),
    .access_refused   (access_refused),
    .access_read_data (access_read_data),
    .write_strobe     (write_strobe),
    .write_word       (write_word),
    .write_data       (hwdata),
    .commit_toggle    (commit_toggle),
    .swap_toggle      (swap_toggle),
    .snapshot_toggle  (snapshot_toggle),
    .commit_ack       (commit_ack),
    .swap_ack         (swap_ack),
    .snapshot_ack     (snapshot_ack),
    .staged_data      (staged_data),
    .staged_address   (staged_address),
    .staged_shifts    (staged_shifts),
    .snapshot_held    (snapshot_held)
  );

  ftb_compute_handshake u_compute (
    .clk             (clk),
    .compute_reset   (compute_reset),
    .hreset_synced   (hreset_synced),
    .test_enable     (test_enable),
    .commit_toggle   (commit_toggle),
    .swap_toggle     (swap_toggle),
    .snapshot_toggle (snapshot_toggle),
    .staged_data     (staged_data),
    .staged_address  (staged_address),
    .staged_shifts   (staged_shifts),
    .commit_ack      (commit_ack),
    .swap_ack        (swap_ack),
    .snapshot_ack    (snapshot_ack),
    .snapshot_held   (snapshot_held),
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

endmodule
