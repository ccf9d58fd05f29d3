// Dispatch matcher: one grant per link and per group each cycle, booked by packet length.
module dsp_match #(
  parameter int LINK_LIMIT  = 14,
  parameter int GROUP_LIMIT = 14,
  parameter int AHEAD       = 10
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  pending       [4],
  input  logic [23:0] beats         [4],
  input  logic [3:0]  link_streamed,
  input  logic [3:0]  link_ended,
  input  logic [3:0]  group_taken,
  input  logic [3:0]  group_ended,
  output logic [3:0]  grant         [4]
);

  logic [3:0] request      [4];
  logic [3:0] choice       [4];
  logic [2:0] length       [4][4];
  logic [2:0] slots        [4][4];
  logic [2:0] choice_slots [4];
  logic [2:0] grant_len    [4];            // beats of the driven grant
  logic [2:0] group_len    [4];
  logic [3:0] group_add;
  logic [3:0] group_chosen;
  logic [2:0] link_busy    [4];            // cycles still booked after this one
  logic [2:0] group_busy   [4];
  logic [2:0] link_book    [4];
  logic [2:0] group_book   [4];
  logic [3:0] link_free;
  logic [3:0] group_free;
  logic [4:0] link_beats   [4];            // beats granted and not yet taken
  logic [4:0] group_beats  [4];
  logic [4:0] link_beats_next  [4];
  logic [4:0] group_beats_next [4];
  logic [3:0] link_caught;
  logic [3:0] group_caught;
  logic [4:0] link_count   [4];            // packets granted and not ended
  logic [4:0] group_count  [4];
  logic [4:0] link_next    [4];
  logic [4:0] group_next   [4];
  logic [3:0] link_ok;
  logic [3:0] group_ok;
  logic [1:0] diag;

  // ELIGIBILITY
  // The link shows a grant from the cycle after it is driven, so only the
  // grant being driven is missing from pending and beats. A queue granted
  // now offers its second packet.
  for (genvar link = 0; link < 4; link++) begin : g_request
    for (genvar group = 0; group < 4; group++) begin : g_group
      logic       in_flight;
      logic [2:0] shown;

      assign in_flight = grant[link][group];
      assign shown     = in_flight ? beats[link][6*group+3 +: 3] : beats[link][6*group +: 3];
      assign length[link][group] = 3'(shown[1:0]) + 3'd1;
      assign slots[link][group]  = 3'(shown[1:0]) + 3'(shown[2]);
      assign request[link][group] = (pending[link][2*group +: 2] > 2'(in_flight)) &
                                    link_free[link] & group_free[group] &
                                    link_caught[link] & group_caught[group] &
                                    link_ok[link] & group_ok[group];
    end
  end

  alloc4 u_alloc (
    .request       (request),
    .priority_diag (diag),
    .grant         (choice)
  );

  // MATCH CHECK
  // An eligible pair that is not granted has lost its link or its group to
  // another grant of the same cycle.
  for (genvar link = 0; link < 4; link++) begin : g_check
    for (genvar group = 0; group < 4; group++) begin : g_group
      assert property (@(posedge clk) disable iff (reset)
                       request[link][group] |-> (|choice[link]) || group_chosen[group]);
    end
  end

  // GRANTED LENGTHS
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      choice_slots[link] = 3'd0;
      for (int group = 0; group < 4; group++) begin
        if (choice[link][group])
          choice_slots[link] = slots[link][group];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      diag <= 2'd0;
      for (int link = 0; link < 4; link++) begin
        grant[link]     <= 4'd0;
        grant_len[link] <= 3'd0;
      end
    end else begin
      diag <= diag + 2'd1;
      for (int link = 0; link < 4; link++) begin
        grant[link]     <= choice[link];
        grant_len[link] <= 3'd0;
        for (int group = 0; group < 4; group++) begin
          if (choice[link][group])
            grant_len[link] <= length[link][group];
        end
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_add[group]    = grant[0][group] | grant[1][group] | grant[2][group] | grant[3][group];
      group_chosen[group] = choice[0][group] | choice[1][group] | choice[2][group] | choice[3][group];
      group_len[group]    = 3'd0;
      for (int link = 0; link < 4; link++) begin
        if (grant[link][group])
          group_len[group] = grant_len[link];
      end
    end
  end

  // BOOKING
  // A grant of s slots books its link and group for s cycles from the one
  // in which it is driven, so the next grant of either is driven right after
  // and, with the fixed grant-to-beat latency, its first beat follows the
  // earlier last beat. The count held is the slots less one.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      link_book[index]  = (link_busy[index] != 3'd0) ? link_busy[index] - 3'd1 : 3'd0;
      group_book[index] = (group_busy[index] != 3'd0) ? group_busy[index] - 3'd1 : 3'd0;
    end
    for (int link = 0; link < 4; link++) begin
      if (|choice[link])
        link_book[link] = choice_slots[link];
      for (int group = 0; group < 4; group++) begin
        if (choice[link][group])
          group_book[group] = choice_slots[link];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_free  <= 4'd0;
      group_free <= 4'd0;
      for (int index = 0; index < 4; index++) begin
        link_busy[index]  <= 3'd0;
        group_busy[index] <= 3'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        link_busy[index]  <= link_book[index];
        group_busy[index] <= group_book[index];
        link_free[index]  <= link_book[index] == 3'd0;
        group_free[index] <= group_book[index] == 3'd0;
      end
    end
  end

  // CATCH-UP
  // The booking does not see a stall, after which every later beat of that
  // link or group comes late. A link or group is therefore granted only
  // while its beats granted and not yet taken are no more than the AHEAD
  // that an unstalled stream holds when its booking ends. The counts lag the
  // port by two cycles, and a one-beat grant made now is counted ahead.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      link_beats_next[index]  = link_beats[index] + 5'(grant_len[index]) - 5'(link_streamed[index]);
      group_beats_next[index] = group_beats[index] + 5'(group_len[index]) - 5'(group_taken[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_caught  <= 4'd0;
      group_caught <= 4'd0;
      for (int index = 0; index < 4; index++) begin
        link_beats[index]  <= 5'd0;
        group_beats[index] <= 5'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        link_beats[index]   <= link_beats_next[index];
        group_beats[index]  <= group_beats_next[index];
        link_caught[index]  <= (|choice[index]) ? link_beats_next[index] < 5'(AHEAD) :
                                                  link_beats_next[index] <= 5'(AHEAD);
        group_caught[index] <= group_chosen[index] ? group_beats_next[index] < 5'(AHEAD) :
                                                     group_beats_next[index] <= 5'(AHEAD);
      end
    end
  end

  // OUTSTANDING PACKETS
  // Counted in packets, because the grant-order queues hold packets.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      link_next[index]  = link_count[index] + 5'(|grant[index]) - 5'(link_ended[index]);
      group_next[index] = group_count[index] + 5'(group_add[index]) - 5'(group_ended[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_ok  <= 4'd0;
      group_ok <= 4'd0;
      for (int index = 0; index < 4; index++) begin
        link_count[index]  <= 5'd0;
        group_count[index] <= 5'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        link_count[index]  <= link_next[index];
        group_count[index] <= group_next[index];
        link_ok[index]     <= link_next[index] < 5'(LINK_LIMIT);
        group_ok[index]    <= group_next[index] < 5'(GROUP_LIMIT);
      end
    end
  end

endmodule
