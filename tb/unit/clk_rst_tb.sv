module clk_rst_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HOLD_CYCLES = 24;      // both resets low from power-up
  localparam int READY_LOW_FROM = 12;   // cycles into the reset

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
    .cfg_reset     (cfg_reset)
  );

  axi_regs u_regs (
    .clk_cfg         (clk_cfg),
    .cfg_reset       (cfg_reset),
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
  // next loads, which stands for the state a flop powers up in.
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
    `DRAW(u_regs.s_axi_awready)
    `DRAW(u_regs.s_axi_wready)
    `DRAW(u_regs.s_axi_arready)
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
    `DRAW(u_regs.s_axi_bvalid)
    `DRAW(u_regs.s_axi_bresp)
    `DRAW(u_regs.b_cons)
    `DRAW(u_regs.s_axi_rvalid)
    `DRAW(u_regs.s_axi_rresp)
    `DRAW(u_regs.s_axi_rdata)
    `DRAW(u_regs.r_cons)
  endtask

  `undef DRAW

  // MONITORS
  // The register block has taken its reset at the first clk_cfg edge that
  // finds cfg_reset high.
  bit     running;
  bit     taken;
  int     cfg_edges;
  int     cycle;

  always @(posedge clk_cfg) begin
    if (running) begin
      cfg_edges++;
      if (cfg_reset === 1'b1) taken = 1;
    end
  end

  // TRIALS
  int seed;
  int trials;
  int failed;

  task automatic tick();
    #0.5 clk_core = 1'b1;
    cycle++;
    #0.5 clk_core = 1'b0;
  endtask

  task automatic trial(int index);
    string state;
    bit    bad = 0;
    bit    ready_seen;

    clk_core = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    running = 0;
    draw_divider();
    #1;
    draw_flops();
    state = $sformatf("both_reset %b stop_pipe %b divider %b hold_count %0d cfg_reset %b",
                      u_clk_rst.both_reset, u_clk_rst.stop_pipe, u_clk_rst.u_cfg_div.div_q,
                      u_clk_rst.hold_count, u_clk_rst.cfg_reset);
    #1;
    running = 1;
    taken = 0;
    cfg_edges = 0;
    cycle = 0;
    ready_seen = 0;

    // joint reset from power-up
    while (cycle < HOLD_CYCLES) begin
      tick();
      if (cycle >= READY_LOW_FROM && {awready, wready, arready, bvalid, rvalid} !== 5'b0)
        ready_seen = 1;
    end
    if (u_clk_rst.div_clear === 1'b1 && !taken) begin
      $display("trial %0d: divider stopped after %0d clk_cfg edges, none with cfg_reset high (%s)",
               index, cfg_edges, state);
      bad = 1;
    end
    if (ready_seen) begin
      $display("trial %0d: register port %b%b%b%b%b (awready wready arready bvalid rvalid) in the reset (%s)",
               index, awready, wready, arready, bvalid, rvalid, state);
      bad = 1;
    end
    if (u_clk_rst.div_clear !== 1'b1) begin
      $display("trial %0d: divider still running at the end of the joint reset (%s)", index, state);
      bad = 1;
    end

    // release, then the first clk_cfg edge
    #0.3;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #0.2;
    cfg_edges = 0;
    while (cfg_edges == 0 && cycle < HOLD_CYCLES + 12) tick();
    if (cfg_edges == 0) begin
      $display("trial %0d: no clk_cfg edge after the release (%s)", index, state);
      bad = 1;
    end else if ({awready, wready, arready, bvalid, rvalid} !== 5'b0) begin
      $display("trial %0d: register port %b%b%b%b%b at the first clk_cfg edge after the release (%s)",
               index, awready, wready, arready, bvalid, rvalid, state);
      bad = 1;
    end
    running = 0;
    if (bad) failed++;
  endtask

  initial begin
    for (int link = 0; link < 4; link++) begin
      host_tokens[link] = '0;
      counts[link] = '0;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trials=%d", trials)) trials = 2000;
    void'($urandom(seed));
    failed = 0;
    for (int index = 0; index < trials; index++) trial(index);
    $display("%0d of %0d random start states failed (seed %0d)", failed, trials, seed);
    if (failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
