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
  task automatic store_rates();
    real rx, tx;
    int kinds[5] = '{K_WR32, K_SRCH32, K_WR64, K_SRCH64, K_WR128};
    string names[5] = '{"WR32", "SRCH32", "WR64", "SRCH64", "WR128"};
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
    for (int l = 0; l < 4; l++)
      if (st_injected_tx[l] != 6) fail($sformatf("link %0d: %0d of 6 requests corrupted", l, st_injected_tx[l]));
    end_checks();
  endtask

  task automatic corner_case(string name);
    case (name)
      "store_rates":  store_rates();
      "clear_pairs":  clear_pairs();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask
