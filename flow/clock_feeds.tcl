# Clock feeds of memories and tiles at the top
# The tree builder puts every block on a macro tree of its own and takes each one's insertion delay
# from its Liberty arcs, which clocked the memories and tiles well before the registers that they
# talk to. Their clock pins are taken off before the tree is built. Each block then gets a clock
# buffer of its own beside its clock pins, fed from the register tree at the point whose arrival,
# with the buffer and the block's own insertion delay added, best matches the registers' mean.
# With tile_clock_tree set, the tiles instead get a binary buffer tree of their own, described
# below.

# Feed buffers, and the distance within which a feed point costs only its wire
set clock_feed_master BUFx8_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
set clock_feed_reach 40.0
set clock_feed_loads 2
set clock_feed_tolerance 10.0
set clock_delay_master BUFx2_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
set clock_delay_step 16.0
set clock_delay_index 0
set tile_roots {}
# Tiles on a tree of their own: a binary tree of buffers along the tiles' clock pins, hung on the
# input of the main tree's first buffer through a chain of small buffers. The tree builder then
# never sees the tiles, whose subtree it had balanced everything else to, and the chain's length
# sets the tiles' registers, by their views' insertion delay, to the top registers' mean.
if {![info exists tile_clock_tree]} {
  set tile_clock_tree 0
}
set tile_tree_master BUFx12_ASAP7_75t_[vt_tag [lindex $vt_list 0]]

source flow/clock_leaves.tcl

# The clock gates stand on the macro tree. Small local clusters keep their arrivals close before
# the feeds are settled.
set clock_tree_options {-macro_clustering_size 6 -macro_clustering_max_diameter 50}

proc clock_root_nets {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$::block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend names [[$bterm getNet] getName]
      }
    }
  }
  return $names
}

# Memory clock pins come off the clock net. The tiles' clock pins are put behind one buffer for
# each clock, so that the tree builder gives them a balanced tree of their own below it.
proc clock_root_net {clock_name} {
  set source [lindex [get_property [get_clocks $clock_name] sources] 0]
  [[$::block findBTerm [get_full_name $source]] getNet] getName
}

set tile_tree_pins {}
set clock_branch_chains {}
set tile_trees {}
proc detach_block_clocks {} {
  set roots [clock_root_nets]
  set detached {}
  set tile_pins {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set tile [expr {[lsearch -exact $::level_blocks [[$inst getMaster] getName]] >= 0}]
    if {$tile && $::tile_clock_tree} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch -exact $roots [$net getName]] < 0} continue
        dict lappend ::tile_tree_pins [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [lsearch -exact $roots [$net getName]] < 0} continue
      if {$tile} {
        dict lappend tile_pins [$net getName] $iterm
      } else {
        dict lappend detached [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }

  set dbu [$::block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::clock_feed_master]
  dict for {root_name iterms} $tile_pins {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
    }
    set buffer [odb::dbInst_create $::block $master clkroot_tiles_$root_name]
    $buffer setLocation [expr {int([mean $xs])}] [expr {int([tcl::mathfunc::max {*}$ys]) + 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block clkroot_tiles_${root_name}_net]
    $net setSigType CLOCK
    [output_iterm $buffer] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    [$buffer findITerm A] connect [$::block findNet $root_name]
    dict set ::tile_roots [$buffer getName] [list [[[lindex $iterms 0] getInst] getName] $root_name]
  }
  detailed_placement
  return $detached
}

# Insertion delay of a block's clock pin: the mean of its Liberty view's shortest and longest
# clock tree paths, rising
proc block_insertion {master_name pin_name} {
  foreach {block view} $::level_blocks {
    if {$block ne $master_name} continue
    set text [read [set channel [open [dict get $view slow]]]]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
      error "no pin $pin_name in [dict get $view slow]"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set section [string range $text $start $end]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
      if {![regexp $pattern $section -> value]} {
        error "no $type for $master_name/$pin_name in [dict get $view slow]"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  return 0.0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_arrival {inst_name pin_name} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $inst_name/$pin_name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    error "no clock arrival at $inst_name/$pin_name"
  }
  return $arrival
}

# Nets of the ungated tree below a root: buffer outputs only, since a gated branch stops
proc tree_nets {root_name} {
  set found {}
  set queue [list [$::block findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkroot_* [$inst getName]]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock arrival by sink group, rising, at the session's corner
proc report_clock_groups {} {
  set groups {}
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups "memories" $arrival
      continue
    }
    set driver [output_iterm_of_net [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend groups "registers behind a gate" $arrival
    } else {
      dict lappend groups "registers, free" $arrival
    }
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set pin [sta::find_pin "[$inst getName]/CLK"]
      dict lappend groups "clock gates" [get_property $pin arrival_max_rise]
    } elseif {[$master isBlock] && [block_insertion [$master getName] clk] > 0} {
      set arrival [pin_arrival [$inst getName] clk]
      dict lappend groups "tile pins" $arrival
      dict lappend groups "tile registers (view)" [expr {$arrival + [block_insertion [$master getName] clk]}]
    }
  }
  dict for {name values} $groups {
    set values [lsort -real $values]
    puts [format "clock arrival, %-24s %5d sinks, min %6.1f mean %6.1f max %6.1f ps" $name \
      [llength $values] [lindex $values 0] [mean $values] [lindex $values end]]
  }
}

proc output_iterm_of_net {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Register and block clock pins below a net, through buffers
proc subtree_sinks {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name] || [string match ICG* $master_name]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } else {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  mean [lmap pin $pins {get_property $pin arrival_max_rise}]
}

# Feed points, chosen again with the measured offsets until they settle
# Each feed is a block's clock buffer. It is hung on the tree net whose arrival,
# with the measured offset from that net to the feed's sinks, best meets the goal, within reach.
# Only nets that drive no register serve, so the registers already on the tree stay as built.
proc settle_feeds {feeds candidates reference} {
  set dbu [$::block getDbUnitsPerMicron]
  for {set round 0} {$round < 8} {incr round} {
    set target [mean_arrival $reference]
    set load {}
    set moved 0
    foreach name [dict keys $feeds] {
      set feed [dict get $feeds $name]
      set goal [expr {$target - [dict get $feed insertion]}]
      if {[dict exists $feed arrival] && abs([dict get $feed arrival] - $goal) <= $::clock_feed_tolerance} {
        dict incr load [[dict get $feed feed] getName]
        continue
      }
      lassign [inst_centre [dict get $feed inst]] bx by
      set best ""
      set best_cost 1e30
      foreach candidate $candidates {
        lassign $candidate root net position arrival
        if {$root ne [dict get $feed root]} continue
        if {[dict exists $load [$net getName]] && [dict get $load [$net getName]] >= $::clock_feed_loads} continue
        lassign $position x y
        set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
        set error [expr {abs($arrival + [dict get $feed offset] + 0.3 * $distance - $goal)}]
        set cost [expr {$error + 0.2 * max(0.0, $distance - $::clock_feed_reach)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $net $arrival $distance]
        }
      }
      lassign $best net arrival distance
      dict incr load [$net getName]
      set input [[dict get $feed inst] findITerm [dict get $feed input]]
      if {[$input getNet] ne $net} {
        incr moved
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $net
      }
      dict set feeds $name feed $net
      dict set feeds $name feed_arrival $arrival
      dict set feeds $name distance $distance
    }
    estimate_parasitics -placement
    set candidates [lmap candidate $candidates {
      lassign $candidate root net position
      set driver [output_iterm_of_net $net]
      list $root $net $position [pin_arrival [[$driver getInst] getName] [[$driver getMTerm] getName]]
    }]
    set worst 0
    foreach name [dict keys $feeds] {
      set feed [dict get $feeds $name]
      set arrival [mean_arrival [dict get $feed sinks]]
      dict set feeds $name offset \
        [expr {$arrival - [dict get $feed feed_arrival] - 0.3 * [dict get $feed distance]}]
      dict set feeds $name arrival $arrival
      set worst [expr {max($worst, abs($arrival - ($target - [dict get $feed insertion])))}]
    }
    puts [format "clock feeds: round %d, target %.1f ps, %d feeds changed, worst error %.1f ps" \
      $round $target $moved $worst]
    if {$moved == 0} break
  }
  dict for {name feed} $feeds {
    puts [format "clock feed %s from %s (%.0f um): sinks at %.1f ps, goal %.1f ps" $name \
      [[dict get $feed feed] getName] [dict get $feed distance] [dict get $feed arrival] \
      [expr {$target - [dict get $feed insertion]}]]
  }
  return $feeds
}

# Tree buffers left without a load
proc remove_idle_clock_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [output_iterm $inst]
      set net [$out getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  puts "clock feeds: $removed idle tree buffers removed"
}

# Branches of the clk tree: every clock gate, and the buffer at the head of the free branch
proc clock_branches {reference} {
  set branches {}
  set common {}
  foreach pin $reference {
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [output_iterm_of_net $net]
      if {$driver eq "NULL"} break
      set chain [linsert $chain 0 [[$driver getInst] getName]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$common eq ""} {
      set common $chain
    } else {
      set length 0
      while {$length < [llength $common] && [lindex $common $length] eq [lindex $chain $length]} {
        incr length
      }
      set common [lrange $common 0 [expr {$length - 1}]]
    }
  }
  if {[llength $common]} {
    set head [$::block findInst [lindex $common end]]
    dict set branches [$head getName] [dict create inst $head input A \
      sinks [subtree_sinks [[output_iterm $head] getNet]]]
  }
  set root [clock_root_net clk]
  set tree [tree_nets $root]
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $tree [[$inst findITerm CLK] getNet]] < 0} continue
    dict set branches [$inst getName] [dict create inst $inst input CLK \
      sinks [subtree_sinks [[output_iterm $inst] getNet]]]
  }
  return $branches
}

# Delay ahead of a branch: a chain of small buffers between its input pin and the tree
proc set_branch_delay {branch count} {
  set inst [dict get $branch inst]
  set input [$inst findITerm [dict get $branch input]]
  set chain [expr {[dict exists $branch chain] ? [dict get $branch chain] : {}}]
  set master [[ord::get_db] findMaster $::clock_delay_master]
  while {[llength $chain] < $count} {
    set net [$input getNet]
    set index [incr ::clock_delay_index]
    set buffer [odb::dbInst_create $::block $master clkdelay_$index]
    set location [$inst getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $::block clkdelay_${index}_net]
    $out setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [output_iterm $buffer] connect $out
    $input connect $out
    lappend chain $buffer
  }
  while {[llength $chain] > $count} {
    set buffer [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set upper [[$buffer findITerm A] getNet]
    set out [[output_iterm $buffer] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    $input connect $upper
  }
  dict set branch chain $chain
  return $branch
}

# Branch balance
# The tree builder leaves the clock gates' branches up to 150 ps apart. Each branch that arrives
# early gets a chain of small buffers ahead of it, so that its registers' mean meets a common
# target near the latest branches. A chain loads its parent net as the gate did, so the other
# branches do not move.
proc balance_clock_branches {reference {target ""}} {
  set branches [clock_branches $reference]
  if {$target eq ""} {
    set arrivals {}
    dict for {name branch} $branches {
      lappend arrivals {*}[lmap pin [dict get $branch sinks] {get_property $pin arrival_max_rise}]
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int(0.9 * ([llength $arrivals] - 1))}]]
  }
  set ::clock_branch_target $target
  dict for {name branch} $branches {
    if {[dict exists $::clock_branch_chains $name]} {
      dict set branches $name chain [dict get $::clock_branch_chains $name]
    }
  }
  set branches [balance_branch_set $branches $target "clock branches:"]
  dict for {name branch} $branches {
    if {[dict exists $branch chain]} {
      dict set ::clock_branch_chains $name [dict get $branch chain]
    }
  }
  dict for {name branch} $branches {
    puts [format "clock branch %s: %d sinks at %.1f ps, %d delay buffers" $name \
      [llength [dict get $branch sinks]] [dict get $branch mean] [dict get $branch count]]
  }
}

# A level may set clock_branch_lift: then in the first balance a clock gate's branch that still
# arrives late with no chain ahead of it is hung on the tree net above its own, through as many
# buffers as its lateness is worth at clock_lift_step ps each. The tree builder hangs the gates
# along its trunk of delay buffers, and in run 025's tree on the fenced placement one branch
# stood 26 ps after the target with no chain to shorten. In the second balance, after the
# feeds and the tiles' tree have loaded the trunk, lifts moved the loads of whole groups of
# gates onto one net and the balance ended 93 ps off, so it never lifts. Returns the number of
# buffers lifted.
set clock_lift_step 25.0
set clock_lift 0
proc lift_branch {inst steps} {
  set input [$inst findITerm CLK]
  set net [$input getNet]
  set lifted 0
  while {$lifted < $steps} {
    set driver [output_iterm_of_net $net]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [string match clkdelay_* [$buffer getName]] ||
        [string match clkroot_* [$buffer getName]]} break
    set upper [[$buffer findITerm A] getNet]
    if {$upper eq "NULL"} break
    set net $upper
    incr lifted
  }
  if {$lifted} {
    $input disconnect
    $input connect $net
    puts [format "clock branch %s lifted %d buffers, to %s" [$inst getName] $lifted [$net getName]]
  }
  return $lifted
}

# Chains of small buffers ahead of a set of branches (each a dict of inst, input and sinks, and
# the chain that it already has), lengthened or shortened until each branch's registers' mean
# meets the target. Returns the branches with their chains, counts and means.
proc balance_branch_set {branches target label} {
  dict for {name branch} $branches {
    dict set branches $name step $::clock_delay_step
    dict set branches $name count 0
    dict set branches $name mean [mean_arrival [dict get $branch sinks]]
    if {[dict exists $branch chain]} {
      dict set branches $name count [llength [dict get $branch chain]]
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    dict for {name branch} $branches {
      set missing [expr {$target - [dict get $branch mean]}]
      if {abs($missing) <= $::clock_feed_tolerance} continue
      set count [expr {max(0, [dict get $branch count] + int(round($missing / [dict get $branch step])))}]
      if {$count == [dict get $branch count]} {
        if {$missing < 0 && $count == 0 && [dict get $branch input] eq "CLK" && $::clock_lift &&
            [lift_branch [dict get $branch inst] [expr {int(round(-$missing / $::clock_lift_step))}]]} {
          dict set branch last_count 0
          dict set branches $name $branch
          incr changed
        }
        continue
      }
      set branch [set_branch_delay $branch $count]
      dict set branch last_count [dict get $branch count]
      dict set branch last_mean [dict get $branch mean]
      dict set branch count $count
      dict set branches $name $branch
      incr changed
    }
    detailed_placement
    estimate_parasitics -placement
    set worst 0
    dict for {name branch} $branches {
      set mean [mean_arrival [dict get $branch sinks]]
      if {[dict exists $branch last_count] && [dict get $branch count] != [dict get $branch last_count]} {
        set step [expr {($mean - [dict get $branch last_mean]) / ([dict get $branch count] - [dict get $branch last_count])}]
        if {$step > 2.0} {
          dict set branches $name step $step
        }
      }
      dict set branches $name mean $mean
      set worst [expr {max($worst, abs($mean - $target))}]
    }
    puts [format "%s round %d, target %.1f ps, %d chains changed, worst %.1f ps off" \
      $label $round $target $changed $worst]
    if {$changed == 0} break
  }
  return $branches
}

# One node of the tiles' tree: a buffer above the middle of its pins, driving two pins or two
# nodes
# Run 007's routed tree took 141.5 ps in the wire of its root net alone (99 fF over about 160 um
# each way, at FF), where the tree stage had estimated the wire on M5. So a branch longer than
# tile_tree_span gets repeaters at even steps, which makes the tree's delay mostly cell delay
# that the estimate holds, and every net of the tree gets a rule of double spacing
# (tile_tree_ndr). The tiles stand at equal steps, so each level's branches are equally long and
# get the same number of repeaters.
# The rule keeps the minimum width. Run 008's double width broke the deck's W.3 rules on M4 to M7
# (no width an even multiple of the minimum) and its rule that M5 may not bend, in 49 markers
# along the tree, and the repeaters already keep the branches short.
set tile_tree_span 60.0
set tile_tree_ndr clktile_ndr
set tile_tree_nets {}
proc tile_tree_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::tile_tree_nets $name
  return $net
}
# Joins net (driven at x_from) to the input iterm at x_to, with repeaters where the branch is long
proc tile_tree_link {net x_from iterm x_to y name} {
  set dbu [$::block getDbUnitsPerMicron]
  set length [expr {abs($x_to - $x_from) / double($dbu)}]
  set count [expr {int(ceil($length / $::tile_tree_span)) - 1}]
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {int($x_from + ($x_to - $x_from) * $k / double($count + 1))}]
    set repeater [odb::dbInst_create $::block [[ord::get_db] findMaster $::tile_tree_master] ${name}_r$k]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [tile_tree_net ${name}_r${k}_net]
    [output_iterm $repeater] connect $net
  }
  $iterm connect $net
}
proc tile_tree_node {pins name y} {
  set xs [lmap pin $pins {lindex $pin 2}]
  set x [expr {int([mean $xs])}]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::tile_tree_master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [tile_tree_net ${name}_net]
  [output_iterm $buffer] connect $net
  if {[llength $pins] <= 2} {
    foreach pin $pins suffix {0 1} {
      set iterm [[$::block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
      tile_tree_link $net $x $iterm [lindex $pin 2] $y ${name}_p$suffix
    }
  } else {
    set half [expr {[llength $pins] / 2}]
    foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] suffix {0 1} {
      set child [tile_tree_node $part ${name}_$suffix $y]
      tile_tree_link $net $x [$child findITerm A] [lindex [$child getLocation] 0] $y ${name}_$suffix
    }
  }
  return $buffer
}

proc build_tile_tree {root_name reference} {
  set dbu [$::block getDbUnitsPerMicron]
  set pins {}
  set ys {}
  foreach pair [dict get $::tile_tree_pins $root_name] {
    lassign $pair inst_name pin_name
    lassign [[[$::block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
    lappend pins [list $inst_name $pin_name $x]
    lappend ys $y
  }
  set pins [lsort -integer -index 2 $pins]
  set y [expr {int([tcl::mathfunc::max {*}$ys]) + 2 * $dbu}]
  set root [tile_tree_node $pins clktile_$root_name $y]
  if {[$::block findNonDefaultRule $::tile_tree_ndr] eq "NULL"} {
    create_ndr -name $::tile_tree_ndr -spacing {M4:M7 *2}
  }
  foreach name $::tile_tree_nets {
    assign_ndr -ndr $::tile_tree_ndr -net $name
  }
  puts "tile clock tree: [llength $::tile_tree_nets] nets with rule $::tile_tree_ndr"
  set head [$::block findInst clkbuf_0_$root_name]
  if {$head eq "NULL"} {
    error "no first tree buffer clkbuf_0_$root_name to hang the tiles' tree on"
  }
  [$root findITerm A] connect [[$head findITerm A] getNet]
  detailed_placement
  estimate_parasitics -placement
  set tiles [lmap pair [dict get $::tile_tree_pins $root_name] {sta::find_pin [join $pair /]}]
  set insertion [block_insertion [[[$::block findInst [lindex $pins 0 0]] getMaster] getName] [lindex $pins 0 1]]
  dict set ::tile_trees $root_name [dict create inst $root input A count 0 step $::clock_delay_step \
    tiles $tiles insertion $insertion]
  tune_tile_tree $root_name $reference
}

# The chain ahead of the tiles' tree, lengthened or shortened until the tiles' registers, by the
# insertion delay of their view, meet the top registers' mean
proc tune_tile_tree {root_name reference} {
  set branch [dict get $::tile_trees $root_name]
  set tiles [dict get $branch tiles]
  set insertion [dict get $branch insertion]
  for {set round 0} {$round < 6} {incr round} {
    set target [mean_arrival $reference]
    set mean [expr {[mean_arrival $tiles] + $insertion}]
    set missing [expr {$target - $mean}]
    puts [format "tile clock tree: round %d, %d delay buffers, tile registers at %.1f ps by the view, top registers at %.1f ps" \
      $round [dict get $branch count] $mean $target]
    if {abs($missing) <= $::clock_feed_tolerance} break
    set count [expr {max(0, [dict get $branch count] + int(round($missing / [dict get $branch step])))}]
    if {$count == [dict get $branch count]} break
    set last_count [dict get $branch count]
    set branch [set_branch_delay $branch $count]
    dict set branch count $count
    detailed_placement
    estimate_parasitics -placement
    set now [expr {[mean_arrival $tiles] + $insertion}]
    set step [expr {($now - $mean) / ($count - $last_count)}]
    if {$step > 2.0} {
      dict set branch step $step
    }
  }
  dict set ::tile_trees $root_name $branch
  foreach pin $tiles {
    puts [format "tile clock tree: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

proc feed_block_clocks {detached} {
  # A level may regroup the register leaves by place first (flow/clock_leaves.tcl).
  if {[info exists ::clock_leaf_span]} {
    regroup_clock_leaves
    detailed_placement
  }
  set ::clock_tree_built 1
  read_constraints func
  estimate_parasitics -placement
  if {[info exists ::clock_leaf_span]} {
    link_clock_leaves
    detailed_placement
    estimate_parasitics -placement
    balance_clock_leaves
  }
  set dbu [$::block getDbUnitsPerMicron]

  # Reference: registers on the tree's own free branch, which stay as built
  set reference {}
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver [output_iterm_of_net [$iterm getNet]]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set upper [output_iterm_of_net [[[$driver getInst] findITerm A] getNet]]
      set chain [$driver getInst]
      while {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
        set chain [$upper getInst]
        set upper [output_iterm_of_net [[[$upper getInst] findITerm A] getNet]]
      }
      if {$upper eq "NULL"} {
        lappend reference $pin
      }
    }
  }
  puts [format "clock feeds: %d registers on the free branch, mean arrival %.1f ps" \
    [llength $reference] [mean_arrival $reference]]
  set ::clock_lift [expr {[info exists ::clock_branch_lift] && $::clock_branch_lift}]
  balance_clock_branches $reference
  set ::clock_lift 0

  # Nets above the free branch's registers, which no feed may load
  set protected {}
  foreach pin $reference {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![dict exists $protected [$net getName]]} {
      dict set protected [$net getName] 1
      set driver [output_iterm_of_net $net]
      if {$driver eq "NULL"} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }

  # Candidate feed points: nets of the ungated tree that drive no register
  set candidates {}
  foreach root_name [clock_root_nets] {
    foreach net [tree_nets $root_name] {
      set driver [output_iterm_of_net $net]
      if {$driver eq "NULL" || [dict exists $protected [$net getName]]} continue
      if {[string match clkdelay_* [[$driver getInst] getName]]} continue
      set leaf 0
      foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {![$iterm isOutputSignal] && ![string match BUF* $master_name] && ![string match ICG* $master_name]} {
          set leaf 1
        }
      }
      if {$leaf} continue
      set inst [$driver getInst]
      lappend candidates [list $root_name $net [inst_centre $inst] \
        [pin_arrival [$inst getName] [[$driver getMTerm] getName]]]
    }
  }
  puts "clock feeds: [llength $candidates] candidate nets"

  # One buffer a memory and clock, beside its clock pins, outside the memory
  set master [[ord::get_db] findMaster $::clock_feed_master]
  set feeds {}
  set index 0
  dict for {inst_name pins} $detached {
    set inst [$::block findInst $inst_name]
    set box [$inst getBBox]
    foreach root_name [lsort -unique [lmap pair $pins {lindex $pair 1}]] {
      set names {}
      set xs {}
      set ys {}
      foreach pair $pins {
        lassign $pair pin_name pin_root
        if {$pin_root ne $root_name} continue
        lappend names $pin_name
        lassign [[$inst findITerm $pin_name] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {int([mean $xs])}]
      set y [expr {int([mean $ys])}]
      set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]] {
        0 { set x [expr {[$box xMin] - 3 * $dbu}] }
        1 { set x [expr {[$box xMax] + $dbu}] }
        2 { set y [expr {[$box yMin] - 2 * $dbu}] }
        3 { set y [expr {[$box yMax] + $dbu}] }
      }
      set buffer [odb::dbInst_create $::block $master clkfeed_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $::block clkfeed_${index}_net]
      $net setSigType CLOCK
      [output_iterm $buffer] connect $net
      foreach pin_name $names {
        [$inst findITerm $pin_name] connect $net
      }
      set sinks [lmap pin_name $names {sta::find_pin "$inst_name/$pin_name"}]
      dict set feeds clkfeed_$index [dict create inst $buffer input A sinks $sinks root $root_name \
        insertion 0.0 offset 30.0]
      incr index
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # Tile roots, with the offsets of their branches as built
  # The clock gates stay where the tree builder hung them. Moving them too was tried, and the
  # loads that they take with them shift the arrivals of the rest, so the feeds never settled.
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set is_gate 0
    if {![dict exists $::tile_roots $name]} continue
    set input [expr {$is_gate ? "CLK" : "A"}]
    set input_net [[$inst findITerm $input] getNet]
    set root_name ""
    foreach candidate $candidates {
      if {[lindex $candidate 1] eq $input_net} {
        set root_name [lindex $candidate 0]
      }
    }
    set driver [output_iterm_of_net $input_net]
    if {$driver eq "NULL"} continue
    if {$root_name eq ""} {
      foreach root [clock_root_nets] {
        if {[lsearch -exact [tree_nets $root] $input_net] >= 0} {
          set root_name $root
        }
      }
    }
    if {$root_name ne [clock_root_net clk]} continue
    set sinks [subtree_sinks [[output_iterm $inst] getNet]]
    set insertion 0.0
    if {!$is_gate} {
      set tile [lindex [dict get $::tile_roots $name] 0]
      set insertion [block_insertion [[[$::block findInst $tile] getMaster] getName] clk]
    }
    set feed_arrival [pin_arrival [[$driver getInst] getName] [[$driver getMTerm] getName]]
    lassign [inst_centre [$driver getInst]] dx dy
    lassign [inst_centre $inst] bx by
    set distance [expr {(abs($dx - $bx) + abs($dy - $by)) / double($dbu)}]
    dict set feeds $name [dict create inst $inst input $input sinks $sinks root $root_name \
      insertion $insertion offset [expr {[mean_arrival $sinks] - $feed_arrival - 0.3 * $distance}]]
  }
  set feeds [settle_feeds $feeds $candidates $reference]
  foreach root_name [dict keys $::tile_tree_pins] {
    build_tile_tree $root_name $reference
  }

  # The feeds load nets above the clock gates and move their branches, so the branches are
  # balanced once more to the first target, and the feeds and the tiles' chain follow.
  balance_clock_branches $reference $::clock_branch_target
  set feeds [settle_feeds $feeds $candidates $reference]
  foreach root_name [dict keys $::tile_trees] {
    tune_tile_tree $root_name $reference
  }
  remove_idle_clock_buffers
  protect_clock_tree
  estimate_parasitics -placement
  report_clock_groups
  write_db $::out/cts_tree.odb
}

# The tree's cells are kept from the timing repairs that follow, at every later stage. With the
# register leaves regrouped (run 020), the tree stage's setup repair swapped the macro tree's root
# and trunk buffers to SLVT while mending a path into a clock gate's enable, and the memories'
# clocks came out up to 134 ps earlier than the feeds had been settled to. Clock gates stay free:
# the resizer cannot buffer a net into a kept cell's enable (RSZ-3006 at the global route stage).
proc protect_clock_tree {} {
  # global_connect skips a kept cell (ODB-0383), so the tree's supply pins are tied first. Run
  # 020's sign-off found all 2,430 of them on no net.
  global_connect
  set kept 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![string match BUF* $master_name] && ![string match INV* $master_name] &&
          ![string match CKINV* $master_name]} continue
      if {[$inst isDoNotTouch]} continue
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "clock feeds: $kept clock tree cells kept from timing repair"
}
