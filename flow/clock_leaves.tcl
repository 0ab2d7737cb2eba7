# Register leaves of the clock tree, regrouped by place
# Sourced by flow/clock_feeds.tcl, whose helpers it uses, and run before the feeds and branches
# are balanced there.
# The tree builder fills each leaf with up to clock_cluster_size registers and does not hold the
# cluster diameter where registers are sparse: at the top, 18 leaves spanned more than 60 um
# (half-perimeter), up to 199 um, and run 018's 142 clock slew misses at sign-off lay on 12
# leaves, ten of them wider than 90 um. The registers of every tree that has a leaf wider than 1.5 times
# clock_leaf_span are therefore cut into groups by place: the longer side of a group's box is
# halved until each group spans at most clock_leaf_span um (half-perimeter) and holds at most
# clock_cluster_size registers, and then the two groups whose union spans least are joined while
# the union keeps both limits. Each group is driven by a leaf buffer at its centre: the nearest
# of the tree's own leaf buffers, moved there, while one lies within clock_leaf_reach um, or else
# a new buffer of the same size on the same parent net as the nearest leaf buffer. All leaves of
# a tree hang at the same depth, so a register keeps its path depth, and its leaf wire gets
# shorter. Leaf buffers left without registers, and the builder's dummy loads on them, are
# removed. Leaves that also drive clock gates, buffers or blocks are neither moved nor removed.

if {![info exists ::clock_leaf_reach]} {
  set ::clock_leaf_reach 40.0
}

proc leaf_tree_name {net_name} {
  if {[regexp {^clknet_(?:leaf_[0-9]+_|[0-9]+_[0-9]+__leaf_)(.*)$} $net_name -> root]} {
    return $root
  }
  return ""
}

proc leaf_register_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  expr {![$master isBlock] && ![string match BUF* $name] && ![string match INV* $name] &&
    ![string match ICG* $name] && ![string match clkload* [$inst getName]]}
}

# Split a list of {x y iterm} into groups of at most span um (half-perimeter) and size sinks
proc leaf_groups {sinks span size} {
  set xs [lmap s $sinks {lindex $s 0}]
  set ys [lmap s $sinks {lindex $s 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span && [llength $sinks] <= $size} {
    return [list $sinks]
  }
  set index [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span $size] \
    [leaf_groups [lrange $sorted $half end] $span $size]
}

proc leaf_group_span {sinks} {
  set xs [lmap s $sinks {lindex $s 0}]
  set ys [lmap s $sinks {lindex $s 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Halving leaves small groups beside each other's cuts
proc merge_leaf_groups {groups span size} {
  while {1} {
    set best ""
    set best_span $span
    for {set i 0} {$i < [llength $groups]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        set union [concat [lindex $groups $i] [lindex $groups $j]]
        if {[llength $union] > $size} continue
        set union_span [leaf_group_span $union]
        if {$union_span <= $best_span} {
          set best_span $union_span
          set best [list $i $j]
        }
      }
    }
    if {$best eq ""} {
      return $groups
    }
    lassign $best i j
    set union [concat [lindex $groups $i] [lindex $groups $j]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $union]
  }
}

proc regroup_clock_leaves {} {
  set dbu [$::block getDbUnitsPerMicron]
  set trees [dict create]
  foreach net [$::block getNets] {
    set tree [leaf_tree_name [$net getName]]
    if {$tree eq ""} continue
    set driver NULL
    set sinks {}
    set pure 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[leaf_register_sink $iterm]} {
        lassign [inst_centre [$iterm getInst]] x y
        lappend sinks [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        set pure 0
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    dict lappend trees $tree [list $net $driver $sinks $pure]
  }

  set ::regrouped_leaves {}
  set buffers_new 0
  set buffers_moved 0
  set buffers_removed 0
  set index 0
  dict for {tree leaves} $trees {
    set wide 0
    set all {}
    foreach leaf $leaves {
      lassign $leaf net driver sinks
      if {![llength $sinks]} continue
      set all [concat $all $sinks]
      set xs [lmap s $sinks {lindex $s 0}]
      set ys [lmap s $sinks {lindex $s 1}]
      set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$hpwl > 1.5 * $::clock_leaf_span} {
        incr wide
      }
    }
    if {!$wide} continue
    set groups [merge_leaf_groups [leaf_groups $all $::clock_leaf_span $::clock_cluster_size] \
      $::clock_leaf_span $::clock_cluster_size]

    # Group centres, and the tree's leaf buffers by distance to each
    set centres {}
    foreach group $groups {
      lappend centres [list [mean [lmap s $group {lindex $s 0}]] [mean [lmap s $group {lindex $s 1}]]]
    }
    set pairs {}
    foreach leaf $leaves {
      if {![lindex $leaf 3]} continue
      lassign [inst_centre [lindex $leaf 1]] bx by
      set bx [expr {$bx / double($dbu)}]
      set by [expr {$by / double($dbu)}]
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $centres $g] cx cy
        lappend pairs [list [expr {abs($cx - $bx) + abs($cy - $by)}] $g $leaf]
      }
    }
    if {![llength $pairs]} {
      puts "clock leaves: $tree has wide leaves but no leaf buffer that drives registers alone; left as built"
      continue
    }
    set pairs [lsort -real -index 0 $pairs]
    set owner [dict create]
    set used [dict create]
    foreach pair $pairs {
      lassign $pair distance g leaf
      if {$distance > $::clock_leaf_reach} break
      set name [[lindex $leaf 1] getName]
      if {[dict exists $owner $g] || [dict exists $used $name]} continue
      dict set owner $g $leaf
      dict set used $name 1
    }

    # Drive each group
    set g -1
    foreach group $groups centre $centres {
      incr g
      lassign $centre cx cy
      set x [expr {round($cx * $dbu)}]
      set y [expr {round($cy * $dbu)}]
      if {[dict exists $owner $g]} {
        lassign [dict get $owner $g] net driver
        $driver setLocation $x $y
        incr buffers_moved
      } else {
        set nearest ""
        foreach pair $pairs {
          if {[lindex $pair 1] == $g} {
            set nearest [lindex $pair 2]
            break
          }
        }
        set model [lindex $nearest 1]
        set parent [[$model findITerm A] getNet]
        set driver [odb::dbInst_create $::block [$model getMaster] clkleaf_$index]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        set net [odb::dbNet_create $::block clkleaf_${index}_net]
        $net setSigType CLOCK
        [$driver findITerm A] connect $parent
        [output_iterm $driver] connect $net
        incr index
        incr buffers_new
      }
      lappend ::regrouped_leaves [list $tree [$driver getName]]
      foreach sink $group {
        set iterm [lindex $sink 2]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }

    # Leaf buffers left with no register
    foreach leaf $leaves {
      lassign $leaf net driver sinks pure
      if {!$pure} continue
      set live 0
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend loads [$iterm getInst]
        } else {
          set live 1
        }
      }
      if {$live} continue
      foreach load $loads {
        odb::dbInst_destroy $load
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr buffers_removed
    }
    puts [format "clock leaves: %s, %d registers, %d wide leaves of %d, %d groups (sizes %s)" $tree \
      [llength $all] $wide [llength $leaves] [llength $groups] [lsort -integer [lmap g $groups {llength $g}]]]
  }
  puts "clock leaves: $buffers_moved leaf buffers moved, $buffers_new added, $buffers_removed removed"
}

# Leaf links and leaf balance
# A regrouped leaf hangs on the net that fed its tree's nearest leaf buffer, and that net's driver
# can stand 200 um away from it, at the end of the tree's slowest branch. So every regrouped leaf
# farther than clock_leaf_link_span um from its net's driver is linked instead to the net of its
# tree, on the way from that driver up to the tree's first buffer, that gives it the earliest
# estimated arrival: the driver's arrival and clock_leaf_link_stage ps for each repeater at even
# steps of at most clock_leaf_link_span um, the lowest such net within clock_feed_tolerance of the
# best. The leaves linked to one net are grouped by place as the registers are (at most
# clock_leaf_link_span um half-perimeter and clock_leaf_link_loads leaves), and each group shares
# one chain of repeaters from the net's driver to the group's centre, so its leaves share their
# path but for the last wire. Then each leaf that arrives early against its tree's
# clock_leaf_percentile leaf gets a chain of small buffers ahead of it, as a clock gate's branch
# does (flow/clock_feeds.tcl), until its registers' mean meets that leaf. The links need the
# tree's arrivals, so they are made with the clocks propagated.
if {![info exists ::clock_leaf_percentile]} {
  set ::clock_leaf_percentile 0.75
}
if {![info exists ::clock_leaf_link_span]} {
  set ::clock_leaf_link_span 80.0
}
if {![info exists ::clock_leaf_link_stage]} {
  set ::clock_leaf_link_stage 45.0
}
if {![info exists ::clock_leaf_link_loads]} {
  set ::clock_leaf_link_loads 6
}
proc link_clock_leaves {} {
  set dbu [$::block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::tile_tree_master]
  set links 0
  set repeaters 0
  set moved 0
  # Source net of each far leaf
  set sources [dict create]
  foreach pair $::regrouped_leaves {
    lassign $pair tree name
    set leaf [$::block findInst $name]
    if {$leaf eq "NULL"} continue
    set net [[$leaf findITerm A] getNet]
    set driver [output_iterm_of_net $net]
    if {$driver eq "NULL"} continue
    lassign [inst_centre $leaf] x1 y1
    lassign [inst_centre [$driver getInst]] x0 y0
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) <= $::clock_leaf_link_span} continue
    set options {}
    while {$net ne "NULL" && $driver ne "NULL"} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      lassign [inst_centre $inst] x0 y0
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      set count [expr {max(0, int(ceil($length / $::clock_leaf_link_span)) - 1)}]
      set arrival [pin_arrival [$inst getName] [[$driver getMTerm] getName]]
      lappend options [list [expr {$arrival + $count * $::clock_leaf_link_stage}] $net]
      if {[string match clkbuf_0_* [$inst getName]]} break
      set net [[$inst findITerm A] getNet]
      set driver [output_iterm_of_net $net]
    }
    set best [tcl::mathfunc::min {*}[lmap option $options {lindex $option 0}]]
    foreach option $options {
      if {[lindex $option 0] <= $best + $::clock_feed_tolerance} {
        set source [lindex $option 1]
        break
      }
    }
    if {$source ne [lindex $options 0 1]} {
      incr moved
    }
    dict lappend sources [$source getName] [list [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $leaf]
  }
  # One chain of repeaters for each group of leaves on a source net
  dict for {source_name leaves} $sources {
    set source [$::block findNet $source_name]
    lassign [inst_centre [[output_iterm_of_net $source] getInst]] x0 y0
    set groups [merge_leaf_groups [leaf_groups $leaves $::clock_leaf_link_span $::clock_leaf_link_loads] \
      $::clock_leaf_link_span $::clock_leaf_link_loads]
    foreach group $groups {
      set x1 [expr {round([mean [lmap s $group {lindex $s 0}]] * $dbu)}]
      set y1 [expr {round([mean [lmap s $group {lindex $s 1}]] * $dbu)}]
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      set count [expr {int(ceil($length / $::clock_leaf_link_span)) - 1}]
      set net $source
      set name [[lindex $group 0 2] getName]
      for {set k 1} {$k <= $count} {incr k} {
        set x [expr {int($x0 + ($x1 - $x0) * $k / double($count + 1))}]
        set y [expr {int($y0 + ($y1 - $y0) * $k / double($count + 1))}]
        set repeater [odb::dbInst_create $::block $master ${name}_link$k]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $::block ${name}_link${k}_net]
        $net setSigType CLOCK
        [output_iterm $repeater] connect $net
        incr repeaters
      }
      foreach sink $group {
        set input [[lindex $sink 2] findITerm A]
        $input disconnect
        $input connect $net
        incr links
      }
    }
  }
  puts "clock leaves: $links leaves linked through $repeaters repeaters, $moved of them to a net above their own"
}
proc balance_clock_leaves {} {
  set trees {}
  foreach pair $::regrouped_leaves {
    lassign $pair tree name
    set leaf [$::block findInst $name]
    if {$leaf eq "NULL"} continue
    set sinks [subtree_sinks [[output_iterm $leaf] getNet]]
    if {![llength $sinks]} continue
    dict set trees $tree $name [dict create inst $leaf input A sinks $sinks]
  }
  dict for {tree leaves} $trees {
    dict for {name leaf} $leaves {
      dict set leaves $name mean [mean_arrival [dict get $leaf sinks]]
    }
    dict for {name leaf} $leaves {
      set inst [dict get $leaf inst]
      set driver [output_iterm_of_net [[$inst findITerm A] getNet]]
      lassign [inst_centre $inst] x y
      puts [format "clock leaf %s at %.1f %.1f um: %d registers at %.1f ps, fed by %s at %.1f ps" $name \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength [dict get $leaf sinks]] [dict get $leaf mean] \
        [[$driver getInst] getName] [pin_arrival [[$driver getInst] getName] [[$driver getMTerm] getName]]]
    }
    set means [lsort -real [lmap {name leaf} $leaves {dict get $leaf mean}]]
    set target [lindex $means [expr {int($::clock_leaf_percentile * ([llength $means] - 1))}]]
    puts [format "clock leaves: %s, %d leaves from %.1f to %.1f ps, target %.1f ps" $tree \
      [dict size $leaves] [lindex $means 0] [lindex $means end] $target]
    dict set trees $tree [balance_branch_set $leaves $target "clock leaves: $tree"]
  }
}
