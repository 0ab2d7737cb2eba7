# Scan flop swap
# Every functional flop becomes the kit's scan flop of the same drive, with its scan enable on
# scan_en. Until the chains are stitched after placement, each scan input shares its flop's data
# net, so it is a timed endpoint and adds no net to the placement.
source flow/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

set swapped 0
set kept {}
foreach inst $plain_flops {
  set name [$inst getName]
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size tag
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$tag]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept off the chains"
foreach name $kept {
  puts "  kept $name"
}
save_stage scan
