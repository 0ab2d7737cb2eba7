# Instance boxes of a stage's database by kind, for the layout picture (flow/picture.py)
read_db $::env(DB)
set block [ord::get_db_block]
set stream [open $::env(BOXES) w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind [expr {[string match fake* $name] ? "memory" : "block"}]
  } elseif {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match *BUF* $name] && [$inst getSourceType] eq "TIMING"} {
    set kind buffer
  } elseif {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]} {
    set kind register
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
