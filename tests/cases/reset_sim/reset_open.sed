# expect: RESET CHECK FAIL
s/\.A(rst_core_n)/.A(1'b1)/
