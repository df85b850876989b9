# clock insertion, skew and sram leads on a routed database with sign-off's extraction, one corner
# a session: latest arrivals at slow, earliest at fast
source flow/scripts/flow_setup.tcl
set ::clock_tree_built 1
set odb $::env(CLOCK_ODB)
set parasitics $::env(CLOCK_PARASITICS)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)

read_views
read_db $odb
read_sdc $func_sdc
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
set_case_analysis 0 [get_ports scan_en]
set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]

proc read_registers {macro} {
  set found {}
  set nets [get_nets -of_objects [get_pins -of_objects $macro -filter "direction == output"]]
  while {[llength $nets]} {
    set next {}
    foreach load [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        set next [concat $next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
      } else {
        lappend found $cell
      }
    }
    set nets $next
  }
  return $found
}

set report [open $report_file w]
puts $report "corner $corner, [file tail $odb], parasitics of [file dirname $parasitics]"
foreach clock {core_clk host_clk} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[string match *u_macro/* [get_full_name $pin]]} continue
    lappend arrivals [get_property $pin $property]
  }
  set arrivals [lsort -real $arrivals]
  puts $report [format "%s registers %d insertion %.3f to %.3f ns skew %.3f ns" $clock [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
foreach inst [sram_instances] {
  set macro [get_cells [$inst getName]]
  set sum 0.0
  set registers [get_pins -of_objects [read_registers $macro] -filter "is_clock"]
  foreach pin $registers {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  set capture [expr {$sum / [llength $registers]}]
  set clock_pin [get_property [get_pins [$inst getName]/A_CLK] $property]
  puts $report [format "%-28s macro clock %.3f read registers %.3f lead %.3f ns" [$inst getName] $clock_pin $capture [expr {$capture - $clock_pin}]]
}
close $report
puts [read [open $report_file]]
