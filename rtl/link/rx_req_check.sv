// Marks a request header that the engine group must not perform.
module rx_req_check
  import cfe_pkg::*;
(
  input  logic [63:0] header,
  output logic        err
);

  logic [5:0] cmd;
  logic [3:0] lng;
  logic [6:0] offset;
  logic       rdwr;
  logic       crosses;

  assign cmd = header[5:0];
  assign lng = header[9:6];
  assign offset = header[25:19];
  assign rdwr = (cmd[5:3] == 3'b001 || cmd[5:3] == 3'b010) && cmd[2] == 1'b0 && cmd[1:0] != 2'b11;

  // LINE CROSSING
  always_comb begin
    if (cmd[1:0] == 2'd0) begin
      crosses = offset > 7'd96;
    end else if (cmd[1:0] == 2'd1) begin
      crosses = offset > 7'd64;
    end else begin
      crosses = offset != 7'd0;
    end
  end

  assign err = !is_request(cmd) || lng != cmd_length(cmd) || (rdwr && crosses);

endmodule
