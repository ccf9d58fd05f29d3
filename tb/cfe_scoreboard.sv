package cfe_scoreboard;

  timeunit 1ns;
  timeprecision 1ps;

  import cfe_ref_model::*;

  // COMMON STATE
  localparam realtime DRIVE_DELAY = 0.1;   // ns after a rising edge
  longint cycle;         // clk_core rising edges since time 0
  int     errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR @%0d: %s", cycle, message);
    else if (errors == 41) $display("ERROR @%0d: further errors not printed", cycle);
  endfunction

  // EXPECTED DISPATCH
  typedef struct packed {
    logic [63:0] hdr;
    payload_t    payload;
    logic [4:0]  quarters;
    logic        err;
    logic        search;
    logic [1:0]  group;
    longint      sent;
  } request_t;

  request_t expected[4][4][$];   // [link][group], arrival order
  request_t earlier[4][4][$];    // sent before the link restarted, still dispatched

  function automatic void flush_link(int link);
    for (int g = 0; g < 4; g++) begin
      expected[link][g].delete();
      earlier[link][g].delete();
    end
  endfunction

  // Packets that the link has queued are still dispatched after a restart. A
  // packet cut off by the restart never arrives, so its entry is skipped.
  function automatic void restart_link(int link);
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < expected[link][g].size(); i++) earlier[link][g].push_back(expected[link][g][i]);
      expected[link][g].delete();
    end
  endfunction

  function automatic int expected_count();
    int n = 0;
    for (int l = 0; l < 4; l++)
      for (int g = 0; g < 4; g++) n += expected[l][g].size();
    return n;
  endfunction

  // DIRECTED REQUESTS
  typedef struct packed {
    logic [5:0]  cmd;
    logic [3:0]  lng;      // 0: the command's own length
    logic [33:0] adrs;
    logic [7:0]  prf;
  } directed_t;

  directed_t directed[4][$];

  // HOST KNOBS, per link
  localparam int N_KINDS = 8;    // RD32 RD64 RD128 WR32 WR64 WR128 SRCH32 SRCH64
  bit  host_traffic[4];
  int  host_mix[4][N_KINDS];
  int  host_gap_pct[4];
  int  host_profiles[4][$];
  int  host_lines[4];            // 0: random addresses, else that many lines
  int  host_error_pct[4];        // share of line-crossing and wrong-LNG requests
  bit  host_hold_rrp[4];
  bit  host_irtry_rrp[4];        // IRTRY flits carry the true RRP while RRP is held
  bit  host_starve[4];           // return no tokens to the link
  bit  host_spoof_irtry[4];      // the next 9-flit request carries an IRTRY image in flit 2
  bit  host_stale_ok[4];         // drop responses for tags given up in a restart
  bit  host_withhold[4];         // return tokens to the link in bursts
  int  host_corrupt_tx[4];       // corrupt the tail of the next request
  int  host_corrupt_rx[4];       // corrupt the next sequenced tail from the link
  int  host_corrupt_both[4];     // both of the above in one cycle
  bit  host_force_retry[4];      // send a StartRetry run naming host_force_pointer
  int  host_force_pointer[4];
  bit  host_force_corrupt[4];    // with its second flit corrupted
  bit  host_corrupt_run[4];      // corrupt the second flit of our next StartRetry run
  bit  host_force_rewind[4];     // expect the link to replay from that pointer
  bit  host_measure[4];          // time the answer to the next injection
  int  host_limit[4];            // stop after this many requests (0: no limit)
  int  host_window[4];           // most requests outstanding (0: every tag)
  int  host_deaf[4];             // StartRetry runs from the link to ignore
  bit  host_restart[4];          // send Init without InitAck while up
  bit  host_restart_ok[4];       // the link may restart while up
  int  host_ack_delay[4];        // cycles into start-up before InitAck is sent
  int  host_answer_delay[4];     // cycles before a StartRetry pair is answered
  bit  host_replay_lead[4];      // a PRET ahead of each late replay
  int  host_stale_retry[4];      // repeat the next own StartRetry run this many cycles later
  int  host_retry_delay[4];      // cycles in error abort before our StartRetry run
  bit  host_dup_ok[4];           // replayed packets behind the last good FRP are dropped
  bit  host_quiet[4];            // no TRET
  bit  host_null_bad[4];         // a corrupted NULL ahead of the next directed request
  bit  host_corrupt_rrp[4];      // corrupted requests also carry a wrong RRP
  int  host_corrupt_lng[4];      // LNG sent in the header of the next request (0: its own)
  bit  host_lng_sealed[4];       // and sent as a whole packet of that length with a good CRC
  int  host_expect_pointer[4];   // FRP that the next StartRetry pair must name (-1: any)
  bit  host_clear_pair[4];       // answer StartRetry with two ClearErrorAbort flits in place of four
  int  host_clear_position[4];   // flit position of the first of those two
  int  host_run_break[4];        // send [StartRetry, F] [StartRetry, NULL], F 1 bad NULL, 2 bad IRTRY, 3 PRET
  bit  host_pulse_ok[4];         // cfg_enable pulses may end the link's Init early

  logic [5:0] host_ctrl_cmd[4];       // PRET, TRET or IRTRY sent with host_ctrl_lng
  int         host_ctrl_lng[4];       // LNG of that control packet (0: none)
  int         host_ctrl_position[4];  // flit position of its header

  // HOST FIGURES
  bit     st_up[4];
  int     st_restarts[4];
  longint st_req_flits[4];
  longint st_rsp_flits[4];
  longint st_requests[4];
  longint st_responses[4];
  int     st_outstanding[4];
  int     st_tokens[4];
  int     st_owed[4];
  bit     st_abort[4];
  bit     st_busy[4];            // replay, rewind or IRTRY run in progress
  int     st_rows_held[4];       // link rows past the RRP we send
  int     st_rows_peak[4];
  int     st_latency_max[4];
  int     st_latency_count[4];
  int     st_injected_tx[4];
  int     st_injected_rx[4];
  int     st_retry_runs[4];
  int     st_replays_seen[4];
  longint st_last_packet[4];     // cycle of the last packet from the link
  int     st_last_frp[4];
  int     st_unacked[4];         // our rows the link has not acknowledged
  int     st_retry_gap[4];       // cycles between the last two StartRetry runs of the link
  int     st_retry_pairs[4];     // StartRetry pairs from the link acted on
  int     st_dup_dropped[4];     // replayed packets dropped as duplicates
  int     st_stale[4];           // responses for tags given up in a restart
  longint st_wait_tokens[4];     // requests held back for tokens
  longint st_wait_tags[4];       // held back for tags, the window or retry slots

  // ENGINE GROUP KNOBS AND FIGURES
  int     eg_ready_mode[4];      // 0 always, 1 random, 2 bursty, 3 never
  int     eg_ready_pct[4];
  int     eg_stall_pct[4];       // response beats held back
  int     eg_answer_max[4];      // a response is shown 1 to this many cycles after its request
  longint eg_beats[4];
  longint eg_packets[4];
  longint eg_beat_cycle[4];      // cycle of the group's last request beat
  longint eg_grants[4];          // response grants, per link
  int     eg_pending[4];

  // DISPATCH BOOKING
  longint link_free_from[4];     // first cycle in which the link may be granted
  longint link_booked_at[4];
  int     link_booked_slots[4];
  longint group_free_from[4];
  longint group_booked_at[4];
  int     group_booked_slots[4];
  int     group_booked_by[4];
  longint booking_grants[4];     // grants judged, per link
  bit     booking_seen[4];       // a probe watches the link's ports
  longint slots_packets[4];      // packets whose beats were counted, per link
  longint slots_timed[4];        // packets whose slots were timed, per link

  function automatic void booking_clear();
    for (int i = 0; i < 4; i++) begin
      link_free_from[i] = 0;
      group_free_from[i] = 0;
    end
  endfunction

  function automatic void booking_grant(int link, int group, int slots);
    if (cycle < link_free_from[link])
      fail($sformatf("link %0d granted group %0d at cycle %0d, inside the %0d slots that its grant of cycle %0d booked",
                     link, group, cycle, link_booked_slots[link], link_booked_at[link]));
    if (cycle < group_free_from[group])
      fail($sformatf("group %0d granted to link %0d at cycle %0d, inside the %0d slots that link %0d's grant of cycle %0d booked",
                     group, link, cycle, group_booked_slots[group], group_booked_by[group], group_booked_at[group]));
    link_free_from[link] = cycle + slots;
    link_booked_at[link] = cycle;
    link_booked_slots[link] = slots;
    group_free_from[group] = cycle + slots;
    group_booked_at[group] = cycle;
    group_booked_slots[group] = slots;
    group_booked_by[group] = link;
    booking_grants[link]++;
  endfunction

  function automatic void host_defaults();
    for (int l = 0; l < 4; l++) begin
      host_traffic[l] = 0;
      for (int k = 0; k < N_KINDS; k++) host_mix[l][k] = 0;
      host_gap_pct[l] = 0;
      host_profiles[l].delete();
      host_lines[l] = 0;
      host_error_pct[l] = 0;
      host_hold_rrp[l] = 0;
      host_irtry_rrp[l] = 0;
      host_starve[l] = 0;
      host_spoof_irtry[l] = 0;
      host_stale_ok[l] = 0;
      host_withhold[l] = 0;
      host_corrupt_tx[l] = 0;
      host_corrupt_rx[l] = 0;
      host_corrupt_both[l] = 0;
      host_force_retry[l] = 0;
      host_force_pointer[l] = 0;
      host_force_corrupt[l] = 0;
      host_corrupt_run[l] = 0;
      host_force_rewind[l] = 0;
      host_measure[l] = 0;
      host_limit[l] = 0;
      host_window[l] = 0;
      host_deaf[l] = 0;
      host_restart[l] = 0;
      host_restart_ok[l] = 0;
      host_ack_delay[l] = 0;
      host_answer_delay[l] = 0;
      host_replay_lead[l] = 0;
      host_stale_retry[l] = 0;
      host_retry_delay[l] = 0;
      host_dup_ok[l] = 0;
      host_quiet[l] = 0;
      host_null_bad[l] = 0;
      host_corrupt_rrp[l] = 0;
      host_corrupt_lng[l] = 0;
      host_lng_sealed[l] = 0;
      host_expect_pointer[l] = -1;
      host_clear_pair[l] = 0;
      host_clear_position[l] = 0;
      host_ctrl_cmd[l] = '0;
      host_ctrl_lng[l] = 0;
      host_ctrl_position[l] = 0;
      host_run_break[l] = 0;
      host_pulse_ok[l] = 0;
      directed[l].delete();
      eg_ready_mode[l] = 0;
      eg_ready_pct[l] = 100;
      eg_stall_pct[l] = 0;
      eg_answer_max[l] = 1;
    end
  endfunction

endpackage
