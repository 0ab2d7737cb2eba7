# Clock tree and timing repair at both corners
source flow/common.tcl
load_stage_corners placed
estimate_parasitics -placement
set block [ord::get_db_block]

# Clock gates at their registers
# Each stage gate drives one pipeline stage across every lane, so it is moved to the middle of
# its registers before the tree is built. Its branch then starts where its sinks are.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < $gate_move_sinks} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation $x $y
  puts [format "clock gate %s to %.2f %.2f um, %d sinks" [$inst getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] [llength $xs]]
}
detailed_placement

# Memory clock pins
# The tree builder would put the memories on a macro tree of their own, clocked well before the
# registers around them. Their clock pins are taken off before the tree and hung on the nearest
# leaf of the register tree of the same clock afterwards.
set detached {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $macro_clock_pins $master_name]} continue
  foreach pin_name [dict get $macro_clock_pins $master_name] {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# Tree
set tag [vt_tag [lindex $vt_list 0]]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$tag \
  -buf_list [lmap size $clock_buffer_sizes {format BUFx%s_ASAP7_75t_%s $size $tag}] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Leaf nets of the tree below a net: those that reach a register
proc leaf_drivers {net_name} {
  set found {}
  set queue [list [$::block findNet $net_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master_name] || [string match DFF* $master_name]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend found $net
    }
  }
  return $found
}

proc distance {net iterm} {
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  set box [$driver getBBox]
  lassign [$iterm getAvgXY] found x y
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# A leaf buffer is sized for its registers, so each leaf takes at most a few memory clock pins
# and the rest go to the next nearest leaf.
set memory_pins_on {}
foreach pair $detached {
  lassign $pair iterm net_name
  set best [$block findNet $net_name]
  set best_distance 1e30
  foreach leaf [leaf_drivers $net_name] {
    set taken [expr {[dict exists $memory_pins_on [$leaf getName]] ? [dict get $memory_pins_on [$leaf getName]] : 0}]
    if {$taken >= $memory_pins_per_leaf} continue
    set d [distance $leaf $iterm]
    if {$d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  dict incr memory_pins_on [$best getName]
  $iterm connect $best
  puts "memory clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

# Repair at both corners
# The scan controls are freed for hold repair only, so that the stitched shift paths get hold
# buffers too while setup is judged in functional mode. Hold keeps a margin because flat timing
# reads a few ps worse inside a block than the block alone.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_case_analysis 0 $test_controls
detailed_placement

# Hold buffers and legalization cost some setup, which a second pass wins back.
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners cts.func
save_stage cts
