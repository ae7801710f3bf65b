`timescale 1ns / 1ps

module fill_latency_tb;

  localparam real CLK_HALF = 0.4717;
  localparam real HCLK_HALF = 2.0;
  localparam int SAMPLES = 6;
  localparam int DRAIN_CYCLES = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  corydalis_ftb dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  int limit = 11;

  // bank of row r, stream s, and the row held in bank b for stream s and group g
  function automatic int bank_of(input int row, input int stream);
    logic [4:0] r;
    r = 5'(row);
    return int'({r[2] ^ r[3] ^ r[4], r[1] ^ r[4], r[0] ^ r[3]}) ^ stream;
  endfunction

  function automatic int row_in_bank(input int bank, input int stream, input int group);
    for (int row = 8 * group; row < 8 * group + 8; row++) begin
      if (bank_of(row, stream) == bank)
        return row;
    end
    return -1;
  endfunction

  // quad 7 acceptance, power bytes and write edges for each kept sample and channel
  int          edge_count = 0;
  int          accept_edge [1:SAMPLES][32];
  logic [7:0]  power_byte [1:SAMPLES][32][5];
  int          write_edge [1:SAMPLES][32][5];
  int          sample_index = 0;
  int          word_index = 0;
  int          stray_writes = 0;
  int          wrong_bytes = 0;
  int          known_bytes = 0;
  int          worst = 0;
  int          best = 1000;
  int          worst_sample = 0;
  int          worst_channel = 0;

  initial begin
    for (int t = 1; t <= SAMPLES; t++) begin
      for (int c = 0; c < 32; c++) begin
        accept_edge[t][c] = -1;
        for (int s = 0; s < 5; s++)
          write_edge[t][c][s] = -1;
      end
    end
  end

  // words accepted at the port; sample 0 is the discard after reset
  // every monitor reads the count of earlier edges
  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (sample_index >= 1 && sample_index <= SAMPLES && word_index % 8 == 7)
        accept_edge[sample_index][word_index / 8] = edge_count;
      if (s_axis_tlast) begin
        sample_index++;
        word_index = 0;
      end else begin
        word_index++;
      end
    end
  end

  // power words leaving the front, the reference for each written byte
  always @(posedge clk) begin
    if (dut.power_valid === 1'b1) begin
      for (int t = 1; t <= SAMPLES; t++) begin
        if (t % 160 == int'(dut.u_front.power_ring)) begin
          for (int s = 0; s < 5; s++)
            power_byte[t][dut.u_front.power_channel][s] = dut.power_data[8 * s +: 8];
        end
      end
    end
  end

  // ring writes at the macro pins, taken at the edge that ends the pin cycle
  for (genvar bank = 0; bank < 8; bank++) begin : g_monitor
    wire         enable = dut.u_back.u_buffer.g_bank[bank].u_sram.u_macro.ce_in;
    wire         write = dut.u_back.u_buffer.g_bank[bank].u_sram.u_macro.we_in;
    wire [7:0]   address = dut.u_back.u_buffer.g_bank[bank].u_sram.u_macro.addr_in;
    wire [127:0] data = dut.u_back.u_buffer.g_bank[bank].u_sram.u_macro.wd_in;

    always @(posedge clk) begin
      if (enable === 1'b1 && write === 1'b1 && address < 200) begin
        int         stream;
        int         row;
        int         found;
        logic [7:0] expected;

        stream = int'(address) / 40;
        row = row_in_bank(bank, stream, (int'(address) % 40) / 10);
        found = 0;
        for (int t = 1; t <= SAMPLES && !found; t++) begin
          if ((t % 160) / 16 == int'(address) % 10 && accept_edge[t][row] > 0 && write_edge[t][row][stream] < 0) begin
            found = 1;
            write_edge[t][row][stream] = edge_count;
            expected = power_byte[t][row][stream];
            if (data[8 * (t % 16) +: 8] !== expected)
              wrong_bytes++;
            if (!$isunknown(expected))
              known_bytes++;
          end
        end
        if (!found)
          stray_writes++;
      end
    end
  end

  // one AHB write, address phase and data phase on hclk
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
  endtask

  // shifts through a swap at the first boundary, so that powers are known
  initial begin
    @(posedge hresetn);
    wait (s_axis_tready === 1'b1);
    repeat (8) @(negedge hclk);
    ahb_write(12'h010, 32'h4545_5656);
    ahb_write(12'h014, 32'h0000_0006);
    ahb_write(12'h008, 32'h0000_0002);
  end

  initial begin
    if ($value$plusargs("limit=%d", limit))
      $display("NOTE fill_latency: limit set to %0d cycles", limit);

    // random weights in both banks; the macros hold no reset value
    for (int address = 0; address < 64; address++) begin
      dut.u_front.u_weights.g_bank[0].u_sram.u_macro.mem[address] = {8{$urandom}};
      dut.u_front.u_weights.g_bank[1].u_sram.u_macro.mem[address] = {8{$urandom}};
    end

    repeat (20) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait (s_axis_tready === 1'b1);

    // one word a cycle: the discard, then the measured samples
    for (int t = 0; t <= SAMPLES; t++) begin
      for (int w = 0; w < 256; w++) begin
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = $urandom;
        s_axis_tlast = w == 255;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);

    begin
      int written;
      int missing;

      written = 0;
      missing = 0;
      for (int t = 1; t <= SAMPLES; t++) begin
        for (int c = 0; c < 32; c++) begin
          for (int s = 0; s < 5; s++) begin
            if (write_edge[t][c][s] < 0 || accept_edge[t][c] < 0) begin
              missing++;
            end else begin
              written++;
              if (write_edge[t][c][s] - accept_edge[t][c] < best)
                best = write_edge[t][c][s] - accept_edge[t][c];
              if (write_edge[t][c][s] - accept_edge[t][c] > worst) begin
                worst = write_edge[t][c][s] - accept_edge[t][c];
                worst_sample = t;
                worst_channel = c;
              end
            end
          end
        end
      end

      if (missing == 0 && stray_writes == 0 && wrong_bytes == 0 && known_bytes == written)
        $display("PASS fill_latency writes: %0d power bytes of %0d channels at their ring words, %0d known",
                 written, 32 * SAMPLES, known_bytes);
      else
        $display("FAIL fill_latency writes: %0d missing, %0d stray, %0d with a wrong byte, %0d of %0d known",
                 missing, stray_writes, wrong_bytes, known_bytes, written);
      if (written > 0 && worst <= limit)
        $display("PASS fill_latency cycles: %0d to %0d from quad 7 at the port to the write (limit %0d)", best,
                 worst, limit);
      else
        $display("FAIL fill_latency cycles: %0d from quad 7 at the port to the write, sample %0d channel %0d (limit %0d)",
                 worst, worst_sample, worst_channel, limit);
    end
    $finish;
  end

endmodule
