source flow/scripts/flow_setup.tcl
open_stage $flow_build/4_1_global_place.odb
free_scan_enable

# a buffer at every port that switches; buffer_ports passes over test_mode, which is held by case analysis
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [[[ord::get_db_block] findBTerm test_mode] getFirstPinLocation] found x y
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets test_mode] -buffer_name test_mode_buffer -net_name test_mode_buffered -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# each reset gets a buffer of its own at its pin, since buffer_ports leaves an input that drives only
# buffers alone (core_rst_n on run R14 drove a buffer 1.3 mm away), and the buffer that it put at
# host_rst_n on run R20 was legalized 28 um from the pin
foreach port {core_rst_n host_rst_n} {
  lassign [[[ord::get_db_block] findBTerm $port] getFirstPinLocation] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name ${port}_pin_buffer -net_name ${port}_buffered \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# electrical repair on placement parasitics, with margin for the routed wires, and setup repaired to
# 0.3 ns, since on run R5 routing and extraction took 0.6 ns from paths that the tree stage had met
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -skip_last_gasp -max_passes 5

global_connect

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing at the slow corner, in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set timing $flow_build/reports/4_place_timing.txt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} > $timing
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_tns -digits 3 >> $timing
report_wns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_design_area >> $timing
puts "slow corner: wns [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max]"

finish_stage $flow_build/4_place.odb
