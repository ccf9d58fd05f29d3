# Tcl procs that use the place-and-route tool's own commands, sourced by the
# flow's routing and ECO stages.
PNR_HOOKS = tools/pnr_hooks.tcl
