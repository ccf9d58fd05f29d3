// Shift-register FIFO whose head entry is always a flop.
module beat_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int CW = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [CW-1:0]    fill;

  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else
      count <= count + CW'(push) - CW'(pop);
  end

  assign fill = pop ? count - CW'(1) : count;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && fill == CW'(i))
        entry[i] <= push_data;
      else if (pop && i < DEPTH - 1)
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
    end
  end

  assign head_valid = count != '0;
  assign head_data  = entry[0];

endmodule
