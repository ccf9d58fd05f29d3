source constraints/cfe_top.sdc

# A fifth of the period more setup uncertainty times every register path as
# if the period were cut by 20%.
set_clock_uncertainty -setup [expr {30 + 0.2 * $period}] [all_clocks]
