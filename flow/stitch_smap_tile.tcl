# Tile chains
# Eight chains on clk, each from scan_in on the west edge to scan_out on the east edge. The band
# at the top of the tile goes to the chain whose scan input sits highest.
set chain_count [llength [get_ports scan_in*]]
set inputs {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend inputs [list $index [lindex [center [[$block findBTerm "scan_in\[$index\]"] getBBox]] 1]]
}
set inputs [lsort -real -decreasing -index 1 $inputs]

set chain_list {}
foreach band [bands $flops $chain_count] input $inputs {
  set index [lindex $input 0]
  set order [one_way $band 1.0]
  set last_net [stitch [port_net "scan_in\[$index\]"] $order]
  drive_port "scan_out\[$index\]" $last_net
  lappend chain_list [list $index "scan_in\[$index\]" "scan_out\[$index\]" [llength $order] [chain_names $order]]
}
set chain_list [lsort -integer -index 0 $chain_list]
