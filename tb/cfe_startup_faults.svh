  // ENABLE PULSES IN START-UP
  // Link 0 is restarted from cfg_enable, and a second pulse of a few cycles
  // falls into its start-up. The link must come up and stay up.
  task automatic enable_low(int length);
    @(posedge clk_core);
    #(2 * DRIVE_DELAY);
    force dut.u_link0.cfg_enable = 1'b0;
    repeat (length) @(posedge clk_core);
    #(2 * DRIVE_DELAY);
    release dut.u_link0.cfg_enable;
  endtask

  task automatic test_enable_pulse();
    int positions[10] = '{4, 12, 14, 16, 18, 20, 22, 24, 26, 32};
    int lengths[10] = '{1, 1, 8, 4, 2, 1, 4, 2, 1, 8};
    int restarts;
    longint start;
    host_restart_ok[0] = 1;
    host_pulse_ok[0] = 1;
    foreach (positions[i]) begin
      enable_low(20);
      cycles(positions[i]);
      enable_low(lengths[i]);
      start = cycle;
      while (!st_up[0] && cycle - start < 300) cycles(1);
      cycles(50);
      restarts = st_restarts[0];
      cycles(150);
      $display("link 0: pulse of %0d cycles %0d cycles into start-up, %0d restarts after it came up",
               lengths[i], positions[i], st_restarts[0] - restarts);
      if (!st_up[0] || st_restarts[0] != restarts)
        fail($sformatf("link 0: pulse of %0d cycles %0d cycles into start-up, up %b, %0d restarts",
                       lengths[i], positions[i], st_up[0], st_restarts[0] - restarts));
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
  task automatic test_start_run_break();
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
