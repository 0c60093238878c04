# ----------------------------------------------------------------------------
# sim.mk : simulator command lines of the scan and four-state checks
# ----------------------------------------------------------------------------

SIM_THREADS ?= $(or $(TOOL_THREADS),4)

# The check scripts fill in {sources}, {top} and {plusargs}, and for the
# scan shift {scope} and {sdf}. The simulator starts every register and
# memory at X.

# Scan shift: cell timing paths on, so that the flops take the clock to
# output of the delay file, and timing checks off
SIM_SCAN_SHIFT = $(SIMULATOR) sim --threads $(SIM_THREADS) -notimingchecks \
                 -sdf {scope}={sdf} -f {sources} --top {top} {plusargs}

# Four-state runs of the RTL and of a netlist in zero delay
SIM_RTL        = $(SIMULATOR) sim --threads $(SIM_THREADS) -f {sources} --top {top} {plusargs}
SIM_NETLIST    = $(SIMULATOR) sim --threads $(SIM_THREADS) -nospecify -f {sources} --top {top} {plusargs}
