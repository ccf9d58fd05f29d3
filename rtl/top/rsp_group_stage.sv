// Response input stage of one engine group: pin register, 2-entry queue and a registered ready.
module rsp_group_stage (
  input  logic         clk,
  input  logic         reset,

  // ENGINE GROUP PORT
  input  logic         eg_rsp_valid,
  output logic         eg_rsp_ready,
  input  logic [1:0]   eg_rsp_link,
  input  logic         eg_rsp_first,
  input  logic         eg_rsp_last,
  input  logic [63:0]  eg_rsp_hdr,
  input  logic [127:0] eg_rsp_data,

  // CROSSBAR SOURCE
  output logic         out_valid,
  output logic [1:0]   out_link,
  output logic         out_first,
  output logic         out_last,
  output logic [63:0]  out_hdr,
  output logic [127:0] out_data,
  input  logic         out_leave
);

  localparam int BEAT_W = 2 + 1 + 1 + 64 + 128;

  logic              pin_valid;
  logic              ready_seen;
  logic              pin_taken;
  logic [1:0]        pin_link;
  logic [BEAT_W-1:0] pin_beat;
  logic              queue_valid;
  logic [BEAT_W-1:0] queue_beat;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              push;
  logic              pop;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid  <= 1'b0;
      pin_link   <= 2'd0;
      ready_seen <= 1'b0;
    end else begin
      pin_valid  <= eg_rsp_valid;
      pin_link   <= eg_rsp_link;
      ready_seen <= eg_rsp_ready;
    end
    pin_beat <= {eg_rsp_link, eg_rsp_first, eg_rsp_last, eg_rsp_hdr, eg_rsp_data};
  end

  // the pin register holds a new beat only if ready was high at that edge
  assign pin_taken = pin_valid & ready_seen;

  // QUEUE
  // The pin register always moves on: its beat leaves at once when the queue
  // is empty and the link takes it, else it enters the queue.
  assign pop  = queue_valid & out_leave;
  assign push = pin_taken & ~(~queue_valid & out_leave);

  beat_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (2)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (push),
    .push_data  (pin_beat),
    .pop        (pop),
    .head_valid (queue_valid),
    .head_data  (queue_beat),
    .count      (count)
  );

  assign out_valid = queue_valid | pin_taken;
  assign out_link  = queue_valid ? queue_beat[BEAT_W-1 -: 2] : pin_link;
  assign {out_first, out_last, out_hdr, out_data} = queue_valid ? queue_beat[BEAT_W-3:0] : pin_beat[BEAT_W-3:0];

  // A beat the group sends now reaches the queue two edges later, so ready
  // allows for the one that may already be in flight.
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset)
      eg_rsp_ready <= 1'b0;
    else
      eg_rsp_ready <= (3'(count_next) + 3'(eg_rsp_ready)) < 3'd2;
  end

endmodule
