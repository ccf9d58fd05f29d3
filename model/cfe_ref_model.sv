package cfe_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  import cfe_pkg::*;

  localparam int MAX_FLITS = 9;
  localparam int MAX_QUARTERS = 16;

  typedef logic [MAX_FLITS*128-1:0] flits_t;    // flit k at [128k+127:128k]
  typedef logic [MAX_QUARTERS*64-1:0] payload_t; // quarter q at [64q+63:64q]

  // CRC
  function automatic logic [31:0] crc_flit(logic [31:0] crc, logic [127:0] flit, bit last);
    logic feed;
    for (int i = 0; i < 128; i++) begin
      feed = crc[31] ^ ((last && i >= TAIL_CRC_LSB) ? 1'b0 : flit[i]);
      crc = {crc[30:0], 1'b0} ^ (feed ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [31:0] packet_crc(flits_t flits, int n);
    logic [31:0] crc = '0;
    for (int k = 0; k < n; k++)
      crc = crc_flit(crc, flits[128*k +: 128], k == n - 1);
    return crc;
  endfunction

  // Writes the CRC into the tail of an n-flit packet.
  function automatic flits_t seal(flits_t flits, int n);
    flits[128*(n-1) + TAIL_CRC_LSB +: 32] = packet_crc(flits, n);
    return flits;
  endfunction

  function automatic logic [63:0] make_tail(logic [7:0] rrp, logic [7:0] frp, logic [2:0] seq,
                                            logic [4:0] rtc, logic [3:0] flg);
    return {32'h0, 4'h0, flg, rtc, seq, frp, rrp};
  endfunction

  // HEADER FIELDS
  function automatic logic [5:0] hdr_cmd(logic [63:0] h);  return h[5:0];   endfunction
  function automatic logic [3:0] hdr_lng(logic [63:0] h);  return h[9:6];   endfunction
  function automatic logic [8:0] hdr_tag(logic [63:0] h);  return h[18:10]; endfunction
  function automatic logic [33:0] hdr_adrs(logic [63:0] h); return h[52:19]; endfunction
  function automatic logic [7:0] hdr_prf(logic [63:0] h);  return h[60:53]; endfunction

  function automatic logic [63:0] make_header(logic [5:0] cmd, logic [3:0] lng, logic [8:0] tag,
                                              logic [33:0] adrs, logic [7:0] prf);
    return {3'b000, prf, adrs, tag, lng, cmd};
  endfunction

  // REQUEST CLASSES
  function automatic bit is_read(logic [5:0] cmd);
    return cmd == CMD_RD32 || cmd == CMD_RD64 || cmd == CMD_RD128;
  endfunction

  function automatic bit is_write(logic [5:0] cmd);
    return cmd == CMD_WR32 || cmd == CMD_WR64 || cmd == CMD_WR128;
  endfunction

  function automatic bit is_search(logic [5:0] cmd);
    return cmd == CMD_SRCH32 || cmd == CMD_SRCH64;
  endfunction

  // Taken from the command table rather than from the package's decode, so
  // that a fault there does not reach the expected values too.
  function automatic int request_length(logic [5:0] cmd);
    case (cmd)
      CMD_RD32, CMD_RD64, CMD_RD128: return 1;
      CMD_WR32, CMD_SRCH32:          return 3;
      CMD_WR64, CMD_SRCH64:          return 5;
      CMD_WR128:                     return 9;
      default:                       return 0;
    endcase
  endfunction

  function automatic int access_bytes(logic [5:0] cmd);
    case (cmd)
      CMD_RD32, CMD_WR32:   return 32;
      CMD_RD64, CMD_WR64:   return 64;
      CMD_RD128, CMD_WR128: return 128;
      default:              return 0;
    endcase
  endfunction

  // GROUP HASH
  function automatic logic [1:0] line_hash(logic [33:0] adrs);
    logic [27:0] line = {1'b0, adrs[33:7]};
    logic [1:0] h = '0;
    for (int i = 0; i < 14; i++) h ^= line[2*i +: 2];
    return h;
  endfunction

  function automatic logic [1:0] key_hash(payload_t payload, int quarters);
    logic [1:0] h = '0;
    for (int i = 0; i < 32 * quarters; i++) h ^= payload[2*i +: 2];
    return h;
  endfunction

  // A read or write across a line, an unknown command or a wrong LNG.
  function automatic bit request_error(logic [63:0] h);
    logic [5:0] cmd = hdr_cmd(h);
    int bytes = access_bytes(cmd);
    int length = request_length(cmd);
    if (length == 0) return 1;
    if (int'(hdr_lng(h)) != length) return 1;
    if (bytes != 0 && int'(hdr_adrs(h) % 128) + bytes > 128) return 1;
    return 0;
  endfunction

  function automatic logic [1:0] request_group(logic [63:0] h, payload_t payload, int quarters);
    if (is_search(hdr_cmd(h)) && !request_error(h)) return key_hash(payload, quarters);
    return line_hash(hdr_adrs(h));
  endfunction

  function automatic int request_beats(int quarters);
    return quarters == 0 ? 1 : (quarters + 3) / 4;
  endfunction

  // RESPONSES
  function automatic logic [5:0] response_cmd(logic [63:0] req, bit err);
    logic [5:0] cmd = hdr_cmd(req);
    if (err) return CMD_ERR_RS;
    if (is_read(cmd)) return CMD_RD_RS;
    if (is_write(cmd)) return CMD_WR_RS;
    return CMD_SRCH_RS;
  endfunction

  function automatic logic [3:0] response_flits(logic [63:0] req, bit err);
    if (err) return 4'd1;
    case (hdr_cmd(req))
      CMD_RD32:               return 4'd3;
      CMD_RD64:               return 4'd5;
      CMD_RD128:              return 4'd9;
      CMD_SRCH32, CMD_SRCH64: return 4'd3;
      default:                return 4'd1;
    endcase
  endfunction

  // The engine echoes the tag, address and profile of the request.
  function automatic logic [63:0] response_header(logic [63:0] req, bit err);
    return make_header(response_cmd(req, err), response_flits(req, err), hdr_tag(req),
                       hdr_adrs(req), hdr_prf(req));
  endfunction

  function automatic logic [63:0] response_quarter(int link, logic [63:0] req, int q);
    logic [31:0] mix = req[52:19] ^ {req[18:10], 23'h0} ^ 32'h9E3779B9 * (q + 1);
    return {8'hC5, 6'(q), 2'(link), 9'(hdr_tag(req)), 7'h0, mix};
  endfunction

  function automatic payload_t response_payload(int link, logic [63:0] req, bit err);
    payload_t p = '0;
    int quarters = 2 * int'(response_flits(req, err)) - 2;
    for (int q = 0; q < quarters; q++) p[64*q +: 64] = response_quarter(link, req, q);
    return p;
  endfunction

  // PROFILE TABLE
  // Each profile keeps the values written to it. A write is entered when it is
  // issued and stamped with the core cycle of its write response; a search may
  // carry the value in effect when it was sent or any value written since.
  logic [63:0] profile_value[256][$];
  longint      profile_done[256][$];

  function automatic void profile_reset();
    for (int i = 0; i < 256; i++) begin
      profile_value[i].delete();
      profile_done[i].delete();
    end
  endfunction

  function automatic void profile_issue(int index, logic [63:0] value);
    profile_value[index].push_back(value);
    profile_done[index].push_back(-1);
    if (profile_value[index].size() > 8) begin
      void'(profile_value[index].pop_front());
      void'(profile_done[index].pop_front());
    end
  endfunction

  function automatic void profile_complete(int index, longint cycle);
    for (int i = 0; i < profile_done[index].size(); i++)
      if (profile_done[index][i] < 0) begin
        profile_done[index][i] = cycle;
        return;
      end
  endfunction

  function automatic bit profile_written(int index);
    return profile_done[index].size() > 0 && profile_done[index][0] >= 0;
  endfunction

  function automatic bit profile_accepts(int index, logic [63:0] value, longint sent);
    int first = 0;
    if (profile_value[index].size() == 0) return 1;
    for (int i = 0; i < profile_done[index].size(); i++)
      if (profile_done[index][i] >= 0 && profile_done[index][i] < sent) first = i;
    for (int i = first; i < profile_value[index].size(); i++)
      if (profile_value[index][i] === value) return 1;
    return 0;
  endfunction

  function automatic logic [63:0] profile_latest(int index);
    if (profile_value[index].size() == 0) return 'x;
    return profile_value[index][$];
  endfunction

endpackage
