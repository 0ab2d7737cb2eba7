# ECO round on the routed database, then the final products
# The stage runs once on the routed database (ECO_ROUND 1). When that round's own extraction
# still shows a setup or hold miss, make runs it once more (ECO_ROUND 2) on the final database
# with those parasitics, since the repairs of the first round estimate the nets that they change
# from the placement: in run 016 its repairs ended at 0.0 ps setup and no hold miss on those
# estimates, and at -39.0 ps setup and -4.5 ps hold once routed and extracted.
source flow/common.tcl
set ::clock_tree_built 1
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
  set input_stage routed
  set tag eco
} elseif {$eco_round == 2} {
  set input_stage final
  set tag eco2
} else {
  error "eco: no round $eco_round"
}
if {![info exists eco_rounds]} {
  set eco_rounds 2
}
file delete $out/eco_round2
load_stage_corners $input_stage
set block [ord::get_db_block]
puts "eco: round $eco_round on the $input_stage database"

# Nets that the detailed router would leave open
# The detailed router routes a net only from its wires or its global-route guides, and counts no
# violation for a net that has neither: in run 016, 125 nets that this stage's repairs had made
# reached sign-off open. With "guides" as what is asked, a net passes with a wire or a guide; with
# "wires", only with a wire.
proc unrouted_nets {block what} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isConnectedByAbutment]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} continue
    if {$what eq "guides" && [llength [$net getGuides]]} continue
    lappend nets $net
  }
  return $nets
}
proc fail_on_unrouted {block what when} {
  set nets [unrouted_nets $block $what]
  if {[llength $nets]} {
    set names [lmap net [lrange $nets 0 9] {$net getName}]
    error "eco: [llength $nets] nets with two or more pins have no [expr {$what eq "guides" ? "wire or guide" : "wire"}] $when, among them $names"
  }
  puts "eco: every net with two or more pins has a [expr {$what eq "guides" ? "wire or guide" : "wire"}] $when"
}

# A net made anew
# The incremental global route routes a net that was made after it opened, or whose pins moved
# on its grid since then. A net whose cell was added or resized before it opened and did not move
# is left as it was, without a guide if it had none (rerouting 0 of 125 such nets when their pins
# were only connected again, in a session on run 016's final database; all 125 once made anew).
# Each changed net is therefore made anew under the same name, with its pins, type and rules.
proc renew_net {net} {
  set block [$net getBlock]
  set name [$net getName]
  $net rename "${name}__eco_renewed"
  set new [odb::dbNet_create $block $name]
  $new setSigType [$net getSigType]
  $new setWireType [$net getWireType]
  if {[$net isDoNotTouch]} {
    $new setDoNotTouch 1
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $new setNonDefaultRule $rule
  }
  foreach iterm [$net getITerms] {
    $iterm connect $new
  }
  foreach bterm [$net getBTerms] {
    $bterm connect $new
  }
  odb::dbNet_destroy $net
  return $new
}

# Fillers go first, so that no change to the database is left pending for the resizer's
# estimates (EST-0104).
remove_fillers

# Parasitics
# The first round reads the route stage's extraction, and the second the first round's. Nothing
# is extracted in this session before the database is written again, because extraction drops
# the router's patches. Sign-off's extraction is not read: it is made from the final database,
# whose nets differ from the routed one's wherever this stage changed them.
set spef $out/$input_stage.spef
set corner_files [dict create slow $spef fast $spef]
puts "eco: parasitics from $spef"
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
report_corners $tag.before.func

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
# Slew, capacitance and fanout are repaired with the scan controls free, as hold is (flow/common.tcl):
# held at 0 by case analysis, the scan enable tree's nets are constant, and the resizer counts
# their misses as repaired without changing a cell. On run 018's second-round database it found
# 37 misses and changed nothing, the window clock gates' SE pins staying at 526 ps; with the
# controls free it found 40, buffered the scan enable branch, and those pins came to 142 ps.
proc repair_design_scan_free {} {
  set test_controls [get_ports {scan_en test_mode}]
  unset_case_analysis $test_controls
  repair_design
  set_case_analysis 0 $test_controls
}
# A level may leave the repairs out (eco_repairs 0), so that the stage only fills and writes the
# final products.
if {![info exists eco_repairs] || $eco_repairs} {
  repair_design_scan_free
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
  repair_design_scan_free
  report_corners $tag.repaired.func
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

# Wires of the touched nets are removed, and each is made anew, so that the global router routes
# it afresh.
set pins_after [net_pins]
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} continue
  lappend touched_nets $net
}
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  renew_net $net
}
set touched [llength $touched_nets]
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
fail_on_unrouted $block guides "after the global route"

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
  # (run 010, a slice register's D pin). In a route from the guides, the wires of every net on the
  # cells of all the pins that it names are then removed and the route is run again, a few times
  # at most. In a route that keeps the other nets' wires, every net is routed from its guide
  # instead: in run 018's second round (112 nets touched) the router stopped three times on scan
  # enable pins beside new hold cells, and after the named cells' nets had been cleared each
  # time, its fourth start kept 2,280 violations from its fourth pass to its last.
  # In run 022 the incremental route stopped in its third pass on a scan input that no repair had
  # touched (g_tile[4].slice_row[50]_reg/SI). The router raises DRT-1231 when a wire read from the
  # database reaches a pin inside a worker's box while none of the pin's access points lie in
  # that box, and the third pass is the first whose boxes are shifted. So the incremental route
  # first gets eco_pin_retries more starts with only the named pins' nets cleared, which routes
  # them from their guides onto access points, before every net is routed from its guide.
  if {![info exists eco_pin_retries]} {
    set eco_pin_retries 1
  }
  set from_guides [expr {$touched > $eco_incremental_route_limit}]
  # Wires that the router cannot read back
  # The router stops with DRT-1231 on a wire from the database that ends on a pin in a worker's
  # box holding none of the pin's access points (flow/eco_access.py gives the case of both stops
  # in run 027's first round), and the new cells can move the access points of their neighbours'
  # pins. So before a route that keeps wires, flow/eco_access.py runs pin access on the repaired
  # database in a process of its own and names every wired net with such a pin, and those nets
  # lose their wires, to be routed from their guides.
  if {!$from_guides} {
    file mkdir $out/logs
    set access_db $out/eco_access.odb
    set access_list $out/reports/$tag.access.txt
    file delete $access_list
    write_db $access_db
    if {[catch {exec env ECO_ACCESS_DB=$access_db ECO_ACCESS_OUT=$access_list THREADS=$::env(THREADS) \
        openroad -python -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_access.py \
        > $out/logs/$tag.access.log 2>@1} message]} {
      error "eco: flow/eco_access.py failed ($message); see $out/logs/$tag.access.log"
    }
    file delete $access_db
    set stream [open $access_list]
    set named_nets [dict create]
    set reasons [dict create moved 0 end 0]
    foreach line [split [string trim [read $stream]] \n] {
      if {$line eq ""} continue
      lassign $line inst_name term_name net_name reason
      dict lappend named_nets $net_name $inst_name/$term_name
      dict incr reasons [lindex [split $reason :] 0]
    }
    close $stream
    dict for {net_name pins} $named_nets {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco: no net $net_name, named by flow/eco_access.py for [join $pins {, }]"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [dict get $reasons moved] pins with a moved access point and [dict get $reasons end] with a wire end away from it; the wires of their [dict size $named_nets] nets removed, to route them from their guides"
    fail_on_unrouted $block guides "after the named nets lost their wires"
  }
  set pin_retries 0
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1 {*}$route_options} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set inst_names [lsort -unique [lmap {match name} \
      [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $route_log] {set name}]]
    if {$attempt >= 5 || ![llength $inst_names]} {
      error $message
    }
    set cleared {}
    if {!$from_guides && $pin_retries < $eco_pin_retries} {
      incr pin_retries
      set pin_names [lsort -unique [lmap {match name} \
        [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set name}]]
      foreach pin_name $pin_names {
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
          error "eco: no instance for pin $pin_name after $message"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend cleared [$net getName]
        }
      }
    }
    if {[llength $cleared]} {
      puts "eco: route attempt $attempt stopped at [join $pin_names {, }] ($message); the wires of [join $cleared {, }] removed, to route again with the other wires kept"
      continue
    }
    if {!$from_guides} {
      set cleared 0
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      set from_guides 1
      puts "eco: route attempt $attempt stopped at [join $inst_names {, }] ($message); the wires of all $cleared routed nets removed, to route every net from its guide"
      fail_on_unrouted $block guides "before the route from the guides"
      continue
    }
    foreach inst_name $inst_names {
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
    }
    puts "eco: route attempt $attempt stopped at [join $inst_names {, }] ($message); their nets' wires removed"
  }
}

fail_on_unrouted $block wires "after the detailed route"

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

# A second round
# The first round asks for the second when its extraction still shows a timing miss at either
# corner, or a slew or capacitance miss, and only where the level repairs at all. The electrical
# misses are counted with the scan controls free, as sign-off counts them: run 020's first round
# left 144 slew misses at SS, most on scan enable pins behind one long-wire buffer.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set_case_analysis 0 $test_controls
set slacks [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $slew_misses $capacitance_misses]
if {$eco_round < $eco_rounds && (![info exists eco_repairs] || $eco_repairs) &&
    ($setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0 || $capacitance_misses > 0)} {
  file copy -force $out/reports/final.func.timing.rpt $out/reports/eco1.final.func.timing.rpt
  set stream [open $out/eco_round2 w]
  puts $stream $slacks
  close $stream
  puts "eco: round $eco_round ends at $slacks, so a second round follows"
} else {
  puts "eco: round $eco_round ends at $slacks"
}
