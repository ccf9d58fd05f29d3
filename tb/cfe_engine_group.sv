module cfe_engine_group #(
  parameter int GROUP = 0
) (
  input  logic         clk,
  input  logic         core_rst_n,
  // requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_first,
  input  logic         req_last,
  input  logic [1:0]   req_link,
  input  logic         req_err,
  input  logic [63:0]  req_hdr,
  input  logic [63:0]  req_param,
  input  logic [255:0] req_data,
  // responses
  output logic [3:0]   rsp_req,
  output logic [11:0]  rsp_beats,
  input  logic [3:0]   rsp_gnt,
  input  logic [3:0]   rsp_link_ready,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_link,
  output logic         rsp_first,
  output logic         rsp_last,
  output logic [63:0]  rsp_hdr,
  output logic [127:0] rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import cfe_pkg::*;
  import cfe_ref_model::*;
  import cfe_scoreboard::*;

  typedef struct packed {
    logic [1:0]  link;
    logic [63:0] hdr;
    logic [3:0]  flits;
    payload_t    payload;
  } response_t;

  // REQUEST ASSEMBLY
  bit          in_packet;
  logic [1:0]  cur_link;
  logic [63:0] cur_hdr;
  logic [63:0] cur_param;
  logic        cur_err;
  int          cur_beats;
  payload_t    cur_data;
  int          burst_left;
  bit          burst_on;

  // RESPONSES
  response_t   ungranted[4][$];
  response_t   answering[$];     // not yet shown, in request order
  longint      answer_at[$];
  response_t   granted[$];
  int          beat;
  bit          offered;        // a beat is on the port and not yet taken
  bit          in_response;    // the next beat is not the first of its response
  bit          ready_was;      // rsp_ready in the previous cycle
  int          held_for;       // cycles the offered beat has waited
  longint      last_grant[4];

  function automatic void clear_state();
    in_packet = 0;
    cur_beats = 0;
    burst_left = 0;
    burst_on = 1;
    for (int l = 0; l < 4; l++) begin
      ungranted[l].delete();
      last_grant[l] = -10;
    end
    answering.delete();
    answer_at.delete();
    granted.delete();
    beat = 0;
    offered = 0;
    in_response = 0;
    ready_was = 0;
    held_for = 0;
  endfunction

  function automatic void check_packet();
    request_t exp;
    int beats;
    string who = $sformatf("group %0d link %0d", GROUP, cur_link);
    eg_packets[GROUP]++;
    while (earlier[cur_link][GROUP].size() > 0 && earlier[cur_link][GROUP][0].hdr !== cur_hdr)
      void'(earlier[cur_link][GROUP].pop_front());
    if (earlier[cur_link][GROUP].size() > 0) begin
      exp = earlier[cur_link][GROUP].pop_front();
    end else if (expected[cur_link][GROUP].size() == 0) begin
      fail($sformatf("%s: unexpected packet %h", who, cur_hdr));
      return;
    end else begin
      exp = expected[cur_link][GROUP].pop_front();
    end
    beats = request_beats(exp.quarters);
    if (cur_hdr !== exp.hdr) begin
      fail($sformatf("%s: header %h, expected %h", who, cur_hdr, exp.hdr));
      return;
    end
    if (cur_err !== exp.err)
      fail($sformatf("%s: dsp_err %b for %h, expected %b", who, cur_err, cur_hdr, exp.err));
    if (cur_beats != beats)
      fail($sformatf("%s: %0d beats for %h, expected %0d", who, cur_beats, cur_hdr, beats));
    else if (exp.quarters == 0 && cur_data[255:0] !== '0)
      fail($sformatf("%s: data %h on %h without payload", who, cur_data[255:0], cur_hdr));
    else
      for (int q = 0; q < exp.quarters; q++)
        if (cur_data[64*q +: 64] !== exp.payload[64*q +: 64]) begin
          fail($sformatf("%s: quarter %0d of %h is %h, expected %h", who, q, cur_hdr,
                         cur_data[64*q +: 64], exp.payload[64*q +: 64]));
          break;
        end
    if (exp.search) begin
      if (!profile_accepts(int'(hdr_prf(exp.hdr)), cur_param, exp.sent))
        fail($sformatf("%s: profile %0d parameters %h, expected %h", who, hdr_prf(exp.hdr),
                       cur_param, profile_latest(int'(hdr_prf(exp.hdr)))));
    end else if (is_search(hdr_cmd(exp.hdr)) && cur_param !== 64'h0) begin
      // A search with dsp_err may carry its profile or 0.
      if (!profile_accepts(int'(hdr_prf(exp.hdr)), cur_param, exp.sent))
        fail($sformatf("%s: profile %0d parameters %h on %h", who, hdr_prf(exp.hdr), cur_param, cur_hdr));
    end else if (cur_param !== 64'h0) begin
      fail($sformatf("%s: parameter word %h on %h", who, cur_param, cur_hdr));
    end
    answer('{link: cur_link, hdr: response_header(exp.hdr, exp.err),
             flits: response_flits(exp.hdr, exp.err),
             payload: response_payload(int'(cur_link), exp.hdr, exp.err)});
  endfunction

  // ANSWER DELAY
  // Later answers never overtake earlier ones, so each link sees its
  // responses in request order.
  function automatic void answer(response_t r);
    longint at = cycle;
    if (eg_answer_max[GROUP] > 1) at += $urandom_range(eg_answer_max[GROUP] - 1);
    if (answer_at.size() > 0 && answer_at[$] > at) at = answer_at[$];
    if (at <= cycle && answering.size() == 0) begin
      ungranted[r.link].push_back(r);
      return;
    end
    answering.push_back(r);
    answer_at.push_back(at);
  endfunction

  function automatic void show_answers();
    while (answering.size() > 0 && answer_at[0] <= cycle) begin
      response_t r = answering.pop_front();
      void'(answer_at.pop_front());
      ungranted[r.link].push_back(r);
    end
  endfunction

  function automatic void take_beat();
    eg_beats[GROUP]++;
    eg_beat_cycle[GROUP] = cycle;
    if (!in_packet) begin
      if (req_first !== 1'b1) begin
        fail($sformatf("group %0d: beat without first outside a packet", GROUP));
        return;
      end
      in_packet = 1;
      cur_link = req_link;
      cur_hdr = req_hdr;
      cur_param = req_param;
      cur_err = req_err;
      cur_beats = 0;
      cur_data = '0;
    end else if (req_first === 1'b1) begin
      fail($sformatf("group %0d: first beat inside packet %h", GROUP, cur_hdr));
    end
    if (cur_beats < 4) cur_data[256*cur_beats +: 256] = req_data;
    cur_beats++;
    if (req_last === 1'b1) begin
      in_packet = 0;
      check_packet();
    end
  endfunction

  function automatic bit next_ready();
    case (eg_ready_mode[GROUP])
      1: return int'($urandom_range(99)) < eg_ready_pct[GROUP];
      2: begin
        if (burst_left == 0) begin
          burst_on = !burst_on;
          burst_left = burst_on ? 1 + $urandom_range(24) : 1 + $urandom_range(12);
        end
        burst_left--;
        return burst_on;
      end
      3: return 0;
      default: return 1;
    endcase
  endfunction

  // Drives the current beat; it moves at the next edge when ready is high.
  function automatic void drive_beat();
    response_t r;
    int last;
    // A beat once offered is held until it is taken. Gaps fall only between
    // responses, because the link starts a response before its last beat.
    if (granted.size() == 0 ||
        (!offered && beat == 0 && eg_stall_pct[GROUP] > 0 &&
         int'($urandom_range(99)) < eg_stall_pct[GROUP])) begin
      if (in_response && ready_was)
        fail($sformatf("group %0d: paused inside a response while ready was high", GROUP));
      rsp_valid = 0;
      rsp_first = 0;
      rsp_last = 0;
      return;
    end
    r = granted[0];
    last = r.flits == 1 ? 0 : int'(r.flits) - 2;
    rsp_valid = 1;
    rsp_link = r.link;
    rsp_first = beat == 0;
    rsp_last = beat == last;
    rsp_hdr = beat == 0 ? r.hdr : 64'h0;
    rsp_data = r.payload[128*beat +: 128];
    offered = rsp_ready !== 1'b1;
    // A link that is down discards its responses, so a beat never waits long.
    held_for = offered ? held_for + 1 : 0;
    if (held_for == 500)
      fail($sformatf("group %0d: a beat for link %0d waited 500 cycles", GROUP, r.link));
    if (rsp_ready === 1'b1) begin
      if (beat == last) begin
        void'(granted.pop_front());
        beat = 0;
      end else begin
        beat++;
      end
    end
    in_response = beat != 0;
  endfunction

  function automatic logic [11:0] beats_shown();
    logic [11:0] b = '0;
    for (int l = 0; l < 4; l++)
      if (ungranted[l].size() > 0)
        b[3*l +: 3] = 3'(ungranted[l][0].flits == 1 ? 0 : int'(ungranted[l][0].flits) - 2);
    return b;
  endfunction

  initial begin
    clear_state();
    req_ready = 0;
    rsp_req = '0;
    rsp_beats = '0;
    rsp_valid = 0;
    rsp_link = '0;
    rsp_first = 0;
    rsp_last = 0;
    rsp_hdr = '0;
    rsp_data = '0;
  end

  // Like the host model, the group works DRIVE_DELAY after each rising edge
  // and decides the handshakes of the next edge. A grant seen now takes
  // effect from the next cycle, as in a group that registers it.
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (!core_rst_n) begin
      clear_state();
      req_ready = 0;
      rsp_req = '0;
      rsp_beats = '0;
      rsp_valid = 0;
      rsp_first = 0;
      rsp_last = 0;
    end else begin
      if ($isunknown(rsp_link_ready)) fail($sformatf("group %0d: link ready unknown", GROUP));
      show_answers();
      for (int l = 0; l < 4; l++) rsp_req[l] = ungranted[l].size() > 0;
      rsp_beats = beats_shown();
      drive_beat();
      ready_was = rsp_ready === 1'b1;

      for (int l = 0; l < 4; l++) begin
        if (rsp_gnt[l] === 1'b1) begin
          if (ungranted[l].size() == 0)
            fail($sformatf("group %0d: grant for link %0d without a request", GROUP, l));
          else
            granted.push_back(ungranted[l].pop_front());
          eg_grants[l]++;
          if (cycle - last_grant[l] < 3)
            fail($sformatf("group %0d: link %0d granted twice within three cycles", GROUP, l));
          last_grant[l] = cycle;
        end else if (rsp_gnt[l] !== 1'b0) begin
          fail($sformatf("group %0d: grant unknown", GROUP));
        end
      end

      req_ready = next_ready();
      if (req_valid === 1'b1 && req_ready) take_beat();
    end
    eg_pending[GROUP] = granted.size() + ungranted[0].size() + ungranted[1].size() +
                        ungranted[2].size() + ungranted[3].size() + answering.size() + (in_packet ? 1 : 0);
  end

endmodule
