# expect: FAIL trace: break
/ \\u_rx\.u_buffer\.g_lane\[0\]\.u_lane\.wdata_q\[58\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI()/
