# expect: ^FAIL: own chains of cfe_link spread [0-9.]+%, over 10%
# Rotating three SI nets moves flops 1000 to 1299 of chain 0 into chain 1,
# behind its flop 999. Every flop stays on a chain that traces.
/ \\u_tx\.u_retry\.u_bank0\.rdata\[83\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(_003054_)/
/ \\u_rx\.u_buffer\.g_lane\[0\]\.u_lane\.wdata_q\[24\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(_001465_)/
/ \\u_rx\.u_buffer\.g_lane\[2\]\.u_lane\.raddr_q\[5\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(_006082_)/
