source flow/scripts/flow_setup.tcl
set ::clock_tree_built 1
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_4_eco"}]
open_stage $flow_build/$eco_input.odb
free_scan_enable
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# sign-off's own extraction of the routed layout, since the flow's reads up to 0.4 ns optimistic
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

# functional slack with scan_en held as sign-off holds it, then shift hold
proc slack_summary {} {
  global func_sdc
  set_case_analysis 0 [get_ports scan_en]
  set summary [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min]]
  free_scan_enable
  read_sdc constraints/shift.sdc
  lappend summary [sta::worst_slack_cmd min]
  read_sdc $func_sdc
  unset_input_delay [get_ports scan_en]
  free_scan_enable
  return $summary
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

lassign [slack_summary] setup total hold shift_hold
set misses [electrical_misses]
puts "routed: wns $setup tns $total hold $hold shift hold $shift_hold electrical $misses"

if {$setup < 0.0 || $hold < 0.0 || $shift_hold < 0.0 || $misses > 0} {
  # what each instance was and where it stood
  set before_insts {}
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # functional repair with scan_en held at 0 as sign-off holds it, since a free scan_en read up to
  # 27 ns of negative slack at the scan-enable pins on the extracted parasitics; shift hold after that
  global_route -start_incremental
  # wide margins, since the repaired nets are read with wire-load estimates until they are routed
  # again, and run R3 came out with 18 capacitance pins over after margins of 10%
  set_case_analysis 0 [get_ports scan_en]
  repair_design -slew_margin 30 -cap_margin 30
  # setup to 0.15 ns, since routing the repaired nets again took 0.1 ns from each round of run R5
  repair_timing -setup -setup_margin 0.15 -hold -hold_margin 0.03 -repair_tns 100 -skip_last_gasp -max_passes 5
  free_scan_enable
  read_sdc constraints/shift.sdc
  repair_timing -hold -hold_margin 0.03 -skip_last_gasp
  read_sdc $func_sdc
  set_case_analysis 0 [get_ports scan_en]
  mend_macro_hold ""

  # the delay cells drive the macro pins slowly, and broke their 0.595 ns transition limit on run R3
  repair_design -slew_margin 30 -cap_margin 30
  free_scan_enable

  # the scan-enable tree is constant in func, so it is repaired under the shift constraints, where
  # run R5 had two of its buffers over 300 fF
  read_sdc constraints/shift.sdc
  repair_design -slew_margin 30 -cap_margin 30
  read_sdc $func_sdc
  unset_input_delay [get_ports scan_en]
  free_scan_enable

  # only new and resized cells move, so that the rest keeps its wires
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # every signal wire is cleared and routed again on the kept guides, since an incremental detailed
  # route left thousands of violations around the new cells and stopped at a pin without access point
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "wires cleared: $cleared"

  global_route -end_incremental -congestion_report_file $flow_build/reports/${eco_output}_congestion.rpt
  global_connect
  detailed_route -output_drc $flow_build/reports/${eco_output}_route_drc.rpt -droute_end_iter 40 -verbose 1

  # antennas, with margin and up to three rounds, since one round on run R4 left a net at a ratio of
  # 298 against 200 in sign-off's check
  for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas -report_file $flow_build/reports/${eco_output}_antenna.rpt]} break
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    detailed_route -output_drc $flow_build/reports/${eco_output}_route_drc.rpt -droute_end_iter 40 -verbose 1
  }
  global_connect
  puts "router violations [drt::detailed_route_num_drvs]"
}
finish_stage $flow_build/$eco_output.odb
