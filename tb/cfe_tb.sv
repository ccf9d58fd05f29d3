module cfe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cfe_pkg::*;
  import cfe_ref_model::*;
  import cfe_scoreboard::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_LINK_CTRL     = 12'h004;
  localparam logic [11:0] REG_RETRY_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] REG_PROF_ADDR     = 12'h010;
  localparam logic [11:0] REG_PROF_DATA_LO  = 12'h014;
  localparam logic [11:0] REG_PROF_DATA_HI  = 12'h018;
  localparam logic [11:0] REG_PROF_CMD      = 12'h01C;
  localparam logic [11:0] REG_LINK_STATUS   = 12'h100;
  localparam logic [11:0] REG_RX_ERRORS     = 12'h104;
  localparam logic [11:0] REG_REPLAYS       = 12'h108;
  localparam logic [31:0] ID_VALUE          = 32'h43464531;

  localparam int K_RD32 = 0, K_RD64 = 1, K_RD128 = 2, K_WR32 = 3, K_WR64 = 4, K_WR128 = 5,
                 K_SRCH32 = 6, K_SRCH64 = 7;

  // CLOCK AND RESETS
  real    period_ns;
  string  test;
  int     seed;
  longint watchdog;
  logic   clk_core;
  logic   rst_core_n;
  logic   rst_cfg_n;
  wire    cfg_clk;
  longint core_reset_since;      // cycle at which rst_core_n last fell, -1 when high
  longint cfg_reset_since;
  bit     judging;               // outputs are judged (reset has acted)
  longint core_release;

  // DUT PORTS
  logic [255:0] phy_rx [4];
  wire  [255:0] phy_tx [4];

  wire          eg_req_valid [4];
  logic         eg_req_ready [4];
  wire          eg_req_first [4];
  wire          eg_req_last  [4];
  wire  [1:0]   eg_req_link  [4];
  wire          eg_req_err   [4];
  wire  [63:0]  eg_req_hdr   [4];
  wire  [63:0]  eg_req_param [4];
  wire  [255:0] eg_req_data  [4];
  logic [3:0]   eg_rsp_req   [4];
  logic [11:0]  eg_rsp_beats [4];
  wire  [3:0]   eg_rsp_gnt   [4];
  wire  [3:0]   eg_rsp_link_ready [4];
  logic         eg_rsp_valid [4];
  wire          eg_rsp_ready [4];
  logic [1:0]   eg_rsp_link  [4];
  logic         eg_rsp_first [4];
  logic         eg_rsp_last  [4];
  logic [63:0]  eg_rsp_hdr   [4];
  logic [127:0] eg_rsp_data  [4];

  logic [271:0] tu_in;
  wire  [271:0] tu_out;

  logic         awvalid, wvalid, bready, arvalid, rready;
  logic [11:0]  awaddr, araddr;
  logic [31:0]  wdata;
  wire          awready, wready, bvalid, arready, rvalid;
  wire  [1:0]   bresp, rresp;
  wire  [31:0]  rdata;
  wire  [19:0]  scan_out;

  cfe_top dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .cfg_clk         (cfg_clk),
    .phy0_rx_data    (phy_rx[0]),
    .phy0_tx_data    (phy_tx[0]),
    .phy1_rx_data    (phy_rx[1]),
    .phy1_tx_data    (phy_tx[1]),
    .phy2_rx_data    (phy_rx[2]),
    .phy2_tx_data    (phy_tx[2]),
    .phy3_rx_data    (phy_rx[3]),
    .phy3_tx_data    (phy_tx[3]),
    .eg0_req_valid   (eg_req_valid[0]),
    .eg0_req_ready   (eg_req_ready[0]),
    .eg0_req_first   (eg_req_first[0]),
    .eg0_req_last    (eg_req_last[0]),
    .eg0_req_link    (eg_req_link[0]),
    .eg0_req_err     (eg_req_err[0]),
    .eg0_req_hdr     (eg_req_hdr[0]),
    .eg0_req_param   (eg_req_param[0]),
    .eg0_req_data    (eg_req_data[0]),
    .eg0_rsp_req     (eg_rsp_req[0]),
    .eg0_rsp_beats   (eg_rsp_beats[0]),
    .eg0_rsp_gnt     (eg_rsp_gnt[0]),
    .eg0_rsp_link_ready (eg_rsp_link_ready[0]),
    .eg0_rsp_valid   (eg_rsp_valid[0]),
    .eg0_rsp_ready   (eg_rsp_ready[0]),
    .eg0_rsp_link    (eg_rsp_link[0]),
    .eg0_rsp_first   (eg_rsp_first[0]),
    .eg0_rsp_last    (eg_rsp_last[0]),
    .eg0_rsp_hdr     (eg_rsp_hdr[0]),
    .eg0_rsp_data    (eg_rsp_data[0]),
    .eg1_req_valid   (eg_req_valid[1]),
    .eg1_req_ready   (eg_req_ready[1]),
    .eg1_req_first   (eg_req_first[1]),
    .eg1_req_last    (eg_req_last[1]),
    .eg1_req_link    (eg_req_link[1]),
    .eg1_req_err     (eg_req_err[1]),
    .eg1_req_hdr     (eg_req_hdr[1]),
    .eg1_req_param   (eg_req_param[1]),
    .eg1_req_data    (eg_req_data[1]),
    .eg1_rsp_req     (eg_rsp_req[1]),
    .eg1_rsp_beats   (eg_rsp_beats[1]),
    .eg1_rsp_gnt     (eg_rsp_gnt[1]),
    .eg1_rsp_link_ready (eg_rsp_link_ready[1]),
    .eg1_rsp_valid   (eg_rsp_valid[1]),
    .eg1_rsp_ready   (eg_rsp_ready[1]),
    .eg1_rsp_link    (eg_rsp_link[1]),
    .eg1_rsp_first   (eg_rsp_first[1]),
    .eg1_rsp_last    (eg_rsp_last[1]),
    .eg1_rsp_hdr     (eg_rsp_hdr[1]),
    .eg1_rsp_data    (eg_rsp_data[1]),
    .eg2_req_valid   (eg_req_valid[2]),
    .eg2_req_ready   (eg_req_ready[2]),
    .eg2_req_first   (eg_req_first[2]),
    .eg2_req_last    (eg_req_last[2]),
    .eg2_req_link    (eg_req_link[2]),
    .eg2_req_err     (eg_req_err[2]),
    .eg2_req_hdr     (eg_req_hdr[2]),
    .eg2_req_param   (eg_req_param[2]),
    .eg2_req_data    (eg_req_data[2]),
    .eg2_rsp_req     (eg_rsp_req[2]),
    .eg2_rsp_beats   (eg_rsp_beats[2]),
    .eg2_rsp_gnt     (eg_rsp_gnt[2]),
    .eg2_rsp_link_ready (eg_rsp_link_ready[2]),
    .eg2_rsp_valid   (eg_rsp_valid[2]),
    .eg2_rsp_ready   (eg_rsp_ready[2]),
    .eg2_rsp_link    (eg_rsp_link[2]),
    .eg2_rsp_first   (eg_rsp_first[2]),
    .eg2_rsp_last    (eg_rsp_last[2]),
    .eg2_rsp_hdr     (eg_rsp_hdr[2]),
    .eg2_rsp_data    (eg_rsp_data[2]),
    .eg3_req_valid   (eg_req_valid[3]),
    .eg3_req_ready   (eg_req_ready[3]),
    .eg3_req_first   (eg_req_first[3]),
    .eg3_req_last    (eg_req_last[3]),
    .eg3_req_link    (eg_req_link[3]),
    .eg3_req_err     (eg_req_err[3]),
    .eg3_req_hdr     (eg_req_hdr[3]),
    .eg3_req_param   (eg_req_param[3]),
    .eg3_req_data    (eg_req_data[3]),
    .eg3_rsp_req     (eg_rsp_req[3]),
    .eg3_rsp_beats   (eg_rsp_beats[3]),
    .eg3_rsp_gnt     (eg_rsp_gnt[3]),
    .eg3_rsp_link_ready (eg_rsp_link_ready[3]),
    .eg3_rsp_valid   (eg_rsp_valid[3]),
    .eg3_rsp_ready   (eg_rsp_ready[3]),
    .eg3_rsp_link    (eg_rsp_link[3]),
    .eg3_rsp_first   (eg_rsp_first[3]),
    .eg3_rsp_last    (eg_rsp_last[3]),
    .eg3_rsp_hdr     (eg_rsp_hdr[3]),
    .eg3_rsp_data    (eg_rsp_data[3]),
    .tu_in_data      (tu_in),
    .tu_out_data     (tu_out),
    .s_axi_awvalid   (awvalid),
    .s_axi_awready   (awready),
    .s_axi_awaddr    (awaddr),
    .s_axi_wvalid    (wvalid),
    .s_axi_wready    (wready),
    .s_axi_wdata     (wdata),
    .s_axi_bvalid    (bvalid),
    .s_axi_bready    (bready),
    .s_axi_bresp     (bresp),
    .s_axi_arvalid   (arvalid),
    .s_axi_arready   (arready),
    .s_axi_araddr    (araddr),
    .s_axi_rvalid    (rvalid),
    .s_axi_rready    (rready),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'h0),
    .scan_out        (scan_out)
  );

  // MODELS
  for (genvar l = 0; l < 4; l++) begin : g_host
    cfe_host_link #(.LINK(l)) u_host (
      .clk           (clk_core),
      .core_rst_n    (rst_core_n),
      .phy_to_link   (phy_rx[l]),
      .phy_from_link (phy_tx[l])
    );
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    cfe_engine_group #(.GROUP(g)) u_group (
      .clk        (clk_core),
      .core_rst_n (rst_core_n),
      .req_valid  (eg_req_valid[g]),
      .req_ready  (eg_req_ready[g]),
      .req_first  (eg_req_first[g]),
      .req_last   (eg_req_last[g]),
      .req_link   (eg_req_link[g]),
      .req_err    (eg_req_err[g]),
      .req_hdr    (eg_req_hdr[g]),
      .req_param  (eg_req_param[g]),
      .req_data   (eg_req_data[g]),
      .rsp_req    (eg_rsp_req[g]),
      .rsp_beats  (eg_rsp_beats[g]),
      .rsp_gnt    (eg_rsp_gnt[g]),
      .rsp_link_ready (eg_rsp_link_ready[g]),
      .rsp_valid  (eg_rsp_valid[g]),
      .rsp_ready  (eg_rsp_ready[g]),
      .rsp_link   (eg_rsp_link[g]),
      .rsp_first  (eg_rsp_first[g]),
      .rsp_last   (eg_rsp_last[g]),
      .rsp_hdr    (eg_rsp_hdr[g]),
      .rsp_data   (eg_rsp_data[g])
    );
  end

  cfe_axi_master u_axi (
    .aclk    (cfg_clk),
    .aresetn (rst_cfg_n),
    .awvalid (awvalid),
    .awready (awready),
    .awaddr  (awaddr),
    .wvalid  (wvalid),
    .wready  (wready),
    .wdata   (wdata),
    .bvalid  (bvalid),
    .bready  (bready),
    .bresp   (bresp),
    .arvalid (arvalid),
    .arready (arready),
    .araddr  (araddr),
    .rvalid  (rvalid),
    .rready  (rready),
    .rdata   (rdata),
    .rresp   (rresp)
  );

  cfe_tu_checker u_tu (
    .clk    (clk_core),
    .tu_in  (tu_in),
    .tu_out (tu_out)
  );

  // CLOCK
  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.98;
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  // CYCLE COUNT AND MONITORS
  int issue_peak;
  longint issue_total;

  initial begin
    cycle = 0;
    errors = 0;
    issue_peak = 0;
    issue_total = 0;
    for (int g = 0; g < 4; g++) begin
      eg_beat_cycle[g] = -1;
      eg_grants[g] = 0;
      eg_beats[g] = 0;
      eg_packets[g] = 0;
    end
    judging = 0;
    core_reset_since = -1;
    cfg_reset_since = -1;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // Monitors look after the models have driven, at twice their delay.
  always @(posedge clk_core) begin
    int issued;
    #(2 * DRIVE_DELAY);
    issued = 0;
    for (int g = 0; g < 4; g++)
      if (eg_beat_cycle[g] == cycle) issued++;
    issue_total += issued;
    if (issued > issue_peak) issue_peak = issued;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: test %s still running", test));
      finish_run();
    end
  end

  // Outputs of a domain are judged from 12 cycles into its reset (synchronizer
  // and partition pipeline) until it is released. The register port's readies
  // stay low through a joint reset too, while clk_cfg is stopped.
  always @(posedge clk_core) begin
    bit core_held;
    bit cfg_held;
    #(2 * DRIVE_DELAY);
    core_held = core_reset_since >= 0 && cycle - core_reset_since >= 12;
    cfg_held = cfg_reset_since >= 0 && cycle - cfg_reset_since >= 12;
    if (judging) begin
      if ($isunknown({cfg_clk, awready, wready, bvalid, arready, rvalid}))
        fail("register port control output unknown");
      for (int i = 0; i < 4; i++) begin
        if ($isunknown({eg_req_valid[i], eg_rsp_ready[i], eg_rsp_gnt[i]}))
          fail($sformatf("group %0d control output unknown", i));
        if (eg_req_valid[i] === 1'b1 && $isunknown({eg_req_first[i], eg_req_last[i], eg_req_link[i], eg_req_err[i]}))
          fail($sformatf("group %0d request beat control unknown", i));
        if ($isunknown(phy_tx[i])) fail($sformatf("link %0d PHY word unknown", i));
      end
    end
    if (core_held) begin
      for (int i = 0; i < 4; i++) begin
        if (phy_tx[i] !== '0) fail($sformatf("link %0d sends during core reset", i));
        if (eg_req_valid[i] !== 1'b0 || eg_rsp_ready[i] !== 1'b0 || eg_rsp_gnt[i] !== 4'h0)
          fail($sformatf("group %0d port active during core reset", i));
      end
    end
    if ((core_held || cfg_held) && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
      fail($sformatf("register port ready %b%b%b with rst_core_n %b rst_cfg_n %b", awready, wready,
                     arready, rst_core_n, rst_cfg_n));
    if (cfg_held && (bvalid !== 1'b0 || rvalid !== 1'b0))
      fail($sformatf("register port response %b%b during its reset", bvalid, rvalid));
  end

  // TRACE
  int trace_from, trace_to;

  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
  end

  bit trace_links;

  initial trace_links = $test$plusargs("trace_links");

  always @(posedge clk_core)
    if (trace_links && cycle >= trace_from && cycle <= trace_to)
      #(2 * DRIVE_DELAY) $display("%0d tx %h %h %h %h", cycle, phy_tx[0], phy_tx[1], phy_tx[2], phy_tx[3]);

  always @(posedge clk_core)
    if (!trace_links && cycle >= trace_from && cycle <= trace_to)
      #(2 * DRIVE_DELAY) $display("%0d rst %b%b cfg_clk %b ar %b%b r %b aw %b%b %h w %b%b b %b%b up %b%b%b%b req %b%b%b%b/%b%b%b%b rsp %h%h%h%h/%h%h%h%h beat %b%b%b%b/%b%b%b%b tx0 %h rx0 %h", cycle,
               rst_core_n, rst_cfg_n, cfg_clk, arvalid, arready, rvalid, awvalid, awready, awaddr, wvalid, wready,
               bvalid, bready, st_up[0], st_up[1], st_up[2], st_up[3],
               eg_req_valid[0], eg_req_valid[1], eg_req_valid[2], eg_req_valid[3],
               eg_req_ready[0], eg_req_ready[1], eg_req_ready[2], eg_req_ready[3],
               eg_rsp_req[0], eg_rsp_req[1], eg_rsp_req[2], eg_rsp_req[3],
               eg_rsp_gnt[0], eg_rsp_gnt[1], eg_rsp_gnt[2], eg_rsp_gnt[3],
               eg_rsp_valid[0], eg_rsp_valid[1], eg_rsp_valid[2], eg_rsp_valid[3],
               eg_rsp_ready[0], eg_rsp_ready[1], eg_rsp_ready[2], eg_rsp_ready[3], phy_tx[0], phy_rx[0]);

  // RUN CONTROL
  function automatic void finish_run();
    if (booking_seen[0] || booking_seen[1] || booking_seen[2] || booking_seen[3])
      $display("dispatch booking judged on links %b: %0d, %0d, %0d and %0d grants",
               {booking_seen[3], booking_seen[2], booking_seen[1], booking_seen[0]},
               booking_grants[0], booking_grants[1], booking_grants[2], booking_grants[3]);
    if (booking_seen[0] || booking_seen[1] || booking_seen[2] || booking_seen[3])
      $display("dispatch slots judged on links %b: %0d/%0d, %0d/%0d, %0d/%0d and %0d/%0d packets timed/counted",
               {booking_seen[3], booking_seen[2], booking_seen[1], booking_seen[0]},
               slots_timed[0], slots_packets[0], slots_timed[1], slots_packets[1],
               slots_timed[2], slots_packets[2], slots_timed[3], slots_packets[3]);
    $display("errors %0d", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_until_up(int limit = 3000);
    longint start = cycle;
    while (!(st_up[0] && st_up[1] && st_up[2] && st_up[3])) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("links not up after %0d cycles: %b%b%b%b", limit, st_up[3], st_up[2], st_up[1], st_up[0]));
        finish_run();
      end
    end
  endtask

  function automatic bit all_idle();
    for (int l = 0; l < 4; l++) begin
      if (st_busy[l] || st_outstanding[l] != 0 || st_tokens[l] != HOST_GRANT || st_owed[l] != 0)
        return 0;
      if (eg_pending[l] != 0 || directed[l].size() != 0 || host_force_retry[l]) return 0;
      if (host_corrupt_tx[l] != 0 || host_corrupt_rx[l] != 0 || host_corrupt_both[l] != 0) return 0;
      if (cycle - st_last_packet[l] < 48) return 0;
    end
    return expected_count() == 0;
  endfunction

  // Stops new requests and waits for every response and every token.
  task automatic drain(int limit = 6000);
    longint start = cycle;
    for (int l = 0; l < 4; l++) begin
      host_traffic[l] = 0;
      host_withhold[l] = 0;
    end
    cycles(4);
    while (!all_idle()) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        for (int l = 0; l < 4; l++)
          $display("link %0d: busy %b outstanding %0d tokens %0d owed %0d abort %b; group %0d pending %0d",
                   l, st_busy[l], st_outstanding[l], st_tokens[l], st_owed[l], st_abort[l], l, eg_pending[l]);
        fail($sformatf("not idle %0d cycles after traffic stopped (%0d dispatches missing)", limit,
                       expected_count()));
        for (int l = 0; l < 4; l++) begin
          logic [31:0] status;
          reg_read(REG_LINK_STATUS + 12'(32 * l), status);
          $display("link %0d: LINK_STATUS %h (host tokens %0d)", l, status, status[25:16]);
        end
        finish_run();
      end
    end
  endtask

  // REGISTER ACCESS
  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [1:0] want = 2'b00);
    logic [1:0] resp;
    u_axi.write(addr, data, resp);
    if (resp !== want) fail($sformatf("write %h to %h answered %b", data, addr, resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input logic [1:0] want = 2'b00);
    logic [1:0] resp;
    u_axi.read(addr, data, resp);
    if (resp !== want) fail($sformatf("read of %h answered %b", addr, resp));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, want, mask));
  endtask

  task automatic profile_write(int index, logic [63:0] value);
    reg_write(REG_PROF_ADDR, 32'(index));
    reg_write(REG_PROF_DATA_LO, value[31:0]);
    reg_write(REG_PROF_DATA_HI, value[63:32]);
    profile_issue(index, value);
    reg_write(REG_PROF_CMD, 32'd1);
    profile_complete(index, u_axi.write_done);
  endtask

  task automatic profile_check(int index);
    logic [31:0] lo, hi;
    reg_write(REG_PROF_ADDR, 32'(index));
    reg_write(REG_PROF_CMD, 32'd2);
    reg_read(REG_PROF_DATA_LO, lo);
    reg_read(REG_PROF_DATA_HI, hi);
    if ({hi, lo} !== profile_latest(index))
      fail($sformatf("profile %0d reads %h, expected %h", index, {hi, lo}, profile_latest(index)));
  endtask

  task automatic profiles_random(int first, int count);
    for (int i = first; i < first + count; i++) profile_write(i, {$urandom(), $urandom()});
  endtask

  // TRAFFIC
  task automatic traffic(int link, int kinds[$], int gap_pct = 0);
    for (int k = 0; k < N_KINDS; k++) host_mix[link][k] = 0;
    foreach (kinds[i]) host_mix[link][kinds[i]] = 1;
    host_gap_pct[link] = gap_pct;
    host_traffic[link] = 1;
  endtask

  task automatic traffic_one(int link, int kind);
    for (int k = 0; k < N_KINDS; k++) host_mix[link][k] = 0;
    host_mix[link][kind] = 1;
    host_gap_pct[link] = 0;
    host_traffic[link] = 1;
  endtask

  task automatic own_profiles(int link, int first, int count);
    host_profiles[link].delete();
    for (int i = first; i < first + count; i++) host_profiles[link].push_back(i);
  endtask

  longint rate_req[4], rate_rsp[4], rate_grants[4], rate_tokens[4], rate_tags[4], rate_start;

  function automatic void rate_mark();
    rate_start = cycle;
    for (int l = 0; l < 4; l++) begin
      rate_tokens[l] = st_wait_tokens[l];
      rate_tags[l] = st_wait_tags[l];
      rate_req[l] = st_req_flits[l];
      rate_rsp[l] = st_rsp_flits[l];
      rate_grants[l] = eg_grants[l];
    end
  endfunction

  function automatic real rx_rate(int link);
    return real'(st_req_flits[link] - rate_req[link]) / real'(cycle - rate_start);
  endfunction

  function automatic real tx_rate(int link);
    return real'(st_rsp_flits[link] - rate_rsp[link]) / real'(cycle - rate_start);
  endfunction

  // Runs one traffic setting and prints its inbound and outbound rates.
  task automatic measure(string name, int links[$], int warm, int window, output real lowest_rx,
                         output real lowest_tx);
    cycles(warm);
    rate_mark();
    cycles(window);
    lowest_rx = 9.0;
    lowest_tx = 9.0;
    foreach (links[i]) begin
      $display("RATE %s link %0d rx %0.3f tx %0.3f (%0.3f responses a cycle; waits for tokens %0.2f, for tags %0.2f)",
               name, links[i], rx_rate(links[i]), tx_rate(links[i]),
               real'(eg_grants[links[i]] - rate_grants[links[i]]) / real'(cycle - rate_start),
               real'(st_wait_tokens[links[i]] - rate_tokens[links[i]]) / real'(cycle - rate_start),
               real'(st_wait_tags[links[i]] - rate_tags[links[i]]) / real'(cycle - rate_start));
      if (rx_rate(links[i]) < lowest_rx) lowest_rx = rx_rate(links[i]);
      if (tx_rate(links[i]) < lowest_tx) lowest_tx = tx_rate(links[i]);
    end
  endtask

  // RESETS
  // Reset edges fall 0.3 ns after a clk_core edge, in the given half of clk_cfg.
  task automatic align_cfg(int phase);
    @(posedge clk_core);
    while (cfg_clk !== 1'(phase)) @(posedge clk_core);
    #0.3;
  endtask

  task automatic apply_reset(bit core, bit cfg, int length, int phase);
    align_cfg(phase);
    if (core) begin
      rst_core_n = 0;
      core_reset_since = cycle;
    end
    if (cfg) begin
      rst_cfg_n = 0;
      cfg_reset_since = cycle;
      u_axi.idle();
    end
    repeat (length) @(posedge clk_core);
    #0.3;
    rst_core_n = 1;
    rst_cfg_n = 1;
    core_reset_since = -1;
    cfg_reset_since = -1;
    core_release = cycle;
  endtask

  task automatic start_up();
    host_defaults();
    profile_reset();
    rst_core_n = 0;
    rst_cfg_n = 0;
    core_reset_since = -1;
    cfg_reset_since = -1;
    cycles(20);
    #0.3;
    rst_core_n = 1;
    rst_cfg_n = 1;
    cycles(30);
    judging = 1;
    reg_expect(REG_ID, ID_VALUE);
    wait_until_up();
  endtask

  // CHECKS AT THE END OF A RUN
  task automatic end_checks();
    for (int l = 0; l < 4; l++) begin
      if (st_tokens[l] != HOST_GRANT)
        fail($sformatf("link %0d: host holds %0d of 256 tokens", l, st_tokens[l]));
      if (st_unacked[l] != 0)
        fail($sformatf("link %0d: %0d host packets never acknowledged", l, st_unacked[l]));
      reg_expect(REG_LINK_STATUS + 12'(32 * l), {6'h0, 10'(HOST_GRANT), 14'h0, 2'b01}, 32'h03FF_0003);
    end
  endtask

  // TESTS
  task automatic test_workload();
    real rx, tx;
    profiles_random(0, 16);

    // Each link's four kept profiles are loaded by one search apiece before
    // the load starts. Left cold, they miss together in the first searches,
    // and the backlog that those stalls build at the groups is still draining
    // when the window opens.
    for (int l = 0; l < 4; l++)
      for (int p = 4 * l; p < 4 * l + 4; p++)
        directed[l].push_back('{cmd: CMD_SRCH32, lng: 4'd0, adrs: 34'd0, prf: 8'(p)});
    drain();

    for (int l = 0; l < 4; l++) begin
      own_profiles(l, 4 * l, 4);
      traffic(l, '{K_WR32, K_WR64, K_WR128, K_SRCH32, K_SRCH64});
    end
    issue_peak = 0;
    issue_total = 0;
    measure("workload", '{0, 1, 2, 3}, 500, 5000, rx, tx);
    $display("workload: %0.3f request beats a cycle to the groups", real'(issue_total) / 5500.0);
    $display("FIGURE rx_flits_per_cycle %0.3f", rx);
    $display("FIGURE issue_peak %0d", issue_peak);
    if (rx < 1.98) fail($sformatf("lowest inbound rate %0.3f flits a cycle, below 1.98", rx));
    drain();
    end_checks();
  endtask

  task automatic test_read();
    real rx, tx;
    for (int l = 0; l < 4; l++) traffic(l, '{K_RD64, K_RD128});
    measure("read", '{0, 1, 2, 3}, 600, 3000, rx, tx);
    $display("FIGURE tx_flits_per_cycle %0.3f", tx);
    if (tx < 1.0) fail($sformatf("read: lowest link sends %0.3f flits a cycle, below 1.0", tx));
    link_down_under_reads();
    drain();
    end_checks();

    restart_store();
    response_wait();
  endtask

  // Review case D5: the host of link 1 restarts while responses stream to it,
  // and holds InitAck back for 1,000 cycles. Its requests have all reached the
  // groups, so only responses are in flight. The other links must keep their
  // rate. Link 1 discards those responses and comes up only after the last,
  // so none of them reaches its host.
  task automatic link_down_under_reads();
    real rx, tx;
    int restarts[4];
    host_traffic[1] = 0;
    cycles(100);
    for (int l = 0; l < 4; l++) restarts[l] = l == 1 ? st_restarts[l] : st_restarts[l] - 1;
    host_restart_ok[1] = 1;
    host_ack_delay[1] = 1000;
    host_restart[1] = 1;
    measure("read, link 1 down", '{0, 2, 3}, 20, 1000, rx, tx);
    if (tx < 1.0) fail($sformatf("read: %0.3f flits a cycle on the other links while link 1 is down", tx));
    wait_restarted(restarts);
    wait_until_up();
    host_ack_delay[1] = 0;
    for (int l = 0; l < 4; l++) host_traffic[l] = 0;
    drain();
    host_restart_ok[1] = 0;
  endtask

  task automatic test_retry();
    int worst = 0;
    int timeouts[4] = '{0, 32, 100, 5};   // 0: the register's reset value, never written
    directed_t d;
    drain();
    // bad tail on an idle link
    for (int round = 0; round < 3; round++) begin
      for (int l = 0; l < 4; l++) begin
        d.cmd = round == 0 ? CMD_RD32 : round == 1 ? CMD_WR32 : CMD_WR128;
        d.lng = 0;
        d.adrs = {$urandom(), 2'b00} & ~34'h7F;
        d.prf = 0;
        host_corrupt_tx[l] = 1;
        host_measure[l] = 1;
        directed[l].push_back(d);
      end
      drain();
      // StartRetry run naming the last good row, on an idle link
      for (int l = 0; l < 4; l++) begin
        host_force_pointer[l] = st_last_frp[l];
        host_force_rewind[l] = 1;
        host_measure[l] = 1;
        host_force_retry[l] = 1;
      end
      drain();
    end
    for (int l = 0; l < 4; l++) begin
      if (st_latency_count[l] != 6)
        fail($sformatf("link %0d: %0d of 6 answers timed", l, st_latency_count[l]));
      if (st_latency_max[l] > worst) worst = st_latency_max[l];
    end
    $display("FIGURE replay_start_cycles %0d", worst);

    // one corrupted tail each way in the same cycle, under load
    for (int l = 0; l < 4; l++) traffic(l, '{K_RD32, K_RD64, K_WR32, K_WR64, K_WR128});
    for (int round = 0; round < 4; round++) begin
      cycles(300);
      for (int l = 0; l < 4; l++) host_corrupt_both[l] = 1;
    end
    cycles(300);
    // a corrupted StartRetry, idle and under load
    drain();
    for (int l = 0; l < 4; l++) begin
      host_force_pointer[l] = st_last_frp[l];
      host_force_corrupt[l] = 1;
      host_force_retry[l] = 1;
    end
    drain();
    for (int l = 0; l < 4; l++) traffic(l, '{K_RD32, K_WR32, K_WR64});
    for (int round = 0; round < 3; round++) begin
      cycles(250);
      for (int l = 0; l < 4; l++) begin
        host_corrupt_rx[l] = 1;
        host_corrupt_run[l] = 1;
      end
    end
    cycles(300);
    drain();
    // StartRetry runs repeat after RETRY_TIMEOUT (16 at least) while unanswered
    foreach (timeouts[i]) begin
      if (timeouts[i] != 0) reg_write(REG_RETRY_TIMEOUT, timeouts[i]);
      cycles(20);
      for (int l = 0; l < 4; l++) begin
        d.cmd = CMD_WR32;
        d.lng = 0;
        d.adrs = 34'h4000;
        d.prf = 0;
        host_deaf[l] = 1;
        host_corrupt_tx[l] = 1;
        directed[l].push_back(d);
      end
      drain();
      for (int l = 0; l < 4; l++) begin
        int want = timeouts[i] == 0 ? 64 : timeouts[i] < 16 ? 16 : timeouts[i];
        $display("link %0d: StartRetry repeated after %0d cycles at RETRY_TIMEOUT %0d", l,
                 st_retry_gap[l], want);
        if (st_retry_gap[l] != want + 1)
          fail($sformatf("link %0d: StartRetry repeated after %0d cycles, timeout %0d", l,
                         st_retry_gap[l], want));
      end
    end
    reg_write(REG_RETRY_TIMEOUT, 32'h40);

    for (int l = 0; l < 4; l++)
      if (st_injected_tx[l] < 10 || st_injected_rx[l] < 4)
        fail($sformatf("link %0d: only %0d/%0d errors injected", l, st_injected_tx[l], st_injected_rx[l]));
    end_checks();

    pret_wait();
    retry_loaded();
    start_run_break();
  endtask

  task automatic test_errors();
    logic [31:0] value;
    profiles_random(0, 16);
    for (int l = 0; l < 4; l++) begin
      own_profiles(l, 4 * l, 4);
      traffic(l, '{K_RD32, K_RD64, K_RD128, K_WR32, K_WR64, K_WR128, K_SRCH32, K_SRCH64});
    end
    for (int round = 0; round < 24; round++) begin
      cycles(120 + $urandom_range(80));
      for (int l = 0; l < 4; l++)
        case ($urandom_range(2))
          0: host_corrupt_tx[l] = 1;
          1: host_corrupt_rx[l] = 1;
          default: host_corrupt_both[l] = 1;
        endcase
    end
    cycles(200);
    drain();
    end_checks();
    for (int l = 0; l < 4; l++) begin
      $display("link %0d: %0d errors injected inbound, %0d outbound, %0d retry runs", l,
               st_injected_tx[l], st_injected_rx[l], st_retry_runs[l]);
      reg_read(REG_RX_ERRORS + 12'(32 * l), value);
      if (value[15:0] == 0 || value[15:0] > st_injected_tx[l])
        fail($sformatf("link %0d: RX_ERRORS %0d after %0d bad tails", l, value[15:0], st_injected_tx[l]));
      reg_read(REG_REPLAYS + 12'(32 * l), value);
      if (value[15:0] == 0 || value[15:0] > st_retry_runs[l])
        fail($sformatf("link %0d: REPLAYS %0d after %0d retry runs", l, value[15:0], st_retry_runs[l]));
    end
    reg_write(REG_COUNTER_CLEAR, 32'hF);
    cycles(20);
    for (int l = 0; l < 4; l++) begin
      reg_expect(REG_RX_ERRORS + 12'(32 * l), 0, 32'hFFFF);
      reg_expect(REG_REPLAYS + 12'(32 * l), 0, 32'hFFFF);
    end
    bad_words();
    repeated_start_retry();
    stale_start_retry();
    full_buffer_lng();
    irtry_acknowledges();
    irtry_in_payload();
    tret_while_starved();
    end_checks();

    clear_pairs();
    control_length();
    restart_buffer();
  endtask

  // Review case D7: in error abort a payload flit that passes as an IRTRY
  // carries an RRP that would acknowledge every held row. It stands alone,
  // so it must not act, and a StartRetry naming the oldest held row must
  // replay from that row.
  task automatic irtry_in_payload();
    int held[4];
    directed_t d;
    d.cmd = CMD_WR128;
    d.lng = 0;
    d.prf = 0;
    for (int l = 0; l < 4; l++) begin
      host_hold_rrp[l] = 1;
      traffic(l, '{K_WR32, K_RD32});
    end
    cycles(150);
    for (int l = 0; l < 4; l++) host_traffic[l] = 0;
    cycles(300);
    for (int l = 0; l < 4; l++) begin
      held[l] = int'(8'(st_last_frp[l] - st_rows_held[l]));
      if (st_rows_held[l] < 16)
        fail($sformatf("link %0d: %0d rows held for the IRTRY payload case", l, st_rows_held[l]));
      host_corrupt_tx[l] = 1;
      directed[l].push_back(read32());
      d.adrs = {$urandom(), 2'b00} & ~34'h7F;
      directed[l].push_back(d);
      host_spoof_irtry[l] = 1;
    end
    cycles(200);
    for (int l = 0; l < 4; l++) begin
      if (host_spoof_irtry[l]) fail($sformatf("link %0d: the IRTRY image was never sent", l));
      host_force_pointer[l] = held[l];
      host_force_rewind[l] = 1;
      host_force_retry[l] = 1;
    end
    cycles(300);
    for (int l = 0; l < 4; l++) host_hold_rrp[l] = 0;
    drain();
  endtask

  // Protocol model decision 4: the RRP of a good IRTRY acknowledges, alone
  // outside error abort and as a pair in error abort. The host holds the RRP
  // of its sequenced packets, so only its IRTRY flits can free our rows, and
  // a StartRetry naming a held row must then replay only the few packets sent
  // after the acknowledgement, never the held rows. Up to 251 rows are held,
  // so a few rows after the acknowledgement the link reuses the number of the
  // oldest held row, which is also the held RRP. The StartRetry therefore
  // names the row 16 behind the newest held one, and the host sends no TRET
  // until the round ends, because a TRET carries the held RRP.
  task automatic irtry_acknowledges();
    int stale[4];
    int seen[4];
    for (int in_abort = 0; in_abort < 2; in_abort++) begin
      for (int l = 0; l < 4; l++) begin
        host_hold_rrp[l] = 1;
        traffic(l, '{K_WR32, K_RD32});
      end
      cycles(150);
      for (int l = 0; l < 4; l++) host_traffic[l] = 0;
      cycles(300);
      for (int l = 0; l < 4; l++) begin
        stale[l] = int'(8'(st_last_frp[l] - 16));
        if (st_rows_held[l] < 16)
          fail($sformatf("link %0d: %0d rows held for the IRTRY case", l, st_rows_held[l]));
        host_irtry_rrp[l] = 1;
        host_quiet[l] = 1;
        host_dup_ok[l] = 1;
      end
      if (in_abort) begin
        // our receiver is in error abort when the host's ClearErrorAbort run arrives
        for (int l = 0; l < 4; l++) begin
          host_corrupt_tx[l] = 1;
          directed[l].push_back(read32());
        end
        cycles(200);
        for (int l = 0; l < 4; l++) host_irtry_rrp[l] = 0;
      end
      for (int l = 0; l < 4; l++) begin
        seen[l] = st_replays_seen[l] + st_dup_dropped[l];
        host_force_pointer[l] = stale[l];
        host_force_retry[l] = 1;
      end
      cycles(200);
      for (int l = 0; l < 4; l++) begin
        seen[l] = st_replays_seen[l] + st_dup_dropped[l] - seen[l];
        $display("link %0d: %0d packets replayed after an IRTRY acknowledgement %s error abort", l,
                 seen[l], in_abort ? "in" : "outside");
        if (seen[l] > 4)
          fail($sformatf("link %0d: %0d packets replayed after an IRTRY acknowledged them (%s error abort)",
                         l, seen[l], in_abort ? "in" : "outside"));
        host_irtry_rrp[l] = 0;
        host_quiet[l] = 0;
        host_hold_rrp[l] = 0;
        host_dup_ok[l] = 0;
      end
      drain();
    end
  endtask

  // Protocol model decision 10: with no host tokens returned no response can
  // start, and the tokens we owe must still go back in TRET.
  task automatic tret_while_starved();
    for (int l = 0; l < 4; l++) begin
      host_starve[l] = 1;
      traffic(l, '{K_RD64, K_RD128});
    end
    cycles(400);
    for (int l = 0; l < 4; l++) host_traffic[l] = 0;
    cycles(300);
    for (int l = 0; l < 4; l++) begin
      if (st_tokens[l] != HOST_GRANT)
        fail($sformatf("link %0d: host holds %0d of 256 tokens while no response can start", l, st_tokens[l]));
      host_starve[l] = 0;
    end
    drain();
  endtask

  function automatic directed_t read32();
    directed_t d;
    d.cmd = CMD_RD32;
    d.lng = 0;
    d.adrs = {$urandom(), 2'b00} & ~34'h1F;
    d.prf = 0;
    return d;
  endfunction

  function automatic void pointers_named(string what);
    for (int l = 0; l < 4; l++)
      if (host_expect_pointer[l] != -1) begin
        fail($sformatf("link %0d: no StartRetry after %s", l, what));
        host_expect_pointer[l] = -1;
      end
  endfunction

  // A bad packet in flit position 0 drops the packet in position 1 of the
  // same word. The receive error counters start at 0.
  task automatic bad_words();
    logic [31:0] value;
    for (int l = 0; l < 4; l++) begin
      host_null_bad[l] = 1;
      host_expect_pointer[l] = -2;
      directed[l].push_back(read32());
    end
    drain();
    pointers_named("a corrupted NULL");
    // the bad read also carries an RRP beyond every row, which must not act
    for (int l = 0; l < 4; l++) begin
      host_corrupt_tx[l] = 1;
      host_corrupt_rrp[l] = 1;
      host_expect_pointer[l] = -2;
      directed[l].push_back(read32());
      directed[l].push_back(read32());
    end
    drain();
    pointers_named("a corrupted read");
    for (int l = 0; l < 4; l++) host_corrupt_rrp[l] = 0;
    for (int l = 0; l < 4; l++) begin
      reg_read(REG_RX_ERRORS + 12'(32 * l), value);
      if (value[15:0] != 2)
        fail($sformatf("link %0d: RX_ERRORS %0d after two bad packets", l, value[15:0]));
    end
  endtask

  // Stalls every group and sends one-flit reads until each link's buffer has
  // exactly room flits free, which the host then holds as tokens.
  task automatic fill_buffers(int room);
    bit settled = 0;
    for (int g = 0; g < 4; g++) eg_ready_mode[g] = 3;
    // Settled means a whole pass with nothing sent and no token returned.
    for (int pass = 0; pass < 10 && !settled; pass++) begin
      settled = 1;
      for (int l = 0; l < 4; l++)
        for (int i = st_tokens[l] - room - directed[l].size(); i > 0; i--) begin
          directed[l].push_back(read32());
          settled = 0;
        end
      cycles(100);
      for (int l = 0; l < 4; l++)
        if (st_tokens[l] != room || directed[l].size() != 0) settled = 0;
    end
    for (int l = 0; l < 4; l++)
      if (st_tokens[l] != room)
        fail($sformatf("link %0d: host holds %0d tokens with the groups stalled, expected %0d", l,
                       st_tokens[l], room));
  endtask

  // Design review S2: a request whose LNG is corrupted upward reaches a buffer
  // with room for the request as sent only. It must be bad, the replay must
  // fill the buffer exactly, and no stored request may change.
  task automatic full_buffer_lng();
    logic [31:0] value;
    directed_t   d;
    int          room [2] = '{1, 3};
    logic [5:0]  cmds [2] = '{CMD_RD32, CMD_WR32};
    int          lngs [2] = '{9, 7};
    reg_write(REG_COUNTER_CLEAR, 32'hF);
    // The second request reaches the buffer whole with a good CRC, so only the
    // overflow rule makes it bad.
    for (int round = 0; round < 2; round++) begin
      fill_buffers(room[round]);
      for (int l = 0; l < 4; l++) begin
        d = read32();
        d.cmd = cmds[round];
        host_corrupt_lng[l] = lngs[round];
        host_lng_sealed[l] = round == 1;
        host_expect_pointer[l] = -2;
        directed[l].push_back(d);
      end
      cycles(200);
      pointers_named($sformatf("LNG %0d at a full buffer", lngs[round]));
      for (int l = 0; l < 4; l++) begin
        if (st_tokens[l] != 0 || directed[l].size() != 0)
          fail($sformatf("link %0d: %0d tokens left after the replay into a full buffer", l, st_tokens[l]));
        reg_expect(REG_LINK_STATUS + 12'(32 * l), 32'h1, 32'h3);
        reg_read(REG_RX_ERRORS + 12'(32 * l), value);
        if (value[15:0] != 16'(round + 1))
          fail($sformatf("link %0d: RX_ERRORS %0d after %0d corrupted LNG fields", l, value[15:0], round + 1));
      end
      for (int g = 0; g < 4; g++) eg_ready_mode[g] = 0;
      drain();
    end
  endtask

  // Protocol model, duplicate acceptance: our time-out repeats StartRetry
  // before the host answers, and the host replays the same eight reads twice.
  // In the second round a PRET leads each replay, so the repeated first read
  // comes in flit position 1.
  task automatic repeated_start_retry();
    logic [31:0] value;
    int pairs[4];
    for (int lead = 0; lead < 2; lead++) begin
      reg_write(REG_COUNTER_CLEAR, 32'hF);
      reg_write(REG_RETRY_TIMEOUT, 32'd16);
      for (int l = 0; l < 4; l++) begin
        pairs[l] = st_retry_pairs[l];
        host_quiet[l] = 1;
        host_answer_delay[l] = 20;
        host_replay_lead[l] = lead;
        host_corrupt_tx[l] = 1;
        for (int i = 0; i < 8; i++) directed[l].push_back(read32());
      end
      cycles(200);
      for (int l = 0; l < 4; l++) begin
        host_quiet[l] = 0;
        host_answer_delay[l] = 0;
        host_replay_lead[l] = 0;
      end
      drain();
      reg_write(REG_RETRY_TIMEOUT, 32'h40);
      for (int l = 0; l < 4; l++) begin
        $display("link %0d: %0d StartRetry pairs for a corrupted read and a repeated replay", l,
                 st_retry_pairs[l] - pairs[l]);
        reg_read(REG_RX_ERRORS + 12'(32 * l), value);
        if (value[15:0] != 2)
          fail($sformatf("link %0d: RX_ERRORS %0d after a corrupted read and a repeated replay", l,
                         value[15:0]));
        if (st_retry_pairs[l] - pairs[l] < 3)
          fail($sformatf("link %0d: no retry after the repeated replay", l));
      end
    end
  endtask

  // Protocol model, stale StartRetry: the host repeats its StartRetry run 16
  // cycles after the first while it acknowledges the replay, so the second run
  // names rows already acknowledged. Every dropped response must still come.
  task automatic stale_start_retry();
    for (int l = 0; l < 4; l++) begin
      host_dup_ok[l] = 1;
      host_retry_delay[l] = 30;
      traffic(l, '{K_RD32, K_WR32});
    end
    for (int round = 0; round < 4; round++) begin
      cycles(150);
      for (int l = 0; l < 4; l++) begin
        host_corrupt_rx[l] = 1;
        host_stale_retry[l] = 16;
      end
    end
    cycles(200);
    drain();
    for (int l = 0; l < 4; l++) begin
      $display("link %0d: %0d replayed packets dropped as duplicates", l, st_dup_dropped[l]);
      host_dup_ok[l] = 0;
      host_retry_delay[l] = 0;
    end
  endtask

  task automatic test_rrp();
    int held;
    int peak;
    longint start;
    host_hold_rrp[0] = 1;
    host_limit[0] = 300;
    traffic(0, '{K_WR32});
    // fill the retry buffer
    start = cycle;
    peak = 0;
    while (cycle - start < 6000) begin
      cycles(200);
      if (st_rows_held[0] == peak && peak > 0) break;
      peak = st_rows_held[0];
    end
    $display("link 0: %0d rows held after %0d responses", st_rows_held[0], st_responses[0]);
    if (st_rows_held[0] < 245)
      fail($sformatf("link 0 stopped at %0d rows outstanding", st_rows_held[0]));
    held = int'(8'(st_last_frp[0] - st_rows_held[0]));
    // a retry request for every held row
    host_force_pointer[0] = held;
    host_force_rewind[0] = 1;
    host_force_retry[0] = 1;
    start = cycle;
    cycles(2);
    while (st_busy[0] && cycle - start < 3000) cycles(1);
    $display("link 0: %0d packets replayed, %0d responses, %0d outstanding", st_replays_seen[0],
             st_responses[0], st_outstanding[0]);
    if (st_busy[0]) fail("link 0: replay of the full retry buffer did not finish");
    // full acknowledgement, then the rest of the responses
    host_hold_rrp[0] = 0;
    drain();
    if (st_responses[0] != 300)
      fail($sformatf("link 0: %0d of 300 responses (%0d requests sent)", st_responses[0], st_requests[0]));
    // retry requests after the acknowledgement replay nothing
    host_force_pointer[0] = st_last_frp[0];
    host_force_rewind[0] = 1;
    host_force_retry[0] = 1;
    cycles(100);
    host_force_pointer[0] = held;
    host_force_retry[0] = 1;
    cycles(100);
    drain();
    end_checks();

    held_rows();
    irtry_pointers();
    restart_rrp();
    clear_pair_ack();
  endtask

  task automatic test_search();
    real rx, tx;
    directed_t d;
    profiles_random(0, 32);
    // one link, one profile then random profiles
    host_profiles[0].delete();
    host_profiles[0].push_back(5);
    traffic(0, '{K_SRCH32, K_SRCH64});
    measure("search one link one profile", '{0}, 200, 1000, rx, tx);
    own_profiles(0, 0, 32);
    measure("search one link random profiles", '{0}, 200, 1000, rx, tx);
    // four links
    for (int l = 0; l < 4; l++) begin
      host_profiles[l].delete();
      host_profiles[l].push_back(l + 8);
      traffic(l, '{K_SRCH32, K_SRCH64});
    end
    measure("search four links one profile", '{0, 1, 2, 3}, 200, 1000, rx, tx);
    for (int l = 0; l < 4; l++) own_profiles(l, 0, 32);
    measure("search four links random profiles", '{0, 1, 2, 3}, 200, 600, rx, tx);
    // profiles rewritten under load
    for (int i = 0; i < 6; i++) profile_write($urandom_range(31), {$urandom(), $urandom()});
    drain();
    // a profile rewritten between two searches that name it
    d.cmd = CMD_SRCH32;
    d.lng = 0;
    d.adrs = 0;
    d.prf = 8'd7;
    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < 4; l++) directed[l].push_back(d);
      drain();
      profile_write(7, {$urandom(), $urandom()});
      for (int l = 0; l < 4; l++) directed[l].push_back(d);
      drain();
    end
    profile_check(7);
    end_checks();
  endtask

  task automatic test_writes();
    real rx, tx;
    int kinds[6] = '{K_RD32, K_WR32, K_SRCH32, K_WR64, K_SRCH64, K_WR128};
    string names[6] = '{"RD32", "WR32", "SRCH32", "WR64", "SRCH64", "WR128"};
    int flits[6] = '{1, 3, 3, 5, 5, 9};
    profiles_random(0, 4);
    own_profiles(0, 0, 4);
    for (int k = 0; k < 6; k++) begin
      traffic_one(0, kinds[k]);
      measure(names[k], '{0}, 200, 800, rx, tx);
      $display("sustained %s (%0d flits) %0.3f flits a cycle", names[k], flits[k], rx);
      drain();
    end
    // one line, so one queue holds WR32 and WR128 back to back
    host_lines[0] = 1;
    traffic(0, '{K_WR32, K_WR128});
    measure("WR32 and WR128 to one line", '{0}, 200, 800, rx, tx);
    $display("sustained WR32 and WR128 to one line %0.3f flits a cycle", rx);
    if (rx < 1.98) fail($sformatf("WR32 and WR128 to one line reach %0.3f flits a cycle, below 1.98", rx));
    drain();
    host_lines[0] = 0;
    end_checks();

    store_rates();
  endtask

  task automatic test_reads1();
    real rx, tx;
    traffic(0, '{K_RD32});
    measure("one-flit reads one link", '{0}, 100, 600, rx, tx);
    drain();
    host_lines[0] = 1;
    traffic(0, '{K_RD32});
    measure("one-flit reads one link one line", '{0}, 100, 600, rx, tx);
    drain();
    host_lines[0] = 0;
    for (int l = 0; l < 4; l++) traffic(l, '{K_RD32});
    measure("one-flit reads four links", '{0, 1, 2, 3}, 100, 600, rx, tx);
    drain();
    end_checks();
  endtask

  task automatic test_ready();
    real rx, tx;
    profiles_random(0, 16);
    for (int l = 0; l < 4; l++) begin
      own_profiles(l, 4 * l, 4);
      traffic(l, '{K_RD32, K_RD128, K_WR32, K_WR64, K_WR128, K_SRCH32, K_SRCH64});
      eg_ready_mode[l] = 1;
      eg_ready_pct[l] = 30 + 20 * l;
    end
    issue_peak = 0;
    issue_total = 0;
    measure("random ready", '{0, 1, 2, 3}, 200, 1500, rx, tx);
    $display("random ready: %0.3f beats a cycle, peak %0d", real'(issue_total) / 1700.0, issue_peak);
    for (int l = 0; l < 4; l++) eg_ready_mode[l] = 2;
    issue_total = 0;
    measure("bursty ready", '{0, 1, 2, 3}, 200, 1500, rx, tx);
    $display("bursty ready: %0.3f beats a cycle, peak %0d", real'(issue_total) / 1700.0, issue_peak);
    // one group stalled while the others run
    for (int g = 0; g < 4; g++) eg_ready_mode[g] = 0;
    for (int g = 1; g < 4; g += 2) begin
      eg_ready_mode[g] = 3;
      cycles(300);
      eg_ready_mode[g] = 0;
      cycles(100);
    end
    drain();
    end_checks();

    queue_wrap();
  endtask

  task automatic test_skid();
    real rx, tx;
    for (int l = 0; l < 4; l++) begin
      traffic(l, '{K_RD128});
      host_window[l] = 64;
    end
    measure("9-flit responses", '{0, 1, 2, 3}, 400, 1000, rx, tx);
    $display("9-flit responses: lowest %0.3f flits a cycle", tx);
    for (int l = 0; l < 4; l++) host_withhold[l] = 1;
    measure("9-flit responses, tokens withheld", '{0, 1, 2, 3}, 200, 1500, rx, tx);
    for (int l = 0; l < 4; l++) begin
      host_withhold[l] = 0;
      eg_stall_pct[l] = 25;
    end
    measure("9-flit responses, group beats held", '{0, 1, 2, 3}, 200, 1000, rx, tx);
    drain();
    end_checks();
    restart_responses();
  endtask

  task automatic check_reset_values(bit joint);
    logic [31:0] data;
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_LINK_CTRL, 32'h0000000F);
    reg_expect(REG_RETRY_TIMEOUT, 32'h00000040);
    reg_expect(REG_PROF_ADDR, 32'h0);
    reg_expect(REG_PROF_DATA_LO, 32'h0);
    reg_expect(REG_PROF_DATA_HI, 32'h0);
    reg_expect(REG_PROF_CMD, 32'h0);
    if (joint)
      for (int l = 0; l < 4; l++) begin
        reg_expect(REG_RX_ERRORS + 12'(32 * l), 0);
        reg_expect(REG_REPLAYS + 12'(32 * l), 0);
      end
    reg_read(12'h020, data, 2'b10);
    if (data !== 0) fail($sformatf("unmapped register reads %h", data));
  endtask

  // Raises a profile write and a read of ID at once, so that both wait on the
  // port while a reset is applied and go through in the first cycle allowed.
  logic [63:0] pending_value;
  int          pending_index;

  task automatic access_across(int phase, bit core, bit cfg);
    logic [31:0] data;
    logic [1:0]  resp;
    pending_index = 200 + phase;
    pending_value = {$urandom(), $urandom()};
    if (!cfg) begin
      reg_write(REG_PROF_ADDR, 32'(pending_index));
      reg_write(REG_PROF_DATA_LO, pending_value[31:0]);
      reg_write(REG_PROF_DATA_HI, pending_value[63:32]);
    end
    fork
      apply_reset(core, cfg, 16, phase);
      begin
        if (cfg) begin
          @(posedge rst_cfg_n);
        end else begin
          @(negedge rst_core_n);
          cycles(12);
        end
        fork
          begin
            if (!cfg) begin
              profile_issue(pending_index, pending_value);
              u_axi.write(REG_PROF_CMD, 32'd1, resp);
              profile_complete(pending_index, u_axi.write_done);
              if (resp !== 2'b00) fail($sformatf("profile write across reset answered %b", resp));
              if (u_axi.write_accepted < core_release)
                fail("profile write accepted while the core was in reset");
            end else begin
              u_axi.write(REG_RETRY_TIMEOUT, 32'h25, resp);
              if (resp !== 2'b00) fail($sformatf("write after reset answered %b", resp));
            end
          end
          begin
            u_axi.read(REG_ID, data, resp);
            if (data !== ID_VALUE || resp !== 2'b00)
              fail($sformatf("ID read across reset gave %h/%b", data, resp));
          end
        join
      end
    join
  endtask

  task automatic test_resets();
    int restarts[4];
    check_reset_values(1);
    reg_write(REG_RETRY_TIMEOUT, 32'h30);
    profiles_random(0, 16);
    for (int l = 0; l < 4; l++) begin
      own_profiles(l, 4 * l, 4);
      traffic(l, '{K_RD32, K_WR32, K_WR64, K_SRCH32});
    end
    for (int phase = 0; phase < 2; phase++) begin
      // core reset alone
      cycles(300);
      for (int l = 0; l < 4; l++) restarts[l] = st_restarts[l];
      access_across(phase, 1, 0);
      reg_expect(REG_RETRY_TIMEOUT, 32'h30);
      wait_until_up();
      for (int l = 0; l < 4; l++) begin
        if (st_restarts[l] == restarts[l]) fail($sformatf("link %0d did not restart after core reset", l));
        host_profiles[l].push_back(pending_index);
      end
      cycles(300);
      // register reset alone: links stay up
      for (int l = 0; l < 4; l++) restarts[l] = st_restarts[l];
      access_across(phase, 0, 1);
      reg_expect(REG_RETRY_TIMEOUT, 32'h25);
      reg_write(REG_RETRY_TIMEOUT, 32'h30);
      cycles(300);
      for (int l = 0; l < 4; l++)
        if (st_restarts[l] != restarts[l] || !st_up[l])
          fail($sformatf("link %0d restarted on a register reset", l));
      // both
      apply_reset(1, 1, 16, phase);
      check_reset_values(1);
      reg_write(REG_RETRY_TIMEOUT, 32'h30);
      wait_until_up();
      profiles_random(0, 16);
      for (int l = 0; l < 4; l++) own_profiles(l, 4 * l, 4);
      // both, one released 40 cycles before the other
      for (int core_first = 0; core_first < 2; core_first++) begin
        cycles(200);
        joint_release(core_first, phase);
        check_reset_values(1);
        reg_write(REG_RETRY_TIMEOUT, 32'h30);
        wait_until_up();
      end
    end
    cycles(300);
    drain();
    end_checks();
    link_restarts();
    timeout_after_reset();
    drain();
    end_checks();
    replay_restart();
    enable_pulse();
  endtask

  // Both resets fall in one cycle and one is held 40 cycles longer. The
  // readies stay low until both are released (the monitor judges them). With
  // the core held last, an ID read raised once the register block runs must
  // wait for the core.
  task automatic joint_release(bit core_first, int phase);
    logic [31:0] data;
    logic [1:0]  resp;
    if (core_first) $display("%0d: joint reset, core released first", cycle);
    else $display("%0d: joint reset, register block released first", cycle);
    align_cfg(phase);
    rst_core_n = 0;
    rst_cfg_n = 0;
    core_reset_since = cycle;
    cfg_reset_since = cycle;
    u_axi.idle();
    repeat (16) @(posedge clk_core);
    #0.3;
    if (core_first) begin
      rst_core_n = 1;
      core_reset_since = -1;
      core_release = cycle;
      repeat (40) @(posedge clk_core);
      #0.3;
      rst_cfg_n = 1;
      cfg_reset_since = -1;
      return;
    end
    rst_cfg_n = 1;
    cfg_reset_since = -1;
    fork
      begin
        repeat (40) @(posedge clk_core);
        #0.3;
        rst_core_n = 1;
        core_reset_since = -1;
        core_release = cycle;
      end
      begin
        cycles(20);
        u_axi.read(REG_ID, data, resp);
        if (data !== ID_VALUE || resp !== 2'b00)
          fail($sformatf("ID read across the core reset gave %h/%b", data, resp));
        if (rst_core_n !== 1'b1 || u_axi.read_accepted < core_release)
          fail("register read accepted while the core was in reset");
      end
    join
  endtask

  task automatic wait_restarted(int restarts[4]);
    longint start = cycle;
    for (int l = 0; l < 4; l++)
      while (st_restarts[l] == restarts[l]) begin
        @(posedge clk_core);
        if (cycle - start > 500) begin
          fail($sformatf("link %0d did not restart", l));
          return;
        end
      end
  endtask

  // LINK_CTRL low then high restarts every link, and so does a host that sends
  // Init while up. The hosts hold InitAck back for 60 cycles each time.
  task automatic link_restarts();
    int restarts[4];
    for (int l = 0; l < 4; l++) begin
      host_restart_ok[l] = 1;
      host_ack_delay[l] = 60;
      restarts[l] = st_restarts[l];
    end
    $display("%0d: links disabled", cycle);
    reg_write(REG_LINK_CTRL, 32'h0);
    cycles(40);
    for (int l = 0; l < 4; l++) reg_expect(REG_LINK_STATUS + 12'(32 * l), 0, 32'h1);
    reg_write(REG_LINK_CTRL, 32'hF);
    wait_restarted(restarts);
    wait_until_up();
    for (int l = 0; l < 4; l++) begin
      host_restart_ok[l] = 0;
      traffic(l, '{K_RD32, K_WR32, K_WR64, K_SRCH32});
    end
    cycles(300);
    drain();
    end_checks();
    for (int l = 0; l < 4; l++) begin
      restarts[l] = st_restarts[l];
      host_restart[l] = 1;
    end
    $display("%0d: hosts restart", cycle);
    wait_restarted(restarts);
    wait_until_up();
    for (int l = 0; l < 4; l++) traffic(l, '{K_RD32, K_WR32, K_WR64, K_SRCH32});
    cycles(300);
    drain();
    end_checks();
    for (int l = 0; l < 4; l++) host_ack_delay[l] = 0;
  endtask

  // A core reset while the register block is held in reset: the links run
  // with the reset value of RETRY_TIMEOUT (64) until the register block is
  // released.
  task automatic timeout_after_reset();
    reg_write(REG_RETRY_TIMEOUT, 32'h40);
    $display("%0d: core reset inside a register-block reset", cycle);
    align_cfg(0);
    rst_cfg_n = 0;
    cfg_reset_since = cycle;
    u_axi.idle();
    cycles(30);
    #0.3;
    rst_core_n = 0;
    core_reset_since = cycle;
    repeat (16) @(posedge clk_core);
    #0.3;
    rst_core_n = 1;
    core_reset_since = -1;
    core_release = cycle;
    wait_until_up();
    for (int l = 0; l < 4; l++) begin
      directed_t d;
      d.cmd = CMD_WR32;
      d.lng = 0;
      d.adrs = 34'h4000;
      d.prf = 0;
      host_deaf[l] = 1;
      host_corrupt_tx[l] = 1;
      directed[l].push_back(d);
    end
    drain();
    for (int l = 0; l < 4; l++) begin
      $display("link %0d: StartRetry repeated after %0d cycles with RETRY_TIMEOUT in reset", l,
               st_retry_gap[l]);
      if (st_retry_gap[l] != 65)
        fail($sformatf("link %0d: StartRetry repeated after %0d cycles, timeout 64", l, st_retry_gap[l]));
    end
    @(posedge clk_core);
    #0.3;
    rst_cfg_n = 1;
    cfg_reset_since = -1;
    cycles(60);
    check_reset_values(0);
  endtask

  // UNKNOWN COMMAND CODES
  // Response codes are sent with their own LNG as well as with wrong ones,
  // because with their own LNG only the command decode tells them from
  // requests. Each packet goes twice in a row, so that the pair starts in
  // both flit positions.
  task automatic unknown_commands();
    directed_t d;
    logic [5:0] cmds [13] = '{CMD_WR_RS, CMD_ERR_RS, CMD_SRCH_RS, CMD_RD_RS, CMD_RD_RS, CMD_WR_RS,
                              CMD_SRCH_RS, 6'h04, 6'h0B, 6'h13, 6'h1A, 6'h20, 6'h3F};
    logic [3:0] lengths [13] = '{1, 1, 3, 3, 9, 5, 1, 1, 1, 3, 5, 9, 1};
    int sent = 0;
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < 13; i++)
        repeat (2) begin
          d.cmd = cmds[i];
          d.lng = lengths[i];
          d.adrs = {$urandom(), 2'b00};
          d.prf = 0;
          directed[l].push_back(d);
          sent++;
        end
    drain();
    $display("unknown commands: %0d packets sent on four links", sent);
  endtask

  task automatic test_lines();
    directed_t d;
    logic [31:0] data;
    logic [33:0] adrs [6] = '{34'h1040, 34'h1070, 34'h1060, 34'h1000, 34'h10F8, 34'h2001};
    logic [5:0]  cmds [6] = '{CMD_WR128, CMD_RD64, CMD_WR32, CMD_RD128, CMD_RD32, CMD_WR64};
    profiles_random(0, 4);
    // line crossings, and one access ending exactly on a line
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < 6; i++) begin
        d.cmd = cmds[i];
        d.lng = 0;
        d.adrs = adrs[i];
        d.prf = 0;
        directed[l].push_back(d);
      end
    // lengths that do not match the command
    d.adrs = 34'h3000;
    d.cmd = CMD_RD32;   d.lng = 3; directed[0].push_back(d);
    d.cmd = CMD_WR64;   d.lng = 3; directed[0].push_back(d);
    d.cmd = CMD_WR32;   d.lng = 9; directed[0].push_back(d);
    d.cmd = CMD_SRCH32; d.lng = 5; d.prf = 1; directed[0].push_back(d);
    drain();
    unknown_commands();
    // many requests to two lines stay in order
    for (int l = 0; l < 4; l++) begin
      own_profiles(l, 0, 4);
      host_lines[l] = 2;
      host_error_pct[l] = 10;
      traffic(l, '{K_RD32, K_RD64, K_RD128, K_WR32, K_WR64, K_WR128, K_SRCH32});
    end
    cycles(1500);
    drain();
    // unmapped registers
    reg_read(12'h7F0, data, 2'b10);
    if (data !== 0) fail($sformatf("unmapped register reads %h", data));
    reg_write(12'h7F0, 32'hFFFF_FFFF, 2'b10);
    reg_write(12'h024, 32'hFFFF_FFFF, 2'b10);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_LINK_CTRL, 32'h0000000F);
    end_checks();
    $display("table-update bus checked for %0d cycles", u_tu.checked);
  endtask

  `include "cfe_corner_cases.svh"
  `include "cfe_transmit_faults.svh"
  `include "cfe_receive_faults.svh"
  `include "cfe_startup_faults.svh"
  `include "cfe_top_faults.svh"

  // MAIN
  initial begin
    rst_core_n = 0;
    rst_cfg_n = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    watchdog = 60000;
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
    start_up();
    case (test)
      "workload": test_workload();
      "read":     test_read();
      "retry":    test_retry();
      "errors":   test_errors();
      "rrp":      test_rrp();
      "search":   test_search();
      "writes":   test_writes();
      "reads1":   test_reads1();
      "ready":    test_ready();
      "skid":     test_skid();
      "resets":   test_resets();
      "lines":    test_lines();
      default:    corner_case(test);
    endcase
    $display("cycles %0d", cycle);
    finish_run();
  end

endmodule
