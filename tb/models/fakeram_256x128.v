// 256 x 128 SRAM model

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  integer     row;

  always @(posedge clk) begin
    if (ce_in) begin
      // Corrupt the whole array on an unknown address or write enable, as the kit model does.
      if (^{we_in, addr_in} === 1'bx) begin
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= {128{1'bx}};
        rd_out <= {128{1'bx}};
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
