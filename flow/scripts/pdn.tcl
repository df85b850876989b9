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

# straps of one net that lie within [x0, x1]
proc straps_between {net x0 x1} {
  global top_metal dbu
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_metal || [$box isVia]} continue
      if {[$box getDX] >= [$box getDY]} continue
      if {[$box xMin] >= [um $x0] && [$box xMax] <= [um $x1]} {
        lappend found $box
      }
    }
  }
  return $found
}

# a collector reaches out over a strap of its net that straddles or nearly meets one of its ends (within
# the 6 um gap of a feed pair), where no collector
# of the other net on that edge comes within 3 um; on run R7 the vss strap at x = 755.16 fell into the
# 6 um between a north and a south collector and was joined to neither, and the rail stacks of its
# neighbour by the south feed carried 160% of their share
proc collector_span {net_name side x0 x1} {
  global block collectors dbu
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $::top_metal || [$box isVia]} continue
      if {[$box getDX] >= [$box getDY]} continue
      set bx0 [expr {[$box xMin] / double($dbu)}]
      set bx1 [expr {[$box xMax] / double($dbu)}]
      if {$bx1 < $x0 - 6.0 || $bx0 > $x1 + 6.0 || ($bx0 >= $x0 && $bx1 <= $x1)} continue
      set nx0 [expr {min($x0, $bx0)}]
      set nx1 [expr {max($x1, $bx1)}]
      set clear 1
      foreach other $collectors {
        lassign $other other_net other_side ox0 ox1
        if {$other_net eq $net_name || $other_side ne $side} continue
        if {$ox0 < $nx1 + 3.0 && $ox1 > $nx0 - 3.0} {
          set clear 0
        }
      }
      if {$clear} {
        set x0 $nx0
        set x1 $nx1
      }
    }
  }
  return [list $x0 $x1]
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
  puts $feed_report "$net_name $side [format %.2f [expr {$pin_x0 + $pin_width / 2.0}]] [format %.2f [expr {($collector_y0 + $collector_y1) / 2.0}]] collector [format %.2f $x0] to [format %.2f $x1] straps $joined"
}

# three feed points on the north edge and two on the south, each a vdd and vss pair side by
# side; collectors reach half way to the next pair so each edge is shared out
set reach [expr {$die_width / 6.0 - $pin_gap}]
set feed_report [open $flow_build/reports/feed_points.txt w]
set collectors {}
set index 0
foreach {side fraction} {north 1 north 3 north 5 south 2 south 4} {
  set centre [expr {$die_width * $fraction / 6.0}]
  set vdd_x1 [expr {$centre - $pin_gap / 2.0}]
  set vss_x0 [expr {$centre + $pin_gap / 2.0}]
  lappend collectors [list VDD $side [expr {max(20.0, $vdd_x1 - $reach)}] $vdd_x1 [expr {$vdd_x1 - $pin_width}] $index]
  lappend collectors [list VSS $side $vss_x0 [expr {min($die_width - 20.0, $vss_x0 + $reach)}] $vss_x0 $index]
  incr index
}
set spans {}
foreach collector $collectors {
  lassign $collector net_name side x0 x1 pin_x0 index
  lappend spans [list $net_name $side {*}[collector_span $net_name $side $x0 $x1] $pin_x0 $index]
}
foreach span $spans {
  add_feed {*}$span
}

close $feed_report

# straps that no collector joins (the vss straps west of the north-west feed and the vdd straps east
# of the north-east one) are fed only through the rails and the metal5 straps, so the rail via stacks
# of the two unfed straps next to a joined one, and of that joined strap, pass the current of the
# straps beyond them too, and get twice the cuts, the nearest unfed strap three times (its arrays then
# reach past the 5 um strap on metal2 to metal5); on run R7 the stacks of the nearest unfed vss strap
# had twelve cuts and carried 153% of their share, and the first joined strap's six carried 138%
set joined_straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_metal || [$box isVia]} continue
      if {[$box getDX] >= [$box getDY]} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMax] > [um [expr {$core_y1 + 3.0}]] || [$box yMin] < [um [expr {$core_y0 - 3.0}]]} {
        dict set joined_straps $net_name,$centre 1
      }
    }
  }
}
set strap_xs {}
foreach stack [rail_stacks] {
  lassign $stack net_name x y
  dict set strap_xs $net_name $x 1
}
set widened_xs {}
foreach net_name {VDD VSS} {
  set xs [lsort -integer [dict keys [dict get $strap_xs $net_name]]]
  set fed [lmap x $xs {dict exists $joined_straps $net_name,$x}]
  set fed_xs {}
  foreach x $xs f $fed {
    if {$f} { lappend fed_xs $x }
  }
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set x [lindex $xs $i]
    if {[lindex $fed $i]} {
      set chosen [expr {($i > 0 && ![lindex $fed [expr {$i - 1}]]) ||
                        ($i + 1 < [llength $xs] && ![lindex $fed [expr {$i + 1}]])}]
    } else {
      set distance 1e12
      foreach fx $fed_xs {
        set distance [expr {min($distance, abs($fx - $x))}]
      }
      set chosen [expr {$distance <= [um 130.0] ? ($distance <= [um 70.0] ? 18 : 12) : 0}]
    }
    if {$chosen} {
      dict set widened_xs $net_name,$x [expr {$chosen == 1 ? 12 : $chosen}]
    }
  }
}
set unfed {12 {} 18 {}}
foreach stack [rail_stacks] {
  lassign $stack net_name x y
  if {[dict exists $widened_xs $net_name,$x]} {
    dict lappend unfed [dict get $widened_xs $net_name,$x] $stack
  }
}
puts "straps widened as unfed or beside an unfed one, with their cuts: $widened_xs"
foreach columns {12 18} {
  puts "rail via stacks of unfed straps and their neighbours widened to $columns cuts: [llength [dict get $unfed $columns]], [widen_rail_stacks [dict get $unfed $columns] $columns] arrays"
}

# every supply pin on a net and every net joined up
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

finish_stage $flow_build/3_pdn.odb
