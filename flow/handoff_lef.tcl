# Block abstract for the chip, from the routed top
source flow/common.tcl
set handoff $::env(HANDOFF)
read_db $out/final.odb
set block [ord::get_db_block]

# Supply pins on M8 and M9
# The database's supply pins are the M9 straps. The M8 straps are added to them in this session
# only, so that the chip can join the grid on either layer.
foreach name {VDD VSS} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  if {$straps == 0} {
    error "$name has no M8 straps"
  }
  puts "abstract: $name pins on M9 and $straps M8 straps"
}

set lef $handoff/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# Obstructions on M1 to M7 only
# The writer covers every layer that holds a shape, the grid's M8 and M9 too. Those two carry no
# signals and their straps are pins, so their obstructions are taken out and the chip may route
# over the block between the straps.
set file [open $lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "no obstructions in $lef"
}
set obstructions [string range $text $start $end]
set removed [regsub -all {\n +LAYER (M8|M9) ;\n +RECT [^\n]*;} $obstructions {} obstructions]
if {$removed != 2} {
  error "expected obstructions on M8 and M9 in $lef, found $removed"
}
set file [open $lef w]
puts -nonewline $file [string replace $text $start $end $obstructions]
close $file
