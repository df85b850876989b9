source flow/scripts/flow_setup.tcl
set ::clock_tree_built 1
open_stage $flow_build/5_8_eco.odb

# a net named like an instance reads in spef as that instance's pin, so it takes a suffix
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# fill, with no decap since that went in before routing
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# the database and def go out before extraction, which drops the router's patches
write_def $flow_build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $flow_build/6_final.v
finish_stage $flow_build/6_final.odb

# extracted timing in functional mode
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/6_final.spef
read_spef $flow_build/6_final.spef
set_case_analysis 0 [get_ports scan_en]
set timing $flow_build/reports/6_final_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded > $timing
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_tns -digits 3 >> $timing
report_wns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_design_area >> $timing
puts "final: wns [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max] hold [sta::worst_slack_cmd min]"

# shift mode, for hold on the scan paths
unset_case_analysis [get_ports scan_en]
read_sdc constraints/shift.sdc
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack >> $timing
puts "final: shift hold [sta::worst_slack_cmd min]"
