`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_HALF = 0.4717;
  localparam real HCLK_HALF = 2.0;
  localparam int IDLE_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h4654_4231;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 'x;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 'x;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 'x;
  logic [2:0]  hsize = 'x;
  logic [31:0] hwdata = 'x;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  corydalis_ftb dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // first unknown seen on each control output after reset
  logic checking = 1'b0;
  int   clk_cycles = 0;
  int   hclk_cycles = 0;
  int   first_unknown [5] = '{0, 0, 0, 0, 0};
  int   read_count = 0;
  int   read_unknown = 0;
  int   read_wrong = 0;

  function automatic void note_unknown(input int output_index, input logic value, input int cycle);
    if ($isunknown(value) && first_unknown[output_index] == 0)
      first_unknown[output_index] = cycle;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      clk_cycles++;
      note_unknown(0, s_axis_tready, clk_cycles);
      note_unknown(1, m_axis_tvalid, clk_cycles);
      note_unknown(2, m_axis_tlast, clk_cycles);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_cycles++;
      note_unknown(3, hreadyout, hclk_cycles);
      note_unknown(4, hresp, hclk_cycles);
    end
  end

  // one AHB read, address phase and data phase on hclk
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 'x;
    hsize = 'x;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    data = hrdata;
    read_count++;
    if ($isunknown(data))
      read_unknown++;
  endtask

  task automatic report(input int output_index, input string name, input string domain);
    if (first_unknown[output_index] != 0)
      $display("FAIL four_state %s: unknown in %s cycle %0d after reset", name, domain,
               first_unknown[output_index]);
    else
      $display("PASS four_state %s: known in every %s cycle after reset", name, domain);
  endtask

  initial begin
    logic [31:0] data;

    // both resets from power-up, with both clocks running
    repeat (40) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // idle inputs
    repeat (IDLE_CYCLES) @(negedge clk);

    // short read sequence: ID, STATUS and two snapshot registers
    ahb_read(12'h000, data);
    if (data !== ID_VALUE)
      read_wrong++;
    ahb_read(12'h004, data);
    ahb_read(12'h040, data);
    ahb_read(12'h058, data);
    repeat (40) @(negedge clk);
    checking = 1'b0;

    report(0, "s_axis_tready", "clk");
    report(1, "m_axis_tvalid", "clk");
    report(2, "m_axis_tlast", "clk");
    report(3, "hreadyout", "hclk");
    report(4, "hresp", "hclk");
    if (read_count == 4 && read_unknown == 0 && read_wrong == 0)
      $display("PASS four_state hrdata: %0d reads returned known data, ID 0x%h", read_count, ID_VALUE);
    else
      $display("FAIL four_state hrdata: %0d of %0d reads unknown, %0d wrong", read_unknown, read_count, read_wrong);
    $display("four_state: %0d clk and %0d hclk cycles checked", clk_cycles, hclk_cycles);
    $finish;
  end

endmodule
