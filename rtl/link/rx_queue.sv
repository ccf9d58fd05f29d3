// Per-group request queues over the receive buffer, grants, reclaim and token count.
module rx_queue (
  input  logic        clk,
  input  logic        rst_n,
  // committed requests
  input  logic [1:0]  commit_valid,
  input  logic [8:0]  commit_start  [2],
  input  logic [1:0]  commit_group  [2],
  input  logic [1:0]  commit_single,
  input  logic [1:0]  commit_miss,
  input  logic        miss_taken,          // dispatch started a packet without a stored header
  input  logic [8:0]  commit_ptr,
  input  logic        restart_q,
  // grants from the top
  input  logic [3:0]  dsp_grant,
  output logic [7:0]  dsp_pending,
  output logic [15:0] dsp_beats,
  // to the dispatch stream
  output logic        grant_valid,         // oldest grant not yet started
  output logic [1:0]  grant_group,
  output logic [8:0]  grant_start,
  output logic [1:0]  grant_size,
  input  logic        grant_take,
  input  logic [7:0]  lookup_slot,
  output logic        lookup_single,
  input  logic        retire_valid,        // last beat of a packet accepted
  input  logic [8:0]  retire_start,
  input  logic [1:0]  retire_group,
  // reclaim
  output logic [8:0]  reclaim_ptr,
  output logic [3:0]  tokens_freed,
  output logic        tokens_freed_valid
);

  // Each group has a bit per flit slot, set where one of its packets starts
  // and cleared when that packet's last beat is accepted. Walkers find each
  // group's packets in arrival order, so no group waits on another.
  logic [255:0] starts [4];
  logic [255:0] single;
  logic [1:0]   size [256];                // beats less one of the packet starting here
  logic [255:0] active;
  logic [8:0]   seen_ptr;                  // commit pointer in step with the bitmaps
  logic [8:0]   count [4];                 // committed packets not yet granted
  logic [3:0]   grant_q;
  logic [3:0]   grant_ok;
  logic [1:0]   grant_group_in;
  logic [1:0]   fifo [8];
  logic [8:0]   fifo_start [8];
  logic [1:0]   fifo_size  [8];
  logic [1:0]   fill [4];
  logic [1:0]   fill_next [4];
  logic [8:0]   head_start [4];
  logic [1:0]   head_size [4][2];
  logic [1:0]   size_next [4][2];
  logic [2:0]   fifo_wr;
  logic [2:0]   fifo_rd;
  logic [3:0]   fifo_count;
  logic [8:0]   stale;                     // flits from before a restart, owed to nobody
  logic [8:0]   missing;                   // queued packets whose header must be read
  logic [8:0]   withheld;                  // tokens kept back while any are queued

  // BITMAPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        starts[g] <= '0;
      end
    end else begin
      for (int g = 0; g < 4; g++) begin
        for (int s = 0; s < 256; s++) begin
          if ((commit_valid[0] && commit_group[0] == g[1:0] && commit_start[0][7:0] == s[7:0]) ||
              (commit_valid[1] && commit_group[1] == g[1:0] && commit_start[1][7:0] == s[7:0])) begin
            starts[g][s] <= 1'b1;
          end else if (retire_valid && retire_group == g[1:0] && retire_start[7:0] == s[7:0]) begin
            starts[g][s] <= 1'b0;
          end
        end
      end
    end
  end

  // A packet ends where the next one of the same word starts, or at the
  // commit pointer.
  logic [8:0] commit_end  [2];
  logic [8:0] commit_len  [2];
  logic [1:0] commit_size [2];

  assign commit_end[0] = commit_valid[1] ? commit_start[1] : commit_ptr;
  assign commit_end[1] = commit_ptr;

  for (genvar i = 0; i < 2; i++) begin : g_size
    assign commit_len[i] = commit_end[i] - commit_start[i];
    assign commit_size[i] = (commit_len[i][3:1] == 3'd0) ? 2'd0 : 2'(commit_len[i][3:1] - 3'd1);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (commit_valid[i]) begin
        single[commit_start[i][7:0]] <= commit_single[i];
        size[commit_start[i][7:0]] <= commit_size[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_ptr <= 9'd0;
    end else begin
      seen_ptr <= commit_ptr;
    end
  end

  assign lookup_single = single[lookup_slot];
  assign active = starts[0] | starts[1] | starts[2] | starts[3];

  // WALKERS
  // Each walker keeps the two oldest ungranted packets of its group with
  // their sizes, and a grant takes the first.
  for (genvar g = 0; g < 4; g++) begin : g_walk
    logic [8:0]  walk;
    logic [15:0] block;
    logic [15:0] ahead;
    logic        found;
    logic [3:0]  first;
    logic [8:0]  behind;
    logic [8:0]  left;
    logic [8:0]  slot [2];
    logic [8:0]  slot_next [2];
    logic [8:0]  found_slot;
    logic [1:0]  found_size;
    logic        pop;
    logic        room;
    logic        push;

    assign block = starts[g][{walk[7:4], 4'd0} +: 16];
    assign ahead = block & ~((16'd1 << walk[3:0]) - 16'd1);

    always_comb begin
      found = 1'b0;
      first = 4'd0;
      for (int k = 15; k >= 0; k--) begin
        if (ahead[k]) begin
          found = 1'b1;
          first = k[3:0];
        end
      end
    end

    assign behind = seen_ptr - walk;
    assign left = 9'd16 - {5'd0, walk[3:0]};
    assign pop = grant_ok[g];
    assign room = fill[g] != 2'd2 || pop;
    assign push = found && room;
    assign found_slot = {walk[8:4], first};
    assign found_size = size[found_slot[7:0]];

    always_comb begin
      slot_next[0] = pop ? slot[1] : slot[0];
      slot_next[1] = slot[1];
      size_next[g][0] = pop ? head_size[g][1] : head_size[g][0];
      size_next[g][1] = head_size[g][1];
      if (push) begin
        if (fill[g] == 2'd0 || (fill[g] == 2'd1 && pop)) begin
          slot_next[0] = found_slot;
          size_next[g][0] = found_size;
        end else begin
          slot_next[1] = found_slot;
          size_next[g][1] = found_size;
        end
      end
    end

    assign fill_next[g] = fill[g] + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walk <= 9'd0;
        fill[g] <= 2'd0;
      end else begin
        if (push) begin
          walk <= found_slot + 9'd1;
        end else if (!found && behind >= left) begin
          walk <= {walk[8:4] + 5'd1, 4'd0};
        end
        fill[g] <= fill_next[g];
      end
    end

    always_ff @(posedge clk) begin
      slot <= slot_next;
      head_size[g] <= size_next[g];
    end

    assign head_start[g] = slot[0];
  end

  // GRANTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 4'd0;
    end else begin
      grant_q <= dsp_grant;
    end
  end

  always_comb begin
    grant_ok = 4'd0;
    for (int g = 3; g >= 0; g--) begin
      if (grant_q[g] && fill[g] != 2'd0) begin
        grant_ok = 4'd1 << g;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        count[g] <= 9'd0;
      end
      fifo_wr <= 3'd0;
      fifo_rd <= 3'd0;
      fifo_count <= 4'd0;
      dsp_pending <= 8'd0;
      dsp_beats <= 16'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        logic [8:0] next;
        next = count[g] + {8'd0, commit_valid[0] && commit_group[0] == g[1:0]} + {8'd0, commit_valid[1] && commit_group[1] == g[1:0]} - {8'd0, grant_ok[g]};
        count[g] <= next;
        // Only packets whose size is shown are offered. Grants are held back
        // while five granted packets wait to start, so that the grants
        // already on their way still fit.
        if (fifo_count >= 4'd5) begin
          dsp_pending[2*g +: 2] <= 2'd0;
        end else if (fill_next[g] == 2'd2 && next >= 9'd3) begin
          dsp_pending[2*g +: 2] <= 2'd3;
        end else begin
          dsp_pending[2*g +: 2] <= fill_next[g];
        end
        dsp_beats[4*g +: 2] <= (fill_next[g] != 2'd0) ? size_next[g][0] : 2'd0;
        dsp_beats[4*g+2 +: 2] <= (fill_next[g] == 2'd2) ? size_next[g][1] : 2'd0;
      end
      if (grant_ok != 4'd0) begin
        fifo_wr <= fifo_wr + 3'd1;
      end
      if (grant_take) begin
        fifo_rd <= fifo_rd + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, grant_ok != 4'd0} - {3'd0, grant_take};
    end
  end

  always_ff @(posedge clk) begin
    if (grant_ok != 4'd0) begin
      fifo[fifo_wr] <= grant_group_in;
      fifo_start[fifo_wr] <= head_start[grant_group_in];
      fifo_size[fifo_wr] <= head_size[grant_group_in][0];
    end
  end

  assign grant_group_in = {grant_ok[3] | grant_ok[2], grant_ok[3] | grant_ok[1]};
  assign grant_valid = fifo_count != 4'd0;
  assign grant_group = fifo[fifo_rd];
  assign grant_start = fifo_start[fifo_rd];
  assign grant_size = fifo_size[fifo_rd];

  // RECLAIM
  // The reclaim pointer moves over slots that start no waiting packet, up to
  // fifteen flits a cycle, and stops at the commit pointer.
  logic [15:0] reclaim_block;
  logic [15:0] reclaim_ahead;
  logic        reclaim_found;
  logic [3:0]  reclaim_first;
  logic [4:0]  reclaim_step;
  logic [8:0]  reclaim_limit;
  logic [3:0]  advance;
  logic [3:0]  owed;

  assign reclaim_block = active[{reclaim_ptr[7:4], 4'd0} +: 16];
  assign reclaim_ahead = reclaim_block & ~((16'd1 << reclaim_ptr[3:0]) - 16'd1);

  always_comb begin
    reclaim_found = 1'b0;
    reclaim_first = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (reclaim_ahead[k]) begin
        reclaim_found = 1'b1;
        reclaim_first = k[3:0];
      end
    end
  end

  assign reclaim_step = reclaim_found ? {1'b0, reclaim_first} - {1'b0, reclaim_ptr[3:0]} : 5'd16 - {1'b0, reclaim_ptr[3:0]};
  assign reclaim_limit = seen_ptr - reclaim_ptr;

  always_comb begin
    advance = 4'd15;
    if (reclaim_step < 5'd15) begin
      advance = reclaim_step[3:0];
    end
    if (reclaim_limit < {5'd0, advance}) begin
      advance = reclaim_limit[3:0];
    end
  end

  assign owed = ({5'd0, advance} > stale) ? advance - stale[3:0] : 4'd0;

  // Tokens are kept back while packets without a stored header wait, so the
  // host slows until they are gone and new requests find the store free.
  logic [8:0]   pay_total;
  logic [3:0]   pay;

  assign pay_total = withheld + {5'd0, owed};
  assign pay = (missing != 9'd0) ? 4'd0 : (pay_total > 9'd15) ? 4'd15 : pay_total[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missing <= 9'd0;
    end else begin
      missing <= missing + {8'd0, commit_miss[0]} + {8'd0, commit_miss[1]} - {8'd0, miss_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_ptr <= 9'd0;
      stale <= 9'd0;
      withheld <= 9'd0;
      tokens_freed <= 4'd0;
      tokens_freed_valid <= 1'b0;
    end else begin
      reclaim_ptr <= reclaim_ptr + {5'd0, advance};
      if (restart_q) begin
        stale <= commit_ptr - reclaim_ptr - {5'd0, advance};
        withheld <= 9'd0;
        tokens_freed <= 4'd0;
        tokens_freed_valid <= 1'b0;
      end else begin
        stale <= ({5'd0, advance} > stale) ? 9'd0 : stale - {5'd0, advance};
        withheld <= pay_total - {5'd0, pay};
        tokens_freed <= pay;
        tokens_freed_valid <= pay != 4'd0;
      end
    end
  end

endmodule
