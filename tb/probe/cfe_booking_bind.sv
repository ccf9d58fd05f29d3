module cfe_booking_bind;

  bind cfe_link cfe_booking_probe u_booking_probe (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .dsp_pending(dsp_pending),
    .dsp_beats  (dsp_beats),
    .dsp_grant  (dsp_grant),
    .dsp_valid  (dsp_valid),
    .dsp_ready  (dsp_ready),
    .dsp_group  (dsp_group),
    .dsp_first  (dsp_first),
    .dsp_last   (dsp_last)
  );

endmodule
