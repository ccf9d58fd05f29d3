// Packet verdict: CRC, SEQ, length and overflow checks, error abort, write and commit pointers.
module rx_check
  import cfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_up,
  input  logic         link_restart,
  // stage 2 word, decode and framing
  input  logic [255:0] word,
  input  logic [1:0]   f_null,
  input  logic [1:0]   f_ctrl,
  input  logic [1:0]   f_lngbad,
  input  logic [1:0]   f_ctrl_lenbad,
  input  logic [1:0]   f_seqd,
  input  logic [1:0]   f_pret,
  input  logic [1:0]   f_irtry,
  input  logic [1:0]   f_cea,
  input  logic [1:0]   f_err,
  input  logic [1:0]   f_search,
  input  logic [1:0]   f_ahash [2],
  input  logic [1:0]   f_klo   [2],
  input  logic [1:0]   f_khi   [2],
  input  logic [1:0]   hdr,
  input  logic [1:0]   tail,
  input  logic         cont,
  input  logic [1:0]   single_ok,
  input  logic         ok0,
  input  logic         ok1,
  output logic         single_mode,
  output logic         exit0,
  output logic         frame_clear,
  // buffer
  input  logic [8:0]   reclaim_ptr,
  output logic [8:0]   write_ptr,          // flit position of the first stored flit of the word
  output logic [1:0]   store,              // position i is stored (placement)
  output logic [1:0]   write_en,           // position i is written
  // header store
  input  logic         pool_free_any,
  input  logic [3:0]   pool_free_idx,
  output logic         pool_write,
  output logic [8:0]   pool_write_start,
  output logic [63:0]  pool_write_hdr,
  output logic         pool_alloc,
  output logic [15:0]  pool_drop,
  // committed requests, registered
  output logic [1:0]   commit_valid,
  output logic [8:0]   commit_start  [2],
  output logic [1:0]   commit_group  [2],
  output logic [1:0]   commit_single,
  output logic [1:0]   commit_miss,        // multi-flit packet whose header is not in the store
  output logic [8:0]   commit_ptr,
  output logic         restart_q,
  // events, registered
  output logic [1:0]   irtry_valid,
  output logic [3:0]   irtry_flags [2],
  output logic [7:0]   irtry_frp   [2],
  output logic [1:0]   run_break,          // flit is neither a good NULL nor a good IRTRY
  output logic         ack_valid,
  output logic [7:0]   ack_rrp,
  output logic [5:0]   host_tokens,
  output logic [7:0]   last_frp,
  output logic         last_frp_changed,
  output logic         bad_packet,
  output logic         error_abort,
  output logic         abort_cleared,
  output logic         rx_error_event
);

  logic [127:0] flit [2];
  logic [2:0]   seq  [2];
  logic [7:0]   rrp  [2];
  logic [7:0]   frp  [2];
  logic [4:0]   rtc  [2];
  logic [3:0]   flg  [2];

  logic         abort;
  logic         run;                       // one ClearErrorAbort seen in the current run
  logic         irtry_seen;                // the current run holds a good IRTRY
  logic [7:0]   irtry_seen_rrp;            // and this was its RRP
  logic [2:0]   expected_seq;
  logic         frp_known;                 // a good sequenced packet has set last_frp
  logic [8:0]   commit;                    // end of the last good stored packet
  logic         cur_req;                   // packet in progress is stored
  logic [8:0]   cur_start;
  logic         cur_ovf;
  logic         cur_err;
  logic         cur_lenok;
  logic         cur_search;
  logic [1:0]   cur_ahash;
  logic [1:0]   cur_khash;
  logic         cur_pool;
  logic [3:0]   cur_pool_idx;

  logic [1:0]   cea;
  logic [1:0]   null_good;
  logic         run0;
  logic         run1;
  logic         exit1;
  logic         norm0;
  logic         norm1_pre;
  logic         norm1;
  logic [8:0]   occupancy;
  logic         room1;
  logic         room2;
  logic         p0_req;
  logic         p1_req;
  logic         p0_seqd;
  logic         p1_seqd;
  logic         p0_lenok;
  logic         p1_lenok;
  logic         p0_ovf;
  logic         p1_ovf;
  logic         p0_err;
  logic         p1_err;
  logic         p0_search;
  logic         p1_search;
  logic [1:0]   p0_ahash;
  logic [1:0]   p1_ahash;
  logic [1:0]   kc0;
  logic [1:0]   kc1;
  logic [1:0]   khash0;
  logic [1:0]   khash1;
  logic         fits1;
  logic         p0_seqok;
  logic         p1_seqok;
  logic [2:0]   expected1;
  logic [7:0]   frp_step0;
  logic [7:0]   frp_step1;
  logic [7:0]   frp_step01;
  logic         ahead0;
  logic         ahead1;
  logic         ahead01;
  logic         p0_frpok;
  logic         p1_frpok;
  logic         good0;
  logic         good1;
  logic         end0;
  logic         end1;
  logic         bad0;
  logic         bad1;
  logic         done0;
  logic         done1;
  logic         bad_any;
  logic [8:0]   wpos1;
  logic [8:0]   commit_after0;
  logic [8:0]   commit_after1;
  logic [8:0]   commit_next;
  logic         going_on;
  logic         new_header;
  logic         drop_cur;
  logic [1:0]   seqd_good;
  logic [5:0]   tokens_sum;
  logic [7:0]   frp_next;

  // TAIL FIELDS
  for (genvar i = 0; i < 2; i++) begin : g_fields
    assign flit[i] = word[128*i +: 128];
    assign seq[i] = flit[i][TAIL_SEQ_LSB +: 3];
    assign rrp[i] = flit[i][TAIL_RRP_LSB +: 8];
    assign frp[i] = flit[i][TAIL_FRP_LSB +: 8];
    assign rtc[i] = flit[i][TAIL_RTC_LSB +: 5];
    assign flg[i] = flit[i][TAIL_FLG_LSB +: 4];
    assign cea[i] = single_ok[i] && f_irtry[i] && f_cea[i];
    assign null_good[i] = single_ok[i] && f_null[i];
  end

  // MODE AND ABORT EXIT
  // NULL flits between ClearErrorAbort flits keep the run going, any other flit ends it.
  assign single_mode = abort || !link_up;
  assign exit0 = abort && link_up && cea[0] && run;
  assign run0 = cea[0] || (null_good[0] && run);
  assign exit1 = abort && link_up && !exit0 && cea[1] && run0;
  assign run1 = cea[1] || (null_good[1] && run0);
  assign norm0 = !single_mode;
  assign norm1_pre = !single_mode || exit0;

  // ROOM IN THE BUFFER
  assign occupancy = write_ptr - reclaim_ptr;
  assign room1 = occupancy < 9'd256;
  assign room2 = occupancy < 9'd255;

  // FRP ADVANCE
  // A sequenced packet must move FRP forward by 1 to 127. A replay repeated
  // by a stale StartRetry can carry the expected SEQ, but not a forward FRP.
  // Position 1 is checked against both possible bases in parallel, so the
  // CRC verdict of position 0 only drives the final select.
  assign frp_step0 = frp[0] - last_frp;
  assign frp_step1 = frp[1] - last_frp;
  assign frp_step01 = frp[1] - frp[0];
  assign ahead0 = frp_step0 != 8'd0 && !frp_step0[7];
  assign ahead1 = frp_step1 != 8'd0 && !frp_step1[7];
  assign ahead01 = frp_step01 != 8'd0 && !frp_step01[7];

  // POSITION 0
  // The length verdict goes on with the packet. The sequenced flag need not,
  // because a packet longer than one flit can only be good if it is sequenced.
  assign p0_req = hdr[0] ? !f_ctrl[0] && !f_lngbad[0] : cur_req;
  assign p0_seqd = hdr[0] ? f_seqd[0] : 1'b1;
  assign p0_lenok = hdr[0] ? !(f_lngbad[0] || f_ctrl_lenbad[0]) : cur_lenok;
  assign p0_err = hdr[0] ? f_err[0] : cur_err;
  assign p0_search = hdr[0] ? f_search[0] : cur_search;
  assign p0_ahash = hdr[0] ? f_ahash[0] : cur_ahash;
  assign store[0] = norm0 && p0_req;
  assign p0_ovf = (!hdr[0] && cur_ovf) || (store[0] && !room1);
  assign p0_seqok = !p0_seqd || seq[0] == expected_seq;
  assign p0_frpok = !p0_seqd || !frp_known || ahead0;
  assign good0 = ok0 && p0_lenok && p0_seqok && p0_frpok && !p0_ovf;
  assign end0 = norm0 && tail[0];
  assign bad0 = end0 && !good0;
  assign done0 = end0 && good0;

  // POSITION 1
  assign norm1 = norm1_pre && !bad0;
  assign p1_req = hdr[1] ? !f_ctrl[1] && !f_lngbad[1] : p0_req;
  assign p1_seqd = hdr[1] ? f_seqd[1] : 1'b1;
  assign p1_lenok = hdr[1] ? !(f_lngbad[1] || f_ctrl_lenbad[1]) : p0_lenok;
  assign p1_err = hdr[1] ? f_err[1] : p0_err;
  assign p1_search = hdr[1] ? f_search[1] : p0_search;
  assign p1_ahash = hdr[1] ? f_ahash[1] : p0_ahash;
  assign store[1] = norm1_pre && p1_req;
  assign fits1 = store[0] ? room2 : room1;
  assign p1_ovf = (!hdr[1] && p0_ovf) || (store[1] && !fits1);
  assign expected1 = expected_seq + {2'd0, done0 && p0_seqd};
  assign p1_seqok = !p1_seqd || seq[1] == expected1;
  assign p1_frpok = !p1_seqd || ((done0 && p0_seqd) ? ahead01 : (!frp_known || ahead1));
  assign good1 = ok1 && p1_lenok && p1_seqok && p1_frpok && !p1_ovf;
  assign end1 = norm1 && tail[1];
  assign bad1 = end1 && !good1;
  assign done1 = end1 && good1;
  assign bad_any = bad0 || bad1;

  // KEY HASH
  assign kc0 = (hdr[0] ? 2'b00 : f_klo[0]) ^ (tail[0] ? 2'b00 : f_khi[0]);
  assign kc1 = (hdr[1] ? 2'b00 : f_klo[1]) ^ (tail[1] ? 2'b00 : f_khi[1]);
  assign khash0 = (hdr[0] ? 2'b00 : cur_khash) ^ kc0;
  assign khash1 = (hdr[1] ? 2'b00 : khash0) ^ kc1;

  // WRITE AND COMMIT POINTERS
  // Flits are written before the verdict; a bad packet rewinds the write
  // pointer to the end of the last good stored packet.
  assign write_en[0] = store[0] && room1;
  assign write_en[1] = store[1] && fits1 && !bad0;
  assign wpos1 = write_ptr + {8'd0, store[0]};
  assign commit_after0 = (done0 && p0_req) ? write_ptr + 9'd1 : commit;
  assign commit_after1 = (done1 && p1_req) ? wpos1 + 9'd1 : commit_after0;
  assign commit_next = link_restart ? commit : commit_after1;
  assign frame_clear = bad_any || link_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 9'd0;
      commit <= 9'd0;
    end else begin
      commit <= commit_next;
      if (bad_any || link_restart) begin
        write_ptr <= commit_next;
      end else begin
        write_ptr <= wpos1 + {8'd0, store[1]};
      end
    end
  end

  // PACKET IN PROGRESS
  assign going_on = cont && norm1 && !link_restart;
  assign new_header = hdr[0] || hdr[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_req <= 1'b0;
      cur_ovf <= 1'b0;
      cur_pool <= 1'b0;
    end else begin
      cur_req <= going_on && p1_req;
      cur_ovf <= going_on && p1_ovf;
      cur_pool <= going_on && (new_header ? pool_alloc : cur_pool);
    end
  end

  always_ff @(posedge clk) begin
    if (hdr[1]) begin
      cur_start <= wpos1;
    end else if (hdr[0]) begin
      cur_start <= write_ptr;
    end
    if (new_header) begin
      cur_pool_idx <= pool_free_idx;
    end
    cur_err <= p1_err;
    cur_lenok <= p1_lenok;
    cur_search <= p1_search;
    cur_ahash <= p1_ahash;
    cur_khash <= khash1;
  end

  // HEADER STORE
  // The header is written into the free entry whenever one is seen; the entry
  // is only taken when the packet survives the word. A restart frees the entry
  // of the packet in progress whatever the framing shows, because the link is
  // already down in that cycle and every flit reads as a header.
  assign pool_write = pool_free_any && cont && new_header && p1_req;
  assign pool_write_start = hdr[1] ? wpos1 : write_ptr;
  assign pool_write_hdr = hdr[1] ? word[191:128] : word[63:0];
  assign pool_alloc = pool_write && going_on && !p1_ovf;
  assign drop_cur = cur_pool && (link_restart || (!hdr[0] && (bad0 || (bad1 && !hdr[1]))));
  assign pool_drop = drop_cur ? (16'd1 << cur_pool_idx) : 16'd0;

  // COMMITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 2'b00;
      commit_miss <= 2'b00;
      restart_q <= 1'b0;
      commit_ptr <= 9'd0;
    end else begin
      commit_valid[0] <= done0 && p0_req && !link_restart;
      commit_valid[1] <= done1 && p1_req && !link_restart;
      commit_miss[0] <= done0 && p0_req && !link_restart && !hdr[0] && !cur_pool;
      commit_miss[1] <= done1 && p1_req && !link_restart && !hdr[1] && (hdr[0] || !cur_pool);
      restart_q <= link_restart;
      commit_ptr <= commit_next;
    end
  end

  always_ff @(posedge clk) begin
    commit_start[0] <= hdr[0] ? write_ptr : cur_start;
    commit_start[1] <= hdr[1] ? wpos1 : (hdr[0] ? write_ptr : cur_start);
    commit_group[0] <= (p0_err || !p0_search) ? p0_ahash : khash0;
    commit_group[1] <= (p1_err || !p1_search) ? p1_ahash : khash1;
    commit_single <= hdr;
  end

  // ERROR ABORT AND SEQUENCE
  assign seqd_good[0] = done0 && p0_seqd;
  assign seqd_good[1] = done1 && p1_seqd;
  assign tokens_sum = (seqd_good[0] ? {1'b0, rtc[0]} : 6'd0) + (seqd_good[1] ? {1'b0, rtc[1]} : 6'd0);

  always_comb begin
    if (seqd_good[1]) begin
      frp_next = frp[1];
    end else if (seqd_good[0]) begin
      frp_next = frp[0];
    end else begin
      frp_next = last_frp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort <= 1'b0;
      run <= 1'b0;
      expected_seq <= 3'd0;
      frp_known <= 1'b0;
      last_frp <= 8'd0;
    end else if (link_restart) begin
      abort <= 1'b0;
      run <= 1'b0;
      expected_seq <= 3'd0;
      frp_known <= 1'b0;
      last_frp <= 8'd0;
    end else begin
      if (bad_any) begin
        abort <= 1'b1;
      end else if (exit0 || exit1) begin
        abort <= 1'b0;
      end
      run <= abort && !exit0 && !exit1 && !bad_any && run1;
      expected_seq <= expected_seq + {2'd0, seqd_good[0]} + {2'd0, seqd_good[1]};
      frp_known <= frp_known || seqd_good[0] || seqd_good[1];
      last_frp <= frp_next;
    end
  end

  // IRTRY ACKNOWLEDGEMENTS
  // Outside error abort one good IRTRY acknowledges through its RRP. In error
  // abort every flit is examined, so a payload flit of a dropped packet can
  // pass as an IRTRY. There two consecutive good IRTRY flits must carry the
  // same RRP, as their flags must, and NULL flits between them keep the run.
  logic [1:0] irtry_good;
  logic [1:0] irtry_ack;
  logic       seen0;
  logic [7:0] seen0_rrp;

  for (genvar i = 0; i < 2; i++) begin : g_irtry
    assign irtry_good[i] = single_ok[i] && f_irtry[i] && hdr[i] && !flg[i][FLG_INIT];
  end

  assign seen0     = irtry_good[0] || (null_good[0] && irtry_seen);
  assign seen0_rrp = irtry_good[0] ? rrp[0] : irtry_seen_rrp;

  assign irtry_ack[0] = irtry_good[0] && (!abort || (irtry_seen && irtry_seen_rrp == rrp[0]));
  assign irtry_ack[1] = irtry_good[1] && ((!abort || exit0) || (seen0 && seen0_rrp == rrp[1]));

  always_ff @(posedge clk) begin
    if (!rst_n || link_restart) begin
      irtry_seen     <= 1'b0;
      irtry_seen_rrp <= 8'd0;
    end else begin
      irtry_seen     <= irtry_good[1] || (null_good[1] && seen0);
      irtry_seen_rrp <= irtry_good[1] ? rrp[1] : seen0_rrp;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irtry_valid <= 2'b00;
      run_break <= 2'b00;
      ack_valid <= 1'b0;
      host_tokens <= 6'd0;
      last_frp_changed <= 1'b0;
      bad_packet <= 1'b0;
      abort_cleared <= 1'b0;
      rx_error_event <= 1'b0;
    end else begin
      irtry_valid[0] <= single_ok[0] && f_irtry[0] && hdr[0];
      irtry_valid[1] <= single_ok[1] && f_irtry[1] && hdr[1];
      run_break[0] <= !(single_ok[0] && hdr[0] && (f_null[0] || f_irtry[0]));
      run_break[1] <= !(single_ok[1] && hdr[1] && (f_null[1] || f_irtry[1]));
      ack_valid <= (done0 && (p0_seqd || (hdr[0] && f_pret[0]))) || (done1 && (p1_seqd || (hdr[1] && f_pret[1]))) ||
                   (irtry_ack != 2'b00);
      host_tokens <= tokens_sum;
      last_frp_changed <= !link_restart && frp_next != last_frp;
      bad_packet <= bad_any && !link_restart;
      abort_cleared <= (exit0 || exit1) && !bad_any && !link_restart;
      rx_error_event <= bad_any && !link_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irtry_flags[0] <= 4'd0;
      irtry_flags[1] <= 4'd0;
      irtry_frp[0] <= 8'd0;
      irtry_frp[1] <= 8'd0;
      ack_rrp <= 8'd0;
    end else begin
      irtry_flags[0] <= flg[0];
      irtry_flags[1] <= flg[1];
      irtry_frp[0] <= frp[0];
      irtry_frp[1] <= frp[1];
      ack_rrp <= ((done1 && (p1_seqd || (hdr[1] && f_pret[1]))) || irtry_ack[1]) ? rrp[1] : rrp[0];
    end
  end

  assign error_abort = abort;

endmodule
