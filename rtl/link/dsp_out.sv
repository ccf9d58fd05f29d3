// Streams granted packets from the receive buffer as 256-bit beats with an output skid.
module dsp_out (
  input  logic         clk,
  input  logic         rst_n,
  // queues
  input  logic         grant_valid,
  input  logic [1:0]   grant_group,
  input  logic [8:0]   grant_start,
  input  logic [1:0]   grant_size,          // beats less one
  output logic         grant_take,
  output logic [7:0]   lookup_slot,
  input  logic         lookup_single,
  output logic         retire_valid,
  output logic [8:0]   retire_start,
  output logic [1:0]   retire_group,
  // header store
  input  logic [15:0]  pool_busy,
  input  logic [8:0]   pool_start  [16],
  input  logic [63:0]  pool_header [16],
  output logic [15:0]  pool_release,
  // buffer read
  output logic [8:0]   read_quarter,
  output logic [3:0]   read_lanes,
  input  logic [63:0]  read_data [4],
  // dispatch port
  input  logic         dsp_ready,
  output logic         dsp_valid,
  output logic [1:0]   dsp_group,
  output logic         dsp_first,
  output logic         dsp_last,
  output logic         dsp_err,
  output logic [63:0]  dsp_hdr,
  output logic [255:0] dsp_data
);

  localparam logic PHASE_BEATS = 1'b0;
  localparam logic PHASE_HDR   = 1'b1;

  typedef struct packed {
    logic       valid;
    logic       hdr_only;                  // fetches a header that is not in the store
    logic       first;
    logic       last;
    logic [1:0] group;
    logic [1:0] rotate;                    // lane of the beat's first quarter
    logic [2:0] quarters;                  // payload quarters in the beat
    logic       single;
    logic       hit;
    logic [3:0] idx;
    logic [8:0] start;
  } token_t;

  typedef struct packed {
    logic         first;
    logic         last;
    logic         err;
    logic [1:0]   group;
    logic [8:0]   start;
    logic [63:0]  header;
    logic [255:0] data;
  } beat_t;

  // NEXT PACKET
  logic         next_valid;
  logic [1:0]   next_group;
  logic [8:0]   next_start;
  logic         next_single;
  logic         next_hit;
  logic [3:0]   next_idx;
  logic [3:0]   next_lng;
  logic [8:0]   pick_start;
  logic [15:0]  pick_hits;
  logic         pick_hit;
  logic [3:0]   pick_idx;
  logic         take;
  logic         load;

  assign pick_start = grant_start;
  assign lookup_slot = pick_start[7:0];

  always_comb begin
    pick_hit = 1'b0;
    pick_idx = 4'd0;
    for (int e = 0; e < 16; e++) begin
      pick_hits[e] = pool_busy[e] && pool_start[e] == pick_start;
      if (pick_hits[e]) begin
        pick_hit = 1'b1;
        pick_idx = e[3:0];
      end
    end
  end

  assign take = grant_valid && (!next_valid || load);
  assign grant_take = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (take) begin
      next_valid <= 1'b1;
    end else if (load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_group <= grant_group;
      next_start <= pick_start;
      next_single <= lookup_single;
      next_hit <= pick_hit;
      next_idx <= pick_idx;
      if (lookup_single) begin
        next_lng <= 4'd1;
      end else if (pick_hit) begin
        next_lng <= pool_header[pick_idx][9:6];
      end else begin
        next_lng <= {1'b0, grant_size, 1'b1} + 4'd2;
      end
    end
  end

  // READ ISSUE
  logic         cur_valid;
  logic [1:0]   cur_group;
  logic [8:0]   cur_start;
  logic         cur_single;
  logic         cur_hit;
  logic [3:0]   cur_idx;
  logic [3:0]   cur_lng;
  logic [1:0]   cur_beat;
  logic         cur_phase;
  logic [4:0]   payload;
  logic [4:0]   payload_up;
  logic [2:0]   beats;
  logic [4:0]   remaining;
  logic [8:0]   quarter;
  logic [2:0]   quarters;
  logic         credit_ok;
  logic         issue_beat;
  logic         issue_hdr;
  logic         last_read;
  logic [2:0]   credits;
  logic         popped;                    // a beat left the skid for the output register
  logic [63:0]  hold;
  token_t       token_a;
  token_t       token_b;
  token_t       token_c;
  token_t       token_d;

  assign payload = {cur_lng, 1'b0} - 5'd2;
  assign payload_up = payload + 5'd3;
  assign beats = cur_single ? 3'd1 : payload_up[4:2];
  assign remaining = payload - {1'b0, cur_beat, 2'b00};
  assign credit_ok = credits != 3'd0 || popped;
  assign issue_beat = cur_valid && cur_phase == PHASE_BEATS && credit_ok;
  assign issue_hdr = cur_valid && cur_phase == PHASE_HDR;
  assign last_read = issue_beat && {1'b0, cur_beat} == beats - 3'd1;
  assign load = !cur_valid || last_read;

  always_comb begin
    if (cur_single || issue_hdr) begin
      quarter = {cur_start[7:0], 1'b0};
      quarters = 3'd0;
    end else begin
      quarter = {cur_start[7:0], 1'b0} + 9'd1 + {5'd0, cur_beat, 2'b00};
      quarters = (remaining >= 5'd4) ? 3'd4 : remaining[2:0];
    end
  end

  assign read_quarter = quarter;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [1:0] index;
      index = l[1:0] - quarter[1:0];
      if (issue_hdr || (issue_beat && cur_single)) begin
        read_lanes[l] = index == 2'd0;
      end else begin
        read_lanes[l] = issue_beat && {1'b0, index} < quarters;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_phase <= PHASE_BEATS;
      cur_beat <= 2'd0;
    end else if (load) begin
      cur_valid <= next_valid;
      cur_phase <= (next_single || next_hit) ? PHASE_BEATS : PHASE_HDR;
      cur_beat <= 2'd0;
    end else if (issue_beat) begin
      cur_beat <= cur_beat + 2'd1;
    end else if (issue_hdr) begin
      cur_phase <= PHASE_BEATS;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cur_group <= next_group;
      cur_start <= next_start;
      cur_single <= next_single;
      cur_hit <= next_hit;
      cur_idx <= next_idx;
      cur_lng <= next_lng;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits + {2'd0, popped} - {2'd0, issue_beat};
    end
  end

  // READ PIPELINE
  always_comb begin
    token_a.valid = issue_beat || issue_hdr;
    token_a.hdr_only = issue_hdr;
    token_a.first = cur_beat == 2'd0;
    token_a.last = last_read;
    token_a.group = cur_group;
    token_a.rotate = quarter[1:0];
    token_a.quarters = quarters;
    token_a.single = cur_single;
    token_a.hit = cur_hit;
    token_a.idx = cur_idx;
    token_a.start = cur_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_b.valid <= 1'b0;
      token_c.valid <= 1'b0;
      token_d.valid <= 1'b0;
    end else begin
      token_b.valid <= token_a.valid;
      token_c.valid <= token_b.valid;
      token_d.valid <= token_c.valid;
    end
  end

  always_ff @(posedge clk) begin
    token_b[$bits(token_t)-2:0] <= token_a[$bits(token_t)-2:0];
    token_c[$bits(token_t)-2:0] <= token_b[$bits(token_t)-2:0];
    token_d[$bits(token_t)-2:0] <= token_c[$bits(token_t)-2:0];
  end

  // BEAT ASSEMBLY
  beat_t        beat;
  logic         beat_valid;
  logic [63:0]  lane_header;
  logic [63:0]  beat_header;
  logic         header_err;
  logic         err_keep;
  logic [2:0]   kept;

  assign lane_header = read_data[token_d.rotate];

  always_comb begin
    if (!token_d.first) begin
      beat_header = 64'd0;
    end else if (token_d.single) begin
      beat_header = lane_header;
    end else if (token_d.hit) begin
      beat_header = pool_header[token_d.idx];
    end else begin
      beat_header = hold;
    end
  end

  // A packet without a stored header is read with the length its size code
  // gives, which for an even LNG is one flit long, so the header's LNG trims
  // the last beat to its two quarters.
  assign kept = (token_d.last && !token_d.single && !token_d.hit && !hold[6]) ? 3'd2 : token_d.quarters;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] lane;
      lane = token_d.rotate + j[1:0];
      if (j[2:0] < kept) begin
        beat.data[64*j +: 64] = read_data[lane];
      end else begin
        beat.data[64*j +: 64] = 64'd0;
      end
    end
    beat.header = beat_header;
    beat.first = token_d.first;
    beat.last = token_d.last;
    beat.err = token_d.first ? header_err : err_keep;
    beat.group = token_d.group;
    beat.start = token_d.start;
  end

  rx_req_check u_req_check (
    .header (beat_header),
    .err    (header_err)
  );

  assign beat_valid = token_d.valid && !token_d.hdr_only;
  assign pool_release = (beat_valid && token_d.first && token_d.hit) ? (16'd1 << token_d.idx) : 16'd0;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      err_keep <= beat.err;
    end
    if (token_d.valid && token_d.hdr_only) begin
      hold <= lane_header;
    end
  end

  // OUTPUT SKID
  // Next states that depend on dsp_ready are computed for both of its values
  // beforehand, so the port reaches every flop through at most two gates.
  beat_t        skid [4];
  logic [1:0]   skid_wr;
  logic [1:0]   skid_rd;
  logic [2:0]   skid_count;
  logic         skid_empty;
  beat_t        out_beat;
  logic         out_valid;
  beat_t        source;
  logic         source_valid;
  logic         push_ready;
  logic         push_stall;
  logic         pull_ready;
  logic         pull_stall;

  assign skid_empty = skid_count == 3'd0;
  assign source = skid_empty ? beat : skid[skid_rd];
  assign source_valid = !skid_empty || beat_valid;

  // when ready the output register takes the skid head or the new beat
  assign push_ready = beat_valid && !skid_empty;
  assign pull_ready = !skid_empty;
  // when stalled it only fills an empty output register
  assign push_stall = beat_valid && (out_valid || !skid_empty);
  assign pull_stall = !skid_empty && !out_valid;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      skid[skid_wr] <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_wr <= 2'd0;
      skid_rd <= 2'd0;
      skid_count <= 3'd0;
      out_valid <= 1'b0;
      popped <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      skid_wr <= dsp_ready ? skid_wr + {1'b0, push_ready} : skid_wr + {1'b0, push_stall};
      skid_rd <= dsp_ready ? skid_rd + {1'b0, pull_ready} : skid_rd + {1'b0, pull_stall};
      skid_count <= dsp_ready ? skid_count + {2'd0, push_ready} - {2'd0, pull_ready} : skid_count + {2'd0, push_stall} - {2'd0, pull_stall};
      out_valid <= dsp_ready ? source_valid : (out_valid || source_valid);
      popped <= dsp_ready ? source_valid : (!out_valid && source_valid);
      retire_valid <= dsp_ready && out_valid && out_beat.last;
    end
  end

  // Only the control fields are reset, so the port shows no unknowns after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat.first <= 1'b0;
      out_beat.last <= 1'b0;
      out_beat.err <= 1'b0;
      out_beat.group <= 2'd0;
    end else if (dsp_ready || !out_valid) begin
      out_beat.first <= source.first;
      out_beat.last <= source.last;
      out_beat.err <= source.err;
      out_beat.group <= source.group;
    end
  end

  always_ff @(posedge clk) begin
    if (dsp_ready || !out_valid) begin
      out_beat.start <= source.start;
      out_beat.header <= source.header;
      out_beat.data <= source.data;
    end
    retire_start <= out_beat.start;
    retire_group <= out_beat.group;
  end

  // PORT
  assign dsp_valid = out_valid;
  assign dsp_group = out_beat.group;
  assign dsp_first = out_beat.first;
  assign dsp_last = out_beat.last;
  assign dsp_err = out_beat.err;
  assign dsp_hdr = out_beat.header;
  assign dsp_data = out_beat.data;

endmodule
