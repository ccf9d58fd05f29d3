module cfe_tu_checker (
  input  logic         clk,
  output logic [271:0] tu_in,
  input  logic [271:0] tu_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import cfe_scoreboard::*;

  logic [271:0] sent[2];
  int           defined;
  longint       checked;

  function automatic logic [271:0] random_word();
    logic [271:0] w;
    for (int i = 0; i < 9; i++) w[32*i +: 32] = $urandom();
    w[271:256] = 16'($urandom());
    return w;
  endfunction

  initial begin
    tu_in = '0;
    defined = 0;
    checked = 0;
    for (int i = 0; i < 2; i++) sent[i] = '0;
  end

  // A word driven after one edge is taken at the next and leaves at the one
  // after, so it is seen two steps after it was driven.
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (defined >= 2) begin
      checked++;
      if (tu_out !== sent[1])
        fail($sformatf("table-update bus %h, expected %h", tu_out, sent[1]));
    end
    sent[1] = sent[0];
    sent[0] = random_word();
    tu_in = sent[0];
    if (defined < 2) defined++;
  end

endmodule
