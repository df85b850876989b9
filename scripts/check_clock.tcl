# clock insertion, register skew and sram leads of the routed layout on sign-off's extraction, one
# corner a session; latest arrivals at slow and typical, earliest at fast
source flow/scripts/flow_setup.tcl
set ::clock_tree_built 1
set odb $::env(CLOCK_ODB)
set parasitics $::env(CLOCK_PARASITICS)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)

# limits at the slow corner
set max_insertion 3.5
set max_skew 0.8
set min_lead 0.5
set max_lead 1.0

set cell_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_lib.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_lib.lib
}
read_db $odb
read_sdc $func_sdc
set spef $parasitics/$cell_lib.spef
if {![file exists $spef]} {
  puts "FAIL clock: no extraction $spef"
  exit 1
}
read_spef $spef
set_case_analysis 0 [get_ports scan_en]
set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]

# bad input for the check's own test: a chain of buffers at one register's clock pin
if {[info exists ::env(CLOCK_INJECT)]} {
  set pin [get_pins $::env(CLOCK_INJECT)]
  for {set i 0} {$i < 10} {incr i} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name injected_delay -net_name injected_delay_net
  }
}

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

set failed 0
set report [open $report_file w]
puts $report "corner $corner, $odb, parasitics $spef"
foreach clock {core_clk host_clk} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[string match *u_macro/* [get_full_name $pin]]} continue
    set arrival [get_property $pin $property]
    if {$arrival eq ""} {
      puts $report "FAIL clock: no arrival at [get_full_name $pin]"
      set failed 1
      continue
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    puts $report "FAIL clock: no registers on $clock"
    set failed 1
    continue
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set skew [expr {$latest - $earliest}]
  puts $report [format "%s registers %d insertion %.3f to %.3f ns skew %.3f ns" $clock [llength $arrivals] $earliest $latest $skew]
  if {$corner eq "slow" && $clock eq "core_clk"} {
    if {$latest > $max_insertion} {
      puts $report [format "FAIL clock: core_clk latest register insertion %.3f ns, limit %.1f ns" $latest $max_insertion]
      set failed 1
    }
    if {$skew > $max_skew} {
      puts $report [format "FAIL clock: core_clk register skew %.3f ns, limit %.1f ns" $skew $max_skew]
      set failed 1
    }
  }
}

foreach inst [sram_instances] {
  set sum 0.0
  set registers [get_pins -of_objects [read_registers [get_cells [$inst getName]]] -filter "is_clock"]
  foreach pin $registers {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  set capture [expr {$sum / [llength $registers]}]
  set clock_pin [get_property [get_pins [$inst getName]/A_CLK] $property]
  set lead [expr {$capture - $clock_pin}]
  puts $report [format "%-28s macro clock %.3f read registers %.3f lead %.3f ns" [$inst getName] $clock_pin $capture $lead]
  if {$corner eq "slow" && ($lead < $min_lead || $lead > $max_lead)} {
    puts $report [format "FAIL clock: %s leads its read registers by %.3f ns, range %.1f to %.1f ns" [$inst getName] $lead $min_lead $max_lead]
    set failed 1
  }
}
if {$corner eq "slow" && !$failed} {
  puts $report "PASS clock: core_clk insertion, register skew and sram leads within their limits"
}
close $report
puts [read [open $report_file]]
exit $failed
