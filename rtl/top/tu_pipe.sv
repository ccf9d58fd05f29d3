// Two-stage pass-through of the table-update bus.
module tu_pipe (
  input  logic         clk,
  input  logic [271:0] tu_in,
  output logic [271:0] tu_out
);

  logic [271:0] west_q;

  always_ff @(posedge clk) begin
    west_q <= tu_in;
    tu_out <= west_q;
  end

endmodule
