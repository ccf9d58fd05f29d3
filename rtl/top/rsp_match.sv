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
  logic [3:0]  group_taken;
  logic [4:0]  passes      [4][4];          // grants to other pairs of the group or link while waiting
  logic [3:0]  starved     [4];
  logic [3:0]  starved_rise [4];
  logic [3:0]  starved_next [4];
  logic [3:0]  starved_held [4];
  logic [5:0]  row_first   [4];             // of group g: pair (g, a) flagged before (g, b), a < b
  logic [5:0]  row_first_next [4];
  logic [5:0]  col_first   [4];             // of link l: pair (a, l) flagged before (b, l), a < b
  logic [5:0]  col_first_next [4];
  logic [3:0]  blocked     [4];
  logic [3:0]  blocked_next [4];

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
                                    credit_any[link] & group_near[group] & link_near[link] &
                                    ~blocked[group][link];
      assign size[group][link]    = {1'b0, beats_q[group][3*link +: 3]} + 4'd1;
    end
  end

  alloc4 u_alloc (
    .request       (request),
    .priority_diag (diag),
    .grant         (choice)
  );

  // The diagonal turns only with a grant. Responses of four and eight beats
  // would otherwise bring a pair back to the same diagonal each time.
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

  // STARVED PAIRS
  // A pair that requests a link with a credit and sees STARVE_PASSES grants go
  // to other pairs of its group or link is flagged. While its link holds a
  // credit, a flagged pair holds off every pair of its group and link that
  // was not flagged before it, so both ends drain for it together. The
  // hold-off is registered from flops alone, so the grant path gains only an
  // AND input and a flag still holds off the others in the cycle after its
  // grant.
  localparam logic [4:0] STARVE_PASSES = 5'd20;

  // bit of the two indices a < b in a group's or a link's order
  function automatic int pair_index(int a, int b);
    return a * (7 - a) / 2 + b - a - 1;
  endfunction

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_taken[group] = choice[group] != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int group = 0; group < 4; group++) begin
        for (int link = 0; link < 4; link++) begin
          passes[group][link] <= 5'd0;
        end
      end
    end else begin
      for (int group = 0; group < 4; group++) begin
        for (int link = 0; link < 4; link++) begin
          if (choice[group][link])
            passes[group][link] <= 5'd0;
          else if (request_q[group][link] & (hold[group][link] == 2'd0) & credit_any[link] &
                   (passes[group][link] < STARVE_PASSES))
            passes[group][link] <= passes[group][link] + 5'(group_taken[group]) + 5'(link_taken[link]);
        end
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int link = 0; link < 4; link++) begin
        starved_rise[group][link] = (passes[group][link] >= STARVE_PASSES) & ~starved[group][link];
        starved_next[group][link] = (starved[group][link] | starved_rise[group][link]) & ~choice[group][link];
      end
    end

    // order of flagging, one bit for each two pairs of a group or a link
    for (int index = 0; index < 4; index++) begin
      row_first_next[index] = row_first[index];
      col_first_next[index] = col_first[index];
      for (int a = 0; a < 3; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          if (starved_rise[index][a])
            row_first_next[index][pair_index(a, b)] = ~starved[index][b];
          else if (starved_rise[index][b])
            row_first_next[index][pair_index(a, b)] = starved[index][a];
          if (starved_rise[a][index])
            col_first_next[index][pair_index(a, b)] = ~starved[b][index];
          else if (starved_rise[b][index])
            col_first_next[index][pair_index(a, b)] = starved[a][index];
        end
      end
    end

    for (int group = 0; group < 4; group++) begin
      for (int link = 0; link < 4; link++) begin
        starved_held[group][link] = starved[group][link] | starved_rise[group][link];
      end
    end

    for (int group = 0; group < 4; group++) begin
      for (int link = 0; link < 4; link++) begin
        blocked_next[group][link] = 1'b0;
        for (int other = 0; other < 4; other++) begin
          if (other != link)
            blocked_next[group][link] |= starved_held[group][other] & credit_any[other] &
                                         (~starved_held[group][link] |
                                          (other < link ? row_first_next[group][pair_index(other, link)] :
                                                          ~row_first_next[group][pair_index(link, other)]));
          if (other != group)
            blocked_next[group][link] |= starved_held[other][link] & credit_any[link] &
                                         (~starved_held[group][link] |
                                          (other < group ? col_first_next[link][pair_index(other, group)] :
                                                           ~col_first_next[link][pair_index(group, other)]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 4; index++) begin
        starved[index]   <= 4'd0;
        blocked[index]   <= 4'd0;
        row_first[index] <= 6'd0;
        col_first[index] <= 6'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        starved[index]   <= starved_next[index];
        blocked[index]   <= blocked_next[index];
        row_first[index] <= row_first_next[index];
        col_first[index] <= col_first_next[index];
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
