// Search profile table in two replicas with four kept profiles per link.
module profile #(
  parameter int KEEP = 4
) (
  input  logic        clk,
  input  logic        reset,

  // KEPT PROFILES
  input  logic [7:0]  look_prf   [4],
  output logic [3:0]  look_hit,
  output logic [63:0] hit_param  [4],

  // LOOKUPS FOR MISSES
  input  logic [3:0]  miss,
  input  logic [1:0]  miss_group [4],
  output logic [3:0]  look_busy_next,
  output logic [1:0]  res_valid,
  output logic [1:0]  res_link   [2],
  output logic [1:0]  res_group  [2],
  output logic [63:0] res_param  [2],

  // REGISTER COMMANDS
  input  logic        cmd_start,
  input  logic        cmd_write,
  input  logic [7:0]  cmd_addr,
  input  logic [63:0] cmd_wdata,
  output logic        cmd_done,
  output logic [63:0] cmd_rdata
);

  localparam int KW = $clog2(KEEP);

  logic        cmd_write_now;
  logic        cmd_read_now;

  logic [3:0]  req_valid;
  logic [7:0]  req_prf    [4];
  logic [1:0]  req_group  [4];
  logic [3:0]  slot_win;

  logic        ram_ce    [2];
  logic        ram_we    [2];
  logic [7:0]  ram_addr  [2];
  logic [63:0] ram_rdata [2];
  logic        turn      [2];

  logic        tag_valid [2][1:3];
  logic        tag_cmd   [2][1:3];
  logic        tag_side  [2][1:3];
  logic [1:0]  tag_group [2][1:3];
  logic [7:0]  tag_prf   [2][1:3];
  logic        tag_keep  [2][1:3];
  logic [1:0]  arrive;

  logic [KEEP-1:0] kept_valid [4];
  logic [7:0]      kept_prf   [4][KEEP];
  logic [63:0]     kept_param [4][KEEP];
  logic [KW-1:0]   kept_next  [4];

  logic        write_done_q;

  assign cmd_write_now = cmd_start & cmd_write;
  assign cmd_read_now  = cmd_start & ~cmd_write;

  // KEPT PROFILE HITS
  for (genvar link = 0; link < 4; link++) begin : g_hit
    logic [KEEP-1:0] hit;

    always_comb begin
      hit_param[link] = 64'd0;
      for (int slot = 0; slot < KEEP; slot++) begin
        hit[slot] = kept_valid[link][slot] & (kept_prf[link][slot] == look_prf[link]);
        if (hit[slot])
          hit_param[link] = kept_param[link][slot];
      end
    end

    assign look_hit[link] = |hit;
  end

  // LOOKUP REQUESTS
  // A link's dispatch ready stays low while its request waits, so one
  // register per link is enough.
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 4'd0;
      for (int link = 0; link < 4; link++) begin
        req_prf[link]   <= 8'd0;
        req_group[link] <= 2'd0;
      end
    end else begin
      req_valid <= look_busy_next;
      for (int link = 0; link < 4; link++) begin
        if (miss[link]) begin
          req_prf[link]   <= look_prf[link];
          req_group[link] <= miss_group[link];
        end
      end
    end
  end

  assign look_busy_next = (req_valid & ~slot_win) | miss;

  // SLOT ARBITRATION PER REPLICA
  // A register command takes the slot; the two links alternate on conflict.
  for (genvar rep = 0; rep < 2; rep++) begin : g_rep
    localparam int LO = 2 * rep;
    localparam int HI = 2 * rep + 1;

    logic cmd_here;

    assign cmd_here = cmd_write_now | (cmd_read_now & (rep == 0));

    assign slot_win[LO] = ~cmd_here & req_valid[LO] & (~req_valid[HI] | ~turn[rep]);
    assign slot_win[HI] = ~cmd_here & req_valid[HI] & (~req_valid[LO] | turn[rep]);

    always_ff @(posedge clk) begin
      if (reset)
        turn[rep] <= 1'b0;
      else if (req_valid[LO] & req_valid[HI] & ~cmd_here)
        turn[rep] <= ~turn[rep];
    end

    assign ram_ce[rep]   = cmd_here | slot_win[LO] | slot_win[HI];
    assign ram_we[rep]   = cmd_write_now;
    assign ram_addr[rep] = cmd_here ? cmd_addr : (slot_win[HI] ? req_prf[HI] : req_prf[LO]);

    cfe_ram_256x64 u_ram (
      .clk    (clk),
      .reset  (reset),
      .ce     (ram_ce[rep]),
      .we     (ram_we[rep]),
      .addr   (ram_addr[rep]),
      .wdata  (cmd_wdata),
      .rvalid (),
      .rdata  (ram_rdata[rep])
    );

    // TAG PIPELINE
    // Stage 1 lines up with the macro's input flops and stage 3 with its
    // output register. A write to the profile while a lookup of it is in
    // flight stops that result from being kept.
    always_ff @(posedge clk) begin
      if (reset) begin
        for (int stage = 1; stage <= 3; stage++) begin
          tag_valid[rep][stage] <= 1'b0;
          tag_cmd[rep][stage]   <= 1'b0;
          tag_side[rep][stage]  <= 1'b0;
          tag_group[rep][stage] <= 2'd0;
          tag_prf[rep][stage]   <= 8'd0;
          tag_keep[rep][stage]  <= 1'b0;
        end
      end else begin
        tag_valid[rep][1] <= ram_ce[rep] & ~ram_we[rep];
        tag_cmd[rep][1]   <= cmd_here;
        tag_side[rep][1]  <= slot_win[HI];
        tag_group[rep][1] <= slot_win[HI] ? req_group[HI] : req_group[LO];
        tag_prf[rep][1]   <= ram_addr[rep];
        tag_keep[rep][1]  <= 1'b1;
        for (int stage = 2; stage <= 3; stage++) begin
          tag_valid[rep][stage] <= tag_valid[rep][stage-1];
          tag_cmd[rep][stage]   <= tag_cmd[rep][stage-1];
          tag_side[rep][stage]  <= tag_side[rep][stage-1];
          tag_group[rep][stage] <= tag_group[rep][stage-1];
          tag_prf[rep][stage]   <= tag_prf[rep][stage-1];
          tag_keep[rep][stage]  <= tag_keep[rep][stage-1] &
                                   ~(cmd_write_now & (cmd_addr == tag_prf[rep][stage-1]));
        end
      end
    end

    // RESULTS
    assign res_valid[rep] = tag_valid[rep][3] & ~tag_cmd[rep][3];
    assign res_link[rep]  = {1'(rep), tag_side[rep][3]};
    assign res_group[rep] = tag_group[rep][3];
    assign res_param[rep] = ram_rdata[rep];
    assign arrive[rep]    = res_valid[rep] & tag_keep[rep][3] &
                            ~(cmd_write_now & (cmd_addr == tag_prf[rep][3]));
  end

  // KEPT PROFILES
  // A result refreshes the slot already holding its profile, else the next
  // slot in turn. A profile write invalidates every copy of that profile.
  for (genvar link = 0; link < 4; link++) begin : g_kept
    localparam int REP  = link / 2;
    localparam bit SIDE = 1'(link % 2);

    logic            fill;
    logic [KEEP-1:0] same;
    logic [KW-1:0]   slot_pick;

    assign fill = arrive[REP] & (tag_side[REP][3] == SIDE);

    always_comb begin
      slot_pick = kept_next[link];
      for (int slot = 0; slot < KEEP; slot++) begin
        same[slot] = kept_valid[link][slot] & (kept_prf[link][slot] == tag_prf[REP][3]);
        if (same[slot])
          slot_pick = KW'(slot);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        kept_valid[link] <= '0;
        kept_next[link]  <= '0;
        for (int slot = 0; slot < KEEP; slot++) begin
          kept_prf[link][slot] <= 8'd0;
        end
      end else begin
        for (int slot = 0; slot < KEEP; slot++) begin
          if (fill && slot_pick == KW'(slot)) begin
            kept_valid[link][slot] <= 1'b1;
            kept_prf[link][slot]   <= tag_prf[REP][3];
          end else if (cmd_write_now && cmd_addr == kept_prf[link][slot]) begin
            kept_valid[link][slot] <= 1'b0;
          end
        end
        if (fill && !(|same))
          kept_next[link] <= kept_next[link] + KW'(1);
      end
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < KEEP; slot++) begin
        if (fill && slot_pick == KW'(slot))
          kept_param[link][slot] <= ram_rdata[REP];
      end
    end
  end

  // COMMAND COMPLETION
  always_ff @(posedge clk) begin
    if (reset) begin
      write_done_q <= 1'b0;
      cmd_done     <= 1'b0;
    end else begin
      write_done_q <= cmd_write_now;
      cmd_done     <= write_done_q | (tag_valid[0][3] & tag_cmd[0][3]);
    end
    if (tag_valid[0][3] & tag_cmd[0][3])
      cmd_rdata <= ram_rdata[0];
  end

endmodule
