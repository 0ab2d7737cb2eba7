# Placed timing in one mode at the slow corner
source flow/common.tcl
load_stage placed $::env(MODE)
estimate_parasitics -placement

# OpenSTA passes no clock edge through a clock gate whose test enable is held high, which would
# leave every gated register untimed in shift mode here. The report frees scan_en instead, so
# both scan and functional data inputs are timed at the shift period.
if {$::SIGNOFF_MODE eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
report_stage placed.$::env(MODE)
