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

# a diode beside each macro input and each gate that a macro drives, since check_antennas sees neither
# the wire nor the gate inside a macro, and in the GDS a net to an SRAM address pin reached a ratio of
# 230 on Metal4; clock pins get their leaf buffer in front of the pin and tie cells stand within a few
# microns of theirs, so those nets get none
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set block [ord::get_db_block]
set diodes 0

proc place_diode {net x y} {
  global diode_master block diodes
  set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set macro_inputs 0
set macro_loads 0
foreach macro [sram_instances] {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm getIoType] eq "INPUT"} {
      if {[string match *_CLK [[$iterm getMTerm] getName]] || [tie_driven $net]} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
        set y [expr {[$box yMin] - 12.0 * $dbu}]
      } else {
        set y [expr {[$box yMax] + 10.0 * $dbu}]
      }
      place_diode $net $x $y
      incr macro_inputs
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load getIoType] ne "INPUT" || [[$inst getMaster] getType] ne "CORE"} continue
        set origin [$inst getOrigin]
        place_diode $net [expr {[lindex $origin 0] + [[$inst getMaster] getWidth]}] [lindex $origin 1]
        incr macro_loads
      }
    }
  }
}
puts "macro diodes: $macro_inputs at macro inputs, $macro_loads at gates driven by macros"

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
