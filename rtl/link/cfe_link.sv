// Link partition: one host link, its receive path and its transmitter.
module cfe_link #(
  parameter int RESP_SKID_DEPTH = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  // PHY
  input  logic [255:0] phy_rx_data,
  output logic [255:0] phy_tx_data,
  // dispatch
  output logic [7:0]   dsp_pending,
  output logic [23:0]  dsp_beats,
  input  logic [3:0]   dsp_grant,
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [1:0]   dsp_group,
  output logic         dsp_first,
  output logic         dsp_last,
  output logic         dsp_err,
  output logic [63:0]  dsp_hdr,
  output logic [255:0] dsp_data,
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
  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RECEIVE PATH
  logic       link_up;
  logic       link_restart;
  logic [1:0] irtry_valid;
  logic [3:0] irtry_flags [2];
  logic [7:0] irtry_frp   [2];
  logic [1:0] run_break;
  logic       ack_valid;
  logic [7:0] ack_rrp;
  logic [5:0] host_tokens;
  logic [7:0] last_frp;
  logic       last_frp_changed;
  logic       bad_packet;
  logic       error_abort;
  logic       abort_cleared;
  logic [3:0] tokens_freed;
  logic       tokens_freed_valid;
  logic       rx_error_event;
  logic       buffer_empty;
  logic       dispatched;

  assign dispatched = dsp_valid && dsp_ready && dsp_first;

  rx_path u_rx (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .phy_rx_data        (phy_rx_data),
    .link_up            (link_up),
    .link_restart       (link_restart),
    .irtry_valid        (irtry_valid),
    .irtry_flags        (irtry_flags),
    .irtry_frp          (irtry_frp),
    .run_break          (run_break),
    .ack_valid          (ack_valid),
    .ack_rrp            (ack_rrp),
    .host_tokens        (host_tokens),
    .last_frp           (last_frp),
    .last_frp_changed   (last_frp_changed),
    .bad_packet         (bad_packet),
    .error_abort        (error_abort),
    .abort_cleared      (abort_cleared),
    .tokens_freed       (tokens_freed),
    .tokens_freed_valid (tokens_freed_valid),
    .buffer_empty       (buffer_empty),
    .dsp_pending        (dsp_pending),
    .dsp_beats          (dsp_beats),
    .dsp_grant          (dsp_grant),
    .dsp_valid          (dsp_valid),
    .dsp_ready          (dsp_ready),
    .dsp_group          (dsp_group),
    .dsp_first          (dsp_first),
    .dsp_last           (dsp_last),
    .dsp_err            (dsp_err),
    .dsp_hdr            (dsp_hdr),
    .dsp_data           (dsp_data),
    .rx_error_event     (rx_error_event)
  );

  // TRANSMIT PATH
  tx_path #(
    .RESP_SKID_DEPTH (RESP_SKID_DEPTH)
  ) u_tx (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .phy_tx_data        (phy_tx_data),
    .rsp_credit         (rsp_credit),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_first          (rsp_first),
    .rsp_last           (rsp_last),
    .rsp_hdr            (rsp_hdr),
    .rsp_data           (rsp_data),
    .cfg_enable         (cfg_enable),
    .cfg_retry_timeout  (cfg_retry_timeout),
    .cfg_clear          (cfg_clear),
    .sts_link_up        (sts_link_up),
    .sts_error_abort    (sts_error_abort),
    .sts_rx_errors      (sts_rx_errors),
    .sts_replays        (sts_replays),
    .sts_host_tokens    (sts_host_tokens),
    .link_up            (link_up),
    .link_restart       (link_restart),
    .irtry_valid        (irtry_valid),
    .irtry_flags        (irtry_flags),
    .irtry_frp          (irtry_frp),
    .run_break          (run_break),
    .ack_valid          (ack_valid),
    .ack_rrp            (ack_rrp),
    .host_tokens        (host_tokens),
    .last_frp           (last_frp),
    .last_frp_changed   (last_frp_changed),
    .bad_packet         (bad_packet),
    .error_abort        (error_abort),
    .abort_cleared      (abort_cleared),
    .tokens_freed       (tokens_freed),
    .tokens_freed_valid (tokens_freed_valid),
    .rx_error_event     (rx_error_event),
    .buffer_empty       (buffer_empty),
    .dispatched         (dispatched)
  );

endmodule
