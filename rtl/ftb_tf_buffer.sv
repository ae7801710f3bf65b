module ftb_tf_buffer (
  input  logic              clk,
  input  logic              reset,
  input  logic [7:0]        fill_enable,
  input  logic [7:0]        fill_write,
  input  logic [7:0][7:0]   fill_address,
  input  logic [7:0][127:0] hold_data,
  input  logic [7:0]        tree_enable,
  input  logic [7:0]        tree_write,
  input  logic [7:0][7:0]   tree_address,
  input  logic [7:0][1:0]   tree_slot,
  input  logic [3:0][127:0] slot_word,
  output logic [7:0][127:0] read_data
);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic         from_fill;
    logic [1:0]   slot;
    logic [127:0] write_data;

    // pin registers, never asked for by the fill and the tree together
    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
      end else begin
        enable <= fill_enable[bank] || tree_enable[bank];
      end
    end

    always_ff @(posedge clk) begin
      write <= fill_enable[bank] ? fill_write[bank] : tree_write[bank];
      address <= fill_enable[bank] ? fill_address[bank] : tree_address[bank];
      from_fill <= fill_enable[bank];
      slot <= tree_slot[bank];
    end

    assign write_data = from_fill ? hold_data[bank] : slot_word[slot];

    ftb_sram_buffer u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );

    no_shared_bank : assert property (@(posedge clk) disable iff (reset) !(fill_enable[bank] && tree_enable[bank]));
  end

endmodule
