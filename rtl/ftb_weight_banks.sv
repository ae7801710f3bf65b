module ftb_weight_banks (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         word_accepted,
  input  logic         word_discard,
  input  logic         word_ending,
  input  logic [7:0]   next_position,
  input  logic         next_discard,

  input  logic         hreset_in_clk,
  input  logic         commit_valid,
  input  logic [5:0]   commit_address,
  input  logic [255:0] commit_data,
  output logic         commit_done,
  input  logic         swap_valid,
  input  logic [35:0]  swap_shifts,
  output logic         swap_done,
  output logic         request_lost,

  output logic [255:0] weight_data,
  output logic [35:0]  shifts_set0,
  output logic [35:0]  shifts_set1,
  output logic         active_set,
  output logic         set_valid
);

  // swap state. From the first read of the next sample's weights in the new
  // bank a swap is armed, cannot be dropped, and completes at the sample end.
  // Between samples it reads word 0 from both banks and completes a cycle
  // later unless word 0 arrives first
  logic pending;
  logic armed;
  logic late;
  logic take;
  logic late_take;
  logic late_abort;
  logic arm;
  logic late_arm;
  logic drop;
  logic outstanding;
  logic next_read;
  logic next_boundary;
  logic set_next;
  logic armed_next;
  logic next_bank;
  logic read_bank;
  logic swap_request;
  logic commit_request;

  assign swap_request   = swap_valid & ~reset;
  assign commit_request = commit_valid & ~reset;

  assign late_take   = late & ~word_accepted;
  assign late_abort  = late & word_accepted;
  assign take        = (word_ending & armed) | late_take;
  assign set_next    = active_set ^ take;
  assign outstanding = pending | swap_request;
  assign arm         = outstanding & next_read & ~commit_request;
  assign late_arm    = outstanding & next_boundary & ~commit_request & ~late;
  assign drop        = pending & hreset_in_clk & ~arm & ~late_arm;
  assign armed_next  = ~(word_ending & armed) & (armed | arm);
  assign next_bank   = active_set ^ (armed | arm);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending      <= 1'b0;
      armed        <= 1'b0;
      late         <= 1'b0;
      active_set   <= 1'b1;
      set_valid    <= 1'b0;
      swap_done    <= 1'b0;
      request_lost <= 1'b0;
    end else begin
      pending      <= (outstanding & ~arm & ~late_arm & ~drop) | late_abort;
      armed        <= armed_next;
      late         <= late_arm;
      active_set   <= set_next;
      set_valid    <= set_valid | take;
      swap_done    <= take;
      request_lost <= drop;
    end
  end

  // shifts of each set, written into the shadow set
  logic shift0_load;
  logic shift1_load;
  logic shift0_clk;
  logic shift1_clk;

  assign shift0_load = swap_request & active_set;
  assign shift1_load = swap_request & ~active_set;

  ftb_clock_gate u_shift0_gate (
    .clk         (clk),
    .enable      (shift0_load),
    .test_enable (test_enable),
    .gated_clk   (shift0_clk)
  );

  ftb_clock_gate u_shift1_gate (
    .clk         (clk),
    .enable      (shift1_load),
    .test_enable (test_enable),
    .gated_clk   (shift1_clk)
  );

  always_ff @(posedge shift0_clk)
    shifts_set0 <= swap_shifts;

  always_ff @(posedge shift1_clk)
    shifts_set1 <= swap_shifts;

  // read address and bank. While words are discarded, the first bus stage and
  // the read in flight both hold word 0, so that a word 0 can follow the
  // closing s_axis_tlast at once
  logic [5:0] address_plus1;
  logic [5:0] address_plus2;
  logic       at_last;
  logic       at_penultimate;
  logic [2:0] group_plus1;
  logic [2:0] group_plus2;
  logic [2:0] quad_plus1;
  logic [2:0] quad_plus2;

  assign group_plus1 = next_position[7:5] + 3'(next_position[4:0] == 5'd31);
  assign group_plus2 = next_position[7:5] + 3'(next_position[4:0] >= 5'd30);
  assign quad_plus1  = next_position[2:0] + 3'd1;
  assign quad_plus2  = next_position[2:0] + 3'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_plus1  <= 6'd1;
      address_plus2  <= 6'd2;
      at_last        <= 1'b0;
      at_penultimate <= 1'b0;
    end else begin
      address_plus1  <= {group_plus1, quad_plus1};
      address_plus2  <= {group_plus2, quad_plus2};
      at_last        <= &next_position;
      at_penultimate <= next_position == 8'd254;
    end
  end

  logic       next_is_last;
  logic [5:0] issue_address;
  logic       issue_bank;
  logic       commit_bank;

  assign next_is_last  = ~next_discard & ~word_ending & (word_accepted ? at_penultimate : at_last);
  assign next_read     = next_discard | next_is_last;
  assign next_boundary = ~next_discard & (next_position == 8'd0);

  always_comb begin
    if (next_discard) begin
      issue_address = 6'd0;
      issue_bank    = next_bank;
    end else if (word_ending) begin
      issue_address = 6'd1;
      issue_bank    = set_next;
    end else if (word_accepted) begin
      issue_address = address_plus2;
      issue_bank    = next_is_last ? next_bank : set_next;
    end else begin
      issue_address = address_plus1;
      issue_bank    = next_is_last ? next_bank : set_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_bank <= 1'b0;
    else
      read_bank <= issue_bank;
  end

  assign commit_bank = ~active_set;

  // banks
  logic         bank_enable [2];
  logic         bank_write [2];
  logic [5:0]   bank_address [2];
  logic [255:0] bank_read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_comb begin
      if (commit_request && commit_bank == 1'(bank)) begin
        bank_enable[bank]  = 1'b1;
        bank_write[bank]   = 1'b1;
        bank_address[bank] = commit_address;
      end else if (late_arm && active_set != 1'(bank)) begin
        bank_enable[bank]  = 1'b1;
        bank_write[bank]   = 1'b0;
        bank_address[bank] = 6'd0;
      end else begin
        bank_enable[bank]  = ~reset & (issue_bank == 1'(bank));
        bank_write[bank]   = 1'b0;
        bank_address[bank] = issue_address;
      end
    end

    ftb_sram_weight u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (commit_data),
      .read_data  (bank_read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (reset)
      commit_done <= 1'b0;
    else
      commit_done <= commit_request;
  end

  // first stage of the weight bus
  logic stage_load;
  logic stage_bank;
  logic stage_clk;

  assign stage_load = word_accepted | word_discard | late_take;
  assign stage_bank = late_take ? ~active_set : read_bank;

  ftb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk)
    weight_data <= stage_bank ? bank_read_data[1] : bank_read_data[0];

endmodule
