# Tcl procs that use the place-and-route tool's own commands, sourced by the
# flow's routing and ECO stages.
PNR_HOOKS = tools/pnr_hooks.tcl

# The same for the 1.06 GHz grade's rounds alone.
GRADE_HOOKS = tools/grade_hooks.tcl
