// Retry buffer: two SRAM banks of 256 rows and a packet-end flag per row.
module retry_buffer (
  input  logic         clk,
  input  logic         rst_n,
  // access of the word slot, straight from the staging flops
  input  logic         ram_ce,
  input  logic         ram_we,
  input  logic [7:0]   ram_addr,
  input  logic [255:0] ram_wdata,
  output logic [255:0] ram_rdata,
  // packet-end flags
  input  logic         flag_we,
  input  logic [7:0]   flag_row,
  input  logic         flag_last,
  input  logic [7:0]   look_row,
  output logic         look_last
);

  // BANKS
  cfe_ram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[127:0]),
    .rdata (ram_rdata[127:0])
  );

  cfe_ram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[255:128]),
    .rdata (ram_rdata[255:128])
  );

  // PACKET-END FLAGS
  logic [255:0] row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_last <= '0;
    end else if (flag_we) begin
      row_last[flag_row] <= flag_last;
    end
  end

  assign look_last = row_last[look_row];

endmodule
