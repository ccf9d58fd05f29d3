  // DIRECTED REQUESTS
  // A read or write whose line hashes to the group.
  function automatic directed_t to_group(logic [5:0] cmd, int group);
    directed_t d;
    d.cmd = cmd;
    d.lng = 0;
    d.prf = 0;
    do d.adrs = {$urandom(), 2'b00} & ~34'h7F;
    while (line_hash(d.adrs) != 2'(group));
    return d;
  endfunction

  task automatic wait_sent(int link);
    longint start = cycle;
    while (directed[link].size() != 0 && cycle - start < 2000) cycles(1);
    if (directed[link].size() != 0) fail($sformatf("link %0d: %0d requests not sent", link, directed[link].size()));
  endtask

  // QUEUES NEAR A FULL BUFFER
  // One packet of group 0 stays at the oldest slot of link 0's buffer while
  // the rest of the buffer fills, so the block of the commit pointer also
  // holds the oldest packets. In the first round link 1 keeps group 0 busy,
  // so the top does not grant link 0's read, and 255 one-flit reads of group 1
  // are dispatched behind it. In the second, link 0's own writes to group 0
  // are granted and held with a read behind them, and 228 reads of group 1
  // wait. Every packet must reach its group exactly once when group 0 runs
  // again, which the groups' expected queues and their packet counts check.
  task automatic test_queue_wrap();
    longint packets[2];
    int     reads[2] = '{255, 228};
    int     writes[2] = '{6, 3};
    for (int round = 0; round < 2; round++) begin
      packets[0] = eg_packets[0];
      packets[1] = eg_packets[1];
      eg_ready_mode[0] = 3;
      for (int i = 0; i < writes[round]; i++) directed[1 - round].push_back(to_group(CMD_WR128, 0));
      wait_sent(1 - round);
      if (round == 0) cycles(100);
      directed[0].push_back(to_group(CMD_RD64, 0));
      for (int i = 0; i < reads[round]; i++) directed[0].push_back(to_group(CMD_RD32, 1));
      wait_sent(0);
      cycles(200);
      if (st_tokens[0] != 0) fail($sformatf("link 0: host holds %0d tokens, the buffer is not full", st_tokens[0]));
      eg_ready_mode[0] = 0;
      drain();
      packets[0] = eg_packets[0] - packets[0];
      packets[1] = eg_packets[1] - packets[1];
      if (packets[0] != writes[round] + 1)
        fail($sformatf("round %0d: group 0 took %0d packets, %0d sent", round, packets[0], writes[round] + 1));
      if (packets[1] != reads[round])
        fail($sformatf("round %0d: group 1 took %0d packets, %0d sent", round, packets[1], reads[round]));
    end
    end_checks();
  endtask
