module clk_rst_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HOLD_CYCLES = 24;      // both resets low from power-up
  localparam int LONG_CYCLES = 40;      // the same in the long-reset case
  localparam int AFTER_CYCLES = 40;     // watched after the release

  logic        clk_core;
  logic        rst_core_n;
  logic        rst_cfg_n;
  wire         clk_cfg;
  wire         cfg_clk;
  wire         cfg_phase;
  wire         core_reset;
  wire [3:0]   link_rst_n;
  wire         core_in_reset;
  wire         cfg_reset;
  wire         cfg_port_open;

  wire         awready;
  wire         wready;
  wire         bvalid;
  wire [1:0]   bresp;
  wire         arready;
  wire         rvalid;
  wire [31:0]  rdata;
  wire [1:0]   rresp;
  wire [3:0]   link_enable;
  wire [7:0]   retry_timeout;
  wire [3:0]   clear_strobe;
  wire         prof_req;
  wire         prof_write;
  wire [7:0]   prof_addr;
  wire [63:0]  prof_data;
  logic [9:0]  host_tokens [4];
  logic [15:0] counts      [4];

  clk_rst u_clk_rst (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (1'b0),
    .clk_cfg       (clk_cfg),
    .cfg_clk       (cfg_clk),
    .cfg_phase     (cfg_phase),
    .core_reset    (core_reset),
    .link_rst_n    (link_rst_n),
    .core_in_reset (core_in_reset),
    .cfg_reset     (cfg_reset),
    .cfg_port_open (cfg_port_open)
  );

  axi_regs u_regs (
    .clk_cfg         (clk_cfg),
    .cfg_reset       (cfg_reset),
    .port_open       (cfg_port_open),
    .test_mode       (1'b0),
    .core_in_reset   (core_in_reset),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (awready),
    .s_axi_awaddr    (12'h0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (wready),
    .s_axi_wdata     (32'h0),
    .s_axi_bvalid    (bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_bresp     (bresp),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (arready),
    .s_axi_araddr    (12'h0),
    .s_axi_rvalid    (rvalid),
    .s_axi_rready    (1'b0),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp),
    .link_enable     (link_enable),
    .retry_timeout   (retry_timeout),
    .clear_strobe    (clear_strobe),
    .prof_req        (prof_req),
    .prof_write      (prof_write),
    .prof_addr       (prof_addr),
    .prof_data       (prof_data),
    .prof_done       (1'b0),
    .prof_rdata      (64'h0),
    .sts_link_up     (4'h0),
    .sts_error_abort (4'h0),
    .sts_host_tokens (host_tokens),
    .sts_rx_errors   (counts),
    .sts_replays     (counts)
  );

  // RANDOM START STATE
  // A forced and released variable keeps the forced value until its flop
  // next loads, which stands for the state a flop powers up in. The two kit
  // flops that open the register port are not drawn: the resets are low
  // before the draw, and their asynchronous reset and set act as levels.
  logic [63:0] value;

  `define DRAW(path) \
    value = {$urandom, $urandom}; \
    force path = value; \
    release path;

  task automatic draw_divider();
    `DRAW(u_clk_rst.u_cfg_div.div_q)
  endtask

  task automatic draw_flops();
    `DRAW(u_clk_rst.u_core_sync.meta)
    `DRAW(u_clk_rst.u_core_sync.q)
    `DRAW(u_clk_rst.u_cfg_core_sync.meta)
    `DRAW(u_clk_rst.u_cfg_core_sync.q)
    `DRAW(u_clk_rst.u_cfg_sync.meta)
    `DRAW(u_clk_rst.u_cfg_sync.q)
    `DRAW(u_clk_rst.both_reset)
    `DRAW(u_clk_rst.stop_pipe)
    `DRAW(u_clk_rst.cfg_phase)
    `DRAW(u_clk_rst.top_pipe_n)
    `DRAW(u_clk_rst.link_pipe_n[0])
    `DRAW(u_clk_rst.link_pipe_n[1])
    `DRAW(u_clk_rst.link_pipe_n[2])
    `DRAW(u_clk_rst.link_pipe_n[3])
    `DRAW(u_clk_rst.core_reset)
    `DRAW(u_clk_rst.core_in_reset)
    `DRAW(u_clk_rst.hold_count)
    `DRAW(u_clk_rst.cfg_hold)
    `DRAW(u_clk_rst.cfg_reset)

    `DRAW(u_regs.awvalid_q)
    `DRAW(u_regs.wvalid_q)
    `DRAW(u_regs.arvalid_q)
    `DRAW(u_regs.awaddr_q)
    `DRAW(u_regs.wdata_q)
    `DRAW(u_regs.araddr_q)
    `DRAW(u_regs.awready_q)
    `DRAW(u_regs.wready_q)
    `DRAW(u_regs.arready_q)
    `DRAW(u_regs.awready_seen)
    `DRAW(u_regs.wready_seen)
    `DRAW(u_regs.arready_seen)
    `DRAW(u_regs.aw_have)
    `DRAW(u_regs.w_have)
    `DRAW(u_regs.ar_have)
    `DRAW(u_regs.core_reset_seen)
    `DRAW(u_regs.done_seen)
    `DRAW(u_regs.write_addr)
    `DRAW(u_regs.write_data)
    `DRAW(u_regs.read_addr)
    `DRAW(u_regs.link_enable)
    `DRAW(u_regs.retry_timeout)
    `DRAW(u_regs.clear_strobe)
    `DRAW(u_regs.prof_addr)
    `DRAW(u_regs.prof_data)
    `DRAW(u_regs.prof_cmd)
    `DRAW(u_regs.prof_req)
    `DRAW(u_regs.prof_write)
    `DRAW(u_regs.b_prod)
    `DRAW(u_regs.bresp_next)
    `DRAW(u_regs.snap_link_up)
    `DRAW(u_regs.snap_error_abort)
    `DRAW(u_regs.snap_host_tokens[0])
    `DRAW(u_regs.snap_rx_errors[0])
    `DRAW(u_regs.snap_replays[0])
    `DRAW(u_regs.snap_host_tokens[1])
    `DRAW(u_regs.snap_rx_errors[1])
    `DRAW(u_regs.snap_replays[1])
    `DRAW(u_regs.snap_host_tokens[2])
    `DRAW(u_regs.snap_rx_errors[2])
    `DRAW(u_regs.snap_replays[2])
    `DRAW(u_regs.snap_host_tokens[3])
    `DRAW(u_regs.snap_rx_errors[3])
    `DRAW(u_regs.snap_replays[3])
    `DRAW(u_regs.r_prod)
    `DRAW(u_regs.rresp_next)
    `DRAW(u_regs.rdata_next)
    `DRAW(u_regs.bvalid_q)
    `DRAW(u_regs.s_axi_bresp)
    `DRAW(u_regs.b_cons)
    `DRAW(u_regs.rvalid_q)
    `DRAW(u_regs.s_axi_rresp)
    `DRAW(u_regs.s_axi_rdata)
    `DRAW(u_regs.r_cons)
  endtask

  // The state that a long joint reset leaves in the clock and reset logic:
  // both clk_core reset synchronizers at 0, both_reset at 1, the stop pipe
  // full and the divider cleared, so that clk_cfg has no edge in the reset.
  `define SET(path, constant) \
    force path = constant; \
    release path;

  task automatic set_long_reset_state();
    `SET(u_clk_rst.u_core_sync.meta, 1'b0)
    `SET(u_clk_rst.u_core_sync.q, 1'b0)
    `SET(u_clk_rst.u_cfg_core_sync.meta, 1'b0)
    `SET(u_clk_rst.u_cfg_core_sync.q, 1'b0)
    `SET(u_clk_rst.both_reset, 1'b1)
    `SET(u_clk_rst.stop_pipe, '1)
    `SET(u_clk_rst.u_cfg_div.div_q, 1'b0)
    `SET(u_regs.awready_q, 1'b1)
    `SET(u_regs.wready_q, 1'b1)
    `SET(u_regs.bvalid_q, 1'b1)
    `SET(u_regs.rvalid_q, 1'b1)
  endtask

  `undef SET
  `undef DRAW

  // MONITORS
  // At each clk_cfg edge a master samples the port as it was before the edge:
  // {awready, wready, arready, bvalid, rvalid} is low at every edge in the
  // reset and at the first after the release, and no response valid rises
  // after the release, since no access is offered. The register block has
  // taken its reset at the first edge that finds cfg_reset high.
  bit     running;
  bit     released;
  bit     taken;
  bit     opened;
  int     cfg_edges;
  int     cycle;
  string  port_fault;

  wire [4:0] port = {awready, wready, arready, bvalid, rvalid};

  always @(posedge clk_cfg) begin
    if (running) begin
      cfg_edges++;
      if (cfg_reset === 1'b1) taken = 1;
      if (port !== 5'b0 && port_fault == "") begin
        if (!released)
          port_fault = $sformatf("port %b sampled at a clk_cfg edge in the reset", port);
        else if (cfg_edges == 1)
          port_fault = $sformatf("port %b sampled at the first clk_cfg edge after the release", port);
      end
      // No access is offered, so no response may follow.
      if ({bvalid, rvalid} !== 2'b0 && released && port_fault == "")
        port_fault = $sformatf("response valid %b at clk_cfg edge %0d after the release",
                               {bvalid, rvalid}, cfg_edges);
      if ({awready, wready, arready} !== 3'b000 && released)
        opened = 1;
    end
  end

  // TRIALS
  int seed;
  int trials;
  int failed;
  int long_failed;
  int long_stopped;

  task automatic tick();
    #0.5 clk_core = 1'b1;
    cycle++;
    #0.5 clk_core = 1'b0;
  endtask

  // The port between the edges: low throughout the reset.
  task automatic watch_reset(int cycles);
    if (port !== 5'b0 && port_fault == "")
      port_fault = $sformatf("port %b at power-up", port);
    while (cycle < cycles) begin
      tick();
      if (port !== 5'b0 && port_fault == "")
        port_fault = $sformatf("port %b in cycle %0d of the reset", port, cycle);
    end
  endtask

  task automatic release_resets();
    #0.3;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #0.2;
    released = 1;
    cfg_edges = 0;
  endtask

  // Both resets low, then every flop drawn.
  task automatic power_up();
    clk_core = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    running = 0;
    released = 0;
    opened = 0;
    port_fault = "";
    draw_divider();
    #1;
    draw_flops();
  endtask

  // From here the monitors count.
  task automatic start_watch();
    #1;
    running = 1;
    taken = 0;
    cfg_edges = 0;
    cycle = 0;
  endtask

  task automatic trial(int index);
    string state;
    bit    bad = 0;

    power_up();
    state = $sformatf("both_reset %b stop_pipe %b divider %b hold_count %0d cfg_reset %b",
                      u_clk_rst.both_reset, u_clk_rst.stop_pipe, u_clk_rst.u_cfg_div.div_q,
                      u_clk_rst.hold_count, u_clk_rst.cfg_reset);
    start_watch();

    // joint reset from power-up
    watch_reset(HOLD_CYCLES);
    if (u_clk_rst.div_clear === 1'b1 && !taken) begin
      $display("trial %0d: divider stopped after %0d clk_cfg edges, none with cfg_reset high (%s)",
               index, cfg_edges, state);
      bad = 1;
    end
    if (u_clk_rst.div_clear !== 1'b1) begin
      $display("trial %0d: divider still running at the end of the joint reset (%s)", index, state);
      bad = 1;
    end

    // release, then the port until it opens
    release_resets();
    while (cycle < HOLD_CYCLES + AFTER_CYCLES) tick();
    if (cfg_edges == 0) begin
      $display("trial %0d: no clk_cfg edge after the release (%s)", index, state);
      bad = 1;
    end
    if (!opened) begin
      $display("trial %0d: the readies did not rise within %0d cycles of the release (%s)",
               index, AFTER_CYCLES, state);
      bad = 1;
    end
    if (port_fault != "") begin
      $display("trial %0d: %s (%s)", index, port_fault, state);
      bad = 1;
    end
    running = 0;
    if (bad) failed++;
  endtask

  // LONG-RESET POWER-UP CASE
  // The clock and reset logic powers up as a long joint reset leaves it, the
  // register block at random with awready, wready, bvalid and rvalid set, and
  // both resets are low for LONG_CYCLES. clk_cfg has no edge in the reset.
  task automatic long_reset_trial(int index);
    bit bad = 0;

    power_up();
    set_long_reset_state();
    start_watch();

    watch_reset(LONG_CYCLES);
    if (cfg_edges == 0) long_stopped++;
    release_resets();
    while (cycle < LONG_CYCLES + AFTER_CYCLES) tick();
    if (!opened) begin
      $display("long-reset trial %0d: the readies did not rise within %0d cycles of the release",
               index, AFTER_CYCLES);
      bad = 1;
    end
    if (port_fault != "") begin
      $display("long-reset trial %0d: %s", index, port_fault);
      bad = 1;
    end
    running = 0;
    if (bad) long_failed++;
  endtask

  initial begin
    int long_trials;

    for (int link = 0; link < 4; link++) begin
      host_tokens[link] = '0;
      counts[link] = '0;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trials=%d", trials)) trials = 2000;
    if (!$value$plusargs("long_trials=%d", long_trials)) long_trials = 200;
    void'($urandom(seed));
    failed = 0;
    long_failed = 0;
    long_stopped = 0;
    for (int index = 0; index < long_trials; index++) long_reset_trial(index);
    $display("%0d of %0d long-reset power-up states failed (seed %0d); clk_cfg had no edge in the reset in %0d",
             long_failed, long_trials, seed, long_stopped);
    for (int index = 0; index < trials; index++) trial(index);
    $display("%0d of %0d random start states failed (seed %0d)", failed, trials, seed);
    if (failed == 0 && long_failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
