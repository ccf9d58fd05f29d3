// Divide-by-two flop for the register-port clock.
module cfe_clk_div (
  input  logic clk,
  input  logic clear,
  output logic clk_out
);

  logic div_q;

  always_ff @(posedge clk) begin
    if (clear)
      div_q <= 1'b0;
    else
      div_q <= ~div_q;
  end

  assign clk_out = div_q;

endmodule
