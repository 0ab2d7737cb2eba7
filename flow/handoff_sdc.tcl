# Block constraints for the chip in one mode, from the routed top
# The port budgets count from the register nearest the mean clock arrival, so the SDC is read after
# the routed parasitics, as sign-off reads it, and written out with those registers named.
source flow/common.tcl
set mode $::env(MODE)
set handoff $::env(HANDOFF)
read_views slow
read_db $out/final.odb
read_spef $handoff/$design.slow.spef
set ::clock_tree_built 1
read_constraints $mode
write_sdc -no_timestamp $handoff/$design.$mode.sdc
