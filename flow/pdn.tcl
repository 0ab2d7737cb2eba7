# Power grid
source flow/common.tcl
load_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/pdn_$level.tcl
pdngen
save_stage pdn
