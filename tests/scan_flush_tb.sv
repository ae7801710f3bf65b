`timescale 1ns / 1ps

module scan_flush_tb;

  localparam real SCAN_HALF = 5.0;
  localparam int CHAINS = 8;
  localparam int MARKER_AT = 8;
  localparam int MARKER_LENGTH = 5;
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  corydalis_ftb dut (.*);

  // both clocks at the scan period
  always #(SCAN_HALF) clk = ~clk;
  always #(SCAN_HALF) hclk = ~hclk;

  // 0110 repeated, with a run of five ones that the pattern never makes
  function automatic logic pattern(input int index);
    if (index >= MARKER_AT && index < MARKER_AT + MARKER_LENGTH)
      return 1'b1;
    return index % 4 == 1 || index % 4 == 2;
  endfunction

  int   length [CHAINS];
  int   invert [CHAINS];
  logic seen [CHAINS][MAX_LENGTH + TAIL];

  initial begin
    int cycles;
    int failures;
    int value;

    cycles = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL scan_flush chain %0d: no length counted", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("FAIL scan_flush chain %0d: no polarity counted", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] + TAIL > cycles)
        cycles = length[chain] + TAIL;
    end
    if (cycles > MAX_LENGTH + TAIL) begin
      $display("FAIL scan_flush: chains longer than %0d", MAX_LENGTH);
      $finish;
    end

    // sample after each edge, then present the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern(cycle);
      end
    end

    // the marker fixes the delay; every later bit must follow it
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    delay;
      int    polarity;
      int    mismatches;
      string sense;
      string counted_sense;

      delay = -1;
      for (int cycle = 0; cycle + MARKER_LENGTH <= cycles && delay < 0; cycle++) begin
        int   run;
        logic first;

        first = seen[chain][cycle];
        run = 1;
        for (int offset = 1; offset < MARKER_LENGTH; offset++) begin
          if (seen[chain][cycle + offset] === first)
            run++;
        end
        if (run == MARKER_LENGTH && !$isunknown(first))
          delay = cycle - MARKER_AT;
      end

      if (delay < 0) begin
        $display("FAIL scan_flush chain %0d: marker never seen at scan_out", chain);
        failures++;
        continue;
      end

      polarity = seen[chain][delay + MARKER_AT] === 1'b1 ? 0 : 1;
      mismatches = 0;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (pattern(cycle - delay) ^ 1'(polarity)))
          mismatches++;
      end

      sense = polarity ? "inverted" : "not inverted";
      counted_sense = invert[chain] ? "inverted" : "not inverted";
      if (delay == length[chain] && polarity == invert[chain] && mismatches == 0) begin
        $display("PASS scan_flush chain %0d: pattern out after %0d cycles, %s, as counted", chain, delay, sense);
      end else begin
        $display("FAIL scan_flush chain %0d: out after %0d cycles (counted %0d), %s (counted %s), %0d bits wrong",
                 chain, delay, length[chain], sense, counted_sense, mismatches);
        failures++;
      end
    end
    $finish;
  end

endmodule
