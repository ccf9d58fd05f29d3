// Transmit side of the link: response store, framer, CRC, retry buffer and link control.
module tx_path #(
  parameter int RESP_SKID_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  // PHY
  output logic [255:0] phy_tx_data,
  // responses
  output logic         rsp_credit,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic         rsp_first,
  input  logic         rsp_last,
  input  logic [63:0]  rsp_hdr,
  input  logic [127:0] rsp_data,
  // configuration and status
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_retry_timeout,
  input  logic         cfg_clear,
  output logic         sts_link_up,
  output logic         sts_error_abort,
  output logic [15:0]  sts_rx_errors,
  output logic [15:0]  sts_replays,
  output logic [9:0]   sts_host_tokens,
  // link state to the receive side
  output logic         link_up,
  output logic         link_restart,
  // receive-side events
  input  logic [1:0]   irtry_valid,
  input  logic [3:0]   irtry_flags [2],
  input  logic [7:0]   irtry_frp   [2],
  input  logic [1:0]   run_break,
  input  logic         ack_valid,
  input  logic [7:0]   ack_rrp,
  input  logic [5:0]   host_tokens,
  input  logic [7:0]   last_frp,
  input  logic         last_frp_changed,
  input  logic         bad_packet,
  input  logic         error_abort,
  input  logic         abort_cleared,
  input  logic [3:0]   tokens_freed,
  input  logic         tokens_freed_valid,
  input  logic         rx_error_event,
  // work of the earlier session
  input  logic         buffer_empty,
  input  logic         dispatched
);

  // LINK CONTROL
  logic       init_send;
  logic [3:0] init_flags;
  logic       init_take;
  logic       irtry_req;
  logic [3:0] irtry_flags_out;
  logic       irtry_take;
  logic       replay_begin;
  logic [7:0] replay_from;
  logic       resp_start;
  logic       resp_drop;
  logic [9:0] answers_due;

  link_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_retry_timeout (cfg_retry_timeout),
    .cfg_clear         (cfg_clear),
    .sts_link_up       (sts_link_up),
    .sts_error_abort   (sts_error_abort),
    .sts_rx_errors     (sts_rx_errors),
    .sts_replays       (sts_replays),
    .irtry_valid       (irtry_valid),
    .irtry_flags       (irtry_flags),
    .irtry_frp         (irtry_frp),
    .run_break         (run_break),
    .bad_packet        (bad_packet),
    .error_abort       (error_abort),
    .abort_cleared     (abort_cleared),
    .rx_error_event    (rx_error_event),
    .buffer_empty      (buffer_empty),
    .dispatched        (dispatched),
    .resp_start        (resp_start),
    .resp_drop         (resp_drop),
    .answers_due       (answers_due),
    .link_up           (link_up),
    .link_restart      (link_restart),
    .init_send         (init_send),
    .init_flags        (init_flags),
    .init_take         (init_take),
    .irtry_req         (irtry_req),
    .irtry_flags_out   (irtry_flags_out),
    .irtry_take        (irtry_take),
    .replay_begin      (replay_begin),
    .replay_from       (replay_from)
  );

  // RESPONSE STORE
  logic         head_avail;
  logic         resp_arrived;
  logic         head_ready;
  logic [3:0]   head_lng;
  logic         reserve;
  logic         start;
  logic         pop;
  logic [255:0] pop_word;

  resp_skid #(
    .DEPTH (RESP_SKID_DEPTH)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_first  (rsp_first),
    .rsp_last   (rsp_last),
    .rsp_hdr    (rsp_hdr),
    .rsp_data   (rsp_data),
    .head_avail (head_avail),
    .head_lng   (head_lng),
    .head_ready (head_ready),
    .arrived    (resp_arrived),
    .reserve    (reserve),
    .start      (start),
    .pop        (pop),
    .pop_word   (pop_word)
  );

  // ACCOUNTING
  logic [7:0] free_rows;
  logic [9:0] host_tok;
  logic [2:0] credits_out;
  logic [7:0] tret_rows;
  logic [4:0] rtc_avail;
  logic       tret_due;
  logic       replay_active;
  logic [7:0] replay_ptr;
  logic       replay_step;
  logic       replay_skip;
  logic [3:0] resp_flits;
  logic [2:0] resp_rows;
  logic       tret_start;
  logic       rtc_take;
  logic [7:0] wr_ptr;

  ack_tracker u_ack (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_up            (link_up),
    .link_restart       (link_restart),
    .ack_valid          (ack_valid),
    .ack_rrp            (ack_rrp),
    .host_tokens        (host_tokens),
    .tokens_freed       (tokens_freed),
    .tokens_freed_valid (tokens_freed_valid),
    .wr_ptr             (wr_ptr),
    .resp_start         (resp_start),
    .resp_drop          (resp_drop),
    .resp_flits         (resp_flits),
    .resp_rows          (resp_rows),
    .tret_start         (tret_start),
    .rtc_take           (rtc_take),
    .replay_step        (replay_step),
    .resp_arrived       (resp_arrived),
    .answers_due        (answers_due),
    .replay_begin       (replay_begin),
    .replay_from        (replay_from),
    .free_rows          (free_rows),
    .host_tok           (host_tok),
    .credits_out        (credits_out),
    .tret_rows          (tret_rows),
    .rtc_avail          (rtc_avail),
    .tret_due           (tret_due),
    .replay_active      (replay_active),
    .replay_ptr         (replay_ptr),
    .replay_skip        (replay_skip),
    .rsp_credit         (rsp_credit)
  );

  assign sts_host_tokens = host_tok;

  // FRAMER
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;
  logic         flag_we;
  logic [7:0]   flag_row;
  logic         flag_last;
  logic         look_last;
  logic [255:0] word;
  logic         word_first;
  logic         word_last;
  logic         word_null;
  logic [7:0]   word_rrp;

  tx_frame u_frame (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_up          (link_up),
    .link_restart     (link_restart),
    .init_send        (init_send),
    .init_flags       (init_flags),
    .init_take        (init_take),
    .irtry_req        (irtry_req),
    .irtry_flags      (irtry_flags_out),
    .irtry_take       (irtry_take),
    .last_frp         (last_frp),
    .last_frp_changed (last_frp_changed),
    .head_ready       (head_ready),
    .head_lng         (head_lng),
    .reserve          (reserve),
    .start            (start),
    .pop              (pop),
    .pop_word         (pop_word),
    .free_rows        (free_rows),
    .host_tok         (host_tok),
    .tret_rows        (tret_rows),
    .rtc_avail        (rtc_avail),
    .tret_due         (tret_due),
    .replay_active    (replay_active),
    .replay_ptr       (replay_ptr),
    .replay_skip      (replay_skip),
    .replay_step      (replay_step),
    .resp_start       (resp_start),
    .resp_drop        (resp_drop),
    .resp_flits       (resp_flits),
    .resp_rows        (resp_rows),
    .tret_start       (tret_start),
    .rtc_take         (rtc_take),
    .wr_ptr           (wr_ptr),
    .ram_ce           (ram_ce),
    .ram_we           (ram_we),
    .ram_addr         (ram_addr),
    .ram_wdata        (ram_wdata),
    .ram_rdata        (ram_rdata),
    .flag_we          (flag_we),
    .flag_row         (flag_row),
    .flag_last        (flag_last),
    .look_last        (look_last),
    .word_out         (word),
    .first_out        (word_first),
    .last_out         (word_last),
    .null_out         (word_null),
    .rrp_out          (word_rrp)
  );

  // RETRY BUFFER
  retry_buffer u_retry (
    .clk       (clk),
    .rst_n     (rst_n),
    .ram_ce    (ram_ce),
    .ram_we    (ram_we),
    .ram_addr  (ram_addr),
    .ram_wdata (ram_wdata),
    .ram_rdata (ram_rdata),
    .flag_we   (flag_we),
    .flag_row  (flag_row),
    .flag_last (flag_last),
    .look_row  (replay_ptr),
    .look_last (look_last)
  );

  // CRC AND PORT REGISTER
  tx_crc u_crc (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_in     (word),
    .first_in    (word_first),
    .last_in     (word_last),
    .null_in     (word_null),
    .rrp_in      (word_rrp),
    .phy_tx_data (phy_tx_data)
  );

endmodule
