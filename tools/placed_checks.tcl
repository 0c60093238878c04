# ----------------------------------------------------------------------------
# placed_checks.tcl : constraint, placement and supply checks on the placed design
# ----------------------------------------------------------------------------

# Run under the router's --no-guess, which stops at a constraint that matches
# nothing; check_run then ends the run on an illegal placement, an unconnected
# supply, an unclocked register or an untimed endpoint.
source flow/common.tcl
read_libraries
read_db $::env(PLACED_DB)
read_timing_setup
estimate_parasitics -placement

check_setup -verbose
check_run -last {placement power_grid clocked timed}
