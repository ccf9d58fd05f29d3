# expect: ^ +0 .*FAIL never comes out
/ \\u_rx\.u_buffer\.g_lane\[0\]\.u_lane\.wdata_q\[58\]\$_DFF_P_ /s/\.CLK([^)]*)/.CLK(1'b0)/
