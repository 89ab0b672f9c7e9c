# Runs that the bench patch adds, one plusarg a line
# The sign-off bench check allows twelve runs, which the frozen bench already has, so the stride checks
# extend the registers, reset_clk, reset_both, edges and flush runs, and no run is added.
