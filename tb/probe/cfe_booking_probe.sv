module cfe_booking_probe (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [7:0]  dsp_pending,
  input  logic [23:0] dsp_beats,
  input  logic [3:0]  dsp_grant,
  input  logic        dsp_valid,
  input  logic        dsp_ready,
  input  logic [1:0]  dsp_group,
  input  logic        dsp_first,
  input  logic        dsp_last
);

  timeunit 1ns;
  timeprecision 1ps;

  import cfe_scoreboard::*;

  typedef struct {
    int     group;
    int     beats;
    bit     header;      // announced header read
    longint granted;
  } grant_t;

  int          link;
  logic [7:0]  pending_before;
  logic [23:0] beats_before;
  logic [3:0]  grant_before;

  // PORT STATE
  grant_t open[$];       // granted packets whose last beat is not taken, in grant order
  int     taken;         // beats of open[0] taken so far
  longint first_at;
  bit     start_judged;
  longint last_end;      // cycle of the last packet's last beat
  bit     steady;        // no beat held since the link last had no open packet

  function automatic void port_clear();
    open.delete();
    taken = 0;
    start_judged = 0;
    last_end = -1000;
    steady = 0;
  endfunction

  // The probe is bound into every partition, so its link number is read from
  // the instance name (u_link0 to u_link3).
  initial begin
    string path;
    path = $sformatf("%m");
    link = -1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_link") link = int'(path.getc(i + 6)) - 48;
    if (link < 0 || link > 3) begin
      $display("ERROR: booking probe at %s names no link", path);
      $finish;
    end
    booking_seen[link] = 1;
    booking_grants[link] = 0;
    slots_packets[link] = 0;
    slots_timed[link] = 0;
    pending_before = '0;
    beats_before = '0;
    grant_before = '0;
    port_clear();
  end

  // BEATS AND SLOTS
  // A packet's start is judged only where the documents fix it: after a
  // steady stream or an idle link for a packet without a header read, and
  // after a steady stream for one with it. The idle start of a header-read
  // packet is left alone, because only the first beat's cycle is given there.
  task automatic judge_beat();
    grant_t head;
    longint start;
    if (open.size() == 0) begin
      fail($sformatf("link %0d: beat of group %0d on dsp_valid with no packet granted", link, dsp_group));
      return;
    end
    head = open[0];
    if (dsp_group !== 2'(head.group))
      fail($sformatf("link %0d: beat of group %0d, expected group %0d of the grant of cycle %0d",
                     link, dsp_group, head.group, head.granted));
    if (dsp_first !== (taken == 0))
      fail($sformatf("link %0d: dsp_first %b on beat %0d of the packet of group %0d granted in cycle %0d",
                     link, dsp_first, taken + 1, head.group, head.granted));

    if (taken == 0) begin
      first_at = cycle;
      start_judged = 0;
      start = (last_end + 1 > head.granted + 8) ? last_end + 1 : head.granted + 8;
      if (steady && (!head.header || last_end + 1 >= head.granted + 8)) begin
        start_judged = 1;
        if (cycle != start + head.header)
          fail($sformatf("link %0d: first beat of the packet of group %0d granted in cycle %0d came in cycle %0d, expected %0d with %0s header read on dsp_beats",
                         link, head.group, head.granted, cycle, start + head.header, head.header ? "a" : "no"));
      end
    end
    taken++;

    if (dsp_last === 1'b1 || taken >= head.beats) begin
      if (dsp_last !== 1'b1)
        fail($sformatf("link %0d: packet of group %0d granted in cycle %0d has no dsp_last on beat %0d, the last that dsp_beats announced",
                       link, head.group, head.granted, taken));
      else if (taken != head.beats)
        fail($sformatf("link %0d: packet of group %0d granted in cycle %0d ends on beat %0d, dsp_beats announced %0d",
                       link, head.group, head.granted, taken, head.beats));
      else if (steady && start_judged && cycle != first_at + head.beats - 1)
        fail($sformatf("link %0d: packet of group %0d granted in cycle %0d takes %0d cycles for its %0d beats in a steady stream",
                       link, head.group, head.granted, cycle - first_at + 1, head.beats));
      slots_packets[link]++;
      if (steady && start_judged) slots_timed[link]++;
      last_end = cycle;
      taken = 0;
      void'(open.pop_front());
    end
  endtask

  // A choice made in cycle t-1 is driven on dsp_grant in t. It saw dsp_beats
  // of t-1, which lacks the grant driven in t-1, so a queue granted in t-1
  // gives the second packet shown and any other the first.
  always @(posedge clk_core) begin
    #(2 * DRIVE_DELAY);
    if (rst_core_n !== 1'b1) begin
      booking_clear();
      grant_before = '0;
      port_clear();
    end else begin
      if (dsp_valid === 1'b1 && dsp_ready !== 1'b1) steady = 0;
      else if (open.size() == 0) steady = 1;

      if (dsp_valid === 1'b1 && dsp_ready === 1'b1) judge_beat();

      if ($countones(dsp_grant) > 1)
        fail($sformatf("link %0d: dsp_grant %b has more than one bit set", link, dsp_grant));
      for (int group = 0; group < 4; group++) begin
        if (dsp_grant[group] === 1'b1) begin
          logic [2:0] shown;
          if (int'(pending_before[2*group +: 2]) <= int'(grant_before[group]))
            fail($sformatf("link %0d: group %0d granted in cycle %0d with no packet shown", link, group, cycle));
          shown = grant_before[group] ? beats_before[6*group+3 +: 3] : beats_before[6*group +: 3];
          booking_grant(link, group, int'(shown[1:0]) + 1 + int'(shown[2]));
          open.push_back('{group: group, beats: int'(shown[1:0]) + 1, header: shown[2], granted: cycle});
        end
      end
      grant_before = dsp_grant;
    end
    pending_before = dsp_pending;
    beats_before = dsp_beats;
  end

endmodule
