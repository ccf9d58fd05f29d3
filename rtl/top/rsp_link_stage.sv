// Response path of one link: grant order, beat selection and the output skid beside the link.
module rsp_link_stage #(
  parameter logic [1:0] LINK_ID     = 2'd0,
  parameter int         ORDER_DEPTH = 8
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

  localparam int BEAT_W = 1 + 1 + 64 + 128;

  logic              sel_valid;
  logic [1:0]        sel_group;
  logic              take;
  logic [BEAT_W-1:0] in_beat;
  logic              skid_valid;
  logic [BEAT_W-1:0] skid_beat;
  logic              load;

  // GRANT ORDER
  // An entry stays until the last beat of its response leaves the group, so
  // four credits out and the response in progress take five entries. The
  // FIFO's pointers wrap, so the depth is the next power of two.
  order_fifo #(
    .WIDTH (2),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk        (clk),
    .reset      (reset),
    .push       (order_push),
    .push_data  (order_group),
    .pop        (take & in_last[sel_group]),
    .head_valid (sel_valid),
    .head       (sel_group),
    .next_valid (),
    .next_head  ()
  );

  // SELECTION
  // A beat leaves its group only while the skid is empty, and the skid flag
  // is a flop, so the group queues never see the link's ready.
  assign take    = sel_valid & in_valid[sel_group] & (in_link[sel_group] == LINK_ID) & ~skid_valid;
  assign in_beat = {in_first[sel_group], in_last[sel_group], in_hdr[sel_group], in_data[sel_group]};

  always_comb begin
    in_leave = 4'd0;
    in_leave[sel_group] = take;
  end

  // SKID
  // The skid copies the selected beat whenever it is empty and counts as full
  // only when the output register holds a beat that the link refused.
  assign load = ~rsp_valid | rsp_ready;

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= (skid_valid | take) & ~load;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid)
      skid_beat <= in_beat;
  end

  // OUTPUT REGISTER
  // The link's ready steers only this register and the skid flag, so both
  // are placed beside the link's pins.
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_first <= 1'b0;
      rsp_last  <= 1'b0;
    end else if (load) begin
      rsp_valid <= skid_valid | take;
      rsp_first <= skid_valid ? skid_beat[BEAT_W-1] : in_beat[BEAT_W-1];
      rsp_last  <= skid_valid ? skid_beat[BEAT_W-2] : in_beat[BEAT_W-2];
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      {rsp_hdr, rsp_data} <= skid_valid ? skid_beat[BEAT_W-3:0] : in_beat[BEAT_W-3:0];
  end

endmodule
