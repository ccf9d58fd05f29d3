// Request output stage of one engine group: grant order, 2-entry skid and output register.
module req_group_stage #(
  parameter logic [1:0] GROUP_ID    = 2'd0,
  parameter int         ORDER_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // GRANT ORDER
  input  logic         order_push,
  input  logic [1:0]   order_link,
  output logic         sel_valid,
  output logic [1:0]   sel_link,
  output logic         next_valid,
  output logic [1:0]   next_link,
  output logic         space_next,

  // BEAT FROM THE SELECTED LINK
  input  logic         in_push,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_err,
  input  logic         in_wait,
  input  logic [63:0]  in_hdr,
  input  logic [63:0]  in_param,
  input  logic [255:0] in_data,

  // LOOKUP RESULTS, ONE PER REPLICA
  input  logic [1:0]   res_valid,
  input  logic [1:0]   res_link  [2],
  input  logic [63:0]  res_param [2],

  // ENGINE GROUP PORT
  output logic         eg_req_valid,
  input  logic         eg_req_ready,
  output logic         eg_req_first,
  output logic         eg_req_last,
  output logic [1:0]   eg_req_link,
  output logic         eg_req_err,
  output logic [63:0]  eg_req_hdr,
  output logic [63:0]  eg_req_param,
  output logic [255:0] eg_req_data
);

  localparam int BEAT_W = 2 + 1 + 1 + 1 + 64 + 256;

  logic [BEAT_W-1:0] in_beat;
  logic [BEAT_W-1:0] skid_beat  [2];
  logic [63:0]       skid_param [2];
  logic [1:0]        skid_wait;
  logic [1:0]        skid_link  [2];
  logic [1:0]        skid_wr;
  logic [1:0]        skid_rd;
  logic [1:0]        skid_count;
  logic [1:0]        held;
  logic [1:0]        fill;
  logic [63:0]       fill_param [2];
  logic              head;
  logic              load_valid;
  logic [BEAT_W-1:0] load_beat;
  logic [63:0]       load_param;
  logic              gclk;

  // GRANT ORDER
  order_fifo #(
    .WIDTH (2),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk        (clk),
    .reset      (reset),
    .push       (order_push),
    .push_data  (order_link),
    .pop        (in_push & in_last),
    .head_valid (sel_valid),
    .head       (sel_link),
    .next_valid (next_valid),
    .next_head  (next_link)
  );

  // A beat may arrive next cycle only if the skid still has room when the
  // engine takes nothing, because the engine's ready reaches only the clock
  // gate. An empty output register takes the skid head unless it waits.
  assign skid_count = skid_wr - skid_rd;
  assign space_next = (3'(skid_count) + 3'(in_push) - 3'(~eg_req_valid & load_valid)) <= 3'd1;

  // SKID
  assign in_beat = {sel_link, in_first, in_last, in_err, in_hdr, in_data};
  assign head    = skid_rd[0];
  assign held[0] = (skid_count == 2'd2) | ((skid_count == 2'd1) & ~head);
  assign held[1] = (skid_count == 2'd2) | ((skid_count == 2'd1) & head);

  // The oldest waiting entry of a link takes that link's lookup result.
  for (genvar entry = 0; entry < 2; entry++) begin : g_fill
    logic [1:0] match;
    logic       older_match;

    for (genvar rep = 0; rep < 2; rep++) begin : g_rep
      logic older_waits;

      assign older_waits = held[1-entry] & skid_wait[1-entry] & (skid_link[1-entry] == res_link[rep]) &
                           (head == 1'(1-entry));
      assign match[rep]  = res_valid[rep] & held[entry] & skid_wait[entry] &
                           (skid_link[entry] == res_link[rep]) & ~older_waits;
    end

    assign fill[entry]       = |match;
    assign fill_param[entry] = match[1] ? res_param[1] : res_param[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_wr      <= 2'd0;
      skid_wait    <= 2'd0;
      skid_link[0] <= 2'd0;
      skid_link[1] <= 2'd0;
    end else begin
      if (in_push)
        skid_wr <= skid_wr + 2'd1;
      for (int entry = 0; entry < 2; entry++) begin
        if (in_push && skid_wr[0] == 1'(entry)) begin
          skid_wait[entry] <= in_wait;
          skid_link[entry] <= sel_link;
        end else if (fill[entry]) begin
          skid_wait[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (in_push && skid_wr[0] == 1'(entry)) begin
        skid_beat[entry]  <= in_beat;
        skid_param[entry] <= in_param;
      end else if (fill[entry]) begin
        skid_param[entry] <= fill_param[entry];
      end
    end
  end

  // OUTPUT REGISTER
  // A search still waiting for its parameters stays in the skid.
  always_comb begin
    if (skid_count != 2'd0) begin
      load_valid = ~skid_wait[head];
      load_beat  = skid_beat[head];
      load_param = skid_param[head];
    end else begin
      load_valid = in_push & ~in_wait;
      load_beat  = in_beat;
      load_param = in_param;
    end
  end

  // Clocked only when the engine takes the beat or the register is empty, so
  // the ready pin goes straight into the gate's latch.
  cfe_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (eg_req_ready),
    .test_en (~eg_req_valid | test_mode | reset),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (reset) begin
      eg_req_valid <= 1'b0;
      eg_req_link  <= 2'd0;
      eg_req_first <= 1'b0;
      eg_req_last  <= 1'b0;
      eg_req_err   <= 1'b0;
      skid_rd      <= 2'd0;
    end else begin
      eg_req_valid <= load_valid;
      skid_rd      <= skid_rd + 2'(load_valid);
      if (load_valid)
        {eg_req_link, eg_req_first, eg_req_last, eg_req_err} <= load_beat[BEAT_W-1 -: 5];
    end
  end

  always_ff @(posedge gclk) begin
    if (load_valid) begin
      eg_req_hdr   <= load_beat[256 +: 64];
      eg_req_data  <= load_beat[255:0];
      eg_req_param <= load_param;
    end
  end

endmodule
