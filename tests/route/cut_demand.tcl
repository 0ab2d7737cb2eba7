# East-west route demand and track supply at vertical cuts of the top
# Run from the project's root: LEVEL=smap ODB=FILE OUT=DIR openroad -exit -no_init -threads 2 tests/route/cut_demand.tcl
set level $::env(LEVEL)
source flow/$level.tcl
set odb_file $::env(ODB)
set out $::env(OUT)
set name [expr {[info exists ::env(NAME)] ? $::env(NAME) : [file rootname [file tail $odb_file]]}]
file mkdir $out

read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Routes measured
# ROUTES=guides or wires; by default the detailed wires where the database has any, else the
# global-route guides.
set routes ""
if {[info exists ::env(ROUTES)]} {
  set routes $::env(ROUTES)
}
if {$routes eq ""} {
  set routes guides
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routes wires
      break
    }
  }
}
if {$routes ni {guides wires}} {
  error "ROUTES is $routes, not guides or wires"
}

set dump_file $out/$name.dump
set dump [open $dump_file w]
set die [$block getDieArea]
puts $dump "database $odb_file"
puts $dump "routes $routes"
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
# Signals route from M2 (flow/groute.tcl)
puts $dump "signal_layers M2 $max_layer"
puts $dump "pair_gap $pair_gap"

# Layers and tracks
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  puts $dump "layer [$layer getName] [$layer getDirection] [$layer getPitch] [$layer getWidth] [$layer getSpacing]"
}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getDirection] ne "HORIZONTAL"} continue
  puts $dump "tracks [$layer getName] [$grid getGridY]"
}
set gcells [$block getGCellGrid]
if {$gcells ne "NULL"} {
  puts $dump "gcell_x [$gcells getGridX]"
}

# Blocks, their obstructions and pins
# Only the orientations that the floorplan uses are mapped.
proc place_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set corner [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
    MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default {error "[$inst getName]: orientation [$inst getOrient] is not mapped"}
  }
  set dx [$corner xMin]
  set dy [$corner yMin]
  return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

set block_masters [dict keys $level_blocks]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set master_name [$master getName]
  if {$master_name in $level_macros} {
    set kind memory
  } elseif {$master_name in $block_masters} {
    set kind tile
  } else {
    error "block [$inst getName] of $master_name is neither a memory nor a tile of the level"
  }
  set bbox [$inst getBBox]
  puts $dump "block [$inst getName] $master_name $kind [$inst getOrient] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    puts $dump "blockage [$layer getName] [join [place_box $inst $box]] obstruction [$inst getName]"
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        puts $dump "blockage [$layer getName] [join [place_box $inst $box]] pin [$inst getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $dump "blockage [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction block"
}

# Power grid shapes on the horizontal layers
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getDirection] ne "HORIZONTAL"} continue
      puts $dump "blockage [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] grid [$net getName]"
    }
  }
}

# Rows, for the placement density
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $dump "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Instances
# A cell with a clock input, or a block, ends a path; the post-processor traces through the rest.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set sequential [$master isBlock]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set sequential 1
    }
  }
  set box [$inst getBBox]
  puts $dump "inst [$inst getName] [$master getName] [$master getType] $sequential [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Nets, their terminals and their east-west route pieces
# A guide is written as its box. A wire piece is written with its y as both y values; its x
# values are its ends, so a guide spans gcell edges and a wire spans its end points.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  puts $dump "net [$net getName] [$net getSigType]"
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    puts $dump "term [[$iterm getInst] getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  }
  foreach bterm [$net getBTerms] {
    puts $dump "port [$bterm getName] [$bterm getIoType]"
  }
  if {$routes eq "guides"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMax] - [$box xMin] <= 0} continue
      puts $dump "piece [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                         $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        lassign $last x0 y0
        lassign $point x1 y1
        if {$x0 != $x1} {
          if {$y0 != $y1} {
            error "[$net getName]: wire piece from $last to $point is not rectilinear"
          }
          if {$x0 > $x1} {
            lassign [list $x1 $x0] x0 x1
          }
          puts $dump "piece $layer $x0 $y0 $x1 $y0"
        }
      }
      set last $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      # The decoder moves to the via's far layer, and the path goes on from the same point.
      set layer [[$decoder getLayer] getName]
    }
  }
}
puts $dump "end"
close $dump
puts "wrote $dump_file ($routes)"

# Table and CSV beside the dump
exec python3 tests/route/cut_demand.py $dump_file >@ stdout 2>@ stderr
