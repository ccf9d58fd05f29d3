// Request crossbar from the four link dispatch ports to the four engine-group stages.
module req_xbar #(
  parameter int ORDER_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // LINK DISPATCH PORTS
  input  logic [3:0]   dsp_valid,
  output logic [3:0]   dsp_ready,
  input  logic [1:0]   dsp_group [4],
  input  logic [3:0]   dsp_first,
  input  logic [3:0]   dsp_last,
  input  logic [3:0]   dsp_err,
  input  logic [63:0]  dsp_hdr   [4],
  input  logic [255:0] dsp_data  [4],

  // GRANTS AND PROGRESS
  input  logic [3:0]   grant     [4],
  output logic [3:0]   link_streamed,
  output logic [3:0]   link_ended,
  output logic [3:0]   group_taken,
  output logic [3:0]   group_ended,

  // PROFILE LOOKUP
  output logic [7:0]   look_prf   [4],
  input  logic [3:0]   look_hit,
  input  logic [63:0]  hit_param  [4],
  output logic [3:0]   miss,
  output logic [1:0]   miss_group [4],
  input  logic [3:0]   look_busy_next,
  input  logic [1:0]   res_valid,
  input  logic [1:0]   res_link   [2],
  input  logic [1:0]   res_group  [2],
  input  logic [63:0]  res_param  [2],

  // ENGINE GROUP PORTS
  output logic [3:0]   eg_req_valid,
  input  logic [3:0]   eg_req_ready,
  output logic [3:0]   eg_req_first,
  output logic [3:0]   eg_req_last,
  output logic [1:0]   eg_req_link  [4],
  output logic [3:0]   eg_req_err,
  output logic [63:0]  eg_req_hdr   [4],
  output logic [63:0]  eg_req_param [4],
  output logic [255:0] eg_req_data  [4]
);

  import cfe_pkg::*;

  logic [3:0]  xfer;
  logic [3:0]  search;
  logic [3:0]  wait_param;
  logic [63:0] param      [4];
  logic [3:0]  link_next_valid;
  logic [1:0]  link_next_group [4];
  logic [3:0]  ready_next;

  logic [3:0]  order_push;
  logic [1:0]  order_link  [4];
  logic [3:0]  sel_valid;
  logic [1:0]  sel_link    [4];
  logic [3:0]  group_next_valid;
  logic [1:0]  group_next_link [4];
  logic [3:0]  space_next;
  logic [3:0]  in_push;
  logic [3:0]  in_last;
  logic [1:0]  res_here    [4];

  // LINK SIDE
  for (genvar link = 0; link < 4; link++) begin : g_link
    logic [5:0] cmd;

    assign xfer[link]   = dsp_valid[link] & dsp_ready[link];
    assign cmd          = dsp_hdr[link][HDR_CMD_LSB +: 6];
    assign search[link] = dsp_first[link] & ((cmd == CMD_SRCH32) | (cmd == CMD_SRCH64));

    assign look_prf[link]   = dsp_hdr[link][HDR_PRF_LSB +: 8];
    assign wait_param[link] = search[link] & ~look_hit[link];
    assign param[link]      = (search[link] & look_hit[link]) ? hit_param[link] : 64'd0;
    assign miss[link]       = xfer[link] & wait_param[link];
    assign miss_group[link] = dsp_group[link];

    // groups of this link's granted packets, in grant order
    order_fifo #(
      .WIDTH (2),
      .DEPTH (ORDER_DEPTH)
    ) u_order (
      .clk        (clk),
      .reset      (reset),
      .push       (|grant[link]),
      .push_data  ({grant[link][3] | grant[link][2], grant[link][3] | grant[link][1]}),
      .pop        (xfer[link] & dsp_last[link]),
      .head_valid (),
      .head       (),
      .next_valid (link_next_valid[link]),
      .next_head  (link_next_group[link])
    );

    // Ready is registered, so it is decided for the beat that will be shown
    // next cycle: that beat's group must be serving this link and have room.
    always_comb begin
      ready_next[link] = 1'b0;
      for (int group = 0; group < 4; group++) begin
        if (link_next_group[link] == 2'(group))
          ready_next[link] = group_next_valid[group] & (group_next_link[group] == 2'(link)) & space_next[group];
      end
      ready_next[link] = ready_next[link] & link_next_valid[link] & ~look_busy_next[link];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dsp_ready     <= 4'd0;
      link_streamed <= 4'd0;
      link_ended    <= 4'd0;
    end else begin
      dsp_ready     <= ready_next;
      link_streamed <= xfer;
      link_ended    <= xfer & dsp_last;
    end
  end

  // GROUP STAGES
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [1:0] sel;

    assign order_push[group] = grant[0][group] | grant[1][group] | grant[2][group] | grant[3][group];
    assign order_link[group] = {grant[2][group] | grant[3][group], grant[1][group] | grant[3][group]};

    assign sel            = sel_link[group];
    assign in_push[group] = sel_valid[group] & xfer[sel] & (dsp_group[sel] == 2'(group));
    assign in_last[group] = dsp_last[sel];

    for (genvar rep = 0; rep < 2; rep++) begin : g_res
      assign res_here[group][rep] = res_valid[rep] & (res_group[rep] == 2'(group));
    end

    req_group_stage #(
      .GROUP_ID    (2'(group)),
      .ORDER_DEPTH (ORDER_DEPTH)
    ) u_stage (
      .clk          (clk),
      .reset        (reset),
      .test_mode    (test_mode),
      .order_push   (order_push[group]),
      .order_link   (order_link[group]),
      .sel_valid    (sel_valid[group]),
      .sel_link     (sel_link[group]),
      .next_valid   (group_next_valid[group]),
      .next_link    (group_next_link[group]),
      .space_next   (space_next[group]),
      .in_push      (in_push[group]),
      .in_first     (dsp_first[sel]),
      .in_last      (dsp_last[sel]),
      .in_err       (dsp_err[sel]),
      .in_wait      (wait_param[sel]),
      .in_hdr       (dsp_hdr[sel]),
      .in_param     (param[sel]),
      .in_data      (dsp_data[sel]),
      .res_valid    (res_here[group]),
      .res_link     (res_link),
      .res_param    (res_param),
      .eg_req_valid (eg_req_valid[group]),
      .eg_req_ready (eg_req_ready[group]),
      .eg_req_first (eg_req_first[group]),
      .eg_req_last  (eg_req_last[group]),
      .eg_req_link  (eg_req_link[group]),
      .eg_req_err   (eg_req_err[group]),
      .eg_req_hdr   (eg_req_hdr[group]),
      .eg_req_param (eg_req_param[group]),
      .eg_req_data  (eg_req_data[group])
    );
  end

  // TAKEN BEATS AND PACKETS
  always_ff @(posedge clk) begin
    if (reset) begin
      group_taken <= 4'd0;
      group_ended <= 4'd0;
    end else begin
      group_taken <= in_push;
      group_ended <= in_push & in_last;
    end
  end

endmodule
