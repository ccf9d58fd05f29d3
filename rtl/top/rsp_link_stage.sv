// Response selection for one link, serving its granted groups one packet at a time.
module rsp_link_stage #(
  parameter logic [1:0] LINK_ID     = 2'd0,
  parameter int         ORDER_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,

  // GRANT ORDER
  input  logic         order_push,
  input  logic [1:0]   order_group,

  // BEATS FROM THE GROUP STAGES
  input  logic [3:0]   in_valid,
  input  logic [1:0]   in_link  [4],
  input  logic [3:0]   in_first,
  input  logic [3:0]   in_last,
  input  logic [63:0]  in_hdr   [4],
  input  logic [127:0] in_data  [4],
  output logic [3:0]   in_leave,

  // LINK RESPONSE PORT
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_first,
  output logic         rsp_last,
  output logic [63:0]  rsp_hdr,
  output logic [127:0] rsp_data
);

  logic       sel_valid;
  logic [1:0] sel_group;
  logic       take;

  // GRANT ORDER
  order_fifo #(
    .WIDTH (2),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk        (clk),
    .reset      (reset),
    .push       (order_push),
    .push_data  (order_group),
    .pop        (take & rsp_last),
    .head_valid (sel_valid),
    .head       (sel_group),
    .next_valid (),
    .next_head  ()
  );

  // PORT
  // The group registers sit at the north edge and the link's first flops
  // behind this port, so the crossing gets a whole cycle.
  assign rsp_valid = sel_valid & in_valid[sel_group] & (in_link[sel_group] == LINK_ID);
  assign rsp_first = in_first[sel_group];
  assign rsp_last  = in_last[sel_group];
  assign rsp_hdr   = in_hdr[sel_group];
  assign rsp_data  = in_data[sel_group];
  assign take      = rsp_valid & rsp_ready;

  always_comb begin
    in_leave = 4'd0;
    in_leave[sel_group] = take;
  end

endmodule
