// Receive side of the link: framing, checks, buffer, group queues and dispatch.
module rx_path (
  input  logic         clk,
  input  logic         rst_n,
  // PHY
  input  logic [255:0] phy_rx_data,
  // link state
  input  logic         link_up,
  input  logic         link_restart,
  // events
  output logic [1:0]   irtry_valid,
  output logic [3:0]   irtry_flags [2],
  output logic [7:0]   irtry_frp   [2],
  output logic [1:0]   run_break,
  output logic         ack_valid,
  output logic [7:0]   ack_rrp,
  output logic [5:0]   host_tokens,
  output logic [7:0]   last_frp,
  output logic         last_frp_changed,
  output logic         bad_packet,
  output logic         error_abort,
  output logic         abort_cleared,
  output logic [3:0]   tokens_freed,
  output logic         tokens_freed_valid,
  output logic         buffer_empty,
  // dispatch port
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
  // status
  output logic         rx_error_event
);

  logic [255:0] port_word;
  logic [255:0] word;
  logic [1:0]   f_null;
  logic [1:0]   f_ctrl;
  logic [1:0]   f_lngbad;
  logic [1:0]   f_ctrl_lenbad;
  logic [1:0]   f_seqd;
  logic [1:0]   f_pret;
  logic [1:0]   f_irtry;
  logic [1:0]   f_cea;
  logic [1:0]   f_err;
  logic [1:0]   f_search;
  logic [3:0]   f_len   [2];
  logic [1:0]   f_ahash [2];
  logic [1:0]   f_klo   [2];
  logic [1:0]   f_khi   [2];
  logic         single_mode;
  logic         exit0;
  logic         frame_clear;
  logic [1:0]   hdr;
  logic [1:0]   tail;
  logic         cont;
  logic [1:0]   single_ok;
  logic         ok0;
  logic         ok1;
  logic [8:0]   reclaim_ptr;
  logic [8:0]   write_ptr;
  logic [1:0]   store;
  logic [1:0]   write_en;
  logic         pool_free_any;
  logic [3:0]   pool_free_idx;
  logic         pool_write;
  logic [8:0]   pool_write_start;
  logic [63:0]  pool_write_hdr;
  logic         pool_alloc;
  logic [15:0]  pool_drop;
  logic [15:0]  pool_release;
  logic [15:0]  pool_busy;
  logic [8:0]   pool_start  [16];
  logic [63:0]  pool_header [16];
  logic [1:0]   commit_valid;
  logic [8:0]   commit_start [2];
  logic [1:0]   commit_group [2];
  logic [1:0]   commit_single;
  logic [1:0]   commit_miss;
  logic [8:0]   commit_ptr;
  logic         restart_q;
  logic         grant_valid;
  logic [1:0]   grant_group;
  logic [8:0]   grant_start;
  logic [1:0]   grant_size;
  logic         grant_take;
  logic [7:0]   lookup_slot;
  logic         lookup_single;
  logic         retire_valid;
  logic [8:0]   retire_start;
  logic [1:0]   retire_group;
  logic [8:0]   read_quarter;
  logic [3:0]   read_lanes;
  logic [63:0]  read_data [4];

  // FRAMING
  rx_frame u_frame (
    .clk           (clk),
    .rst_n         (rst_n),
    .phy_rx_data   (phy_rx_data),
    .port_word     (port_word),
    .word          (word),
    .f_null        (f_null),
    .f_ctrl        (f_ctrl),
    .f_lngbad      (f_lngbad),
    .f_ctrl_lenbad (f_ctrl_lenbad),
    .f_seqd        (f_seqd),
    .f_pret        (f_pret),
    .f_irtry       (f_irtry),
    .f_cea         (f_cea),
    .f_err         (f_err),
    .f_search      (f_search),
    .f_len         (f_len),
    .f_ahash       (f_ahash),
    .f_klo         (f_klo),
    .f_khi         (f_khi),
    .single_mode   (single_mode),
    .exit0         (exit0),
    .frame_clear   (frame_clear),
    .hdr           (hdr),
    .tail          (tail),
    .cont          (cont)
  );

  // CRC
  rx_crc u_crc (
    .clk       (clk),
    .port_word (port_word),
    .hdr       (hdr),
    .single_ok (single_ok),
    .ok0       (ok0),
    .ok1       (ok1)
  );

  // VERDICT
  rx_check u_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_up          (link_up),
    .link_restart     (link_restart),
    .word             (word),
    .f_null           (f_null),
    .f_ctrl           (f_ctrl),
    .f_lngbad         (f_lngbad),
    .f_ctrl_lenbad    (f_ctrl_lenbad),
    .f_seqd           (f_seqd),
    .f_pret           (f_pret),
    .f_irtry          (f_irtry),
    .f_cea            (f_cea),
    .f_err            (f_err),
    .f_search         (f_search),
    .f_ahash          (f_ahash),
    .f_klo            (f_klo),
    .f_khi            (f_khi),
    .hdr              (hdr),
    .tail             (tail),
    .cont             (cont),
    .single_ok        (single_ok),
    .ok0              (ok0),
    .ok1              (ok1),
    .single_mode      (single_mode),
    .exit0            (exit0),
    .frame_clear      (frame_clear),
    .reclaim_ptr      (reclaim_ptr),
    .write_ptr        (write_ptr),
    .store            (store),
    .write_en         (write_en),
    .pool_free_any    (pool_free_any),
    .pool_free_idx    (pool_free_idx),
    .pool_write       (pool_write),
    .pool_write_start (pool_write_start),
    .pool_write_hdr   (pool_write_hdr),
    .pool_alloc       (pool_alloc),
    .pool_drop        (pool_drop),
    .commit_valid     (commit_valid),
    .commit_start     (commit_start),
    .commit_group     (commit_group),
    .commit_single    (commit_single),
    .commit_miss      (commit_miss),
    .commit_ptr       (commit_ptr),
    .restart_q        (restart_q),
    .irtry_valid      (irtry_valid),
    .irtry_flags      (irtry_flags),
    .irtry_frp        (irtry_frp),
    .run_break        (run_break),
    .ack_valid        (ack_valid),
    .ack_rrp          (ack_rrp),
    .host_tokens      (host_tokens),
    .last_frp         (last_frp),
    .last_frp_changed (last_frp_changed),
    .bad_packet       (bad_packet),
    .error_abort      (error_abort),
    .abort_cleared    (abort_cleared),
    .rx_error_event   (rx_error_event)
  );

  // HEADER STORE
  rx_hdrpool #(
    .ENTRIES (16)
  ) u_hdrpool (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_en     (pool_write),
    .write_start  (pool_write_start),
    .write_hdr    (pool_write_hdr),
    .alloc        (pool_alloc),
    .drop         (pool_drop),
    .release_mask (pool_release),
    .free_any     (pool_free_any),
    .free_idx     (pool_free_idx),
    .busy         (pool_busy),
    .start        (pool_start),
    .header       (pool_header)
  );

  // BUFFER
  assign buffer_empty = reclaim_ptr == write_ptr;

  rx_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .word         (word),
    .write_ptr    (write_ptr),
    .store        (store),
    .write_en     (write_en),
    .read_quarter (read_quarter),
    .read_lanes   (read_lanes),
    .read_data    (read_data)
  );

  // QUEUES
  rx_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .commit_valid       (commit_valid),
    .commit_start       (commit_start),
    .commit_group       (commit_group),
    .commit_single      (commit_single),
    .commit_miss        (commit_miss),
    .commit_ptr         (commit_ptr),
    .restart_q          (restart_q),
    .dsp_grant          (dsp_grant),
    .dsp_pending        (dsp_pending),
    .dsp_beats          (dsp_beats),
    .grant_valid        (grant_valid),
    .grant_group        (grant_group),
    .grant_start        (grant_start),
    .grant_size         (grant_size),
    .grant_take         (grant_take),
    .lookup_slot        (lookup_slot),
    .lookup_single      (lookup_single),
    .retire_valid       (retire_valid),
    .retire_start       (retire_start),
    .retire_group       (retire_group),
    .reclaim_ptr        (reclaim_ptr),
    .tokens_freed       (tokens_freed),
    .tokens_freed_valid (tokens_freed_valid)
  );

  // DISPATCH
  dsp_out u_dsp_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .grant_valid   (grant_valid),
    .grant_group   (grant_group),
    .grant_start   (grant_start),
    .grant_size    (grant_size),
    .grant_take    (grant_take),
    .lookup_slot   (lookup_slot),
    .lookup_single (lookup_single),
    .retire_valid  (retire_valid),
    .retire_start  (retire_start),
    .retire_group  (retire_group),
    .pool_busy     (pool_busy),
    .pool_start    (pool_start),
    .pool_header   (pool_header),
    .pool_release  (pool_release),
    .read_quarter  (read_quarter),
    .read_lanes    (read_lanes),
    .read_data     (read_data),
    .dsp_ready     (dsp_ready),
    .dsp_valid     (dsp_valid),
    .dsp_group     (dsp_group),
    .dsp_first     (dsp_first),
    .dsp_last      (dsp_last),
    .dsp_err       (dsp_err),
    .dsp_hdr       (dsp_hdr),
    .dsp_data      (dsp_data)
  );

endmodule
