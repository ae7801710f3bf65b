module ftb_fill (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              fill_notice,
  input  logic [4:0]        fill_notice_channel,
  input  logic [7:0]        fill_notice_ring,
  input  logic              power_early,
  input  logic [4:0]        power_early_channel,
  input  logic [7:0]        power_early_ring,
  input  logic              power_valid,
  input  logic [39:0]       power_data,
  input  logic [7:0][127:0] read_data,
  output logic [7:0]        fill_enable,
  output logic [7:0]        fill_write,
  output logic [7:0][7:0]   fill_address,
  output logic [7:0][127:0] hold_data
);

  function automatic logic [2:0] bank_function(input logic [4:0] row);
    bank_function = {row[2] ^ row[3] ^ row[4], row[1] ^ row[4], row[0] ^ row[3]};
  endfunction

  // ring word 40 s + 10 c[4:3] + ring / 16 of stream s, channel c
  function automatic logic [7:0] ring_address(input logic [2:0] stream, input logic [1:0] group,
                                              input logic [3:0] word);
    ring_address = {stream, 5'b00000} + {2'b00, stream, 3'b000} + {3'b000, group, 3'b000}
                 + {5'b00000, group, 1'b0} + {4'b0000, word};
  endfunction

  // slot phase. The fill owns bank b in every cycle whose phase differs from
  // the parity of b, so a fill access never meets a tree access it did not
  // see. A request is at the pins two cycles after it is chosen, in the same
  // phase
  logic       phase;
  logic [7:0] owned;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_owned
    assign owned[bank] = phase != ^3'(bank);
  end

  // two notice records, because the next notice can come before the reads. A
  // notice 2 cycles behind a channel cut short can take its record before its
  // reads, which is harmless because that channel has no powers
  logic [1:0][4:0]      record_channel;
  logic [1:0][7:0]      record_ring;
  logic [1:0][7:0][7:0] record_address;
  logic [1:0][7:0][2:0] record_stream;
  logic                 record_select;
  logic [8:0]           notice_delay;
  logic [8:0]           notice_index;
  logic [7:0][7:0]      notice_address;
  logic [7:0][2:0]      notice_stream;

  for (genvar bank = 0; bank < 8; bank++) begin : g_notice
    assign notice_stream[bank] = 3'(bank) ^ bank_function(fill_notice_channel);
    assign notice_address[bank] = ring_address(notice_stream[bank], fill_notice_channel[4:3], fill_notice_ring[7:4]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      notice_delay <= '0;
      record_select <= 1'b0;
    end else begin
      notice_delay <= {notice_delay[7:0], fill_notice};
      if (fill_notice) begin
        record_select <= !record_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    notice_index <= {notice_index[7:0], record_select};
    if (fill_notice) begin
      record_channel[record_select] <= fill_notice_channel;
      record_ring[record_select] <= fill_notice_ring;
      record_stream[record_select] <= notice_stream;
      record_address[record_select] <= notice_address;
    end
  end

  // reads nine and ten cycles after the notice, chosen a cycle earlier
  logic            read_first;
  logic            read_due;
  logic            read_record;
  logic [7:0][7:0] read_address;
  logic [7:0][2:0] read_stream;

  assign read_first = notice_delay[8];
  assign read_due = notice_delay[7] || notice_delay[8];
  assign read_record = notice_delay[7] ? notice_index[7] : notice_index[8];
  assign read_address = read_record ? record_address[1] : record_address[0];
  assign read_stream = read_record ? record_stream[1] : record_stream[0];

  // words in the hold registers
  logic            held_valid;
  logic [4:0]      held_channel;
  logic [7:0]      held_ring;
  logic [7:0][7:0] held_address;
  logic [7:0][2:0] held_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (read_first) begin
      held_valid <= 1'b1;
    end else if (power_valid) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_first) begin
      held_channel <= notice_index[8] ? record_channel[1] : record_channel[0];
      held_ring <= notice_index[8] ? record_ring[1] : record_ring[0];
      held_address <= notice_index[8] ? record_address[1] : record_address[0];
      held_stream <= notice_index[8] ? record_stream[1] : record_stream[0];
    end
  end

  // match the power word a cycle before power_valid, so that the write
  // requests leave the fill from flops
  logic match_next;
  logic power_match;

  assign match_next = power_early && held_valid && power_early_channel == held_channel
                   && power_early_ring == held_ring;

  always_ff @(posedge clk) begin
    if (reset) begin
      power_match <= 1'b0;
    end else begin
      power_match <= match_next;
    end
  end

  // registered requests, each in whichever of its two cycles the fill owns
  logic [7:0] next_read;
  logic [7:0] next_write;

  for (genvar bank = 0; bank < 8; bank++) begin : g_request
    assign next_read[bank] = read_due && read_stream[bank] < 3'd5 && owned[bank];
    assign next_write[bank] = (match_next || power_match) && held_stream[bank] < 3'd5 && owned[bank];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_enable <= '0;
      fill_write <= '0;
    end else begin
      fill_enable <= next_read | next_write;
      fill_write <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      fill_address[bank] <= next_read[bank] ? read_address[bank] : held_address[bank];
    end
  end

  // hold registers, per bank
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic         merge;
    logic [7:0]   merge_byte;
    logic [1:0]   read_pending;
    logic         hold_clk;
    logic [127:0] merged;
    logic [127:0] hold;

    assign merge = power_match && held_stream[bank] < 3'd5;

    // old word arrives two cycles after the request
    always_ff @(posedge clk) begin
      if (reset) begin
        read_pending <= '0;
      end else begin
        read_pending <= {read_pending[0], fill_enable[bank] && !fill_write[bank]};
      end
    end

    // byte lanes by constant selects, which every tool reads alike
    always_comb begin
      merge_byte = power_data[39:32];
      for (int stream = 0; stream < 4; stream++) begin
        if (held_stream[bank] == 3'(stream)) begin
          merge_byte = power_data[8 * stream +: 8];
        end
      end
      for (int lane = 0; lane < 16; lane++) begin
        merged[8 * lane +: 8] = (held_ring[3:0] == 4'(lane)) ? merge_byte : hold[8 * lane +: 8];
      end
    end

    ftb_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (read_pending[1] || merge),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= read_pending[1] ? read_data[bank] : merged;
    end

    assign hold_data[bank] = hold;
  end

endmodule
