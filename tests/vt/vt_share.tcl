# SLVT share of a level's standard cells: at most 35%, the specification's limit.
# LEVEL=smap_tile [DB=build/smap_tile/final.odb] [LIMIT=35] openroad -exit -no_init tests/vt/vt_share.tcl
set level $::env(LEVEL)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/final.odb"}]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 35.0}]
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database

# Physical-only cells (taps, fill, decap) carry no threshold choice and are not counted.
set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
    dict incr counts $tag
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  puts "FAIL [llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL no standard cells in $database"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "%s: %d cells, LVT %d, RVT %d, SLVT %d (%.2f%%, limit %.1f%%)" $level $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts "FAIL SLVT share over the limit"
  exit 1
}
puts "PASS"
