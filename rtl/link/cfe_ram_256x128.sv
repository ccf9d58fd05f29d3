// Retry-buffer bank: one fakeram_256x128 macro with its read data registered.
module cfe_ram_256x128 (
  input  logic         clk,
  input  logic         ce,      // drive from flops placed beside the macro
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata    // read data of the access two cycles earlier
);

  logic [127:0] macro_rd;

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rd)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    rdata <= macro_rd;
  end

endmodule
