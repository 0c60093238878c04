# ----------------------------------------------------------------------------
# repair.tcl : router hook ahead of the timing repairs
# ----------------------------------------------------------------------------

# Without a power test the router judges its sizing by slack and area
# alone, and takes back a pass of threshold swaps whole when it does not
# raise the worst slack. A vectorless test prices power in every sizing
# and buffering choice. The router drops the test at the end of a
# session, so each stage sets it again.
set_power_test -vectorless
