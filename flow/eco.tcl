# ECO round on the routed database, then the final products
source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners routed
set block [ord::get_db_block]

# Fillers go first, so that no change to the database is left pending for the resizer's
# estimates (EST-0104).
remove_fillers

# Parasitics
# Sign-off's own extraction is used when a sign-off run has left one for this level, else the
# route stage's. Nothing is extracted in this session before the database is written again,
# because extraction drops the router's patches.
set signoff_parasitics build/signoff/$design/parasitics
set corner_files {}
foreach {corner names} {slow {SS slow} fast {FF fast}} {
  foreach name $names {
    set file $signoff_parasitics/$name.spef
    if {[file exists $file] && [file mtime $file] > [file mtime $out/routed.odb]} {
      dict set corner_files $corner $file
      break
    }
  }
}
if {[dict size $corner_files] == 2} {
  puts "eco: parasitics from sign-off, [dict values $corner_files]"
} else {
  set corner_files [dict create slow $out/routed.spef fast $out/routed.spef]
  puts "eco: parasitics from the route stage"
}
# The resizer needs an estimate of its own for the nets that its repairs change. Without one,
# repair_design took them as wire load models, that is with no wire at all (EST-0027 in run 011).
# Here repair_design estimates them from the placement. repair_timing switches by itself to the
# global routes on a routed design, and those, read from a routed database, miss pins (EST-0026),
# so that a repair_design after it stops (RSZ-0074 on the tile); the placement is therefore set
# again before the last repair_design. The extracted parasitics then replace the estimates of
# every routed net.
estimate_parasitics -placement
dict for {corner file} $corner_files {
  read_spef -corner $corner $file
}
report_corners eco.before.func

# Pins of each net, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Repair at both corners
# Hold is held to a smaller margin than in the flow, so that a design that meets timing is left
# as it is, with a few ps still kept for flat timing.
set eco_hold_margin 5
# A level may leave the repairs out (eco_repairs 0), so that the stage only fills and writes the
# final products.
if {![info exists eco_repairs] || $eco_repairs} {
  repair_design
  # Hold buffers cost setup, and setup repair costs hold, so each runs twice, hold last. Tried on
  # the top's global routes (run 006), setup then hold ended at -80.9 ps setup (TNS -1,270) and
  # +5.0 ps hold; with the second round, at -71.2 ps (TNS -782) and +5.0 ps.
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_hold $eco_hold_margin
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_hold $eco_hold_margin
  # Slew, capacitance and fanout once more, on what the timing repairs left: in run 011 a hold
  # delay cell came to drive two buffers 150 um apart, hold21853 (HB4xp67) at 61 fF and a 1.42 ns
  # slew once routed, and its path ended at -774.4 ps.
  est::set_parasitics_src placement
  repair_design
  report_corners eco.repaired.func
} else {
  puts "eco: repairs left out by the level"
}

# The incremental global route opens only after the repairs, which open one of their own for
# their estimates. The nets that the repairs changed are handed to it below.
global_route -start_incremental

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the touched nets are removed, so the router connects them afresh.
set pins_after [net_pins]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # The global router follows the database's changes only from the start of its incremental
  # route, so a pin of each net is connected again for it to route the net anew.
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
  incr touched
}
puts "eco: $touched nets touched"
# Beyond eco_incremental_route_limit touched nets (default 500) every net is routed again from
# its guide, as in the route stage. The router keeps the wires that it reads from the database
# and then runs its first three passes over the whole block in an incremental mode that rips up
# none of them: in run 011, with 6,239 nets touched, those passes took as long as a full route
# (22 minutes each at 12 threads), and the route then stalled at 1,260 violations for 21 passes,
# 595 of them on clock nets that the repairs had not touched. The route stage reached no
# violations from its guides in seven passes. The guides of the untouched nets are the route
# stage's own, so their wires take the same paths.
if {![info exists eco_incremental_route_limit]} {
  set eco_incremental_route_limit 500
}
if {$touched > $eco_incremental_route_limit} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: more than $eco_incremental_route_limit nets touched, so the wires of the other $cleared routed nets are removed too and every net is routed from its guide"
}
global_connect
# A level may bound the incremental route's congestion rounds (eco_route_congestion_iterations):
# on the top in run 007 it was still in maze routing after 27 minutes on one thread. What it
# leaves over is then for the detailed router.
if {[info exists eco_route_congestion_iterations]} {
  global_route -end_incremental -congestion_iterations $eco_route_congestion_iterations -allow_congestion -verbose
} else {
  global_route -end_incremental
}

# A level may end this route after a number of passes (eco_route_end_iteration), or else after
# as many as its route stage allows.
if {$touched > 0} {
  set route_options {}
  if {[info exists eco_route_end_iteration]} {
    lappend route_options -droute_end_iter $eco_route_end_iteration
  } elseif {[info exists route_end_iteration]} {
    lappend route_options -droute_end_iter $route_end_iteration
  }
  # The router can stop with DRT-1231 on a pin that has lost its access points beside new cells
  # (run 010, a slice register's D pin). The wires of every net on that pin's cell are then
  # removed and the route is run again, a few times at most.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1 {*}$route_options} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_log -> inst_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name after $message"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: route attempt $attempt stopped at $inst_name ($message); its nets' wires removed"
  }
}

# Fill
# Rows keep the threshold voltage of the cells on them, so every flavour's filler is offered.
filler_placement [concat {*}[lmap vt $vt_list {lmap name $fill_cells {format %s_ASAP7_75t_%s $name [vt_tag $vt]}}]]
global_connect
check_placement -verbose

save_stage final
write_def $out/final.def

# Final timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}
report_corners final.func
