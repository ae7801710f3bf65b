module ftb_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // htrans[0] unread, because SEQ and NONSEQ are served alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [9:0]  access_word,
  output logic        access_write,
  input  logic        access_refused,
  input  logic [31:0] access_read_data,
  output logic        write_strobe,
  output logic [9:0]  write_word
);

  logic selected;
  logic bad_transfer;
  logic refused;

  // address phase
  assign selected     = hsel & htrans[1] & hready;
  assign bad_transfer = (hsize != 3'd2) | (haddr[1:0] != 2'b00);
  assign refused      = bad_transfer | access_refused;
  assign access_word  = haddr[11:2];
  assign access_write = hwrite;

  // response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= selected & hwrite & ~refused;
      if (selected & refused) begin
        hreadyout <= 1'b0;
        hresp     <= 1'b1;
      end else if (!hreadyout) begin
        hreadyout <= 1'b1;
        hresp     <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
        hresp     <= 1'b0;
      end
    end
  end

  // data phase
  always_ff @(posedge hclk) begin
    if (selected & hwrite)
      write_word <= access_word;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      hrdata <= '0;
    else if (selected & ~hwrite & ~refused)
      hrdata <= access_read_data;
  end

endmodule
