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
