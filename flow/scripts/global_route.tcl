source flow/scripts/flow_setup.tcl
set ::clock_tree_built 1
open_stage $flow_build/5_1_cts.odb
free_scan_enable

# series chains of rebuffer cells that repair after the tree strung on side paths go before routing,
# since removing a buffer inside an incremental global route crashes the router
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
}

# decap where the grid droops most, placed now so that the router sees it
# capacitances are estimates from the gate area, in pF
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap 100 -net VDD -cells {sg13g2_decap_8 0.020 sg13g2_decap_4 0.009}
global_connect
check_placement -verbose

# the tree builder's non-default rule on its root nets goes, since on run R6 the incremental route of
# the repair below stopped with a heap underflow (GRT-0183) in maze routing
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# routing resources: metal2 is crowded by cell pins, metal4 and metal5 by the grid
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_iterations 50 -congestion_report_file $flow_build/reports/5_2_congestion.rpt -verbose

# timing on the routes, repaired only where it misses
estimate_parasitics -global_routing
if {[sta::worst_slack_cmd max] < 0.0 || [sta::worst_slack_cmd min] < 0.0 || [shift_hold_slack -global_routing] < 0.0} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100 -skip_last_gasp -max_passes 5
  repair_shift_hold -global_routing
  mend_macro_hold -global_routing
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_build/reports/5_2_congestion_repair.rpt
  estimate_parasitics -global_routing

  # the repair can string rebuffer chains again (run R6: 50 cells on one carry path); they go, and
  # the whole design is routed again, since a buffer cannot be removed inside an incremental route
  if {[remove_rebuffer_chains]} {
    # placement estimates, since the global routes of the nets that the chains drove are gone; on
    # the first try of run R6 the stale ones hid nets of up to 0.74 pF
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 20
    detailed_placement
    global_route -congestion_iterations 50 -congestion_report_file $flow_build/reports/5_2_congestion_again.rpt -verbose
    estimate_parasitics -global_routing
  }
}

# antennas, with margin for the wires that detailed routing lengthens
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set timing $flow_build/reports/5_2_groute_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $timing
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_tns -digits 3 >> $timing
report_wns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_design_area >> $timing
puts "global route: wns [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max] hold [sta::worst_slack_cmd min]"
puts "global route: shift hold [shift_hold_slack -global_routing]"

finish_stage $flow_build/5_2_groute.odb
