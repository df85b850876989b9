source flow/scripts/flow_setup.tcl
open_stage $flow_build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, sparse metal5 over the logic, topmetal1 over the whole core
set strap_width 5.0
set strap_pitch 60.0
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# metal5 runs along the rails, so each strap sits midway between two rails, narrow enough to keep
# its spacing to the topvia1 landings of both nets' via stacks
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.0 -pitch [expr {16 * 7.56}] -offset [expr {10 * 3.78 + 1.89 - 0.5}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 15.0
# six cuts a level leave half of the metal2 and metal4 tracks under each strap free; the stacks
# beside rows of clock buffers are over the via current limit all the same (see the grid document)
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 6
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# srams: metal5 across the metal4 supply pins, dense enough for the via count
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
# 5 um takes five rows of topvia1 cuts at each topmetal1 strap and ten of via4 at each supply pin,
# since with three rows the topvia1 arrays next to the north feed points carried 108% of their share
# at 1.25 times the peak power, and the via4 arrays of the twiddle table next to a south feed 131%
add_pdn_stripe -grid sram_grid -layer Metal5 -width 5.0 -pitch 20.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# feed points and edge collectors
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set top_metal [$tech findLayer TopMetal1]
set pin_width 10.0
set pin_gap 6.0
set collector_height 10.0

# every shape of the feed points on the 5 nm manufacturing grid
proc um {value} {
  global dbu
  set grid [expr {round(0.005 * $dbu)}]
  return [expr {round($value * $dbu / double($grid)) * $grid}]
}

# straps of one net whose centre lies in [x0, x1]
proc straps_between {net x0 x1} {
  global top_metal dbu
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_metal || [$box isVia]} continue
      if {[$box getDX] >= [$box getDY]} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$centre >= $x0 && $centre <= $x1} {
        lappend found $box
      }
    }
  }
  return $found
}

# a feed point: the block pin at the die edge, a collector in the margin along [x0, x1], and
# each strap of the net under the collector carried out to it
proc add_feed {net_name side x0 x1 pin_x0 index} {
  global block top_metal die_height core_y0 core_y1 pin_width collector_height
  set net [$block findNet $net_name]
  if {$side eq "north"} {
    set collector_y0 [expr {$core_y1 + 4.0}]
    set collector_y1 [expr {$collector_y0 + $collector_height}]
    set pin_y0 $collector_y0
    set pin_y1 $die_height
  } else {
    set collector_y1 [expr {$core_y0 - 4.0}]
    set collector_y0 [expr {$collector_y1 - $collector_height}]
    set pin_y0 0.0
    set pin_y1 $collector_y1
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $top_metal [um $x0] [um $collector_y0] [um $x1] [um $collector_y1] STRIPE
  set joined 0
  foreach box [straps_between $net $x0 $x1] {
    if {$side eq "north"} {
      set extension [list [expr {[$box yMax] - [um 2.0]}] [um $collector_y1]]
    } else {
      set extension [list [um $collector_y0] [expr {[$box yMin] + [um 2.0]}]]
    }
    odb::dbSBox_create $swire $top_metal [$box xMin] [lindex $extension 0] [$box xMax] [lindex $extension 1] STRIPE
    incr joined
  }
  set term [odb::dbBTerm_create $net ${net_name}_feed_$index]
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $top_metal [um $pin_x0] [um $pin_y0] [um [expr {$pin_x0 + $pin_width}]] [um $pin_y1]
  $pin setPlacementStatus FIRM
  global feed_report
  puts $feed_report "$net_name $side [format %.2f [expr {$pin_x0 + $pin_width / 2.0}]] [format %.2f [expr {($collector_y0 + $collector_y1) / 2.0}]] straps $joined"
}

# three feed points on the north edge and two on the south, each a vdd and vss pair side by
# side; collectors reach half way to the next pair so each edge is shared out
set reach [expr {$die_width / 6.0 - $pin_gap}]
set feed_report [open $flow_build/reports/feed_points.txt w]
set index 0
set first_vss_collector $die_width
set last_vdd_collector 0.0
foreach {side fraction} {north 1 north 3 north 5 south 2 south 4} {
  set centre [expr {$die_width * $fraction / 6.0}]
  set vdd_x1 [expr {$centre - $pin_gap / 2.0}]
  set vss_x0 [expr {$centre + $pin_gap / 2.0}]
  add_feed VDD $side [expr {max(20.0, $vdd_x1 - $reach)}] $vdd_x1 [expr {$vdd_x1 - $pin_width}] $index
  add_feed VSS $side $vss_x0 [expr {min($die_width - 20.0, $vss_x0 + $reach)}] $vss_x0 $index
  set first_vss_collector [expr {min($first_vss_collector, $vss_x0)}]
  set last_vdd_collector [expr {max($last_vdd_collector, $vdd_x1)}]
  incr index
}

close $feed_report

# the vss straps west of the first vss collector and the vdd straps east of the last vdd collector
# are fed only through the rails and the metal5 straps, so the rail via stacks of the two unfed
# straps next to a fed one pass the current of the straps beyond them too, and get twice the cuts;
# on a probe of the clock-tree changes the stacks of the nearest one were the worst vss stacks (172%)
set unfed {}
foreach stack [rail_stacks] {
  lassign $stack net_name x y
  set x [expr {$x / double($dbu)}]
  if {($net_name eq "VSS" && $x < $first_vss_collector && $x > $first_vss_collector - 130.0) ||
      ($net_name eq "VDD" && $x > $last_vdd_collector && $x < $last_vdd_collector + 130.0)} {
    lappend unfed $stack
  }
}
puts "rail via stacks of unfed straps widened to 12 cuts: [llength $unfed], [widen_rail_stacks $unfed 12] arrays"

# every supply pin on a net and every net joined up
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

finish_stage $flow_build/3_pdn.odb
