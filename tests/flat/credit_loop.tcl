# Credit loop timing: setup at the slow corner, hold at the fast corner
# CORNER=slow|fast [ESTIMATE=1] sta -no_init -no_splash -exit tests/flat/credit_loop.tcl

set credit_loop_alone [expr {![info exists ::flat_loaded]}]
source [file join [file dirname [info script]] load.tcl]

# Loop registers
# Synthesis merges registers that load the same value and keeps one of their names, with or
# without the loop's instance prefix, so each group lists every name its RTL registers can take.
# The issue state shares its register with its copies (issuing) and the crossed flag with
# row_freed, and the window's row copy with the loop's own row.
set loop_instance [env_or LOOP_INSTANCE u_credit_loop]
set credit_bits 24
set group_names {
  credit {credit[*]_reg}
  pointer {offset[*]_reg row[*]_reg window_row[*]_reg decision_fine[*]_reg decision_shift[*]_reg}
  issue {issue_state_reg issuing_reg window_issuing_reg crossed_reg row_freed_reg window_cross_reg
    decision_valid_reg window_stall_reg window_span_reg frame_act_reg}
  mode {decision_thirteen_reg decision_table_row[*]_reg}
}
set registers [dict create]
foreach name $::flat_registers {
  dict set registers [get_full_name $name] 1
}
set group_cells [dict create]
set all_cells {}
foreach {group names} $group_names {
  set found {}
  foreach name $names {
    foreach pattern [list $name $loop_instance.$name] {
      foreach cell [get_cells -quiet $pattern] {
        if {[dict exists $registers [get_full_name $cell]]} {
          lappend found $cell
        }
      }
    }
  }
  if {![llength $found]} {
    flat_fail "credit loop: no $group registers match $names"
  }
  dict set group_cells $group $found
  lappend all_cells {*}$found
}
set credit_count [llength [dict get $group_cells credit]]
if {$credit_count != $credit_bits} {
  flat_fail "credit loop: $credit_count credit registers, expected $credit_bits"
}

set report_file $::flat_out/credit_loop.$::flat_corner.rpt
set report [open $report_file w]
if {$::flat_estimate} {
  puts $report "ESTIMATE, not a sign-off figure: the top's wires are ideal"
}
puts $report "Credit loop $::flat_check timing, corner $::flat_corner, mode $::flat_mode"
puts $report ""
puts $report "Registers"
dict for {group cells} $group_cells {
  puts $report [format "  %-8s %3d  %s" $group [llength $cells] [join [lsort -dictionary [lmap cell $cells {get_full_name $cell}]] { }]]
}
puts $report ""

# Paths
# Within the set is the loop itself and its copies. Into and out of each group are the loads
# along the block (buffer read enables, feeder selects, point-table address) and the
# configuration and window inputs.
set queries [list "within the loop" [list -from $all_cells -to $all_cells]]
dict for {group cells} $group_cells {
  lappend queries "into $group" [list -to $cells] "out of $group" [list -from $cells]
}
set lines [list [format "%-18s  %9s  %-48s  %s" paths slack startpoint endpoint]]
set details {}
set worst_slacks {}
foreach {label options} $queries {
  if {![llength [lindex $options 1]]} continue
  set ends [find_timing_paths -path_delay $::flat_delay -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$options]
  if {![llength $ends]} {
    lappend lines [format "%-18s  %9s" $label "no paths"]
    flat_fail "credit loop: no paths $label"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  lappend worst_slacks [format "%s %.1f" $label $slack]
  lappend lines [format "%-18s  %9.1f  %-48s  %s" $label $slack [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
  if {$slack < 0} {
    flat_fail [format "credit loop: %s %s slack %.1f ps at %s" $label $::flat_check $slack $::flat_corner]
  }
  sta::redirect_string_begin
  report_checks -path_delay $::flat_delay -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 {*}$options
  lappend details "Worst path $label" [sta::redirect_string_end]
}
puts $report [join $lines \n]
puts $report ""
foreach {title text} $details {
  puts $report $title
  puts $report $text
}
close $report
puts "credit $::flat_corner $::flat_check: [join $worst_slacks {, }] ps, report $report_file"

if {$credit_loop_alone} {
  flat_finish
}
