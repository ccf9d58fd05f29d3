  // ENABLE PULSES IN START-UP
  // Link 0 is restarted through LINK_CTRL. Writes of LINK_CTRL off and on,
  // the second raised while the first waits for its response, then drop
  // cfg_enable for eight cycles at points of its start-up. The link must
  // come up and stay up.
  task automatic enable_pulse();
    int delays[4] = '{0, 2, 4, 8};
    int restarts;
    longint start;
    logic [1:0] resp_off;
    logic [1:0] resp_on;
    host_restart_ok[0] = 1;
    host_pulse_ok[0] = 1;
    foreach (delays[i]) begin
      reg_write(REG_LINK_CTRL, 32'hE);
      cycles(20);
      reg_write(REG_LINK_CTRL, 32'hF);
      while (phy_tx[0][5:0] != CMD_IRTRY) cycles(1);
      cycles(delays[i]);
      u_axi.write_two(REG_LINK_CTRL, 32'hE, 32'hF, resp_off, resp_on);
      if (resp_off !== 2'b00 || resp_on !== 2'b00)
        fail($sformatf("LINK_CTRL writes answered %b and %b", resp_off, resp_on));
      start = cycle;
      while (!st_up[0] && cycle - start < 300) cycles(1);
      cycles(50);
      restarts = st_restarts[0];
      cycles(150);
      $display("link 0: pulse %0d cycles after the first Init, %0d restarts after it came up",
               delays[i], st_restarts[0] - restarts);
      if (!st_up[0] || st_restarts[0] != restarts)
        fail($sformatf("link 0: pulse %0d cycles after the first Init, up %b, %0d restarts",
                       delays[i], st_up[0], st_restarts[0] - restarts));
    end
    host_restart_ok[0] = 0;
    host_pulse_ok[0] = 0;
    traffic(0, '{K_RD32, K_WR32, K_WR64});
    cycles(300);
    drain();
    end_checks();
  endtask

  // BROKEN STARTRETRY RUNS
  // The host sends [StartRetry, F] [StartRetry, NULL]. F ends the run, so the
  // link answers with no replay, out of error abort and in it.
  task automatic start_run_break();
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    string kinds[3] = '{"corrupted NULL", "corrupted IRTRY", "PRET"};
    for (int abort = 0; abort < 2; abort++) begin
      for (int kind = 1; kind <= 3; kind++) begin
        drain();
        reg_read(REG_REPLAYS, replays_before);
        if (abort) begin
          // The host ignores the link's first two StartRetry runs, so the
          // receiver stays in error abort for over 100 cycles.
          host_deaf[0] = 2;
          host_corrupt_tx[0] = 1;
          directed[0].push_back(read32());
          while (host_deaf[0] == 2) cycles(1);
          cycles(10);
        end
        host_run_break[0] = kind;
        cycles(60);
        reg_read(REG_REPLAYS, replays_after);
        $display("link 0: %s in a StartRetry run %s error abort, %0d replays", kinds[kind - 1],
                 abort ? "in" : "out of", replays_after[15:0] - replays_before[15:0]);
        if (replays_after[15:0] != replays_before[15:0])
          fail($sformatf("link 0: %s between two StartRetry flits %s error abort began %0d replays",
                         kinds[kind - 1], abort ? "in" : "out of", replays_after[15:0] - replays_before[15:0]));
      end
    end
    drain();
    end_checks();
  endtask

  // RESTART WITH PACKETS QUEUED
  // Forty reads of link 0 wait for groups that take nothing when its host
  // restarts. The link stays down until they are dispatched and answered.
  // Once it is up, the host spends all 256 tokens on reads while the groups
  // take nothing again, and no packet may be lost to overflow.
  task automatic restart_buffer();
    logic [31:0] errors_before;
    int restarts;
    longint start;
    reg_read(REG_RX_ERRORS, errors_before);
    for (int g = 0; g < 4; g++) eg_ready_mode[g] = 3;
    for (int i = 0; i < 40; i++) directed[0].push_back(read32());
    while (directed[0].size() != 0) cycles(1);
    cycles(50);
    host_restart_ok[0] = 1;
    restarts = st_restarts[0];
    host_restart[0] = 1;
    traffic_one(0, K_RD32);
    while (st_restarts[0] == restarts) cycles(1);
    start = cycle;
    while (!st_up[0] && cycle - start < 300) cycles(1);
    if (st_up[0])
      fail("link 0 came up with reads of the earlier session in its buffer");
    for (int g = 0; g < 4; g++) eg_ready_mode[g] = 0;
    wait_until_up();
    for (int g = 0; g < 4; g++) eg_ready_mode[g] = 3;
    start = cycle;
    while (st_tokens[0] != 0 && cycle - start < 1000) cycles(1);
    if (st_tokens[0] != 0) fail($sformatf("link 0: host still holds %0d tokens", st_tokens[0]));
    host_traffic[0] = 0;
    cycles(100);
    reg_expect(REG_RX_ERRORS, errors_before, 32'hFFFF);
    for (int g = 0; g < 4; g++) eg_ready_mode[g] = 0;
    drain();
    host_restart_ok[0] = 0;
    end_checks();
  endtask

  // RESTART WITH RESPONSES OWED
  // The groups hold their responses back for 2,000 cycles, and group 1 takes
  // no request, while the host of link 0 restarts under traffic. No response
  // of the earlier session may reach the host after the restart. A group
  // that held only its own responses would hold the others' for link 0 as
  // well, behind its grants.
  task automatic restart_responses();
    int restarts;
    int stale;
    host_restart_ok[0] = 1;
    host_stale_ok[0] = 1;
    traffic(0, '{K_RD32, K_RD64, K_WR32});
    cycles(200);
    eg_ready_mode[1] = 3;
    for (int g = 0; g < 4; g++) eg_stall_pct[g] = 100;
    cycles(50);
    restarts = st_restarts[0];
    stale = st_stale[0];
    host_restart[0] = 1;
    while (st_restarts[0] == restarts) cycles(1);
    cycles(2000);
    eg_ready_mode[1] = 0;
    for (int g = 0; g < 4; g++) eg_stall_pct[g] = 0;
    wait_until_up();
    cycles(300);
    $display("link 0: %0d responses of the earlier session reached the host", st_stale[0] - stale);
    if (st_stale[0] != stale)
      fail($sformatf("link 0: %0d responses of the earlier session reached the host after its restart",
                     st_stale[0] - stale));
    drain();
    host_stale_ok[0] = 0;
    host_restart_ok[0] = 0;
    end_checks();
  endtask
