// Response skid buffer that packs 128-bit response beats into PHY words.
module resp_skid #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  // response beats from the top
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic         rsp_first,
  input  logic         rsp_last,
  input  logic [63:0]  rsp_hdr,
  input  logic [127:0] rsp_data,
  // scheduler view of the oldest packet not yet started
  output logic         head_avail,     // its first word is stored, or a one-word packet is stored this cycle
  output logic [3:0]   head_lng,
  output logic         head_ready,     // start rule met
  output logic         arrived,        // first beat of a response taken at the port
  input  logic         reserve,        // scheduler takes one word for the word slot
  input  logic         start,          // scheduler starts the head packet
  // word read for the slot, one cycle after its reservation
  input  logic         pop,
  output logic [255:0] pop_word
);

  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CW = $clog2(DEPTH + 1) + 1;

  // INPUT REGISTERS
  logic [1:0]   in_valid;
  logic [1:0]   in_first;
  logic [1:0]   in_last;
  logic [63:0]  in_hdr  [2];
  logic [127:0] in_data [2];
  logic         in_wp;
  logic         in_rp;

  // PACKING STATE
  logic [191:0] acc;            // quarters 0 to 2 of the word being filled
  logic         acc_odd;        // next beat of the packet has an odd index
  logic         acc_pending;    // acc holds a packet's last word, not yet stored

  // WORD STORE
  logic [255:0]  word_q [DEPTH];
  logic [PW-1:0] wp;
  logic [PW-1:0] rp;
  logic [PW-1:0] sp;
  logic [CW-1:0] count;
  logic signed [CW:0] unreserved;
  logic [3:0]    done_pkts;
  logic          open_q;         // arriving packet is incomplete and not started
  logic          start_open;     // the framer starts the arriving packet
  logic          open_started;   // arriving packet started before its last beat
  logic [3:0]    packed_beats;
  logic [3:0]    packed_lng;
  logic          rows_in;
  logic          rows_met;       // row count packed
  logic          rows_near;      // row count less one packed
  logic          flowing;

  logic         h_valid;
  logic         h_first;
  logic         h_last;
  logic [63:0]  h_hdr;
  logic [127:0] h_data;
  logic         space;
  logic         push_pending;
  logic         take_beat;
  logic         push_beat;
  logic         push;
  logic [255:0] push_word;
  logic         accept;
  logic [1:0]   in_count;

  function automatic logic [PW-1:0] ptr_inc(input logic [PW-1:0] p);
    if (p == PW'(DEPTH - 1)) begin
      ptr_inc = '0;
    end else begin
      ptr_inc = p + 1'b1;
    end
  endfunction

  // BEAT CAPTURE
  assign accept = rsp_valid && rsp_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (accept && (in_wp == i[0])) begin
        in_first[i] <= rsp_first;
        in_last[i]  <= rsp_last;
        in_hdr[i]   <= rsp_hdr;
        in_data[i]  <= rsp_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_wp    <= 1'b0;
      in_rp    <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (accept && (in_wp == i[0])) begin
          in_valid[i] <= 1'b1;
        end else if (take_beat && (in_rp == i[0])) begin
          in_valid[i] <= 1'b0;
        end
      end
      if (accept) begin
        in_wp <= !in_wp;
      end
      if (take_beat) begin
        in_rp <= !in_rp;
      end
    end
  end

  assign h_valid = in_valid[in_rp];
  assign h_first = in_first[in_rp];
  assign h_last  = in_last[in_rp];
  assign h_hdr   = in_hdr[in_rp];
  assign h_data  = in_data[in_rp];

  // READY
  // The ready is registered, so it assumes a beat arrives whenever it is high.
  assign in_count = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= (in_count + {1'b0, rsp_ready} - {1'b0, take_beat}) < 2'd2;
    end
  end

  // PACKING
  // Stream quarter 0 is the header and beat b carries quarters 2b+1 and 2b+2,
  // so every odd beat completes a word and the last beat leaves one quarter.
  assign space        = (count < CW'(DEPTH)) || pop;
  assign push_pending = acc_pending && space;
  assign take_beat      = h_valid && (h_first ? (!acc_pending || space) : (!acc_odd || space));
  assign push_beat    = take_beat && !h_first && acc_odd;
  assign push         = push_pending || push_beat;
  assign push_word    = push_pending ? {64'd0, acc} : {h_data[63:0], acc};

  always_ff @(posedge clk) begin
    if (take_beat) begin
      if (h_first) begin
        acc[63:0]   <= h_hdr;
        acc[191:64] <= h_data;
      end else if (acc_odd) begin
        acc[63:0]   <= h_data[127:64];
      end else begin
        acc[191:64] <= h_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_odd     <= 1'b0;
      acc_pending <= 1'b0;
    end else begin
      if (take_beat) begin
        acc_odd     <= h_first || !acc_odd;
        acc_pending <= h_last;
      end else if (push_pending) begin
        acc_pending <= 1'b0;
      end
    end
  end

  // WORD STORE
  always_ff @(posedge clk) begin
    if (push) begin
      word_q[wp] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wp         <= '0;
      rp         <= '0;
      sp         <= '0;
      count      <= '0;
      unreserved <= '0;
      done_pkts  <= '0;
    end else begin
      if (push) begin
        wp <= ptr_inc(wp);
      end
      if (pop) begin
        rp <= ptr_inc(rp);
      end
      if (reserve) begin
        sp <= ptr_inc(sp);
      end
      count      <= count + CW'(push) - CW'(pop);
      unreserved <= unreserved + (CW+1)'(push) - (CW+1)'(reserve);
      done_pkts  <= done_pkts + 4'(take_beat && h_last && !open_started && !start_open) -
                    4'(start && !start_open);
    end
  end

  assign pop_word = word_q[rp];
  assign arrived  = accept && rsp_first;

  // START RULE
  // A packet that has all its beats packed starts at once. The packet still
  // arriving starts once its row count less one of beats is packed, if its
  // next beat is even (packed without space) and waits in an input register
  // and the one after it is sure to follow. From then on one beat a cycle
  // fills each word in the cycle before the framer reads it. After a stall
  // the stream may be short of that, so the packet then waits for one beat
  // more. done_pkts counts only packets that are complete and not started,
  // so an early start is kept apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q       <= 1'b0;
      open_started <= 1'b0;
      packed_beats <= '0;
      packed_lng   <= '0;
    end else begin
      if (take_beat && h_first) begin
        packed_beats <= 4'd1;
        packed_lng   <= h_hdr[9:6];
      end else if (take_beat) begin
        packed_beats <= packed_beats + 4'd1;
      end
      if (take_beat && h_last) begin
        open_q       <= 1'b0;
        open_started <= 1'b0;
      end else if (start_open) begin
        open_q       <= 1'b0;
        open_started <= 1'b1;
      end else if (take_beat && h_first) begin
        open_q       <= 1'b1;
      end
    end
  end

  assign start_open  = start && (done_pkts == 4'd0);
  assign rows_met   = {packed_beats, 1'b0} > {1'b0, packed_lng};
  assign rows_near  = {packed_beats + 4'd1, 1'b0} > {1'b0, packed_lng};
  assign flowing    = !packed_beats[0] && (in_count == 2'd2 || (in_count == 2'd1 && rsp_ready));
  assign rows_in    = open_q && (rows_met || (rows_near && flowing));
  assign head_avail  = (unreserved > 0) || push_pending;
  assign head_lng    = (unreserved > 0) ? word_q[sp][9:6] : acc[9:6];
  assign head_ready  = head_avail && ((done_pkts != 0) || rows_in);

endmodule
