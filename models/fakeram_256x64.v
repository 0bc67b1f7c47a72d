// ----------------------------------------------------------------------------
// fakeram_256x64.v
// Simulation model of the single-port 256x64 SRAM
// ----------------------------------------------------------------------------

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // Write replaces the word, read output holds during a write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
