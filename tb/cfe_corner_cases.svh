  // INIT POINTERS
  // The link sends Init only while it is down, and no packet moves its last
  // good FRP from the value a reset or restart gave it until it is up again.
  always @(posedge clk_core) begin
    #(2 * DRIVE_DELAY);
    if (judging && core_reset_since < 0) begin
      for (int l = 0; l < 4; l++) begin
        logic [127:0] f;
        f = phy_tx[l][127:0];
        if (f[5:0] == CMD_IRTRY && f[TAIL_FLG_LSB + FLG_INIT] &&
            (f[TAIL_FRP_LSB +: 8] != 0 || f[TAIL_RRP_LSB +: 8] != 0))
          fail($sformatf("link %0d: Init flit with FRP %0d and RRP %0d", l, f[TAIL_FRP_LSB +: 8],
                         f[TAIL_RRP_LSB +: 8]));
      end
    end
  end

  // HEADER STORE RATES
  // One link with every group ready reaches 2 flits a cycle on each stream of
  // multi-flit requests, which it can only do with the header store in use.
  // The labels differ from the writes run's own so that its RATE lines stay
  // apart.
  task automatic store_rates();
    real rx, tx;
    int kinds[5] = '{K_WR32, K_SRCH32, K_WR64, K_SRCH64, K_WR128};
    string names[5] = '{"store WR32", "store SRCH32", "store WR64", "store SRCH64", "store WR128"};
    profiles_random(0, 4);
    own_profiles(0, 0, 4);
    foreach (kinds[k]) begin
      traffic_one(0, kinds[k]);
      measure(names[k], '{0}, 200, 400, rx, tx);
      if (rx < 1.95) fail($sformatf("link 0: %s stream at %0.3f flits a cycle, 2.0 expected", names[k], rx));
      drain();
    end
    end_checks();
  endtask

  // SHORT CLEARERRORABORT RUNS
  // The hosts answer each StartRetry with two ClearErrorAbort flits and then
  // replay at once. In the first round both flits share a word, in the second
  // they straddle two.
  task automatic clear_pairs();
    int injected[4];
    for (int l = 0; l < 4; l++) injected[l] = st_injected_tx[l];
    for (int position = 0; position < 2; position++) begin
      for (int l = 0; l < 4; l++) begin
        host_clear_pair[l] = 1;
        host_clear_position[l] = position;
        traffic(l, '{K_RD32, K_WR32, K_WR64});
      end
      for (int round = 0; round < 3; round++) begin
        cycles(150);
        for (int l = 0; l < 4; l++) host_corrupt_tx[l] = 1;
      end
      cycles(150);
      drain();
    end
    for (int l = 0; l < 4; l++) begin
      injected[l] = st_injected_tx[l] - injected[l];
      if (injected[l] != 6) fail($sformatf("link %0d: %0d of 6 requests corrupted", l, injected[l]));
      host_clear_pair[l] = 0;
      host_clear_position[l] = 0;
    end
    end_checks();
  endtask

  // PRET WAIT
  // With every group stalled, one write leaves the link nothing to send but
  // a PRET, which waits 8 cycles after the write's tail has moved RRP. Its
  // delay is judged against the link's answer to a bad tail, which takes the
  // same path without the wait, less one cycle for the difference of the two
  // paths.
  task automatic pret_wait();
    directed_t d;
    longint tail_cycle[4];
    longint pret_cycle[4];
    longint start;
    bit waiting;
    d.cmd = CMD_WR32;
    d.lng = 0;
    d.adrs = 34'h5000;
    d.prf = 0;
    // Cleared so that the bound comes from this phase's own bad tail and not
    // from answers timed earlier in the run.
    for (int l = 0; l < 4; l++) st_latency_max[l] = 0;
    for (int l = 0; l < 4; l++) begin
      host_corrupt_tx[l] = 1;
      host_measure[l] = 1;
      directed[l].push_back(d);
    end
    for (int round = 0; round < 3; round++) begin
      drain();
      for (int g = 0; g < 4; g++) eg_ready_mode[g] = 3;
      for (int l = 0; l < 4; l++) begin
        tail_cycle[l] = -1;
        pret_cycle[l] = -1;
        host_quiet[l] = 1;
        directed[l].push_back(d);
      end
      start = cycle;
      waiting = 1;
      while (waiting && cycle - start < 200) begin
        @(posedge clk_core);
        #(2 * DRIVE_DELAY);
        waiting = 0;
        for (int l = 0; l < 4; l++) begin
          if (pret_cycle[l] < 0 && phy_rx[l] != '0) tail_cycle[l] = cycle;
          if (pret_cycle[l] < 0 && tail_cycle[l] >= 0 && phy_tx[l][5:0] == CMD_PRET && phy_tx[l][127:0] != '0)
            pret_cycle[l] = cycle;
          if (pret_cycle[l] < 0) waiting = 1;
        end
      end
      for (int l = 0; l < 4; l++) begin
        $display("link %0d: PRET %0d cycles after the tail word", l, pret_cycle[l] - tail_cycle[l]);
        if (pret_cycle[l] < 0) fail($sformatf("link %0d: no PRET after a write to a stalled group", l));
        else if (pret_cycle[l] - tail_cycle[l] < st_latency_max[l] + 7)
          fail($sformatf("link %0d: PRET %0d cycles after the tail word, a bad tail answered after %0d", l,
                         pret_cycle[l] - tail_cycle[l], st_latency_max[l]));
        host_quiet[l] = 0;
      end
      for (int g = 0; g < 4; g++) eg_ready_mode[g] = 0;
    end
    drain();
    end_checks();
  endtask

  // STARTRETRY UNDER LOAD
  // Corrupted link packets while 9-flit responses stream put the hosts in
  // error abort. The hosts wait 0 to 5 cycles before their StartRetry run, so
  // its pair reaches the link at different points of a response. The link
  // finishes that response and then sends its ClearErrorAbort run, well
  // inside the 64 cycles after which a host repeats its StartRetry run.
  task automatic retry_loaded();
    int runs[4];
    int injected[4];
    for (int l = 0; l < 4; l++) begin
      runs[l] = st_retry_runs[l];
      injected[l] = st_injected_rx[l];
      traffic(l, '{K_RD128});
    end
    for (int round = 0; round < 6; round++) begin
      cycles(200);
      for (int l = 0; l < 4; l++) begin
        host_retry_delay[l] = round;
        host_corrupt_rx[l] = 1;
      end
    end
    cycles(200);
    for (int l = 0; l < 4; l++) host_retry_delay[l] = 0;
    drain();
    for (int l = 0; l < 4; l++) begin
      runs[l] = st_retry_runs[l] - runs[l];
      injected[l] = st_injected_rx[l] - injected[l];
      $display("link %0d: %0d StartRetry runs for %0d corrupted packets", l, runs[l], injected[l]);
      if (runs[l] != injected[l])
        fail($sformatf("link %0d: %0d StartRetry runs for %0d corrupted packets", l, runs[l], injected[l]));
    end
    end_checks();
  endtask

  // TOKENS WITH FEW FREE ROWS
  // The host acknowledges nothing, so the retry buffer fills to a few free
  // rows. Ten more writes are then taken while the groups hold their
  // responses back. The tokens they free must come back in a TRET, for which
  // a row is still free beside the one promised to the response credit.
  task automatic held_rows();
    longint start;
    longint requests;
    longint responses;
    int free_rows;
    requests = st_requests[0];
    responses = st_responses[0];
    host_hold_rrp[0] = 1;
    host_limit[0] = int'(requests) + 235;
    traffic(0, '{K_WR32});
    start = cycle;
    while (st_responses[0] - responses < 235 && cycle - start < 4000) cycles(10);
    cycles(100);
    free_rows = 255 - st_rows_held[0];
    if (st_responses[0] - responses < 235)
      fail($sformatf("link 0: %0d of 235 responses", st_responses[0] - responses));
    if (free_rows < 6 || free_rows > 20) fail($sformatf("link 0: %0d rows free after the fill, 6 to 20 wanted", free_rows));
    for (int g = 0; g < 4; g++) eg_stall_pct[g] = 100;
    host_limit[0] = int'(requests) + 245;
    cycles(200);
    $display("link 0: %0d rows free before the last writes, host holds %0d tokens", free_rows, st_tokens[0]);
    if (st_tokens[0] != HOST_GRANT)
      fail($sformatf("link 0: %0d tokens owed with %0d rows free", HOST_GRANT - st_tokens[0], free_rows));
    for (int g = 0; g < 4; g++) eg_stall_pct[g] = 0;
    host_hold_rrp[0] = 0;
    drain();
    host_limit[0] = 0;
    end_checks();
  endtask

  // CLEARERRORABORT PAIR AT A FULL RETRY BUFFER
  // Specification, Errors and retry: in error abort two consecutive good IRTRY
  // flits with the same RRP acknowledge. Each host holds the RRP of its
  // packets, so the link's retry buffer fills and its responses stop. The
  // host then corrupts a read and answers the link's StartRetry with a
  // ClearErrorAbort pair in one word that carries its true RRP. No IRTRY is
  // in the word before the pair, so the pair's second flit is the only flit
  // that can acknowledge the held rows, and the held responses must start
  // again. The pair does not straddle two words here: the replayed read then
  // shares the second flit's word and its held RRP, being the later one in
  // the word, stands for the word's acknowledgement.
  task automatic clear_pair_ack();
    int     peak[4];
    longint responses[4];
    longint start;
    bit     growing;
    for (int l = 0; l < 4; l++) begin
      host_hold_rrp[l] = 1;
      host_limit[l] = int'(st_requests[l]) + 280;
      traffic(l, '{K_RD32});
      peak[l] = -1;
    end
    // fill every link's retry buffer until its rows stop growing
    start = cycle;
    growing = 1;
    while (growing && cycle - start < 4000) begin
      cycles(200);
      growing = 0;
      for (int l = 0; l < 4; l++) begin
        if (st_rows_held[l] != peak[l]) growing = 1;
        peak[l] = st_rows_held[l];
      end
    end
    for (int l = 0; l < 4; l++) begin
      responses[l] = st_responses[l];
      if (st_rows_held[l] < 245)
        fail($sformatf("link %0d stopped at %0d rows outstanding before the pair", l, st_rows_held[l]));
      if (st_requests[l] - st_responses[l] < 8)
        fail($sformatf("link %0d: %0d responses wait at the full buffer, 8 wanted", l,
                       st_requests[l] - st_responses[l]));
      host_irtry_rrp[l] = 1;
      host_clear_pair[l] = 1;
      host_clear_position[l] = 0;
      host_corrupt_tx[l] = 1;
      directed[l].push_back(read32());
    end
    cycles(200);
    for (int l = 0; l < 4; l++) begin
      $display("link %0d: %0d responses after a ClearErrorAbort pair in one word", l, st_responses[l] - responses[l]);
      if (st_responses[l] == responses[l])
        fail($sformatf("link %0d: no response in 200 cycles after a ClearErrorAbort pair in one word, %0d rows held",
                       l, st_rows_held[l]));
      host_irtry_rrp[l] = 0;
      host_hold_rrp[l] = 0;
      host_clear_pair[l] = 0;
    end
    drain();
    for (int l = 0; l < 4; l++) host_limit[l] = 0;
    end_checks();
  endtask

  task automatic corner_case(string name);
    case (name)
      "store_rates":       store_rates();
      "clear_pairs":       clear_pairs();
      "pret_wait":         pret_wait();
      "retry_loaded":      retry_loaded();
      "held_rows":         held_rows();
      "enable_pulse":      enable_pulse();
      "start_run_break":   start_run_break();
      "restart_buffer":    restart_buffer();
      "restart_responses": restart_responses();
      "replay_restart":    replay_restart();
      "irtry_pointers":    irtry_pointers();
      "restart_rrp":       restart_rrp();
      "clear_pair_ack":    clear_pair_ack();
      "queue_wrap":        queue_wrap();
      "restart_store":     restart_store();
      "control_length":    control_length();
      "response_wait":     response_wait();
      default:             fail($sformatf("unknown test %s", name));
    endcase
  endtask
