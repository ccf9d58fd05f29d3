  // RESPONSE WAITS
  // A pair waits while the top sees its request, one cycle after the pin,
  // and the link ready bit is high, except in the two cycles after its own
  // grant. A pass is a grant to another pair of the same group or link made
  // while the pair waits, seen at the pins one cycle later.
  bit       waits_judged;
  int       wait_limit;
  int       wait_cycles [4][4];
  int       wait_passes [4][4];
  int       wait_worst_cycles;
  int       wait_worst_passes;
  bit       wait_on     [4][4];
  int       wait_hold   [4][4];
  bit [3:0] wait_request [4];

  always @(posedge clk_core) begin
    int earlier;
    #(2 * DRIVE_DELAY);
    for (int g = 0; g < 4; g++)
      for (int l = 0; l < 4; l++) begin
        if (!waits_judged || wait_request[g][l] !== 1'b1) begin
          wait_cycles[g][l] = 0;
          wait_passes[g][l] = 0;
        end
        if (eg_rsp_gnt[g][l] === 1'b1) begin
          wait_cycles[g][l] = 0;
          wait_passes[g][l] = 0;
          wait_hold[g][l] = 2;
        end else if (wait_on[g][l]) begin
          earlier = wait_passes[g][l];
          for (int other = 0; other < 4; other++) begin
            if (other != l && eg_rsp_gnt[g][other] === 1'b1) wait_passes[g][l]++;
            if (other != g && eg_rsp_gnt[other][l] === 1'b1) wait_passes[g][l]++;
          end
          if (wait_passes[g][l] > wait_worst_passes) wait_worst_passes = wait_passes[g][l];
          if (wait_passes[g][l] > wait_limit && earlier <= wait_limit)
            fail($sformatf("group %0d: response for link %0d passed over %0d times in %0d cycles with the link ready",
                           g, l, wait_passes[g][l], wait_cycles[g][l]));
        end
        wait_on[g][l] = waits_judged && wait_request[g][l] === 1'b1 && eg_rsp_link_ready[g][l] === 1'b1 &&
                        wait_hold[g][l] == 0;
        if (wait_hold[g][l] > 0) wait_hold[g][l]--;
        if (wait_on[g][l]) wait_cycles[g][l]++;
        if (wait_cycles[g][l] > wait_worst_cycles) wait_worst_cycles = wait_cycles[g][l];
      end
    for (int g = 0; g < 4; g++) wait_request[g] = eg_rsp_req[g];
  end

  // RESPONSE WAIT PHASE
  // The last phase of the read run, and a case of its own by name.
  task automatic response_wait();
    real rx, tx;
    wait_limit = 29;
    wait_worst_cycles = 0;
    wait_worst_passes = 0;
    for (int g = 0; g < 4; g++) eg_answer_max[g] = 4;
    for (int l = 0; l < 4; l++) traffic(l, '{K_RD64, K_RD128});
    waits_judged = 1;
    measure("read, groups answering in 1 to 4 cycles", '{0, 1, 2, 3}, 200, 2800, rx, tx);
    waits_judged = 0;
    $display("longest response wait %0d cycles, %0d passes", wait_worst_cycles, wait_worst_passes);
    if (tx < 1.0) fail($sformatf("response_wait: lowest link sends %0.3f flits a cycle, below 1.0", tx));
    drain();
    for (int g = 0; g < 4; g++) eg_answer_max[g] = 1;
    end_checks();
  endtask
