// Dispatch matcher: one grant per link and per group each cycle, weighed by packet length.
module dsp_match #(
  parameter int LINK_LIMIT  = 12,
  parameter int GROUP_LIMIT = 12,
  parameter int LATENCY     = 8,
  parameter int SLACK       = 1,
  parameter int LEAD        = 1
) (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] pending       [4],
  input  logic [15:0] beats        [4],
  input  logic [3:0] link_streamed,
  input  logic [3:0] group_passed,
  output logic [3:0] grant         [4]
);

  logic [3:0] grant_old  [4];
  logic [2:0] grant_len  [4];
  logic [3:0] request    [4];
  logic [3:0] choice     [4];
  logic [2:0] length     [4][4];
  logic [2:0] choice_len [4];
  logic [2:0] group_len  [4];
  logic [2:0] group_add  [4];
  logic [5:0] link_count  [4];
  logic [5:0] group_count [4];
  logic [5:0] link_next   [4];
  logic [5:0] group_next  [4];
  logic [3:0] link_ok;
  logic [3:0] group_ok;
  logic [3:0] pair_ok    [4];
  logic [5:0] link_due   [4];
  logic [5:0] link_busy  [4];
  logic [5:0] group_busy [4];
  logic [5:0] link_free  [4];
  logic [5:0] group_free [4];
  logic [5:0] start      [4];
  logic [1:0] diag;
  logic [5:0] link_next_due [4];
  logic [5:0] group_due     [4];

  // ELIGIBILITY
  // The link shows a grant two cycles after it is driven, so the grants of the
  // current and the previous cycle are not yet in pending or beats. A queue
  // already granted in both is skipped, because its third packet's length is
  // not shown.
  for (genvar link = 0; link < 4; link++) begin : g_request
    for (genvar group = 0; group < 4; group++) begin : g_group
      logic [1:0] in_flight;
      logic [1:0] shown;

      assign in_flight = 2'(grant[link][group]) + 2'(grant_old[link][group]);
      assign shown     = (in_flight == 2'd0) ? beats[link][4*group +: 2] : beats[link][4*group+2 +: 2];
      assign length[link][group] = 3'(shown) + 3'd1;
      assign request[link][group] = (pending[link][2*group +: 2] > in_flight) & (in_flight != 2'd2) &
                                    link_ok[link] & group_ok[group] & pair_ok[link][group];
    end
  end

  alloc4 u_alloc (
    .request       (request),
    .priority_diag (diag),
    .grant         (choice)
  );

  // GRANTED LENGTHS
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      choice_len[link] = 3'd0;
      for (int group = 0; group < 4; group++) begin
        if (choice[link][group])
          choice_len[link] = length[link][group];
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_add[group] = 3'd0;
      for (int link = 0; link < 4; link++) begin
        if (grant[link][group])
          group_add[group] = grant_len[link];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      diag <= 2'd0;
      for (int link = 0; link < 4; link++) begin
        grant[link]     <= 4'd0;
        grant_old[link] <= 4'd0;
        grant_len[link] <= 3'd0;
      end
    end else begin
      diag <= diag + 2'd1;
      for (int link = 0; link < 4; link++) begin
        grant[link]     <= choice[link];
        grant_old[link] <= grant[link];
        grant_len[link] <= choice_len[link];
      end
    end
  end

  // OUTSTANDING BEATS
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      link_next[index]  = link_count[index] + 6'(grant_len[index]) - 6'(link_streamed[index]);
      group_next[index] = group_count[index] + 6'(group_add[index]) - 6'(group_passed[index]);
    end
  end

  // STREAM SCHEDULE
  // Each link and group keeps the number of cycles until it is free, if every
  // granted beat moves at one a cycle. A granted packet starts when both the
  // link and the group are free, and not before the grant latency. A pair is
  // granted only if the group is free by the time the link would start, so
  // that a link never streams into a group still busy with older grants, and
  // only if the group is not left idle more than LEAD cycles waiting for a
  // link booked far ahead, because such holes cost the groups' capacity.
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_due[link] = (link_busy[link] > 6'(LATENCY)) ? link_busy[link] : 6'(LATENCY);
    end
    for (int group = 0; group < 4; group++) begin
      group_free[group] = (group_busy[group] != 6'd0) ? group_busy[group] - 6'd1 : 6'd0;
    end
    for (int link = 0; link < 4; link++) begin
      link_free[link] = (link_busy[link] != 6'd0) ? link_busy[link] - 6'd1 : 6'd0;
      start[link]     = link_due[link];
      for (int group = 0; group < 4; group++) begin
        if (grant[link][group] && group_busy[group] > link_due[link])
          start[link] = group_busy[group];
      end
      if (|grant[link])
        link_free[link] = start[link] + 6'(grant_len[link]) - 6'd1;
    end
    for (int group = 0; group < 4; group++) begin
      for (int link = 0; link < 4; link++) begin
        if (grant[link][group])
          group_free[group] = start[link] + 6'(grant_len[link]) - 6'd1;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      link_next_due[index] = (link_free[index] > 6'(LATENCY)) ? link_free[index] : 6'(LATENCY);
      group_due[index]     = (group_free[index] > 6'(LATENCY)) ? group_free[index] : 6'(LATENCY);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 4; index++) begin
        pair_ok[index]    <= 4'd0;
        link_busy[index]  <= 6'd0;
        group_busy[index] <= 6'd0;
      end
    end else begin
      for (int link = 0; link < 4; link++) begin
        link_busy[link]  <= link_free[link];
        group_busy[link] <= group_free[link];
        for (int group = 0; group < 4; group++) begin
          pair_ok[link][group] <= (group_due[group] <= link_next_due[link] + 6'(SLACK)) &
                                  (group_due[group] + 6'(LEAD) >= link_next_due[link]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_ok  <= 4'd0;
      group_ok <= 4'd0;
      for (int index = 0; index < 4; index++) begin
        link_count[index]  <= 6'd0;
        group_count[index] <= 6'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        link_count[index]  <= link_next[index];
        group_count[index] <= group_next[index];
        link_ok[index]     <= link_next[index] < 6'(LINK_LIMIT);
        group_ok[index]    <= group_next[index] < 6'(GROUP_LIMIT);
      end
    end
  end

endmodule
