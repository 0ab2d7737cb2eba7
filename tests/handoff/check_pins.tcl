# Block LEF abstract against the routed DEF: outline, pins and obstructions
# tclsh tests/handoff/check_pins.tcl [LEF [DEF]], from the repository root

set lef_file [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/handoff/smap.lef"}]
set def_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/smap/final.def"}]
set design smap
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set grid_layers {M8 M9}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL pins: $message"
}

proc finish {summary} {
  if {[llength $::failures]} {
    puts "pins: FAIL, [llength $::failures] failed, $summary"
    exit 1
  }
  puts "pins: PASS, $summary"
  exit 0
}

foreach file [list $lef_file $def_file] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {[llength $failures]} {
  finish "nothing compared"
}

# DEF
# Pins are read from PINS, and the M8 straps of the supply nets from SPECIALNETS, since the
# abstract offers them as supply pins too. The reading stops at NETS.
set units ""
set die ""
set def_pins {}
set section ""
set pin ""
set net ""
set port_shapes {}
set straps {}
set def_lines 0
set in [open $def_file]
while {[gets $in line] >= 0} {
  incr def_lines
  if {$section eq "" && ![regexp {^(UNITS|DIEAREA|PINS|SPECIALNETS|NETS) } $line]} continue
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set first [lindex $words 0]
  if {$first eq "UNITS"} {
    set units [lindex $words 3]
  } elseif {$first eq "DIEAREA"} {
    set die [list [lindex $words 2] [lindex $words 3] [lindex $words 6] [lindex $words 7]]
  } elseif {$first in {PINS SPECIALNETS}} {
    set section $first
  } elseif {$first eq "END" && [lindex $words 1] in {PINS SPECIALNETS}} {
    set section ""
  } elseif {$first eq "NETS"} {
    break
  } elseif {$section eq "PINS"} {
    if {$first eq "-"} {
      set pin [lindex $words 1]
      dict set def_pins $pin direction ""
      dict set def_pins $pin use ""
      dict set def_pins $pin shapes {}
      set port_shapes {}
    }
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {$word eq "DIRECTION"} {
        dict set def_pins $pin direction [lindex $words [incr i]]
      } elseif {$word eq "USE"} {
        dict set def_pins $pin use [lindex $words [incr i]]
      } elseif {$word eq "LAYER"} {
        lassign [lrange $words [expr {$i + 1}] [expr {$i + 9}]] layer open1 x1 y1 close1 open2 x2 y2 close2
        lappend port_shapes [list $layer $x1 $y1 $x2 $y2]
        incr i 9
      } elseif {$word in {PLACED FIXED}} {
        lassign [lrange $words [expr {$i + 1}] [expr {$i + 4}]] open x y close
        set orient [lindex $words [expr {$i + 5}]]
        # Only the north orientation is written for these pins, and any other stops the check.
        if {$orient ne "N"} {
          fail "DEF line $def_lines: pin $pin placed $orient, which this check does not read"
        }
        foreach shape $port_shapes {
          lassign $shape layer x1 y1 x2 y2
          dict with def_pins $pin {
            lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
          }
        }
        set port_shapes {}
        incr i 5
      }
    }
  } elseif {$section eq "SPECIALNETS"} {
    if {$first eq "-"} {
      set net [lindex $words 1]
    }
    if {$net in {VDD VSS} &&
        [regexp {(?:ROUTED|NEW) M8 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)} $line -> width x1 y1 x2 y2]} {
      if {$x2 eq "*"} {
        set x2 $x1
      }
      if {$y2 eq "*"} {
        set y2 $y1
      }
      set half [expr {$width / 2}]
      if {$y1 == $y2} {
        set shape [list M8 [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]]
      } elseif {$x1 == $x2} {
        set shape [list M8 [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]]
      } else {
        fail "DEF line $def_lines: a diagonal M8 strap"
        continue
      }
      dict lappend straps $net $shape
    }
  }
}
close $in
if {$units eq "" || $die eq ""} {
  fail "$def_file has no UNITS or DIEAREA"
  finish "nothing compared"
}

# LEF
# Coordinates are taken to the DEF's database units, in which every shape lies on the grid.
proc dbu {value} {
  return [expr {round($value * $::units)}]
}
set lef_pins {}
set obstructions {}
set size ""
set block ""
set pin ""
set layer ""
set lef_lines 0
set in [open $lef_file]
while {[gets $in line] >= 0} {
  incr lef_lines
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set first [lindex $words 0]
  switch -- $first {
    MACRO {
      if {[lindex $words 1] ne $design} {
        fail "LEF line $lef_lines: macro [lindex $words 1], not $design"
      }
      set block macro
    }
    SIZE {
      set size [list 0 0 [dbu [lindex $words 1]] [dbu [lindex $words 3]]]
    }
    PIN {
      set pin [lindex $words 1]
      set block pin
      dict set lef_pins $pin direction ""
      dict set lef_pins $pin use ""
      dict set lef_pins $pin shapes {}
    }
    OBS {
      set block obstruction
    }
    DIRECTION {
      dict set lef_pins $pin direction [lindex $words 1]
    }
    USE {
      dict set lef_pins $pin use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set shape [list $layer {*}[lmap value [lrange $words 1 4] {dbu $value}]]
      if {$block eq "pin"} {
        dict with lef_pins $pin {
          lappend shapes $shape
        }
      } elseif {$block eq "obstruction"} {
        lappend obstructions $shape
      } else {
        fail "LEF line $lef_lines: a shape outside any pin or obstruction"
      }
    }
    END {
      if {$block eq "pin" && [lindex $words 1] eq $pin} {
        set block macro
      } elseif {$block eq "obstruction" && [llength $words] == 1} {
        set block macro
      }
    }
    VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - DATABASE - FOREIGN - CLASS - PORT {}
    default {
      fail "LEF line $lef_lines is not read: [string trim $line]"
    }
  }
}
close $in

# Outline
if {$size ne $die} {
  fail "LEF size $size against the DEF's die $die (database units)"
}

# Pins
set lef_names [lsort [dict keys $lef_pins]]
set def_names [lsort [dict keys $def_pins]]
foreach name $def_names {
  if {![dict exists $lef_pins $name]} {
    fail "$name is in the DEF and not in the LEF"
  }
}
set signal_pins 0
set supply_shapes {}
foreach name $lef_names {
  if {![dict exists $def_pins $name]} {
    fail "$name is in the LEF and not in the DEF"
    continue
  }
  set lef [dict get $lef_pins $name]
  set def [dict get $def_pins $name]
  set expected [dict get $def shapes]
  if {$name in {VDD VSS}} {
    if {![dict exists $straps $name]} {
      fail "$name has no M8 straps in the DEF"
    } else {
      lappend expected {*}[dict get $straps $name]
    }
    set counts {}
    foreach shape [dict get $lef shapes] {
      dict incr counts [lindex $shape 0]
    }
    lappend supply_shapes "$name [join [lmap {layer count} $counts {format "%d on %s" $count $layer}] {, }]"
  } else {
    incr signal_pins
  }
  foreach key {direction use} {
    if {[dict get $lef $key] ne [dict get $def $key]} {
      fail "$name $key [dict get $lef $key] in the LEF, [dict get $def $key] in the DEF"
    }
  }
  set lef_shapes [lsort [dict get $lef shapes]]
  set def_shapes [lsort $expected]
  if {$lef_shapes ne $def_shapes} {
    foreach shape $lef_shapes {
      if {$shape ni $def_shapes} {
        fail "$name shape {$shape} is in the LEF and not in the DEF"
      }
    }
    foreach shape $def_shapes {
      if {$shape ni $lef_shapes} {
        fail "$name shape {$shape} is in the DEF and not in the LEF"
      }
    }
  }
}

# Obstructions
# The block routes on M1 to M7, so each of them is covered whole, and the chip may cross it on M8
# and M9 only between the grid's straps.
foreach layer $signal_layers {
  set shapes [lsearch -all -inline -index 0 $obstructions $layer]
  if {$shapes ne [list [list $layer {*}$die]]} {
    fail "obstruction on $layer is {$shapes}, not the whole die"
  }
}
foreach layer $grid_layers {
  if {[llength [lsearch -all -index 0 $obstructions $layer]]} {
    fail "obstruction on $layer, which carries only the grid"
  }
}

finish [format "%d signal pins and the supply pins (%s) against the DEF, outline %s, obstructions on %s" \
  $signal_pins [join $supply_shapes {; }] [lrange $die 2 3] [join $signal_layers {, }]]
