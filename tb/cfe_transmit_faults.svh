  // OUTBOUND FRAMING
  // Every word from a link is framed here, whatever state its host is in, so
  // that a packet cut short by a restart is seen while the host starts up as
  // well. Each packet must carry a good CRC, and every IRTRY other than Init
  // must carry one pointer in both FRP and RRP.
  bit     out_open [4];
  int     out_need [4];
  int     out_have [4];
  flits_t out_flits [4];
  int     irtry_judged [4][2];   // StartRetry and ClearErrorAbort flits

  function automatic void outbound_packet(int link);
    int           n = out_need[link];
    logic [127:0] head = out_flits[link][127:0];
    logic [127:0] tail = out_flits[link][128*(n-1) +: 128];
    if (packet_crc(out_flits[link], n) !== tail[TAIL_CRC_LSB +: 32]) begin
      fail($sformatf("link %0d sent packet %h of %0d flits with a bad CRC (tail %h)", link, head[63:0], n,
                     tail[127:64]));
      return;
    end
    if (head[5:0] != CMD_IRTRY || tail[TAIL_FLG_LSB + FLG_INIT]) return;
    if (tail[TAIL_FRP_LSB +: 8] != tail[TAIL_RRP_LSB +: 8])
      fail($sformatf("link %0d: IRTRY with flags %b carries FRP %0d and RRP %0d", link,
                     tail[TAIL_FLG_LSB +: 4], tail[TAIL_FRP_LSB +: 8], tail[TAIL_RRP_LSB +: 8]));
    if (tail[TAIL_FLG_LSB + FLG_START_RETRY]) irtry_judged[link][0]++;
    if (tail[TAIL_FLG_LSB + FLG_CLEAR_ABORT]) irtry_judged[link][1]++;
  endfunction

  function automatic void outbound_word(int link, logic [255:0] w);
    for (int p = 0; p < 2; p++) begin
      logic [127:0] f = w[128*p +: 128];
      if (out_open[link]) begin
        out_flits[link][128*out_have[link] +: 128] = f;
        out_have[link]++;
        if (out_have[link] == out_need[link]) begin
          out_open[link] = 0;
          outbound_packet(link);
        end
      end else if (f != '0) begin
        if (p == 1) begin
          fail($sformatf("link %0d: flit %h in position 1 outside a packet", link, f));
        end else if (f[HDR_LNG_LSB +: 4] == 0 || f[HDR_LNG_LSB +: 4] > 9) begin
          fail($sformatf("link %0d: packet %h with LNG %0d", link, f[63:0], f[HDR_LNG_LSB +: 4]));
        end else begin
          out_flits[link] = '0;
          out_flits[link][127:0] = f;
          out_need[link] = int'(f[HDR_LNG_LSB +: 4]);
          out_have[link] = 1;
          if (out_need[link] == 1) outbound_packet(link);
          else out_open[link] = 1;
        end
      end
    end
  endfunction

  always @(posedge clk_core) begin
    #(2 * DRIVE_DELAY);
    for (int l = 0; l < 4; l++) begin
      if (!judging || core_reset_since >= 0) out_open[l] = 0;
      else outbound_word(l, phy_tx[l]);
    end
  end

  // HELPERS
  function automatic int requests_queued(int link);
    int n = 0;
    for (int g = 0; g < 4; g++) n += expected[link][g].size();
    return n;
  endfunction

  function automatic bit clear_flit(logic [255:0] w);
    return w[5:0] == CMD_IRTRY && w[TAIL_FLG_LSB + FLG_CLEAR_ABORT] && !w[TAIL_FLG_LSB + FLG_INIT];
  endfunction

  // Stops the hosts' requests and waits until each has reached its group, so
  // that a restart leaves only responses in flight.
  task automatic requests_dispatched();
    longint start;
    bit     queued = 1;
    for (int l = 0; l < 4; l++) host_traffic[l] = 0;
    start = cycle;
    while (queued && cycle - start < 400) begin
      @(posedge clk_core);
      queued = 0;
      for (int l = 0; l < 4; l++)
        if (requests_queued(l) != 0) queued = 1;
    end
    if (queued) fail("requests still queued 400 cycles after the hosts stopped");
  endtask

  // Each link streams read responses until every request has reached its
  // group.
  task automatic start_streams();
    for (int l = 0; l < 4; l++) traffic(l, '{K_RD64, K_RD128});
    cycles(150);
    requests_dispatched();
  endtask

  // Each host corrupts the next response it takes and asks for a replay, the
  // hosts stagger cycles apart. Host l restarts the link init_after[l]
  // cycles after its ClearErrorAbort run began (never if negative). Returns
  // the cycle at which each run began, -1 if none came within 300 cycles.
  task automatic corrupt_streams(int stagger, int init_after[4], output longint clear_at[4]);
    longint start = cycle;
    bit     waiting = 1;
    for (int l = 0; l < 4; l++) clear_at[l] = -1;
    while (waiting && cycle - start < 300) begin
      waiting = 0;
      for (int l = 0; l < 4; l++) begin
        if (cycle - start == l * stagger) host_corrupt_rx[l] = 1;
        if (clear_at[l] < 0 && cycle - start > l * stagger && host_corrupt_rx[l] == 0 && clear_flit(phy_tx[l]))
          clear_at[l] = cycle;
        if (clear_at[l] >= 0 && init_after[l] >= 0 && cycle - clear_at[l] == init_after[l]) host_restart[l] = 1;
        if (clear_at[l] < 0 || cycle - clear_at[l] < init_after[l]) waiting = 1;
      end
      @(posedge clk_core);
      #(2 * DRIVE_DELAY);
    end
  endtask

  task automatic restarts_settle(int restarts[4]);
    wait_restarted(restarts);
    wait_until_up();
    drain();
  endtask

  // REPLAY CUT BY A RESTART
  // A restart during a replay lets the replayed packet in progress leave
  // whole and drops the rest of the replay. The hosts wait 24 cycles before
  // their StartRetry runs, so that each replay holds about 30 rows. They
  // restart the links by Init 0 to 7 cycles after the ClearErrorAbort run
  // began, and then LINK_CTRL falls while the four links replay at
  // different points.
  task automatic replay_restart();
    int     restarts[4];
    longint clear_at[4];
    int     init_after[4];
    longint written;
    for (int l = 0; l < 4; l++) begin
      host_restart_ok[l] = 1;
      host_stale_ok[l] = 1;
      host_window[l] = 32;
      host_retry_delay[l] = 24;
    end

    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < 4; l++) begin
        restarts[l] = st_restarts[l];
        init_after[l] = 4 * round + l;
      end
      start_streams();
      corrupt_streams(0, init_after, clear_at);
      for (int l = 0; l < 4; l++)
        if (clear_at[l] < 0) fail($sformatf("link %0d: no ClearErrorAbort run for the corrupted response", l));
      restarts_settle(restarts);
    end

    for (int round = 0; round < 3; round++) begin
      for (int l = 0; l < 4; l++) restarts[l] = st_restarts[l];
      start_streams();
      // The write lands in the replays of the four links, which begin a few
      // cycles apart.
      fork
        corrupt_streams(4, '{-1, -1, -1, -1}, clear_at);
        begin
          cycles(36 + 6 * round);
          reg_write(REG_LINK_CTRL, 32'h0);
          written = u_axi.write_accepted;
        end
      join
      for (int l = 0; l < 4; l++)
        $display("link %0d: LINK_CTRL written %0d cycles after the ClearErrorAbort run began", l,
                 written - clear_at[l]);
      cycles(40);
      reg_write(REG_LINK_CTRL, 32'hF);
      restarts_settle(restarts);
    end

    for (int l = 0; l < 4; l++) begin
      host_restart_ok[l] = 0;
      host_stale_ok[l] = 0;
      host_window[l] = 0;
      host_retry_delay[l] = 0;
    end
    end_checks();
  endtask

  // IRTRY POINTERS
  // The hosts' requests keep arriving while IRTRY runs leave, so the last
  // good inbound FRP moves during the runs. The framing monitor judges every
  // StartRetry and ClearErrorAbort flit. Last, each host restarts 0 to 7
  // cycles after a bad request, while the link sends its StartRetry run.
  task automatic irtry_pointers();
    int     judged[4][2];
    int     restarts[4];
    int     injected[4];
    longint bad_at[4];
    bit     acted[4];
    longint start;
    for (int l = 0; l < 4; l++) begin
      judged[l] = irtry_judged[l];
      traffic(l, '{K_RD32, K_RD64, K_WR32, K_WR64});
    end
    for (int round = 0; round < 6; round++) begin
      cycles(150);
      for (int l = 0; l < 4; l++)
        case (round % 3)
          0: host_corrupt_rx[l] = 1;
          1: host_corrupt_tx[l] = 1;
          default: host_corrupt_both[l] = 1;
        endcase
    end
    cycles(200);
    drain();

    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < 4; l++) begin
        restarts[l] = st_restarts[l];
        injected[l] = st_injected_tx[l];
        bad_at[l] = -1;
        acted[l] = 0;
        host_corrupt_tx[l] = 1;
        directed[l].push_back(read32());
      end
      start = cycle;
      while (!(acted[0] && acted[1] && acted[2] && acted[3]) && cycle - start < 100) begin
        @(posedge clk_core);
        #(2 * DRIVE_DELAY);
        for (int l = 0; l < 4; l++) begin
          if (bad_at[l] < 0 && st_injected_tx[l] != injected[l]) bad_at[l] = cycle;
          if (!acted[l] && bad_at[l] >= 0 && cycle - bad_at[l] == 4 * round + l) begin
            host_restart[l] = 1;
            acted[l] = 1;
          end
        end
      end
      for (int l = 0; l < 4; l++)
        if (!acted[l]) fail($sformatf("link %0d: the bad read was never sent", l));
      restarts_settle(restarts);
    end

    for (int l = 0; l < 4; l++) begin
      $display("link %0d: %0d StartRetry and %0d ClearErrorAbort flits judged", l,
               irtry_judged[l][0] - judged[l][0], irtry_judged[l][1] - judged[l][1]);
      if (irtry_judged[l][0] == judged[l][0] || irtry_judged[l][1] == judged[l][1])
        fail($sformatf("link %0d: IRTRY runs of both kinds expected", l));
    end
    end_checks();
  endtask

  // RRP ACROSS A RESTART
  // LINK_CTRL falls while read responses stream on every link. The response
  // in progress finishes with the RRP that the host's record allows, which
  // the host checks as it is still up.
  task automatic restart_rrp();
    int     restarts[4];
    longint last_packet[4];
    int     finished = 0;
    for (int l = 0; l < 4; l++) begin
      host_restart_ok[l] = 1;
      host_stale_ok[l] = 1;
      host_window[l] = 32;
    end
    for (int round = 0; round < 3; round++) begin
      for (int l = 0; l < 4; l++) begin
        restarts[l] = st_restarts[l];
        traffic(l, '{K_RD32, K_RD64, K_RD128});
      end
      cycles(150);
      requests_dispatched();
      cycles(round);
      reg_write(REG_LINK_CTRL, 32'h0);
      for (int l = 0; l < 4; l++) last_packet[l] = st_last_packet[l];
      cycles(40);
      for (int l = 0; l < 4; l++)
        if (st_last_packet[l] != last_packet[l]) finished++;
      reg_write(REG_LINK_CTRL, 32'hF);
      restarts_settle(restarts);
    end
    // A response can end just as the write's response returns, so only some
    // of the twelve falls find one in progress.
    $display("restart_rrp: packets left after %0d of 12 falls", finished);
    if (finished < 6) fail($sformatf("only %0d of 12 falls found a packet in progress", finished));
    for (int l = 0; l < 4; l++) begin
      host_restart_ok[l] = 0;
      host_stale_ok[l] = 0;
      host_window[l] = 0;
    end
    end_checks();
  endtask
