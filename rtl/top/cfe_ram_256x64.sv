// Profile memory replica with registered inputs and a registered read port.
module cfe_ram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic        rvalid,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic [63:0] rd_out;

  // INPUT FLOPS
  always_ff @(posedge clk) begin
    if (reset) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_out)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      read_q <= 1'b0;
    else
      read_q <= ce_q & ~we_q;
    if (read_q)
      rdata <= rd_out;
  end

  always_ff @(posedge clk) begin
    if (reset)
      rvalid <= 1'b0;
    else
      rvalid <= read_q;
  end

endmodule
