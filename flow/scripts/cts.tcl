source flow/scripts/flow_setup.tcl
open_stage $flow_build/4_place.odb
free_scan_enable

# registers that capture a macro's read data, through any repair buffers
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

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# macro clock pins stay off the tree, so that it balances only the registers
foreach inst [sram_instances] {
  [$inst findITerm A_CLK] disconnect
}

# tree: leaves of eight for the fanout limit
# buffers 200 um apart rather than 100 take about 0.4 ns off every register's insertion delay, because
# the trunk crosses the die on buffered wire and the gated branches are balanced by delay buffers above them
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
estimate_parasitics -placement

# each macro clock pin joins the tree net that leads its read registers by about 0.75 ns, through two
# buffers, because read data arrives 6.4 to 6.6 ns after the macro clock at the slow corner
set lead_target 0.75
set buffer_delay 0.35
set macro_report {}
foreach inst [sram_instances] {
  set macro [get_cells [$inst getName]]
  set registers [read_registers $macro]
  set register_clocks [get_pins -of_objects $registers -filter "is_clock"]
  set capture [mean_arrival $register_clocks]
  set best ""
  set best_error 1e9
  set net [get_nets -of_objects [lindex $register_clocks 0]]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set error [expr {abs($capture - [get_property $driver arrival_max_rise] - $buffer_delay - $lead_target)}]
    if {$fanout < 8 && $error < $best_error} {
      set best $net
      set best_error $error
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {$best eq ""} {
    set best $net
  }
  [$inst findITerm A_CLK] connect [sta::sta_to_db_net $best]
  lappend macro_report [list $inst $register_clocks]
}

proc driver_of {net} {
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

proc input_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}

proc place_beside {cell net} {
  set location [[sta::sta_to_db_inst [driver_of $net]] getLocation]
  set inst [sta::sta_to_db_inst $cell]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

# the buffers stand just outside the halo, in front of the clock pins, each fed by a second buffer
# beside the driver of its tree net; the tree nets are trunks that reach up to 1.3 mm from the
# macros, and a wire that long on a trunk slowed every register below it by up to 0.5 ns
estimate_parasitics -placement
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [sram_instances] {
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  set box [$inst getBBox]
  set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 15 * $dbu : [$box yMax] + 15 * $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$inst getName]/A_CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name [$inst getName]_clock
  set macro_buffer [driver_of [get_nets -of_objects [get_pins [$inst getName]/A_CLK]]]
  set tree_net [input_net $macro_buffer]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins -of_objects $macro_buffer -filter "direction == input"] \
    -buffer_name [$inst getName]_clock_tap -net_name [$inst getName]_clock_tap_net
  place_beside [driver_of [input_net $macro_buffer]] $tree_net
}
estimate_parasitics -placement

# leaves over the fanout limit, and long clock wires
split_clock_leaves

# clock wires longer than 300 um get repeaters on the straight line to their load, since the tree
# builder left leaves up to 1.4 mm from their buffers and their slew broke the clock limit
proc repeat_clock_wires {reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set repeated 0
  set nets {}
  set sinks [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
  foreach inst [sram_instances] {
    lappend sinks [get_pins [$inst getName]/A_CLK]
  }
  foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    lappend sinks [get_pins [get_full_name $gate]/CLK]
  }
  foreach pin $sinks {
    set net [get_nets -of_objects $pin]
    while {[llength $net] == 1} {
      dict set nets [get_full_name $net] $net
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  dict for {name net} $nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    lassign [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2] x0 y0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [lrange [[sta::sta_to_db_pin $load] getAvgXY] 1 2] x1 y1
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      set count [expr {int(ceil($length / $reach)) - 1}]
      set target $load
      for {set k $count} {$k >= 1} {incr k -1} {
        set x [expr {($x0 + ($x1 - $x0) * $k / ($count + 1.0)) / $dbu}]
        set y [expr {($y0 + ($y1 - $y0) * $k / ($count + 1.0)) / $dbu}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $target -location [list $x $y] \
          -buffer_name clock_repeater -net_name clock_repeater_net]
        set target [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $target] -filter "direction == output"]] -filter "direction == input"]
        incr repeated
      }
    }
  }
  puts "clock repeaters: $repeated"
}
repeat_clock_wires 300.0
estimate_parasitics -placement

# a macro that still leads by less than 0.5 ns, with the repeaters in, moves its tap up the tree a
# level at a time, at most three, since the repeaters on a long tap net eat up to 0.3 ns of the lead
set moved 0
for {set round 0} {$round < 3} {incr round} {
  set moved_now 0
  foreach item $macro_report {
    lassign $item inst register_clocks
    set lead [expr {[mean_arrival $register_clocks] - [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]}]
    if {$lead >= 0.5} continue
    set buffer [get_cells [$inst getName]_clock_tap*]
    set cell [driver_of [input_net $buffer]]
    if {[llength $cell] != 1 || ![get_property [get_lib_cells -of_objects $cell] is_buffer]} continue
    set parent [input_net $cell]
    if {[llength [get_pins -of_objects $parent -filter "direction == input"]] >= 8} continue
    set buffer_input [[sta::sta_to_db_inst $buffer] findITerm A]
    $buffer_input disconnect
    $buffer_input connect [sta::sta_to_db_net $parent]
    place_beside $buffer $parent
    incr moved_now
  }
  if {!$moved_now} break
  incr moved $moved_now
  estimate_parasitics -placement
  repeat_clock_wires 300.0
  estimate_parasitics -placement
}
puts "macro taps moved up: $moved"

# the tree balances a gate's registers against the free ones, so the gate itself is clocked ahead of
# them by its own delay and its branch; a gate whose enable misses gets its clock a buffer later,
# up to three times, while the registers behind it keep 1 ns of slack to launch that much later,
# since on run R3 such a launch path lost 1.6 ns or more to routing and missed by 1.24 ns
set skewed 0
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    set name [get_full_name $gate]
    if {[get_property [get_pins $name/GATE] slack_max] >= 0.0} continue
    set launch 1e9
    foreach register [clock_sinks [get_nets -of_objects [get_pins $name/GCLK]]] {
      foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        set launch [expr {min($launch, [get_property $pin slack_max])}]
      }
    }
    if {$launch < 1.0} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/CLK] -buffer_name clock_skew -net_name clock_skew_net
    incr moved
  }
  if {!$moved} break
  incr skewed $moved
  estimate_parasitics -placement
}
puts "clock gates given a later clock: $skewed"

# repair with both corners, the tree's latencies in the port budgets
read_sdc $func_sdc
free_scan_enable
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100 -max_passes 10
repair_shift_hold -placement
mend_macro_hold -placement
estimate_parasitics -placement
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# tree report at the slow corner, latest arrivals, and the fast corner, earliest
estimate_parasitics -placement
set report [open $flow_build/reports/clock_tree.txt w]
foreach clock {core_clk host_clk} {
  set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"]
  set slow {}
  set fast {}
  foreach pin $pins {
    if {[string match *u_macro/* [get_full_name $pin]]} continue
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  set slow [lsort -real $slow]
  set fast [lsort -real $fast]
  puts $report [format "%s registers %d slow insertion %.3f to %.3f skew %.3f fast insertion %.3f to %.3f skew %.3f ns" \
    $clock [llength $slow] [lindex $slow 0] [lindex $slow end] [expr {[lindex $slow end] - [lindex $slow 0]}] \
    [lindex $fast 0] [lindex $fast end] [expr {[lindex $fast end] - [lindex $fast 0]}]]
}
foreach item $macro_report {
  lassign $item inst register_clocks
  set pin [get_pins [$inst getName]/A_CLK]
  set macro_slow [get_property $pin arrival_max_rise]
  set macro_fast [get_property $pin arrival_min_rise]
  set capture [mean_arrival $register_clocks]
  puts $report [format "%s macro clock slow %.3f fast %.3f registers slow %.3f lead %.3f ns" \
    [$inst getName] $macro_slow $macro_fast $capture [expr {$capture - $macro_slow}]]
}
close $report
puts [read [open $flow_build/reports/clock_tree.txt]]

# timing after the tree, in functional mode
set_case_analysis 0 [get_ports scan_en]
set timing $flow_build/reports/5_1_cts_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $timing
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $timing
report_clock_skew -setup >> $timing
report_clock_skew -hold >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_tns -digits 3 >> $timing
report_wns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_design_area >> $timing
puts "after tree: wns [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max] hold [sta::worst_slack_cmd min]"
puts "after tree: shift hold [shift_hold_slack -placement]"

finish_stage $flow_build/5_1_cts.odb
