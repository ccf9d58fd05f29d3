# expect: UNKNOWN +sts_link_up
/ \\u_tx\.u_ctrl\.sts_link_up\$_SDFF_PP0_ /,/;/s/\.D([^)]*)/.D(1'bx)/
