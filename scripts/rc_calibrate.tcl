source flow/scripts/flow_setup.tcl
open_stage $::env(RC_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set cuts {Via1 Via2 Via3 Via4 TopVia1}

# per-layer values to try in place of the platform's, as set_layer_rc lines
if {[info exists ::env(RC_VALUES)]} {
  source $::env(RC_VALUES)
}

proc dict_value {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

# cut layer and cut count of a via, looked up once per via name
proc via_cuts {via} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set layer ""
    set count 0
    foreach box [$via getBoxes] {
      set box_layer [$box getTechLayer]
      if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
        set layer [$box_layer getName]
        incr count
      }
    }
    set via_cache($name) [list $layer $count]
  }
  return $via_cache($name)
}

# routed length per layer and vias per cut layer, from the detailed wires
set decoder [odb::dbWireDecoder]

proc wire_totals {wire} {
  global dbu decoder
  set totals {}
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          set point [$decoder getPoint]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {[llength $last]} {
          set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          dict set totals $layer [expr {[dict_value $totals $layer 0.0] + double($step) / $dbu}]
        }
        set last $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lassign [via_cuts $via] cut count
        dict incr totals $cut
        dict incr totals ${cut}_cuts $count
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_RECT {
        dict incr totals patches
      }
  }
  return $totals
}

# per-net dump of the detailed routes
if {[info exists ::env(RC_LENGTHS)]} {
  set out [open $::env(RC_LENGTHS) w]
  puts $out [join [concat net type $metals $cuts [lmap cut $cuts { string cat $cut _cuts }] patches] "\t"]
  set dumped 0
  set unrouted 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    set totals [wire_totals $wire]
    set row [list [$net getName] $type]
    foreach metal $metals {
      lappend row [format %.3f [dict_value $totals $metal 0.0]]
    }
    foreach key [concat $cuts [lmap cut $cuts { string cat $cut _cuts }] patches] {
      lappend row [dict_value $totals $key 0]
    }
    puts $out [join $row "\t"]
    incr dumped
  }
  close $out
  puts "nets dumped $dumped, signal and clock nets without detailed wires $unrouted"
}

# parasitics: sign-off's extraction where given, else the flow's estimate on the global routes
if {[info exists ::env(RC_SPEF)]} {
  read_spef -corner slow $::env(RC_SPEF)
} elseif {[info exists ::env(RC_ESTIMATE)]} {
  estimate_parasitics -global_routing -spef_file $::env(RC_ESTIMATE)
}

# functional setup at the slow corner
if {[info exists ::env(RC_SPEF)] || [info exists ::env(RC_ESTIMATE)]} {
  set_case_analysis 0 [get_ports scan_en]
  foreach library [get_libs sg13g2_stdcell*] {
    puts "liberty [get_property $library filename]"
  }
  report_checks -path_delay max -scenes slow -group_path_count 1 -format end
  puts "worst setup slack slow [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]] ns"
  if {[info exists ::env(RC_ENDPOINTS)]} {
    report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 > $::env(RC_ENDPOINTS)
  }
  puts "max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -violators > $flow_build/reports/rc_electrical.txt
}
