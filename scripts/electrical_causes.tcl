# slew and capacitance misses of a routed database on sign-off's extraction, one line per net with
# its driver, fanout and pin span, and a cause: a small driver on a long wire, a large fanout,
# a macro output, or a load that the driver's drive can't carry at any length
source flow/scripts/flow_setup.tcl
set ::clock_tree_built 1
open_stage $::env(CAUSES_ODB)
read_spef -corner slow $::env(CAUSES_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(CAUSES_PARASITICS)/fast_1p32V_m40C.spef
set_case_analysis 0 [get_ports scan_en]

set text ""
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
}
set nets {}
foreach line [split $text "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {[llength $pin] != 1} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1} {
    dict set nets [get_full_name $net] $net
  }
}

# half the perimeter of the box around the net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

set out [open $::env(CAUSES_REPORT) w]
puts $out "slew and capacitance misses on [file tail $::env(CAUSES_ODB)], extraction of [file tail [file dirname $::env(CAUSES_PARASITICS)]], [dict size $nets] nets"
set counts {}
dict for {name net} $nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set master [expr {[llength $driver] == 1 ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  set length [net_span $net]
  if {[string match RM_IHPSG13* $master]} {
    set cause "macro output"
  } elseif {$fanout > 8} {
    set cause "fanout over 8"
  } elseif {$length > 300.0 && [regexp {_(1|2)$} $master]} {
    set cause "small driver, long wire"
  } elseif {$length > 300.0} {
    set cause "long wire"
  } else {
    set cause "load beyond the driver"
  }
  dict incr counts $cause
  puts $out [format "%-24s %-24s fanout %3d span %7.1f um  %s" $cause $master $fanout $length $name]
}
puts $out "by cause:"
dict for {cause count} $counts {
  puts $out [format "  %-24s %d" $cause $count]
}
close $out
