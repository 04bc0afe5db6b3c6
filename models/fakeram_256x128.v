// Behavioural model of the kit's 256x128 macro, in which a write replaces the word.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      mem[addr_in] <= wd_in;
    else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= mem[addr_in];
    else if (ce_in !== 1'b0) begin
      // An unknown enable or address may have written any word.
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end
  end

endmodule
