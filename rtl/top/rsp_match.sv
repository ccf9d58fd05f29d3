// Response grant matcher between engine-group requests and link credits.
module rsp_match (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  eg_rsp_req        [4],
  input  logic [11:0] eg_rsp_beats      [4],
  output logic [3:0]  eg_rsp_gnt        [4],
  output logic [3:0]  eg_rsp_link_ready [4],
  input  logic [3:0]  rsp_credit,
  input  logic [3:0]  group_passed,           // a beat of group g passed the crossbar
  input  logic [3:0]  link_passed,            // a beat for link l passed the crossbar
  output logic [3:0]  order_push,
  output logic [1:0]  order_group       [4]
);

  logic [3:0]  request_q [4];
  logic [11:0] beats_q   [4];
  logic [1:0]  hold      [4][4];
  logic [3:0]  request   [4];
  logic [3:0]  choice    [4];
  logic [3:0]  credit_q;
  logic [3:0]  credit_any;
  logic [2:0]  credits   [4];
  logic [2:0]  credits_next [4];
  logic [3:0]  link_taken;
  logic [3:0]  left_group [4];            // beats granted, not yet past the crossbar
  logic [3:0]  left_link  [4];
  logic [3:0]  group_near;
  logic [3:0]  link_near;
  logic [3:0]  size      [4][4];           // beats of the oldest response of each pair
  logic [3:0]  add_group [4];
  logic [3:0]  add_link  [4];
  logic [1:0]  diag;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 4'd0;
      for (int group = 0; group < 4; group++) begin
        request_q[group] <= 4'd0;
      end
    end else begin
      credit_q <= rsp_credit;
      for (int group = 0; group < 4; group++) begin
        request_q[group] <= eg_rsp_req[group];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      beats_q[group] <= eg_rsp_beats[group];
    end
  end

  // ELIGIBILITY
  // A pair is granted only when both ends have three beats or fewer left,
  // the latency from a grant to its first beat at the crossbar. The group's
  // request and length reach request_q two cycles after the grant pin, so a
  // granted pair is held off for those two cycles.
  for (genvar link = 0; link < 4; link++) begin : g_credit
    assign credit_any[link] = (credits[link] != 3'd0) | credit_q[link];
    assign link_near[link]  = left_link[link][3:2] == 2'd0;
  end

  for (genvar group = 0; group < 4; group++) begin : g_request
    assign group_near[group] = left_group[group][3:2] == 2'd0;
    for (genvar link = 0; link < 4; link++) begin : g_link
      assign request[group][link] = request_q[group][link] & (hold[group][link] == 2'd0) &
                                    credit_any[link] & group_near[group] & link_near[link];
      assign size[group][link]    = {1'b0, beats_q[group][3*link +: 3]} + 4'd1;
    end
  end

  alloc4 u_alloc (
    .request       (request),
    .priority_diag (diag),
    .grant         (choice)
  );

  // The diagonal turns only with a grant. Responses of four and eight beats
  // would otherwise bring a pair back to the same diagonal each time and
  // starve it.
  always_ff @(posedge clk) begin
    if (reset) begin
      diag <= 2'd0;
      for (int group = 0; group < 4; group++) begin
        for (int link = 0; link < 4; link++) begin
          hold[group][link] <= 2'd0;
        end
      end
    end else begin
      if (choice[0] != 4'd0 || choice[1] != 4'd0 || choice[2] != 4'd0 || choice[3] != 4'd0)
        diag <= diag + 2'd1;
      for (int group = 0; group < 4; group++) begin
        for (int link = 0; link < 4; link++) begin
          if (choice[group][link])
            hold[group][link] <= 2'd2;
          else if (hold[group][link] != 2'd0)
            hold[group][link] <= hold[group][link] - 2'd1;
        end
      end
    end
  end

  // BEATS LEFT
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      add_group[index] = 4'd0;
      add_link[index]  = 4'd0;
    end
    for (int group = 0; group < 4; group++) begin
      for (int link = 0; link < 4; link++) begin
        add_group[group] |= choice[group][link] ? size[group][link] : 4'd0;
        add_link[link]   |= choice[group][link] ? size[group][link] : 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 4; index++) begin
        left_group[index] <= 4'd0;
        left_link[index]  <= 4'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        left_group[index] <= left_group[index] + add_group[index] - 4'(group_passed[index]);
        left_link[index]  <= left_link[index] + add_link[index] - 4'(link_passed[index]);
      end
    end
  end

  // GRANT PINS
  // These flops drive only the pins, so they are placed beside them.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int group = 0; group < 4; group++) begin
        eg_rsp_gnt[group] <= 4'd0;
      end
    end else begin
      for (int group = 0; group < 4; group++) begin
        eg_rsp_gnt[group] <= choice[group];
      end
    end
  end

  // CREDITS
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_taken[link]   = choice[0][link] | choice[1][link] | choice[2][link] | choice[3][link];
      credits_next[link] = credits[link] + 3'(credit_q[link]) - 3'(link_taken[link]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int link = 0; link < 4; link++) begin
        credits[link] <= 3'd0;
      end
    end else begin
      for (int link = 0; link < 4; link++) begin
        credits[link] <= credits_next[link];
      end
    end
  end

  // LINK READY PINS
  // One copy for each group, placed beside that group's pins.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int group = 0; group < 4; group++) begin
        eg_rsp_link_ready[group] <= 4'd0;
      end
    end else begin
      for (int group = 0; group < 4; group++) begin
        for (int link = 0; link < 4; link++) begin
          eg_rsp_link_ready[group][link] <= credits_next[link] != 3'd0;
        end
      end
    end
  end

  // GRANT ORDER TOWARDS THE LINK STAGES
  for (genvar link = 0; link < 4; link++) begin : g_order
    assign order_push[link]  = eg_rsp_gnt[0][link] | eg_rsp_gnt[1][link] | eg_rsp_gnt[2][link] |
                               eg_rsp_gnt[3][link];
    assign order_group[link] = {eg_rsp_gnt[2][link] | eg_rsp_gnt[3][link],
                                eg_rsp_gnt[1][link] | eg_rsp_gnt[3][link]};
  end

endmodule
