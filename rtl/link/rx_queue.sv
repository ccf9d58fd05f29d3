// Per-group request queues over the receive buffer, grants, reclaim and token count.
module rx_queue (
  input  logic        clk,
  input  logic        rst_n,
  // committed requests
  input  logic [1:0]  commit_valid,
  input  logic [8:0]  commit_start  [2],
  input  logic [1:0]  commit_group  [2],
  input  logic [1:0]  commit_single,
  input  logic [1:0]  commit_miss,         // header not in the store
  input  logic [8:0]  commit_ptr,
  input  logic        restart_q,
  // grants from the top
  input  logic [3:0]  dsp_grant,
  output logic [7:0]  dsp_pending,
  output logic [23:0] dsp_beats,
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
  logic [2:0]   size [256];                // header read, beats less one of the packet starting here
  logic [255:0] active;
  logic [8:0]   seen_ptr;                  // commit pointer in step with the bitmaps
  logic [8:0]   count [4];                 // committed packets not yet granted
  logic [3:0]   pop;
  logic [3:0]   grant_q;
  logic [1:0]   grant_group_in;
  logic [1:0]   fifo [16];
  logic [8:0]   fifo_start [16];
  logic [1:0]   fifo_size  [16];
  logic [1:0]   fill [4];
  logic [8:0]   taken_start [4];           // queue head of the last cycle
  logic [1:0]   taken_size [4];
  logic [3:0]   fifo_wr;
  logic [3:0]   fifo_rd;
  logic [4:0]   fifo_count;
  logic [8:0]   stale;                     // flits from before a restart, owed to nobody
  logic [8:0]   withheld;                  // freed tokens above the 15 a cycle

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
        size[commit_start[i][7:0]] <= {commit_miss[i], commit_size[i]};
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
  // Each walker keeps the three oldest ungranted packets of its group with
  // their sizes, shows the first two, and a grant takes the first. The grant
  // acts at the edge that samples it, so the walk pointer never depends on
  // it and every other next state is computed for both values of the grant
  // bit, which only selects.
  for (genvar g = 0; g < 4; g++) begin : g_walk
    logic [8:0]  walk;
    logic [15:0] block;
    logic [15:0] committed;
    logic [15:0] ahead;
    logic        found;
    logic [3:0]  first;
    logic [8:0]  behind;
    logic [8:0]  left;
    logic [8:0]  slot [3];
    logic [2:0]  head_size [3];
    logic [8:0]  found_slot;
    logic [2:0]  found_size;
    logic        nonempty;
    logic [1:0]  arrivals;
    logic        push;
    logic [1:0]  lower;
    logic [8:0]  slot_hold [3];
    logic [8:0]  slot_take [3];
    logic [2:0]  size_hold [3];
    logic [2:0]  size_take [3];
    logic [1:0]  fill_hold;
    logic [1:0]  fill_take;
    logic [8:0]  count_hold;
    logic [8:0]  count_take;
    logic [1:0]  pending_hold;
    logic [1:0]  pending_take;
    logic [5:0]  beats_hold;
    logic [5:0]  beats_take;
    logic [1:0]  pending_q;
    logic [5:0]  beats_q;

    // In the block of the commit pointer, the slots at and above it belong to
    // the previous lap and can still hold the oldest queued packets.
    assign block = starts[g][{walk[7:4], 4'd0} +: 16];
    assign committed = (seen_ptr[8:4] == walk[8:4]) ? (16'd1 << seen_ptr[3:0]) - 16'd1 : 16'hFFFF;
    assign ahead = block & committed & ~((16'd1 << walk[3:0]) - 16'd1);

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
    assign found_slot = {walk[8:4], first};
    assign found_size = size[found_slot[7:0]];
    assign nonempty = fill[g] != 2'd0;
    assign pop[g] = dsp_grant[g] && nonempty;
    assign arrivals = 2'(commit_valid[0] && commit_group[0] == g[1:0]) + 2'(commit_valid[1] && commit_group[1] == g[1:0]);
    assign push = found && fill[g] != 2'd3;
    assign lower = fill[g] - 2'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walk <= 9'd0;
      end else if (push) begin
        walk <= found_slot + 9'd1;
      end else if (!found && behind >= left) begin
        walk <= {walk[8:4] + 5'd1, 4'd0};
      end
    end

    // without a grant
    assign fill_hold = fill[g] + {1'b0, push};
    assign count_hold = count[g] + {7'd0, arrivals};

    always_comb begin
      slot_hold = slot;
      size_hold = head_size;
      if (push) begin
        slot_hold[fill[g]] = found_slot;
        size_hold[fill[g]] = found_size;
      end
    end

    // with a grant the heads move up
    assign fill_take = fill[g] + {1'b0, push} - 2'd1;
    assign count_take = count_hold - 9'd1;

    always_comb begin
      slot_take[0] = slot[1];
      slot_take[1] = slot[2];
      slot_take[2] = slot[2];
      size_take[0] = head_size[1];
      size_take[1] = head_size[2];
      size_take[2] = head_size[2];
      if (push) begin
        slot_take[lower] = found_slot;
        size_take[lower] = found_size;
      end
    end

    // shown counts and sizes
    always_comb begin
      pending_hold = (fill_hold >= 2'd2 && count_hold >= 9'd3) ? 2'd3 : fill_hold;
      pending_take = (fill_take >= 2'd2 && count_take >= 9'd3) ? 2'd3 : fill_take;
      beats_hold[2:0] = (fill_hold != 2'd0) ? size_hold[0] : 3'd0;
      beats_hold[5:3] = (fill_hold >= 2'd2) ? size_hold[1] : 3'd0;
      beats_take[2:0] = (fill_take != 2'd0) ? size_take[0] : 3'd0;
      beats_take[5:3] = (fill_take >= 2'd2) ? size_take[1] : 3'd0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill[g] <= 2'd0;
        count[g] <= 9'd0;
        pending_q <= 2'd0;
        beats_q <= 6'd0;
      end else begin
        fill[g] <= pop[g] ? fill_take : fill_hold;
        count[g] <= pop[g] ? count_take : count_hold;
        pending_q <= pop[g] ? pending_take : pending_hold;
        beats_q <= pop[g] ? beats_take : beats_hold;
      end
    end

    always_ff @(posedge clk) begin
      slot <= pop[g] ? slot_take : slot_hold;
      head_size <= pop[g] ? size_take : size_hold;
      taken_start[g] <= slot[0];
      taken_size[g] <= head_size[0][1:0];
    end

    assign dsp_pending[2*g +: 2] = pending_q;
    assign dsp_beats[6*g +: 6] = beats_q;
  end

  // GRANT QUEUE
  // The granted head was copied at the grant's edge, so the queue is written
  // from registers one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 4'd0;
      fifo_wr <= 4'd0;
      fifo_rd <= 4'd0;
      fifo_count <= 5'd0;
    end else begin
      grant_q <= pop;
      if (grant_q != 4'd0) begin
        fifo_wr <= fifo_wr + 4'd1;
      end
      if (grant_take) begin
        fifo_rd <= fifo_rd + 4'd1;
      end
      fifo_count <= fifo_count + {4'd0, grant_q != 4'd0} - {4'd0, grant_take};
    end
  end

  always_ff @(posedge clk) begin
    if (grant_q != 4'd0) begin
      fifo[fifo_wr] <= grant_group_in;
      fifo_start[fifo_wr] <= taken_start[grant_group_in];
      fifo_size[fifo_wr] <= taken_size[grant_group_in];
    end
  end

  assign grant_group_in = {grant_q[3] | grant_q[2], grant_q[3] | grant_q[1]};
  assign grant_valid = fifo_count != 5'd0;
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

  logic [8:0]   pay_total;
  logic [3:0]   pay;

  assign pay_total = withheld + {5'd0, owed};
  assign pay = (pay_total > 9'd15) ? 4'd15 : pay_total[3:0];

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
