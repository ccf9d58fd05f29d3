// Response return from the four engine groups to the four links.
module rsp_xbar (
  input  logic         clk,
  input  logic         reset,

  // ENGINE GROUP PORTS
  input  logic [3:0]   eg_rsp_req   [4],
  input  logic [11:0]  eg_rsp_beats [4],
  output logic [3:0]   eg_rsp_gnt   [4],
  output logic [3:0]   eg_rsp_link_ready [4],
  input  logic [3:0]   eg_rsp_valid,
  output logic [3:0]   eg_rsp_ready,
  input  logic [1:0]   eg_rsp_link  [4],
  input  logic [3:0]   eg_rsp_first,
  input  logic [3:0]   eg_rsp_last,
  input  logic [63:0]  eg_rsp_hdr   [4],
  input  logic [127:0] eg_rsp_data  [4],

  // LINK RESPONSE PORTS
  input  logic [3:0]   rsp_credit,
  output logic [3:0]   rsp_valid,
  input  logic [3:0]   rsp_ready,
  output logic [3:0]   rsp_first,
  output logic [3:0]   rsp_last,
  output logic [63:0]  rsp_hdr      [4],
  output logic [127:0] rsp_data     [4]
);

  logic [3:0]   src_valid;
  logic [1:0]   src_link  [4];
  logic [3:0]   src_first;
  logic [3:0]   src_last;
  logic [63:0]  src_hdr   [4];
  logic [127:0] src_data  [4];
  logic [3:0]   src_leave;
  logic [3:0]   leave      [4];
  logic [3:0]   order_push;
  logic [1:0]   order_group [4];
  logic [3:0]   link_passed;

  // GRANTS AND CREDITS
  rsp_match u_match (
    .clk         (clk),
    .reset       (reset),
    .eg_rsp_req        (eg_rsp_req),
    .eg_rsp_beats      (eg_rsp_beats),
    .eg_rsp_gnt        (eg_rsp_gnt),
    .eg_rsp_link_ready (eg_rsp_link_ready),
    .rsp_credit        (rsp_credit),
    .group_passed      (src_leave),
    .link_passed       (link_passed),
    .order_push        (order_push),
    .order_group       (order_group)
  );

  // GROUP STAGES
  for (genvar group = 0; group < 4; group++) begin : g_group
    rsp_group_stage u_stage (
      .clk          (clk),
      .reset        (reset),
      .eg_rsp_valid (eg_rsp_valid[group]),
      .eg_rsp_ready (eg_rsp_ready[group]),
      .eg_rsp_link  (eg_rsp_link[group]),
      .eg_rsp_first (eg_rsp_first[group]),
      .eg_rsp_last  (eg_rsp_last[group]),
      .eg_rsp_hdr   (eg_rsp_hdr[group]),
      .eg_rsp_data  (eg_rsp_data[group]),
      .out_valid    (src_valid[group]),
      .out_link     (src_link[group]),
      .out_first    (src_first[group]),
      .out_last     (src_last[group]),
      .out_hdr      (src_hdr[group]),
      .out_data     (src_data[group]),
      .out_leave    (src_leave[group])
    );

    assign src_leave[group] = leave[0][group] | leave[1][group] | leave[2][group] | leave[3][group];
  end

  // LINK STAGES
  for (genvar link = 0; link < 4; link++) begin : g_link
    rsp_link_stage #(
      .LINK_ID (2'(link))
    ) u_stage (
      .clk         (clk),
      .reset       (reset),
      .order_push  (order_push[link]),
      .order_group (order_group[link]),
      .in_valid    (src_valid),
      .in_link     (src_link),
      .in_first    (src_first),
      .in_last     (src_last),
      .in_hdr      (src_hdr),
      .in_data     (src_data),
      .in_leave    (leave[link]),
      .rsp_valid   (rsp_valid[link]),
      .rsp_ready   (rsp_ready[link]),
      .rsp_first   (rsp_first[link]),
      .rsp_last    (rsp_last[link]),
      .rsp_hdr     (rsp_hdr[link]),
      .rsp_data    (rsp_data[link])
    );

    assign link_passed[link] = leave[link] != 4'd0;
  end

endmodule
