# ECO round on the routed database, then the final products
source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners routed
set block [ord::get_db_block]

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
remove_fillers
global_route -start_incremental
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
} else {
  puts "eco: repairs left out by the level"
}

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
  incr touched
}
puts "eco: $touched nets touched"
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
