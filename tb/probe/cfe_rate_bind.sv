module cfe_rate_bind;

  bind cfe_link cfe_rate_probe u_rate_probe (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .phy_rx_data        (phy_rx_data),
    .dsp_pending        (dsp_pending),
    .commit_valid       (u_rx.commit_valid),
    .commit_start       (u_rx.commit_start),
    .commit_group       (u_rx.commit_group),
    .commit_len         (u_rx.u_queue.commit_len),
    .commit_miss        (u_rx.commit_miss),
    .commit_ptr         (u_rx.commit_ptr),
    .write_ptr          (u_rx.write_ptr),
    .reclaim_ptr        (u_rx.reclaim_ptr),
    .queue_count        (u_rx.u_queue.count),
    .pop                (u_rx.u_queue.pop),
    .heads              ({u_rx.u_queue.g_walk[3].slot[0], u_rx.u_queue.g_walk[2].slot[0],
                          u_rx.u_queue.g_walk[1].slot[0], u_rx.u_queue.g_walk[0].slot[0]}),
    .retire_valid       (u_rx.retire_valid),
    .retire_start       (u_rx.retire_start),
    .retire_group       (u_rx.retire_group),
    .pool_busy          (u_rx.pool_busy),
    .withheld           (u_rx.u_queue.withheld),
    .tokens_freed       (u_rx.tokens_freed),
    .tokens_freed_valid (u_rx.tokens_freed_valid),
    .owed               (u_tx.u_ack.owed),
    .error_abort        (u_rx.error_abort)
  );

endmodule
