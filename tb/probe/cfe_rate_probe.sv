module cfe_rate_probe (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [255:0] phy_rx_data,
  input  logic [7:0]   dsp_pending,
  input  logic [1:0]   commit_valid,
  input  logic [8:0]   commit_start [2],
  input  logic [1:0]   commit_group [2],
  input  logic [8:0]   commit_len   [2],
  input  logic [1:0]   commit_miss,
  input  logic [8:0]   commit_ptr,
  input  logic [8:0]   write_ptr,
  input  logic [8:0]   reclaim_ptr,
  input  logic [8:0]   queue_count  [4],
  input  logic [3:0]   pop,
  input  logic [35:0]  heads,              // oldest found slot of each group, group 0 lowest
  input  logic         retire_valid,
  input  logic [8:0]   retire_start,
  input  logic [1:0]   retire_group,
  input  logic [15:0]  pool_busy,
  input  logic [8:0]   withheld,
  input  logic [3:0]   tokens_freed,
  input  logic         tokens_freed_valid,
  input  logic [8:0]   owed,
  input  logic         error_abort
);

  timeunit 1ns;
  timeprecision 1ps;

  import cfe_pkg::*;
  import cfe_scoreboard::*;

  typedef struct {
    int     start;
    int     length;
    int     group;
    longint committed;
    bit     granted;
  } packet_t;

  localparam int N_HOLDS = 5;
  localparam int N_PORTS = 5;
  localparam int N_PLACES = 10;
  localparam string HOLD_NAME [N_HOLDS] = '{"tokens", "tags", "retry", "pacing", "other"};
  localparam string PORT_NAME [N_PORTS] = '{"streaming", "groups busy", "not shown", "no grant", "empty"};
  localparam string PLACE_NAME [N_PLACES] = '{"host", "to link", "uncommitted", "queued", "granted",
                                              "behind older", "reclaim lag", "freed", "owed", "to host"};

  int      link;
  int      window;
  bit      trace;
  packet_t live[$];                        // committed and not retired, in arrival order
  longint  written;                        // request flits stored by the link
  int      write_before;
  longint  misses;                         // searches that waited for their profile

  // WINDOW
  bit      active;
  longint  mark;
  longint  window_start;
  longint  last_req;
  longint  last_wait_tokens;
  longint  last_wait_tags;
  int      last_errors;
  longint  misses_before;
  longint  offered;
  longint  carried;
  longint  control;
  longint  packets;
  longint  header_reads;
  longint  grants;
  longint  wait_sum;
  int      wait_max;
  longint  queued_hist [64];
  longint  pool_hist [17];
  int      occupancy_max;
  int      host_min;
  longint  port_all [N_PORTS];

  // IDLE CYCLES
  longint  idle_cycles;
  longint  idle_first;
  longint  idle_last;
  longint  missing [N_HOLDS];
  longint  port_idle [N_PORTS];
  longint  idle_group_free;
  longint  idle_pool_full;
  longint  idle_queued;
  int      idle_queued_max;
  longint  idle_place [N_PLACES];
  longint  idle_oldest_granted;
  longint  idle_oldest_age;
  int      idle_oldest_age_max;

  // The probe is bound into every partition, so its link number is read from
  // the instance name (u_link0 to u_link3).
  initial begin
    string path;
    path = $sformatf("%m");
    link = -1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_link") link = int'(path.getc(i + 6)) - 48;
    if (link < 0 || link > 3) begin
      $display("ERROR: rate probe at %s names no link", path);
      $finish;
    end
    if (!$value$plusargs("rate_window=%d", window)) window = 5000;
    trace = $test$plusargs("rate_trace");
    active = 0;
    mark = 0;
  end

  function automatic int ring(int to, int from);
    return (to - from) & 9'h1FF;
  endfunction

  function automatic int queued_in(int group);
    int n = 0;
    foreach (live[i])
      if (live[i].group == group && !live[i].granted) n++;
    return n;
  endfunction

  function automatic int queued_all();
    int n = 0;
    foreach (live[i])
      if (!live[i].granted) n++;
    return n;
  endfunction

  function automatic int median(longint hist [$], longint total);
    longint seen = 0;
    foreach (hist[q]) begin
      seen += hist[q];
      if (2 * seen >= total) return q;
    end
    return hist.size() - 1;
  endfunction

  function automatic int top(longint hist [$]);
    for (int q = hist.size() - 1; q > 0; q--)
      if (hist[q] != 0) return q;
    return 0;
  endfunction

  // PACKETS
  // Events seen here act at the next edge, in the order the queue applies them.
  task automatic follow();
    for (int g = 0; g < 4; g++)
      if (int'(queue_count[g]) != queued_in(g))
        fail($sformatf("link %0d: the rate probe counts %0d queued packets of group %0d, the link %0d",
                       link, queued_in(g), g, queue_count[g]));

    for (int g = 0; g < 4; g++) begin
      int i;
      if (pop[g] !== 1'b1) continue;
      for (i = 0; i < live.size(); i++)
        if (live[i].group == g && !live[i].granted) break;
      if (i == live.size()) begin
        fail($sformatf("link %0d: grant of group %0d with no packet queued in the rate probe", link, g));
        continue;
      end
      if (live[i].start[7:0] != heads[9*g +: 8])
        fail($sformatf("link %0d: grant of group %0d takes slot %0d, the oldest queued is at slot %0d",
                       link, g, heads[9*g +: 8], live[i].start[7:0]));
      live[i].granted = 1;
      if (active) begin
        grants++;
        wait_sum += cycle - live[i].committed;
        if (cycle - live[i].committed > wait_max) wait_max = int'(cycle - live[i].committed);
      end
    end

    for (int k = 0; k < 2; k++) begin
      if (commit_valid[k] !== 1'b1) continue;
      live.push_back('{start: int'(commit_start[k]), length: int'(commit_len[k]),
                       group: int'(commit_group[k]), committed: cycle, granted: 0});
      if (active) begin
        packets++;
        if (commit_miss[k] === 1'b1) header_reads++;
      end
    end

    if (retire_valid === 1'b1) begin
      int i;
      for (i = 0; i < live.size(); i++)
        if (live[i].start[7:0] == retire_start[7:0]) break;
      if (i == live.size() || !live[i].granted || live[i].group != int'(retire_group))
        fail($sformatf("link %0d: retire of group %0d at slot %0d, which holds no granted packet",
                       link, retire_group, retire_start[7:0]));
      else
        live.delete(i);
    end
  endtask

  // TOKENS
  // The link's 256 tokens are with the host, on their way in, in the buffer
  // by packet state, or on their way back. The last is what remains.
  function automatic void places(output int place [N_PLACES]);
    int queued = 0;
    int granted = 0;
    int behind = 0;
    int lag = ring(int'(commit_ptr), int'(reclaim_ptr));
    foreach (live[i]) begin
      if (live[i].granted) granted += live[i].length;
      else queued += live[i].length;
    end
    if (live.size() > 0) begin
      lag = ring(live[0].start, int'(reclaim_ptr));
      behind = ring(int'(commit_ptr), live[0].start) - queued - granted;
    end
    place[0] = st_tokens[link];
    place[1] = int'(st_req_flits[link] - written);
    place[2] = ring(int'(write_ptr), int'(commit_ptr));
    place[3] = queued;
    place[4] = granted;
    place[5] = behind;
    place[6] = lag;
    place[7] = int'(withheld) + (tokens_freed_valid ? int'(tokens_freed) : 0);
    place[8] = int'(owed);
    place[9] = HOST_GRANT;
    for (int p = 0; p < N_PLACES - 1; p++) place[9] -= place[p];
    if (place[9] < 0)
      fail($sformatf("link %0d: the rate probe counts %0d tokens more than the host was granted",
                     link, -place[9]));
  endfunction

  // WINDOW
  task automatic open_window();
    active = 1;
    window_start = cycle;
    last_req = cfe_tb.rate_req[link];
    last_wait_tokens = cfe_tb.rate_tokens[link];
    last_wait_tags = cfe_tb.rate_tags[link];
    last_errors = st_injected_tx[link] + st_injected_rx[link] + st_retry_runs[link] + st_retry_pairs[link];
    misses_before = misses;
    offered = 0;
    carried = 0;
    control = 0;
    packets = 0;
    header_reads = 0;
    grants = 0;
    wait_sum = 0;
    wait_max = 0;
    foreach (queued_hist[q]) queued_hist[q] = 0;
    foreach (pool_hist[q]) pool_hist[q] = 0;
    occupancy_max = 0;
    host_min = HOST_GRANT;
    foreach (port_all[p]) port_all[p] = 0;
    idle_cycles = 0;
    idle_first = -1;
    idle_last = -1;
    foreach (missing[h]) missing[h] = 0;
    foreach (port_idle[p]) port_idle[p] = 0;
    idle_group_free = 0;
    idle_pool_full = 0;
    idle_queued = 0;
    idle_queued_max = 0;
    foreach (idle_place[p]) idle_place[p] = 0;
    idle_oldest_granted = 0;
    idle_oldest_age = 0;
    idle_oldest_age_max = 0;
  endtask

  task automatic observe();
    int    sent;
    int    on_wire;
    int    queued;
    int    pool;
    int    hold;
    int    port;
    int    place [N_PLACES];
    bit    link_free;
    bit    link_chosen;
    bit    shown;
    bit    shown_free;
    bit    group_free;
    string groups;

    sent = int'(st_req_flits[link] - last_req);
    last_req = st_req_flits[link];
    on_wire = int'(phy_rx_data[127:0] != '0) + int'(phy_rx_data[255:128] != '0);
    carried += sent;
    control += on_wire - sent;
    if (host_traffic[link] && host_gap_pct[link] == 0 && st_up[link] &&
        (host_limit[link] == 0 || st_requests[link] < host_limit[link]))
      offered += 2;

    queued = queued_all();
    pool = $countones(pool_busy);
    queued_hist[queued > 63 ? 63 : queued]++;
    pool_hist[pool]++;
    if (ring(int'(write_ptr), int'(reclaim_ptr)) > occupancy_max)
      occupancy_max = ring(int'(write_ptr), int'(reclaim_ptr));
    if (st_tokens[link] < host_min) host_min = st_tokens[link];

    // DISPATCH PORT
    link_free = cfe_tb.dut.u_dsp_match.link_free[link];
    link_chosen = |cfe_tb.dut.u_dsp_match.choice[link];
    shown = 0;
    shown_free = 0;
    group_free = 0;
    groups = "";
    for (int g = 0; g < 4; g++) begin
      int here = queued_in(g);
      bit idle = cfe_tb.dut.u_dsp_match.group_free[g] && !cfe_tb.dut.u_dsp_match.group_chosen[g];
      bit seen = dsp_pending[2*g +: 2] > 2'(cfe_tb.dut.u_dsp_match.grant[link][g]);
      if (here > 0 && idle) group_free = 1;
      if (here > 0 && seen) shown = 1;
      if (here > 0 && seen && idle) shown_free = 1;
      groups = {groups, $sformatf(" g%0d %0d/%0d %s", g, here, dsp_pending[2*g +: 2],
                                  idle ? "idle" : cfe_tb.dut.u_dsp_match.group_chosen[g] ? "granted" : "booked")};
    end
    if (!link_free || link_chosen) port = 0;
    else if (queued == 0) port = 4;
    else if (!shown) port = 2;
    else if (shown_free) port = 3;
    else port = 1;
    port_all[port]++;
    places(place);

    if (sent >= 2) return;

    // IDLE CYCLE
    if (error_abort || st_abort[link] ||
        st_injected_tx[link] + st_injected_rx[link] + st_retry_runs[link] + st_retry_pairs[link] != last_errors)
      hold = 2;
    else if (st_wait_tokens[link] != last_wait_tokens)
      hold = 0;
    else if (st_wait_tags[link] != last_wait_tags)
      hold = 1;
    else if (!host_traffic[link] || host_gap_pct[link] != 0 || !st_up[link])
      hold = 3;
    else
      hold = 4;
    idle_cycles++;
    if (idle_first < 0) idle_first = cycle;
    idle_last = cycle;
    missing[hold] += 2 - sent;
    port_idle[port]++;
    if (group_free) idle_group_free++;
    if (pool == 16) idle_pool_full++;
    idle_queued += queued;
    if (queued > idle_queued_max) idle_queued_max = queued;
    foreach (place[p]) idle_place[p] += place[p];
    if (live.size() > 0) begin
      int age = int'(cycle - live[0].committed);
      if (live[0].granted) idle_oldest_granted++;
      idle_oldest_age += age;
      if (age > idle_oldest_age_max) idle_oldest_age_max = age;
    end

    if (trace)
      $display("rate trace %0d link %0d: sent %0d, %s; tokens: host %0d, to link %0d, uncommitted %0d, queued %0d, granted %0d, behind older %0d, reclaim lag %0d, freed %0d, owed %0d, to host %0d; store %0d; oldest g%0d age %0d %s; port %s;%s",
               cycle, link, sent, HOLD_NAME[hold], place[0], place[1], place[2], place[3], place[4],
               place[5], place[6], place[7], place[8], place[9], pool,
               live.size() > 0 ? live[0].group : -1, live.size() > 0 ? cycle - live[0].committed : 0,
               live.size() > 0 && live[0].granted ? "granted" : "queued", PORT_NAME[port], groups);
  endtask

  task automatic close_window();
    longint cycles = cycle - window_start;
    longint idle = idle_cycles > 0 ? idle_cycles : 1;
    string  line;
    active = 0;

    $display("rx probe link %0d: %0d cycles from %0d, offered %0d flits, carried %0d (%0.3f a cycle), %0d control flits",
             link, cycles, window_start, offered, carried, real'(carried) / real'(cycles), control);
    line = "";
    foreach (missing[h]) line = {line, $sformatf(", %s %0d", HOLD_NAME[h], missing[h])};
    if (idle_cycles == 0)
      $display("rx probe link %0d: no idle cycles", link);
    else
      $display("rx probe link %0d: %0d idle cycles from %0d to %0d, missing flits by hold: %s", link, idle_cycles,
               idle_first, idle_last, line.substr(2, line.len() - 1));
    line = "";
    foreach (port_idle[p]) line = {line, $sformatf(", %s %0d", PORT_NAME[p], port_idle[p])};
    $display("rx probe link %0d: idle cycles by dispatch port: %s; a queued group idle in %0d, header store full in %0d",
             link, line.substr(2, line.len() - 1), idle_group_free, idle_pool_full);
    line = "";
    foreach (idle_place[p]) line = {line, $sformatf(", %s %0.1f", PLACE_NAME[p], real'(idle_place[p]) / real'(idle))};
    $display("rx probe link %0d: mean tokens in idle cycles: %s", link, line.substr(2, line.len() - 1));
    $display("rx probe link %0d: in idle cycles queued packets mean %0.1f, max %0d; oldest packet granted in %0d, age mean %0.1f, max %0d",
             link, real'(idle_queued) / real'(idle), idle_queued_max, idle_oldest_granted,
             real'(idle_oldest_age) / real'(idle), idle_oldest_age_max);
    line = "";
    for (int q = 0; q <= top(queued_hist); q++) line = {line, $sformatf(" %0d", queued_hist[q])};
    $display("rx probe link %0d: queued packets median %0d, max %0d, cycles at each count:%s", link,
             median(queued_hist, cycles), top(queued_hist), line);
    line = "";
    for (int q = 0; q <= top(pool_hist); q++) line = {line, $sformatf(" %0d", pool_hist[q])};
    $display("rx probe link %0d: header store median %0d, max %0d of 16, cycles at each count:%s; %0d of %0d packets read their header from the buffer",
             link, median(pool_hist, cycles), top(pool_hist), line, header_reads, packets);
    line = "";
    foreach (port_all[p]) line = {line, $sformatf(", %s %0d", PORT_NAME[p], port_all[p])};
    $display("rx probe link %0d: all cycles by dispatch port: %s", link, line.substr(2, line.len() - 1));
    $display("rx probe link %0d: buffer occupancy max %0d, host tokens min %0d; %0d grants, wait from commit mean %0.1f, max %0d; profile misses %0d before the window, %0d in it",
             link, occupancy_max, host_min, grants, grants > 0 ? real'(wait_sum) / real'(grants) : 0.0,
             wait_max, misses_before, misses - misses_before);
  endtask

  // CYCLE
  always @(posedge clk_core) begin
    #(2 * DRIVE_DELAY);
    if (rst_core_n !== 1'b1) begin
      misses = 0;
      live.delete();
      written = st_req_flits[link];
      write_before = int'(write_ptr);
      active = 0;
    end else begin
      if (cfe_tb.dut.u_req_xbar.miss[link] === 1'b1) misses++;
      written += ring(int'(write_ptr), write_before);
      write_before = int'(write_ptr);
      if (active && (cycle - window_start >= window || cfe_tb.rate_start != mark)) close_window();
      if (cfe_tb.rate_start != mark) begin
        mark = cfe_tb.rate_start;
        open_window();
      end
      follow();
      if (active) begin
        observe();
        last_wait_tokens = st_wait_tokens[link];
        last_wait_tags = st_wait_tags[link];
      end
    end
  end

endmodule
