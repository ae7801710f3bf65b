`timescale 1ps / 1fs

module ftb_fabric_tb;

  localparam logic [11:0] ADDRESS_ID       = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND  = 12'h008;
  localparam logic [11:0] ADDRESS_WADDR    = 12'h00c;
  localparam logic [11:0] ADDRESS_SHIFT    = 12'h010;
  localparam logic [11:0] ADDRESS_ISHIFT   = 12'h014;
  localparam logic [11:0] ADDRESS_WDATA    = 12'h020;
  localparam logic [11:0] ADDRESS_STALLS   = 12'h040;
  localparam logic [11:0] ADDRESS_FLAGS    = 12'h058;

  localparam logic [31:0] COMMIT   = 32'h1;
  localparam logic [31:0] SWAP     = 32'h2;
  localparam logic [31:0] SNAPSHOT = 32'h4;
  localparam logic [31:0] CLEAR    = 32'h8;

  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_COMMIT_BUSY = 1;
  localparam int STATUS_SWAP_BUSY   = 2;
  localparam int STATUS_SNAP_BUSY   = 3;
  localparam int STATUS_SNAP_VALID  = 4;
  localparam int STATUS_CRESET      = 5;
  localparam int STATUS_LOST        = 6;

  // clocks
  real clk_half;
  real hclk_half;
  real hclk_phase;

  logic clk;
  logic hclk;

  initial begin
    clk_half = 471.7;
    if (!$value$plusargs("hclk_phase=%f", hclk_phase))
      hclk_phase = 0.0;
    if (!$value$plusargs("hclk_half=%f", hclk_half))
      hclk_half = 2000.0;
  end

  initial begin
    clk = 1'b0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(hclk_phase + 1.0);
    forever #(hclk_half) hclk = ~hclk;
  end

  // ports
  logic         rst_n;
  logic         hresetn;
  logic         test_enable;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hold_ready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         compute_reset;
  logic         hreset_in_clk;
  logic         commit_valid;
  logic [5:0]   commit_address;
  logic [255:0] commit_data;
  logic         commit_done;
  logic         swap_valid;
  logic [35:0]  swap_shifts;
  logic         swap_done;
  logic         request_lost;
  logic         active_set;
  logic         set_valid;
  logic         overrun_flag;
  logic [31:0]  count_stalls;
  logic [31:0]  count_overruns;
  logic [31:0]  count_words;
  logic [31:0]  count_framing;
  logic [31:0]  count_busy;
  logic [31:0]  count_samples;

  assign hready = hreadyout & ~hold_ready;

  ftb_fabric dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .test_enable    (test_enable),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .compute_reset  (compute_reset),
    .hreset_in_clk  (hreset_in_clk),
    .commit_valid   (commit_valid),
    .commit_address (commit_address),
    .commit_data    (commit_data),
    .commit_done    (commit_done),
    .swap_valid     (swap_valid),
    .swap_shifts    (swap_shifts),
    .swap_done      (swap_done),
    .request_lost   (request_lost),
    .active_set     (active_set),
    .set_valid      (set_valid),
    .overrun_flag   (overrun_flag),
    .count_stalls   (count_stalls),
    .count_overruns (count_overruns),
    .count_words    (count_words),
    .count_framing  (count_framing),
    .count_busy     (count_busy),
    .count_samples  (count_samples)
  );

  // failures
  int failures;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  // front stand-in. A commit lands two cycles after commit_valid. A swap is
  // armed at cycle 200 of a 256-cycle period and lands at its end, and an
  // unarmed swap is dropped while hreset_in_clk is 1
  int           commit_events;
  logic [5:0]   committed_address;
  logic [255:0] committed_data;
  int           swap_events;
  logic [35:0]  swapped_shifts;
  int           lost_events;
  logic         swap_waiting;
  logic         swap_armed;
  logic [35:0]  waiting_shifts;
  logic [1:0]   commit_delay;
  logic [7:0]   boundary_count;
  logic [31:0]  cycle_count;
  int           commit_cycle;
  int           swap_valid_cycle;

  always @(posedge clk) begin
    commit_done  <= 1'b0;
    swap_done    <= 1'b0;
    request_lost <= 1'b0;
    if (compute_reset) begin
      commit_delay   <= '0;
      swap_waiting   <= 1'b0;
      swap_armed     <= 1'b0;
      boundary_count <= '0;
      active_set     <= 1'b1;
      set_valid      <= 1'b0;
      cycle_count    <= '0;
    end else begin
      cycle_count    <= cycle_count + 1;
      boundary_count <= boundary_count + 1;
      commit_delay   <= {commit_delay[0], commit_valid};
      if (commit_delay[1])
        commit_done <= 1'b1;
      if (commit_valid) begin
        if (hreset_in_clk)
          fail("commit_valid while hreset_in_clk");
        commit_events++;
        commit_cycle      = cycle_count;
        committed_address = commit_address;
        committed_data    = commit_data;
      end
      if (swap_valid) begin
        if (hreset_in_clk)
          fail("swap_valid while hreset_in_clk");
        if (swap_waiting)
          fail("swap_valid while a swap is waiting");
        swap_valid_cycle = cycle_count;
        swap_waiting   <= 1'b1;
        waiting_shifts <= swap_shifts;
      end
      if (swap_waiting && boundary_count == 8'd200)
        swap_armed <= 1'b1;
      if (swap_waiting && !swap_armed && hreset_in_clk) begin
        swap_waiting <= 1'b0;
        request_lost <= 1'b1;
        lost_events++;
      end else if (swap_waiting && boundary_count == 8'd255) begin
        swap_waiting   <= 1'b0;
        swap_armed     <= 1'b0;
        swap_done      <= 1'b1;
        swap_events++;
        swapped_shifts = waiting_shifts;
        active_set     <= ~active_set;
        set_valid      <= 1'b1;
      end
    end
  end

  // counters share one base, so a snapshot taken at one edge is coherent
  assign count_stalls   = cycle_count;
  assign count_overruns = cycle_count + 32'h0100_0000;
  assign count_words    = cycle_count + 32'h0200_0000;
  assign count_framing  = cycle_count + 32'h0300_0000;
  assign count_busy     = cycle_count + 32'h0400_0000;
  assign count_samples  = cycle_count + 32'h0500_0000;
  assign overrun_flag   = 1'b1;

  // response checks
  logic error_first;
  int   error_cycles;

  always @(negedge hclk) begin
    if (!hresetn) begin
      error_first <= 1'b0;
    end else begin
      if (error_first && !(hreadyout && hresp))
        fail("second error cycle missing");
      if (!hreadyout && !hresp)
        fail("wait state without error");
      if (!hreadyout && error_first)
        fail("error first cycle longer than one cycle");
      error_first <= ~hreadyout;
      if (!hreadyout)
        error_cycles++;
    end
  end

  // bus master
  logic        item_write [64];
  logic [11:0] item_address [64];
  logic [31:0] item_data [64];
  logic [2:0]  item_size [64];
  logic [31:0] item_read [64];
  logic        item_error [64];

  task automatic drive_address(input int item, input int count);
    if (item < count) begin
      hsel   = 1'b1;
      htrans = 2'b10;
      hwrite = item_write[item];
      haddr  = item_address[item];
      hsize  = item_size[item];
    end else begin
      hsel   = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      haddr  = '0;
      hsize  = 3'd2;
    end
  endtask

  // items 0 to count-1 back to back, the first address phase 100 ps after the
  // next hclk edge
  task automatic ahb_run(input int count);
    int   address_item;
    int   data_item;
    logic ready;
    address_item = 0;
    data_item    = -1;
    @(posedge hclk);
    #100;
    drive_address(address_item, count);
    while (address_item < count || data_item >= 0) begin
      @(negedge hclk);
      ready = hready;
      if (data_item >= 0 && ready) begin
        item_read[data_item]  = hrdata;
        item_error[data_item] = hresp;
      end
      @(posedge hclk);
      #100;
      if (ready) begin
        data_item = (address_item < count) ? address_item : -1;
        if (data_item >= 0) begin
          hwdata = item_write[data_item] ? item_data[data_item] : 32'hxxxx_xxxx;
          address_item++;
        end
        drive_address(address_item, count);
      end
    end
  endtask

  task automatic set_item(input int item, input logic write, input logic [11:0] address,
                          input logic [31:0] data);
    item_write[item]   = write;
    item_address[item] = address;
    item_data[item]    = data;
    item_size[item]    = 3'd2;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic expect_error);
    set_item(0, 1'b1, address, data);
    ahb_run(1);
    if (item_error[0] !== expect_error)
      fail($sformatf("write 0x%03h: response %0b, expected %0b", address, item_error[0], expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    set_item(0, 1'b0, address, 32'h0);
    ahb_run(1);
    if (item_error[0] !== 1'b0)
      fail($sformatf("read 0x%03h: error response", address));
    data = item_read[0];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(ADDRESS_STATUS, status);
      polls++;
    end while (status[STATUS_BUSY] && polls < limit);
    if (status[STATUS_BUSY])
      fail("STATUS.BUSY stuck");
  endtask

  task automatic wait_compute_out_of_reset();
    logic [31:0] status;
    do
      read_register(ADDRESS_STATUS, status);
    while (status[STATUS_CRESET]);
  endtask

  task automatic stage_word(input logic [5:0] address, input logic [255:0] data);
    write_register(ADDRESS_WADDR, {26'd0, address}, 1'b0);
    for (int word = 0; word < 8; word++)
      write_register(ADDRESS_WDATA + 12'(4 * word), data[32*word+:32], 1'b0);
  endtask

  task automatic idle_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic idle_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pulse_rst_n(input real width);
    #(width * 0.37);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  function automatic logic [255:0] pattern(input int seed);
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word+:32] = 32'h9e37_79b9 * (seed * 8 + word + 1);
    return value;
  endfunction

  // tests
  logic [31:0] data;
  logic [31:0] status;
  int          commits_before;
  int          swaps_before;
  int          lost_before;
  logic [31:0] snapshot_cycle_low;
  logic [31:0] snapshot_cycle_high;
  logic [255:0] expected_word;

  initial begin
    failures     = 0;
    error_cycles = 0;
    rst_n        = 1'b0;
    hresetn      = 1'b0;
    test_enable  = 1'b0;
    hold_ready   = 1'b0;
    hsel         = 1'b0;
    htrans       = 2'b00;
    hwrite       = 1'b0;
    haddr        = '0;
    hsize        = 3'd2;
    hwdata       = '0;
    commit_events = 0;
    swap_events   = 0;
    lost_events   = 0;

    // both resets, released apart
    idle_hclk(4);
    rst_n = 1'b1;
    idle_clk(50);
    if (compute_reset !== 1'b0)
      fail("compute_reset not released 32 cycles after rst_n");
    if ($isunknown({hreadyout, hresp, hrdata, compute_reset, hreset_in_clk, commit_valid, swap_valid}))
      fail("control output unknown after reset");

    // access in the first cycle after hresetn rises
    fork
      begin
        @(posedge hclk);
        #100;
        hresetn = 1'b1;
      end
      write_register(ADDRESS_WADDR, 32'h0000_0025, 1'b0);
    join
    expect_register(ADDRESS_WADDR, 32'h0000_0025);
    if ($isunknown({hreadyout, hresp, hrdata}))
      fail("AHB output unknown after hresetn");

    // identity, reset values and read back
    $display("%0d ns: test registers", $time / 1000);
    expect_register(ADDRESS_ID, 32'h4654_4231);
    expect_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_COMMAND, 32'h0);
    expect_register(ADDRESS_FLAGS, 32'h0);
    write_register(ADDRESS_WADDR, 32'hffff_ffc9, 1'b0);
    expect_register(ADDRESS_WADDR, 32'h0000_0009);
    write_register(ADDRESS_SHIFT, 32'h8765_4321, 1'b0);
    expect_register(ADDRESS_SHIFT, 32'h8765_4321);
    write_register(ADDRESS_ISHIFT, 32'h1234_567b, 1'b0);
    expect_register(ADDRESS_ISHIFT, 32'h0000_000b);
    for (int word = 0; word < 8; word++)
      write_register(ADDRESS_WDATA + 12'(4 * word), 32'hc0de_0000 + word, 1'b0);
    for (int word = 0; word < 8; word++)
      expect_register(ADDRESS_WDATA + 12'(4 * word), 32'hc0de_0000 + word);
    expect_register(12'h018, 32'h0);
    expect_register(12'h7fc, 32'h0);
    write_register(12'h7fc, 32'hffff_ffff, 1'b0);
    expect_register(12'h7fc, 32'h0);
    write_register(ADDRESS_ID, 32'h0, 1'b0);
    expect_register(ADDRESS_ID, 32'h4654_4231);
    write_register(ADDRESS_STALLS, 32'h1234, 1'b0);
    expect_register(ADDRESS_STALLS, 32'h0);

    // back to back: a write and a read of the same register
    set_item(0, 1'b1, ADDRESS_WDATA + 12'h8, 32'h5a5a_0002);
    set_item(1, 1'b0, ADDRESS_WDATA + 12'h8, 32'h0);
    set_item(2, 1'b1, ADDRESS_WADDR, 32'h0000_0011);
    set_item(3, 1'b0, ADDRESS_WADDR, 32'h0);
    set_item(4, 1'b0, ADDRESS_WDATA + 12'h8, 32'h0);
    ahb_run(5);
    if (item_read[1] !== 32'h5a5a_0002 || item_read[3] !== 32'h11 || item_read[4] !== 32'h5a5a_0002)
      fail("read after write in the next cycle");

    // error responses
    $display("%0d ns: test errors", $time / 1000);
    error_cycles = 0;
    set_item(0, 1'b1, ADDRESS_WADDR, 32'h3f);
    item_size[0] = 3'd0;
    set_item(1, 1'b0, ADDRESS_WADDR, 32'h0);
    item_size[1] = 3'd1;
    set_item(2, 1'b1, ADDRESS_WADDR + 12'h2, 32'h3f);
    set_item(3, 1'b0, ADDRESS_WADDR, 32'h0);
    ahb_run(4);
    if (item_error[0] !== 1'b1 || item_error[1] !== 1'b1 || item_error[2] !== 1'b1 || item_error[3] !== 1'b0)
      fail("size or alignment errors");
    if (item_read[3] !== 32'h11)
      fail("refused write changed WADDR");
    if (error_cycles != 3)
      fail($sformatf("%0d first error cycles, expected 3", error_cycles));

    // hready low from another slave: the address phase is not taken
    @(posedge hclk);
    #100;
    hold_ready = 1'b1;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = ADDRESS_WADDR;
    @(posedge hclk);
    #100;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_003e;
    hold_ready = 1'b0;
    @(posedge hclk);
    expect_register(ADDRESS_WADDR, 32'h11);

    // commit
    $display("%0d ns: test commit", $time / 1000);
    stage_word(6'd42, pattern(1));
    commits_before = commit_events;
    set_item(0, 1'b1, ADDRESS_COMMAND, COMMIT);
    set_item(1, 1'b0, ADDRESS_STATUS, 32'h0);
    set_item(2, 1'b1, ADDRESS_WDATA, 32'h0);
    set_item(3, 1'b1, ADDRESS_COMMAND, SNAPSHOT);
    set_item(4, 1'b1, ADDRESS_WADDR, 32'h0);
    ahb_run(5);
    if (item_error[0] !== 1'b0 || item_read[1][STATUS_BUSY] !== 1'b1 || item_read[1][STATUS_COMMIT_BUSY] !== 1'b1)
      fail("STATUS right after COMMIT");
    if (item_error[2] !== 1'b1 || item_error[3] !== 1'b1 || item_error[4] !== 1'b1)
      fail("writes during a commit not refused");
    wait_idle(50);
    if (commit_events != commits_before + 1)
      fail($sformatf("%0d commits, expected 1", commit_events - commits_before));
    if (committed_address !== 6'd42 || committed_data !== pattern(1))
      fail("committed word or address");
    expected_word = pattern(1);
    expect_register(ADDRESS_WDATA, expected_word[31:0]);

    // swap, and refusals while it waits
    $display("%0d ns: test swap", $time / 1000);
    write_register(ADDRESS_SHIFT, 32'hfedc_ba98, 1'b0);
    write_register(ADDRESS_ISHIFT, 32'h7, 1'b0);
    swaps_before = swap_events;
    write_register(ADDRESS_COMMAND, SWAP, 1'b0);
    read_register(ADDRESS_STATUS, status);
    if (status[STATUS_SWAP_BUSY] !== 1'b1)
      fail("SWAP_BUSY not set");
    write_register(ADDRESS_COMMAND, COMMIT, 1'b1);
    write_register(ADDRESS_SHIFT, 32'h0, 1'b1);
    write_register(ADDRESS_COMMAND, CLEAR, 1'b1);
    expect_register(ADDRESS_SHIFT, 32'hfedc_ba98);
    wait_idle(200);
    if (swap_events != swaps_before + 1)
      fail("swap not done");
    if (swapped_shifts !== 36'h7_fedc_ba98)
      fail("swap shifts");
    if (commit_events != commits_before + 1)
      fail("refused commit reached the front");

    // commit and swap in one write: the word is written first
    $display("%0d ns: test commit with swap", $time / 1000);
    stage_word(6'd7, pattern(2));
    commits_before = commit_events;
    swaps_before   = swap_events;
    write_register(ADDRESS_COMMAND, COMMIT | SWAP, 1'b0);
    wait_idle(200);
    if (commit_events != commits_before + 1 || swap_events != swaps_before + 1)
      fail("commit with swap");
    if (swap_valid_cycle <= commit_cycle)
      fail("swap presented before the commit was written");
    if (committed_data !== pattern(2))
      fail("committed word with swap");

    // snapshot
    $display("%0d ns: test snapshot", $time / 1000);
    set_item(0, 1'b1, ADDRESS_COMMAND, SNAPSHOT);
    snapshot_cycle_low = cycle_count;
    ahb_run(1);
    wait_idle(50);
    snapshot_cycle_high = cycle_count;
    read_register(ADDRESS_STATUS, status);
    if (status[STATUS_SNAP_VALID] !== 1'b1)
      fail("SNAP_VALID not set");
    read_register(ADDRESS_STALLS, data);
    if (data < snapshot_cycle_low || data > snapshot_cycle_high)
      fail("snapshot not taken between request and completion");
    for (int word = 1; word < 6; word++)
      expect_register(ADDRESS_STALLS + 12'(4 * word), data + 32'h0100_0000 * word);
    expect_register(ADDRESS_FLAGS, {28'd0, 1'b0, 1'b1, set_valid, active_set});

    // compute reset with a commit outstanding
    $display("%0d ns: test compute reset, commit outstanding", $time / 1000);
    stage_word(6'd3, pattern(3));
    commits_before = commit_events;
    swaps_before   = swap_events;
    write_register(ADDRESS_COMMAND, COMMIT, 1'b0);
    pulse_rst_n(2000.0);
    wait (dut.compute_in_reset == 1'b1);
    read_register(ADDRESS_STATUS, status);
    if (status[STATUS_CRESET] !== 1'b1 || status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("STATUS 0x%08h during compute reset", status));
    write_register(ADDRESS_COMMAND, SNAPSHOT, 1'b1);
    expected_word = pattern(3);
    write_register(ADDRESS_WDATA, expected_word[31:0], 1'b0);
    wait_compute_out_of_reset();
    read_register(ADDRESS_STATUS, status);
    if (status[STATUS_LOST] !== 1'b1 && commit_events == commits_before)
      fail("commit neither written nor reported lost");
    if (status[STATUS_BUSY] !== 1'b0)
      fail("BUSY after compute reset");
    expect_register(ADDRESS_WADDR, 32'h3);
    write_register(ADDRESS_COMMAND, CLEAR, 1'b0);
    read_register(ADDRESS_STATUS, status);
    if (status[STATUS_LOST] !== 1'b0)
      fail("CLEAR did not clear LOST");
    idle_clk(600);
    if (commit_events > commits_before + 1 || swap_events != swaps_before)
      fail("request after compute reset");

    // compute reset with a swap waiting for its boundary, then access in the
    // first cycle after STATUS.CRESET falls
    $display("%0d ns: test compute reset, swap waiting", $time / 1000);
    swaps_before = swap_events;
    write_register(ADDRESS_COMMAND, SWAP, 1'b0);
    idle_clk(20);
    if (!swap_waiting)
      fail("swap not waiting");
    pulse_rst_n(2000.0);
    wait (dut.compute_in_reset == 1'b1);
    do
      @(negedge hclk);
    while (dut.compute_in_reset == 1'b1);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = ADDRESS_COMMAND;
    @(posedge hclk);
    #100;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = SNAPSHOT | CLEAR;
    @(negedge hclk);
    if (hresp !== 1'b0 || hreadyout !== 1'b1)
      fail("COMMAND refused in the first cycle after CRESET fell");
    @(posedge hclk);
    wait_idle(50);
    read_register(ADDRESS_STATUS, status);
    if (status[STATUS_LOST] !== 1'b0)
      fail("LOST not cleared in first access");
    idle_clk(600);
    if (swap_events != swaps_before)
      fail("swap after compute reset");
    expect_register(ADDRESS_FLAGS, 32'h5);

    // hclk reset with a commit outstanding, and an access in the first
    // cycle after hresetn rises
    $display("%0d ns: test hclk reset, commit outstanding", $time / 1000);
    stage_word(6'd9, pattern(4));
    commits_before = commit_events;
    write_register(ADDRESS_COMMAND, COMMIT, 1'b0);
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    fork
      begin
        @(posedge hclk);
        #100;
        hresetn = 1'b1;
      end
      write_register(ADDRESS_COMMAND, SNAPSHOT, 1'b0);
    join
    read_register(ADDRESS_STATUS, status);
    if (status[STATUS_SNAP_VALID] !== 1'b0 && status[STATUS_SNAP_BUSY] !== 1'b0)
      fail("snapshot state after hclk reset");
    wait_idle(50);
    read_register(ADDRESS_STATUS, status);
    if (status !== 32'h10)
      fail($sformatf("STATUS 0x%08h after hclk reset and snapshot", status));
    idle_clk(600);
    if (commit_events > commits_before + 1)
      fail("false commit after hclk reset");
    expected_word = pattern(4);
    expect_register(ADDRESS_WDATA + 12'h1c, expected_word[255:224]);

    // hclk reset with a swap waiting at the front
    $display("%0d ns: test hclk reset, swap waiting", $time / 1000);
    swaps_before = swap_events;
    lost_before  = lost_events;
    do
      @(posedge clk);
    while (boundary_count != 8'd100);
    write_register(ADDRESS_COMMAND, SWAP, 1'b0);
    idle_clk(40);
    if (!swap_waiting)
      fail("swap not waiting");
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    idle_hclk(3);
    #100;
    hresetn = 1'b1;
    idle_clk(600);
    if (swap_events != swaps_before || lost_events != lost_before + 1)
      fail("swap not dropped by hclk reset");
    write_register(ADDRESS_COMMAND, SNAPSHOT, 1'b0);
    wait_idle(50);
    read_register(ADDRESS_FLAGS, data);
    if (data[3] !== 1'b1)
      fail("FLAGS.HLOST not set");

    // hclk reset with a swap armed at the front, and a commit with a swap in
    // the first cycle after hresetn rises: the old swap completes and the new
    // requests are held until then
    $display("%0d ns: test hclk reset, swap armed", $time / 1000);
    stage_word(6'd12, pattern(7));
    swaps_before   = swap_events;
    commits_before = commit_events;
    lost_before    = lost_events;
    do
      @(posedge clk);
    while (boundary_count != 8'd150);
    write_register(ADDRESS_COMMAND, SWAP, 1'b0);
    do
      @(posedge clk);
    while (boundary_count != 8'd201);
    if (!swap_armed)
      fail("swap not armed");
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    fork
      begin
        @(posedge hclk);
        #100;
        hresetn = 1'b1;
      end
      write_register(ADDRESS_COMMAND, COMMIT | SWAP, 1'b0);
    join
    do
      @(posedge clk);
    while (swap_events == swaps_before);
    if (commit_events != commits_before)
      fail("commit written while the armed swap was at the front");
    read_register(ADDRESS_STATUS, status);
    if (status[STATUS_SWAP_BUSY] !== 1'b1)
      fail("new swap acknowledged by the armed swap");
    wait_idle(600);
    if (swap_events != swaps_before + 2 || lost_events != lost_before)
      fail("armed swap and new swap");
    if (commit_events != commits_before + 1 || committed_address !== 6'd12 || committed_data !== pattern(7))
      fail("commit held by the armed swap");

    // after a completed commit and swap, short resets must not replay them
    $display("%0d ns: test reset replays", $time / 1000);
    stage_word(6'd1, pattern(5));
    write_register(ADDRESS_COMMAND, COMMIT | SWAP, 1'b0);
    wait_idle(200);
    commits_before = commit_events;
    swaps_before   = swap_events;
    if (dut.commit_toggle !== 1'b1 && dut.swap_toggle !== 1'b1)
      $display("note: toggles not at 1 before the reset checks");
    pulse_rst_n(2000.0);
    idle_clk(800);
    if (commit_events != commits_before || swap_events != swaps_before)
      fail("request replayed after a 2 ns rst_n pulse");
    read_register(ADDRESS_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0)
      fail("BUSY after 2 ns rst_n pulse");
    write_register(ADDRESS_COMMAND, SNAPSHOT, 1'b0);
    wait_idle(50);
    expect_register(ADDRESS_FLAGS, 32'h5);
    write_register(ADDRESS_COMMAND, COMMIT | SWAP, 1'b0);
    wait_idle(200);
    commits_before = commit_events;
    swaps_before   = swap_events;
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    @(posedge hclk);
    #100;
    hresetn = 1'b1;
    idle_clk(800);
    if (commit_events != commits_before || swap_events != swaps_before)
      fail("request replayed after a one-cycle hresetn pulse");
    read_register(ADDRESS_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS 0x%08h after one-cycle hresetn pulse", status));

    // the link works after all of it
    $display("%0d ns: test final commit", $time / 1000);
    stage_word(6'd63, pattern(6));
    commits_before = commit_events;
    write_register(ADDRESS_COMMAND, COMMIT, 1'b0);
    wait_idle(50);
    if (commit_events != commits_before + 1 || committed_address !== 6'd63 || committed_data !== pattern(6))
      fail("final commit");

    if (failures == 0)
      $display("PASS ftb_fabric_tb");
    else
      $display("FAIL ftb_fabric_tb: %0d failures", failures);
    $finish;
  end

  initial begin
    #(50_000_000);
    fail("time-out");
    $finish;
  end

endmodule
