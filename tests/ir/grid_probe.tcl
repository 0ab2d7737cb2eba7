# Static drop of the top's grid on a placed database, before routing
# Usage: LEVEL=smap OUT=build/smap THREADS=1 openroad -exit -no_init tests/ir/grid_probe.tcl
# NET names the supply to analyse (VDD, the default, or VSS).
# GRID_SCRIPT rebuilds the grid from another script first. SCALE_LAYER (a metal or cut layer, or
# "vias") divides that layer's resistance by 100, to show its share of the drop.
source flow/common.tcl
read_views typical
read_db $out/placed.odb
read_constraints func
set_parasitics
estimate_parasitics -placement

# Grid variant
if {[info exists ::env(GRID_SCRIPT)]} {
  pdngen -ripup
  set_voltage_domain -name CORE -power VDD -ground VSS
  source $::env(GRID_SCRIPT)
  pdngen
}

# Layer resistances
# The kit's script leaves M8 and M9 without resistance, which stops the analysis (PSM-0021).
set metal_rc {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02
  M6 1.18619E-02 M7 1.25311E-02 M8 8.4e-3 M9 8.9e-3}
set via_rc {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03
  V7 8.20E-03 V8 6.30E-03}
set_layer_rc -layer M8 -resistance [dict get $metal_rc M8] -capacitance 1e-4
set_layer_rc -layer M9 -resistance [dict get $metal_rc M9] -capacitance 1e-4
set scaled [expr {[info exists ::env(SCALE_LAYER)] ? $::env(SCALE_LAYER) : ""}]
if {[dict exists $metal_rc $scaled]} {
  set_layer_rc -layer $scaled -resistance [expr {[dict get $metal_rc $scaled] / 100}] -capacitance 1e-4
}
dict for {via resistance} $via_rc {
  if {$scaled eq $via || $scaled eq "vias"} {
    set_layer_rc -via $via -resistance [expr {$resistance / 100}]
  }
}

# Macro power, as the sign-off limits give it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { set_pdnsim_inst_power -inst [$inst getName] -power 0.0025 }
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.0012 }
  }
}

set net [expr {[info exists ::env(NET)] ? $::env(NET) : "VDD"}]
set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0.0 : 0.7}]
analyze_power_grid -net $net -voltage_file $out/reports/grid_probe.$net.csv
