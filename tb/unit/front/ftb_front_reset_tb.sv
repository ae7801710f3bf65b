module ftb_front_reset_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         test_enable = 1'b0;
  logic [31:0]  s_axis_tdata = 'x;
  logic         s_axis_tvalid = 'x;
  logic         s_axis_tlast = 'x;
  logic         s_axis_tready;
  logic         hreset_in_clk = 1'b0;
  logic         commit_valid = 1'b0;
  logic [5:0]   commit_address = 'x;
  logic [255:0] commit_data = 'x;
  logic         commit_done;
  logic         swap_valid = 1'b0;
  logic [35:0]  swap_shifts = 'x;
  logic         swap_done;
  logic         request_lost;
  logic         fill_notice;
  logic [4:0]   fill_notice_channel;
  logic [7:0]   fill_notice_ring;
  logic         power_valid;
  logic [4:0]   power_channel;
  logic [7:0]   power_ring;
  logic [39:0]  power_data;
  logic         sample_end;
  logic         sample_end_valid;
  logic [7:0]   sample_end_ring;
  logic         active_set;
  logic         set_valid;
  logic [31:0]  count_framing;
  logic [31:0]  count_samples;

  ftb_front dut (.*);

  always #5 clk = ~clk;

  // control outputs must be known from the first cycle after reset, with
  // unknown data on the stream
  logic [45:0] control;

  assign control = {s_axis_tready, commit_done, swap_done, request_lost, fill_notice, power_valid,
                    sample_end, sample_end_valid, active_set, set_valid, count_framing[0],
                    count_samples[0], fill_notice_channel, fill_notice_ring, sample_end_ring,
                    power_channel, power_ring};

  int unknown = 0;

  initial begin
    s_axis_tvalid = 1'b1;
    repeat (34) @(posedge clk);
    #1 reset = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    repeat (400) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        unknown++;
        if (unknown < 4)
          $display("%t %b", $time, control);
      end
      s_axis_tvalid = $urandom_range(1);
      s_axis_tlast  = $urandom_range(40) == 0;
      s_axis_tdata  = $urandom;
    end
    if (unknown == 0)
      $display("PASS");
    else
      $display("FAIL: control outputs unknown in %0d cycles", unknown);
    $finish;
  end

endmodule
