module cfe_booking_bind;

  bind cfe_link cfe_booking_probe u_booking_probe (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .dsp_beats  (dsp_beats),
    .dsp_grant  (dsp_grant)
  );

endmodule
