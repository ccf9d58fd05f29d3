// Narrow grant-order FIFO with a registered head and its next value.
module order_fifo #(
  parameter int WIDTH = 2,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_head
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0]    wr;
  logic [PW-1:0]    rd;
  logic [PW-1:0]    rd_next;
  logic [PW:0]      count;
  logic [PW:0]      kept;

  // NEXT HEAD
  // An entry written at this edge is not readable yet, so an empty FIFO
  // forwards the pushed value instead of reading the array.
  assign kept       = count - (PW+1)'(pop);
  assign rd_next    = rd + PW'(pop);
  assign next_valid = (kept != '0) | push;
  assign next_head  = (kept != '0) ? entry[rd_next] : push_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      wr         <= '0;
      rd         <= '0;
      count      <= '0;
      head_valid <= 1'b0;
      head       <= '0;
    end else begin
      wr         <= wr + PW'(push);
      rd         <= rd_next;
      count      <= kept + (PW+1)'(push);
      head_valid <= next_valid;
      head       <= next_head;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[wr] <= push_data;
  end

endmodule
