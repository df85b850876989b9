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
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# metal5 runs along the rails, so each strap sits midway between two rails, narrow enough to keep
# its spacing to the topvia1 landings of both nets' via stacks
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.0 -pitch [expr {16 * 7.56}] -offset [expr {10 * 3.78 + 1.89 - 0.5}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 15.0
# six cuts a level leave half of the metal2 and metal4 tracks under each strap free
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 6
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# srams: metal5 across the metal4 supply pins, dense enough for the via count
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
# 7 um takes seven rows of topvia1 cuts at each topmetal1 strap and fourteen of via4 at each supply
# pin: with 3 um the topvia1 arrays next to the north feed points carried 108% of their share at 1.25
# times the peak power and the via4 arrays of the twiddle table next to a south feed 131%, and with
# 5 um one of those via4 arrays still carried 104.9% (run R19); centred 2 um above the macro's edge,
# the top strap of a north macro keeps 0.84 um from the edge jumpers, as the 5 um strap 3 um above
# it did
add_pdn_stripe -grid sram_grid -layer Metal5 -width 7.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# edge collectors
#
# each edge has two topmetal1 lanes along its full width in the margin outside the core, one a
# net: the inner lane's net takes its straps straight into the lane, and the outer lane's net
# passes under the inner lane on a metal5 jumper from each strap end; the outer lane drops to
# metal5 under each feed pin of the inner net, so every strap is fed at both ends and both
# collectors stay on the thick metal
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set top_metal [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set pin_width 10.0
set pin_gap 6.0
set top_spacing 1.7
set strap_overshoot 0.63
set inner_height 8.5
set jumper_landing 8.0
set strap_landing 5.63
set jumper_width 15.0
# clearance kept between two metal5 shapes wider than 10 um (the wide-metal space is 0.6 um)
set wide_clearance 1.0

proc um {value} {
  global dbu
  set grid [expr {round(0.005 * $dbu)}]
  return [expr {round($value * $dbu / double($grid)) * $grid}]
}

# lanes of each edge, from the core outwards, in um
set lanes [dict create]
set inner_near [expr {$core_y1 + $strap_overshoot + $top_spacing}]
set inner_far [expr {$inner_near + $inner_height}]
dict set lanes north [list VSS $inner_near $inner_far VDD [expr {$inner_far + $top_spacing}] [expr {$die_height - 0.5}]]
set inner_near [expr {$core_y0 - $strap_overshoot - $top_spacing}]
set inner_far [expr {$inner_near - $inner_height}]
dict set lanes south [list VDD $inner_near $inner_far VSS [expr {$inner_far - $top_spacing}] 0.5]

# a topvia1 array over a rectangle in um, as large as the enclosures allow
proc topvia_array {swire x0 y0 x1 y1} {
  global block
  set cut 0.42
  set pitch 0.84
  set columns [expr {int(floor(($x1 - $x0 - 2 * 0.42 - $cut) / $pitch)) + 1}]
  set rows [expr {int(floor(($y1 - $y0 - 2 * 0.42 - $cut) / $pitch)) + 1}]
  if {$columns < 1 || $rows < 1} {
    error "no room for a topvia1 array in ($x0 $y0) ($x1 $y1)"
  }
  set name topvia1_${rows}_${columns}
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $::metal5
    $params setCutLayer [$::tech findLayer TopVia1]
    $params setTopLayer $::top_metal
    $params setXCutSize [um $cut]
    $params setYCutSize [um $cut]
    $params setXCutSpacing [um [expr {$pitch - $cut}]]
    $params setYCutSpacing [um [expr {$pitch - $cut}]]
    $params setXBottomEnclosure [um 0.1]
    $params setYBottomEnclosure [um 0.1]
    $params setXTopEnclosure [um 0.42]
    $params setYTopEnclosure [um 0.42]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]] STRIPE
  return [expr {$rows * $columns}]
}

proc net_straps {net} {
  global top_metal
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_metal || [$box isVia]} continue
      if {[$box getDX] >= [$box getDY]} continue
      lappend found $box
    }
  }
  return $found
}

proc ordered {a b} {
  return [list [expr {min($a, $b)}] [expr {max($a, $b)}]]
}

set feed_report [open $flow_build/reports/feed_points.txt w]

# feed pins: three vdd and vss pairs on the north edge and two on the south, vdd to the west
set pins {}
set index 0
foreach {side fraction} {north 1 north 3 north 5 south 2 south 4} {
  set centre [expr {$die_width * $fraction / 6.0}]
  lappend pins [list VDD $side [expr {$centre - $pin_gap / 2.0 - $pin_width}] $index]
  lappend pins [list VSS $side [expr {$centre + $pin_gap / 2.0}] $index]
  incr index
}

dict for {side lane} $lanes {
  lassign $lane inner_net inner_near inner_far outer_net outer_near outer_far
  set edge [expr {$side eq "north" ? $core_y1 : $core_y0}]
  set inner [$block findNet $inner_net]
  set outer [$block findNet $outer_net]
  set inner_wire [odb::dbSWire_create $inner ROUTED]
  set outer_wire [odb::dbSWire_create $outer ROUTED]
  lassign [ordered $inner_near $inner_far] iy0 iy1
  lassign [ordered $outer_near $outer_far] oy0 oy1

  # inner lane, and each inner strap carried into it
  odb::dbSBox_create $inner_wire $top_metal [um $core_x0] [um $iy0] [um $core_x1] [um $iy1] STRIPE
  set inner_straps 0
  foreach box [net_straps $inner] {
    if {$side eq "north" && [$box yMax] < [um [expr {$edge - 25.0}]]} continue
    if {$side eq "south" && [$box yMin] > [um [expr {$edge + 25.0}]]} continue
    if {$side eq "north"} {
      odb::dbSBox_create $inner_wire $top_metal [$box xMin] [expr {[$box yMax] - [um 1.0]}] [$box xMax] [um $iy1] STRIPE
    } else {
      odb::dbSBox_create $inner_wire $top_metal [$box xMin] [um $iy0] [$box xMax] [expr {[$box yMin] + [um 1.0]}] STRIPE
    }
    incr inner_straps
  }

  # the outer lane's breaks at the inner net's feed pins
  set breaks {}
  foreach pin $pins {
    lassign $pin net_name pin_side pin_x0 index
    if {$pin_side ne $side || $net_name ne $inner_net} continue
    lappend breaks [list [expr {$pin_x0 - $top_spacing}] [expr {$pin_x0 + $pin_width + $top_spacing}]]
  }

  # outer straps end just past the core edge, land on a metal5 jumper that passes under the inner
  # lane, and rise to the outer lane; the topvia1 of the strap's end rail stack gives way to one
  # array over the whole landing
  set outer_straps 0
  set outer_cuts {}
  foreach box [net_straps $outer] {
    if {$side eq "north" && [$box yMax] < [um [expr {$edge - 25.0}]]} continue
    if {$side eq "south" && [$box yMin] > [um [expr {$edge + 25.0}]]} continue
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {$side eq "north"} {
      set end [expr {$edge + $strap_overshoot}]
      lassign [list [expr {$end - $strap_landing}] $end] ly0 ly1
      odb::dbSBox_create $outer_wire $top_metal [um $x0] [expr {[$box yMax] - [um 1.0]}] [um $x1] [um $end] STRIPE
    } else {
      set end [expr {$edge - $strap_overshoot}]
      lassign [list $end [expr {$end + $strap_landing}]] ly0 ly1
      odb::dbSBox_create $outer_wire $top_metal [um $x0] [um $end] [um $x1] [expr {[$box yMin] + [um 1.0]}] STRIPE
    }
    foreach swire [$outer getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia]} continue
        set block_via [$via getBlockVia]
        if {$block_via eq "NULL" || [[$block_via getTopLayer] getName] ne "TopMetal1"} continue
        lassign [$via getViaXY] vx vy
        if {$vx < [um $x0] || $vx > [um $x1]} continue
        if {[$via yMax] < [um [expr {$ly0 - 0.5}]] || [$via yMin] > [um [expr {$ly1 + 0.5}]]} continue
        set ly0 [expr {min($ly0, [$via yMin] / double($dbu))}]
        set ly1 [expr {max($ly1, [$via yMax] / double($dbu))}]
        odb::dbSBox_destroy $via
      }
    }
    lassign [ordered [expr {$side eq "north" ? $ly0 : $ly1}] [expr {$side eq "north" ? $oy1 : $oy0}]] jy0 jy1
    set jx0 [expr {($x0 + $x1 - $jumper_width) / 2.0}]
    set jx1 [expr {$jx0 + $jumper_width}]
    # a jumper beside a lane break's metal5 either overlaps it or keeps the wide-metal clearance
    # from it, since both are wider than 10 um and run side by side for the lane's full height
    foreach gap $breaks {
      lassign $gap gx0 gx1
      set bx0 [expr {$gx0 - $jumper_landing}]
      set bx1 [expr {$gx1 + $jumper_landing}]
      if {$jx1 <= $bx0 && $bx0 - $jx1 < $wide_clearance} {
        set jx1 [expr {$bx0 - $wide_clearance}]
      }
      if {$jx0 >= $bx1 && $jx0 - $bx1 < $wide_clearance} {
        set jx0 [expr {$bx1 + $wide_clearance}]
      }
    }
    if {$jx0 > $x0 || $jx1 < $x1} {
      error "the metal5 jumper ($jx0 $jx1) of the $outer_net strap ($x0 $x1) on the $side edge no longer spans the strap"
    }
    odb::dbSBox_create $outer_wire $metal5 [um $jx0] [um $jy0] [um $jx1] [um $jy1] STRIPE
    odb::dbSBox_create $outer_wire $top_metal [um $jx0] [um $ly0] [um $jx1] [um $ly1] STRIPE
    lappend outer_cuts [topvia_array $outer_wire $jx0 $ly0 $jx1 $ly1]
    # the rise to the outer lane keeps off a lane break and its own arrays, since under a break
    # the inner net's pin stands on topmetal1 (on run R16 four such arrays shorted the nets); a
    # jumper there joins the break's metal5 and rises through the break's arrays
    set pieces [list [list $jx0 $jx1]]
    foreach gap $breaks {
      lassign $gap gx0 gx1
      set keep_x0 [expr {$gx0 - $jumper_landing - 1.0}]
      set keep_x1 [expr {$gx1 + $jumper_landing + 1.0}]
      set next {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$px1 <= $keep_x0 || $px0 >= $keep_x1} {
          lappend next $piece
          continue
        }
        if {$px0 < $keep_x0} { lappend next [list $px0 $keep_x0] }
        if {$px1 > $keep_x1} { lappend next [list $keep_x1 $px1] }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$px1 - $px0 >= 3.0} {
        lappend outer_cuts [topvia_array $outer_wire $px0 $oy0 $px1 $oy1]
      }
    }
    incr outer_straps
  }

  # outer lane, broken at each inner feed pin, whose lane current passes under it on metal5
  set x $core_x0
  foreach gap [lsort -real -index 0 $breaks] {
    lassign $gap gx0 gx1
    odb::dbSBox_create $outer_wire $top_metal [um $x] [um $oy0] [um $gx0] [um $oy1] STRIPE
    odb::dbSBox_create $outer_wire $metal5 [um [expr {$gx0 - $jumper_landing}]] [um [lindex [ordered $inner_near $outer_far] 0]] \
      [um [expr {$gx1 + $jumper_landing}]] [um [lindex [ordered $inner_near $outer_far] 1]] STRIPE
    set west [topvia_array $outer_wire [expr {$gx0 - $jumper_landing}] $oy0 $gx0 $oy1]
    set east [topvia_array $outer_wire $gx1 $oy0 [expr {$gx1 + $jumper_landing}] $oy1]
    puts $feed_report "$outer_net $side lane passes under the $inner_net pin from [format %.2f $gx0] to [format %.2f $gx1] on metal5, topvia1 $west and $east cuts"
    set x $gx1
  }
  odb::dbSBox_create $outer_wire $top_metal [um $x] [um $oy0] [um $core_x1] [um $oy1] STRIPE

  puts $feed_report "$side: $inner_net inner lane [format %.2f $iy0] to [format %.2f $iy1], $inner_straps straps; $outer_net outer lane [format %.2f $oy0] to [format %.2f $oy1], $outer_straps straps on metal5 jumpers, topvia1 cuts [lsort -unique -integer $outer_cuts]"
}

# the pins: an inner net's pin runs from the die edge into its lane, an outer net's only into the
# outer lane, so that it stays clear of the inner lane
foreach pin $pins {
  lassign $pin net_name side pin_x0 index
  lassign [dict get $lanes $side] inner_net inner_near inner_far outer_net outer_near outer_far
  if {$net_name eq $inner_net} {
    set reach [expr {$side eq "north" ? $core_y1 + 4.0 : $core_y0 - 4.0}]
  } else {
    set reach $outer_near
  }
  lassign [ordered $reach [expr {$side eq "north" ? $die_height : 0.0}]] py0 py1
  set net [$block findNet $net_name]
  set term [odb::dbBTerm_create $net ${net_name}_feed_$index]
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  set bpin [odb::dbBPin_create $term]
  odb::dbBox_create $bpin $top_metal [um $pin_x0] [um $py0] [um [expr {$pin_x0 + $pin_width}]] [um $py1]
  $bpin setPlacementStatus FIRM
  puts $feed_report "$net_name $side pin [format %.2f $pin_x0] to [format %.2f [expr {$pin_x0 + $pin_width}]], [format %.2f $py0] to [format %.2f $py1]"
}
close $feed_report
