// Link start-up, retry control packet runs and error counters.
module link_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  // configuration and status ports
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_retry_timeout,
  input  logic        cfg_clear,
  output logic        sts_link_up,
  output logic        sts_error_abort,
  output logic [15:0] sts_rx_errors,
  output logic [15:0] sts_replays,
  // receive-side events
  input  logic [1:0]  irtry_valid,
  input  logic [3:0]  irtry_flags [2],
  input  logic [7:0]  irtry_frp   [2],
  input  logic [1:0]  run_break,       // slot holds a flit that is not a good NULL or IRTRY
  input  logic        bad_packet,
  input  logic        error_abort,
  input  logic        abort_cleared,
  input  logic        rx_error_event,
  // work of the earlier session
  input  logic        buffer_empty,
  input  logic        dispatched,      // first beat of a request taken at dsp_*
  input  logic        resp_start,
  input  logic        resp_drop,
  output logic [9:0]  answers_due,     // requests dispatched and not yet answered
  // link state
  output logic        link_up,
  output logic        link_restart,
  output logic        init_send,       // link down and enabled: send Init flits
  output logic [3:0]  init_flags,
  input  logic        init_take,       // scheduler sent an Init flit
  // retry runs
  output logic        irtry_req,
  output logic [3:0]  irtry_flags_out,
  input  logic        irtry_take,
  output logic        replay_begin,
  output logic [7:0]  replay_from
);

  import cfe_pkg::*;

  // CONFIGURATION REGISTERS
  logic       enable_q;
  logic [7:0] timeout_q;
  logic       clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      timeout_q <= 8'd64;
      clear_q   <= 1'b0;
    end else begin
      enable_q  <= cfg_enable;
      timeout_q <= cfg_retry_timeout;
      clear_q   <= cfg_clear;
    end
  end

  // IRTRY RUNS RECEIVED
  // A run counts good IRTRY flits in consecutive word slots. A cycle without
  // one breaks it, because the host sends its runs one flit a cycle.
  typedef struct packed {
    logic [1:0] count;
    logic       hit;
    logic [7:0] frp;
  } run_t;

  function automatic run_t run_step(input logic [1:0] count, input logic [1:0] valid,
                                    input logic [1:0] match, input logic [7:0] frp0,
                                    input logic [7:0] frp1);
    run_t r;
    r.count = (valid == 2'b00) ? 2'd0 : count;
    r.hit   = 1'b0;
    r.frp   = frp0;
    if (valid[0]) begin
      r.hit   = match[0] && (r.count == 2'd1);
      r.count = !match[0] ? 2'd0 : (r.count == 2'd2) ? 2'd2 : r.count + 2'd1;
    end
    if (valid[1] && match[1] && (r.count == 2'd1)) begin
      r.hit = 1'b1;
      r.frp = frp1;
    end
    if (valid[1]) begin
      r.count = !match[1] ? 2'd0 : (r.count == 2'd2) ? 2'd2 : r.count + 2'd1;
    end
    return r;
  endfunction

  logic [1:0] is_init;
  logic [1:0] is_init_ack;
  logic [1:0] is_init_only;
  logic [1:0] is_start;
  logic [1:0] start_seen;
  logic [1:0] init_run;
  logic [1:0] ack_run;
  logic [1:0] start_run;
  run_t       init_next;
  run_t       ack_next;
  run_t       start_next;

  for (genvar i = 0; i < 2; i++) begin : g_flags
    assign is_init[i]      = irtry_flags[i][FLG_INIT];
    assign is_init_ack[i]  = irtry_flags[i][FLG_INIT] && irtry_flags[i][FLG_INIT_ACK];
    assign is_init_only[i] = irtry_valid[i] && irtry_flags[i][FLG_INIT] && !irtry_flags[i][FLG_INIT_ACK];
    assign is_start[i]     = irtry_valid[i] && irtry_flags[i][FLG_START_RETRY];
  end

  // Any flit but a good NULL or IRTRY ends a StartRetry run.
  assign start_seen = irtry_valid | run_break;

  assign init_next  = run_step(init_run, irtry_valid, is_init, irtry_frp[0], irtry_frp[1]);
  assign ack_next   = run_step(ack_run, irtry_valid, is_init_ack, irtry_frp[0], irtry_frp[1]);
  assign start_next = run_step(start_run, start_seen, is_start, irtry_frp[0], irtry_frp[1]);

  // WORK OF THE EARLIER SESSION
  // A restarted link stays in start-up until its buffer is empty and every
  // request that it dispatched has been answered, and the answer sent or
  // discarded. Only then is no flit or response of the earlier session left.
  logic dispatched_q;
  logic settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatched_q <= 1'b0;
      answers_due  <= '0;
      settled      <= 1'b0;
    end else begin
      dispatched_q <= dispatched;
      answers_due  <= answers_due + 10'(dispatched_q) - 10'(resp_start || resp_drop);
      settled      <= buffer_empty && (answers_due == 10'd0);
    end
  end

  // START-UP
  // Init flits are counted afresh in start-up and are not subject to the
  // one-shot run rule. A restarting host sends Init without a break, and the
  // flits after the drop must still set InitAck.
  // A host that has seen two InitAck flits comes up at the first word from us
  // that is not Init, and restarts at our next Init. Its Init flits sent
  // before then must not count, so after such a word the link ignores Init
  // until it receives a word without one.
  logic       init_acked;      // two Init flits received: set InitAck
  logic       peer_acked;      // two Init+InitAck flits received
  logic [3:0] acks_sent;
  logic       drop;
  logic [1:0] acks_told;       // InitAck flits sent since the host entered start-up
  logic       host_waking;     // the host comes up and restarts
  logic [1:0] init_valid;
  logic       counting;

  assign drop         = link_up && (!enable_q || (is_init_only != 2'b00));
  assign init_send    = enable_q && !link_up;
  assign init_flags   = {init_acked, 1'b1, 2'b00};
  assign init_valid   = irtry_valid & is_init;
  assign counting     = enable_q && !host_waking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acks_told   <= '0;
      host_waking <= 1'b0;
    end else if (!init_take && (acks_told == 2'd2)) begin
      acks_told   <= '0;
      host_waking <= 1'b1;
    end else begin
      if (init_take && init_acked && (acks_told != 2'd2)) begin
        acks_told <= acks_told + 2'd1;
      end
      if (init_valid == 2'b00) begin
        host_waking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up      <= 1'b0;
      link_restart <= 1'b0;
      init_acked   <= 1'b0;
      peer_acked   <= 1'b0;
      acks_sent    <= '0;
      init_run     <= '0;
      ack_run      <= '0;
    end else begin
      link_restart <= drop;
      init_run     <= (link_up || !counting) ? 2'd0 : init_next.count;
      ack_run      <= (link_up || !counting) ? 2'd0 : ack_next.count;
      if (link_up) begin
        if (drop) begin
          link_up    <= 1'b0;
          init_acked <= 1'b0;
          peer_acked <= 1'b0;
          acks_sent  <= '0;
        end
      end else if (!counting) begin
        init_acked <= 1'b0;
        peer_acked <= 1'b0;
        acks_sent  <= '0;
      end else begin
        if (init_next.count == 2'd2) begin
          init_acked <= 1'b1;
        end
        if (ack_next.count == 2'd2) begin
          peer_acked <= 1'b1;
        end
        if (init_take && init_acked && !acks_sent[3]) begin
          acks_sent <= acks_sent + 4'd1;
        end
        if (peer_acked && acks_sent[3] && settled) begin
          link_up <= 1'b1;
        end
      end
    end
  end

  // RETRY REQUESTS
  // A StartRetry pair taken during a ClearErrorAbort run leaves another run
  // pending. The run in progress is finished but begins no replay, and the
  // replay starts after the next run from the newer pointer. A pair taken with
  // the last flit of the run still lets the replay begin, to keep the hit off
  // the replay pointer, but the next run holds it back and it is not counted.
  logic       start_pending;   // send a StartRetry run
  logic       clear_pending;   // send a ClearErrorAbort run, then replay
  logic       run_active;
  logic       run_clear;
  logic [1:0] run_left;
  logic [8:0] timer;
  logic       timer_on;
  logic       start_hit;
  logic       run_first;
  logic       run_end;
  logic       first_is_clear;
  logic [7:0] timeout_eff;

  assign start_hit      = link_up && start_next.hit;
  assign first_is_clear = !start_pending;
  assign run_first      = irtry_take && !run_active;
  assign run_end        = irtry_take && run_active && (run_left == 2'd0);
  assign irtry_req      = link_up && (run_active || start_pending || clear_pending);
  assign irtry_flags_out = (run_active ? run_clear : first_is_clear) ? 4'b0010 : 4'b0001;
  assign timeout_eff    = (timeout_q < 8'd16) ? 8'd16 : timeout_q;
  assign replay_begin   = run_end && run_clear && !clear_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || link_restart) begin
      start_pending <= 1'b0;
      clear_pending <= 1'b0;
      run_active    <= 1'b0;
      run_clear     <= 1'b0;
      run_left      <= '0;
      timer         <= '0;
      timer_on      <= 1'b0;
      replay_from   <= '0;
      start_run     <= '0;
    end else begin
      start_run <= start_next.count;

      if (start_hit) begin
        clear_pending <= 1'b1;
        replay_from   <= start_next.frp;
      end else if (run_first && first_is_clear) begin
        clear_pending <= 1'b0;
      end

      if (link_up && bad_packet) begin
        start_pending <= 1'b1;
      end else if (timer_on && (timer == 9'd1) && error_abort) begin
        start_pending <= 1'b1;
      end else if (run_first && !first_is_clear) begin
        start_pending <= 1'b0;
      end

      if (run_first) begin
        run_active <= 1'b1;
        run_clear  <= first_is_clear;
        run_left   <= 2'd2;
      end else if (run_end) begin
        run_active <= 1'b0;
      end else if (irtry_take) begin
        run_left <= run_left - 2'd1;
      end

      // The time-out runs from the first flit of each StartRetry run.
      if (run_first && !first_is_clear) begin
        timer    <= {1'b0, timeout_eff};
        timer_on <= 1'b1;
      end else if (abort_cleared || !error_abort || (timer == 9'd1)) begin
        timer_on <= 1'b0;
      end else if (timer_on) begin
        timer <= timer - 9'd1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_link_up     <= 1'b0;
      sts_error_abort <= 1'b0;
      sts_rx_errors   <= '0;
      sts_replays     <= '0;
    end else begin
      sts_link_up     <= link_up;
      sts_error_abort <= error_abort;
      if (clear_q) begin
        sts_rx_errors <= '0;
      end else if (rx_error_event && (sts_rx_errors != 16'hFFFF)) begin
        sts_rx_errors <= sts_rx_errors + 16'd1;
      end
      if (clear_q) begin
        sts_replays <= '0;
      end else if (replay_begin && !start_hit && (sts_replays != 16'hFFFF)) begin
        sts_replays <= sts_replays + 16'd1;
      end
    end
  end

endmodule
