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
  task automatic queue_wrap();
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

  // RESTART INSIDE A MULTI-FLIT REQUEST
  // Group 0 stalls behind six WR128 of link 1, so the top grants none of the
  // writes that link 0 then sends it, and their headers stay in the lowest
  // entries of link 0's header store. LINK_CTRL turns link 0 off, and a WR128
  // to group 1 is queued at the host 4 to 13 cycles after the register write
  // starts. The write lowers cfg_enable 12 cycles after it starts, so the
  // sweep moves the fall from after the WR128's tail to before its header,
  // and the rounds just past the tail cut the WR128 inside. A cut WR128 is
  // dropped and the held writes are still dispatched. The first request of
  // the next session is stored where the WR128 started and takes a lower
  // entry, and every dispatch must carry its own header. The first round must
  // see the WR128 dispatched and the last must see it dropped, so that the
  // cut rounds lie inside the sweep.
  task automatic restart_store();
    logic [5:0] kinds [3] = '{CMD_WR32, CMD_WR64, CMD_WR128};
    directed_t  cut;
    longint     packets;
    int         restarts;
    int         held;
    bit         dropped;
    longint     start;
    host_restart_ok[0] = 1;
    host_stale_ok[0] = 1;
    for (int round = 0; round < 10; round++) begin
      eg_ready_mode[0] = 3;
      for (int i = 0; i < 6; i++) directed[1].push_back(to_group(CMD_WR128, 0));
      wait_sent(1);
      cycles(60);
      held = 1 + $urandom_range(11);
      for (int i = 0; i < held; i++) directed[0].push_back(to_group(kinds[$urandom_range(1)], 0));
      wait_sent(0);
      cycles(20);

      // LINK_CTRL off around the WR128
      cut = to_group(CMD_WR128, 1);
      restarts = st_restarts[0];
      packets = eg_packets[1];
      align_cfg(0);
      fork
        reg_write(REG_LINK_CTRL, 32'hE);
        begin
          cycles(4 + round);
          directed[0].push_back(cut);
        end
      join
      eg_ready_mode[0] = 0;
      cycles(40);
      reg_write(REG_LINK_CTRL, 32'hF);
      start = cycle;
      while (st_restarts[0] == restarts && cycle - start < 500) cycles(1);
      if (st_restarts[0] == restarts) fail("link 0 did not restart");
      wait_until_up();
      cycles(40);

      // the link comes up only after its queued packets have left, so group 1
      // has taken the WR128 by now unless the restart dropped it
      dropped = eg_packets[1] == packets;
      $display("link 0: WR128 queued %0d cycles into the LINK_CTRL write, %s", 4 + round,
               dropped ? "dropped" : "dispatched");
      if (round == 0 && dropped) fail("link 0: the WR128 of the first round was dropped, the sweep starts too late");
      if (round == 9 && !dropped) fail("link 0: the WR128 of the last round was dispatched, the sweep ends too early");
      drain();

      // next session
      directed[0].push_back(to_group(CMD_WR32, 1));
      for (int i = 0; i < 4; i++) directed[0].push_back(to_group(kinds[$urandom_range(2)], $urandom_range(3)));
      drain();
    end
    host_restart_ok[0] = 0;
    host_stale_ok[0] = 0;
    end_checks();
  endtask

  // CONTROL PACKETS LONGER THAN ONE FLIT
  // Each is followed by five RD64 with the same SEQ and FRP. It must count as
  // one bad packet whose StartRetry names the last good FRP, and a TRET's RTC
  // must not reach the link's token count, which end_checks reads.
  task automatic control_length();
    logic [5:0]  cmds [6] = '{CMD_PRET, CMD_PRET, CMD_TRET, CMD_TRET, CMD_IRTRY, CMD_IRTRY};
    int          lngs [6] = '{3, 9, 5, 3, 9, 5};
    logic [31:0] value;
    int          pairs;
    reg_write(REG_COUNTER_CLEAR, 32'hF);
    for (int round = 0; round < 6; round++) begin
      pairs = st_retry_pairs[0];
      host_expect_pointer[0] = -2;
      host_ctrl_cmd[0] = cmds[round];
      host_ctrl_lng[0] = lngs[round];
      host_ctrl_position[0] = round % 2;
      for (int i = 0; i < 5; i++) directed[0].push_back(to_group(CMD_RD64, $urandom_range(3)));
      drain();
      pointers_named($sformatf("a control packet %h with LNG %0d", cmds[round], lngs[round]));
      if (st_retry_pairs[0] - pairs != 1)
        fail($sformatf("link 0: %0d StartRetry pairs after a control packet %h with LNG %0d",
                       st_retry_pairs[0] - pairs, cmds[round], lngs[round]));
      reg_read(REG_RX_ERRORS, value);
      if (value[15:0] != 16'(round + 1))
        fail($sformatf("link 0: RX_ERRORS %0d after %0d control packets of the wrong length", value[15:0], round + 1));
    end
    end_checks();
  endtask
