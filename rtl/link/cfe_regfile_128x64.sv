// One receive-buffer lane: a fakeregfile_128x64 with a flop on every pin.
module cfe_regfile_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_en,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data         // three edges after read_en
);

  logic        wen_q;
  logic        ren_q;
  logic [6:0]  waddr_q;
  logic [6:0]  raddr_q;
  logic [63:0] wdata_q;
  logic [63:0] macro_data;

  // INPUT FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      wen_q <= write_en;
      ren_q <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    waddr_q <= write_row;
    wdata_q <= write_data;
    raddr_q <= read_row;
  end

  // MACRO
  // Every write is a whole 64-bit row, so the bit mask is tied high.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren_q),
    .wen_in    (wen_q),
    .raddr_in  (raddr_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
