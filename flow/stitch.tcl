# Scan chain stitching by location, after global placement
source flow/common.tcl
load_stage global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Clock domain of a flop: the port that its clock pin is reached from, through clock gates and
# buffers
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  error "no clock port found for [$inst getName]"
}

# Flops on the chains
# The reset synchronizers were kept as plain flops by the scan swap. The first stage of every
# other synchronizer is a scan flop but stays off the chains too, with its scan input left on its
# data net. On a chain its output would fan out to the next flop, and a chain ending on it would
# time a metastable flop straight to a port, both of which the crossing check rejects.
set flops {}
set unstitched {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx\d_ASAP7} [[$inst getMaster] getName]]} continue
  set skip 0
  foreach pattern $scan_unstitched {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend unstitched [$inst getName]
    continue
  }
  lappend flops [list $inst {*}[center [$inst getBBox]]]
}

# Chain order within a group of flops
# The group is cut by height into one band per chain, top band first, so the chains never cross.
# A one-way band is walked west to east in columns, up and down in turn. An out-and-back band is
# walked east along its upper half and back west along its lower half, so it ends where it began.
proc bands {flops count} {
  set sorted [lsort -real -decreasing -index 2 $flops]
  set result {}
  set total [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

proc one_way {flops column_width} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int(floor([lindex $flop 1] / $column_width))}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set upward [expr {!$upward}]
  }
  return $order
}

proc out_and_back {flops} {
  set sorted [lsort -real -decreasing -index 2 $flops]
  set half [expr {[llength $sorted] / 2}]
  set upper [lsort -real -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
  set lower [lsort -real -decreasing -index 1 [lrange $sorted $half end]]
  concat $upper $lower
}

# Chain from a scan input net through the flops, returning the last flop's output net
proc stitch {input_net order} {
  set net $input_net
  foreach flop $order {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net [$inst findITerm QN]]
  }
  return $net
}

# The port's old driver (the tie and buffer that held it low) is removed with its net, or the
# netlist would keep a second net of the port's name with a driver of its own.
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_driver $old
  }
  $bterm connect $net
}

proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc chain_names {order} {
  lmap flop $order {string map {\\ ""} [[lindex $flop 0] getName]}
}

source flow/stitch_$level.tcl

# Chain listing for the shift simulation
set file [open $out/scan_chains.txt w]
puts $file "# Scan chains of $design, written by flow/stitch.tcl after global placement."
puts $file "# One line a chain: index, scan input, scan output, flop count, inversions from scan input to"
puts $file "# scan output (even or odd), then the elements from scan input to scan output. SDFHx1 has only"
puts $file "# QN, so every flop inverts: flop k (from 1) takes the scan input inverted k-1 times."
puts $file "# An element TILE:N is chain N of that tile instance, with the count and inversions of its own listing."
foreach chain $chain_list {
  lassign $chain index input output length elements
  puts $file "$index $input $output $length [expr {$length % 2 ? "odd" : "even"}] [join $elements]"
}
close $file

puts "scan stitch: [llength $chain_list] chains, [llength $flops] flops, [llength $unstitched] scan flops off the chains"
foreach name $unstitched {
  puts "  off the chains: $name"
}
foreach chain $chain_list {
  puts "  chain [lindex $chain 0]: [lindex $chain 3] flops"
}
save_stage stitch
