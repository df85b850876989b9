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

# clock cells are kept off the macro strips and their halos, and spread so that each stretch of rail
# between two via stacks feeds at most one of them, since on run R5 rows of clock cells
# beside the sram pin edges put the rail via stacks under them at four times their current limit
set clock_block [ord::get_db_block]
set clock_dbu [$clock_block getDbUnitsPerMicron]
set clock_core [$clock_block getCoreArea]
set clock_core_x0 [expr {[$clock_core xMin] / double($clock_dbu)}]
set clock_core_y0 [expr {[$clock_core yMin] / double($clock_dbu)}]
set clock_core_x1 [expr {[$clock_core xMax] / double($clock_dbu)}]
set clock_core_y1 [expr {[$clock_core yMax] / double($clock_dbu)}]
set clock_row_height 3.78
set clock_stretch 30.0
set clock_stretch_limit 1

# macros with their halo and a little more, in um
set clock_keepout {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lappend clock_keepout [list [expr {[$box xMin] / double($clock_dbu) - 12.0}] [expr {[$box yMin] / double($clock_dbu) - 12.0}] \
    [expr {[$box xMax] / double($clock_dbu) + 12.0}] [expr {[$box yMax] / double($clock_dbu) + 12.0}]]
}

proc clock_blocked {x y} {
  foreach box $::clock_keepout {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# rows as {y x0 x1} in um, the segments that cut_rows left between the macros
set clock_rows {}
foreach row [$clock_block getRows] {
  set box [$row getBBox]
  lappend clock_rows [list [expr {[$box yMin] / double($clock_dbu)}] [expr {[$box xMin] / double($clock_dbu)}] [expr {[$box xMax] / double($clock_dbu)}] [$row getOrient]]
}

# a cell in row r draws on rails r and r + 1; stretches are counted per rail, 30 um long, the
# spacing of the topmetal1 straps of the two nets
# in the channel between the macro columns every vdd rail has a single via stack, so on a rail whose
# stacks the grid analysis finds loaded the whole channel width counts as one stretch
set clock_hot_rails {}
proc clock_rail_keys {x y} {
  set rail [expr {int(round(($y - $::clock_core_y0) / $::clock_row_height))}]
  set stretch [expr {int(floor(($x - $::clock_core_x0 - 15.0) / $::clock_stretch))}]
  set keys {}
  foreach key_rail [list $rail [expr {$rail + 1}]] {
    if {[dict exists $::clock_hot_rails $key_rail] && [between_macros [expr {round($x * $::clock_dbu)}] [expr {round($y * $::clock_dbu)}]]} {
      lappend keys $key_rail,channel
    } else {
      lappend keys $key_rail,$stretch
    }
  }
  return $keys
}

proc clock_room {x y} {
  foreach key [clock_rail_keys $x $y] {
    if {[dict exists $::clock_rail_load $key] && [dict get $::clock_rail_load $key] >= $::clock_stretch_limit} {
      return 0
    }
  }
  return 1
}

proc clock_take {x y} {
  foreach key [clock_rail_keys $x $y] {
    dict incr ::clock_rail_load $key
  }
}

proc clock_release {x y} {
  foreach key [clock_rail_keys $x $y] {
    if {[dict exists $::clock_rail_load $key]} {
      dict incr ::clock_rail_load $key -1
    }
  }
}

# nearest site of a logic row, outside every keep-out, on a rail stretch with room; x and y are
# the wanted lower-left corner in um
proc clock_site {x y width} {
  set best {}
  set best_distance 1e9
  foreach row $::clock_rows {
    lassign $row row_y row_x0 row_x1 orient
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_distance} continue
    set candidates [list $x]
    set first [expr {floor(($x - $::clock_core_x0 - 15.0) / $::clock_stretch)}]
    for {set k 1} {$k <= 3} {incr k} {
      lappend candidates [expr {$::clock_core_x0 + 15.0 + ($first - $k + 1) * $::clock_stretch - $width - 0.5}]
      lappend candidates [expr {$::clock_core_x0 + 15.0 + ($first + $k) * $::clock_stretch + 0.5}]
    }
    foreach cx $candidates {
      set cx [expr {min(max($cx, $row_x0), $row_x1 - $width)}]
      set cx [expr {$row_x0 + floor(($cx - $row_x0) / 0.48) * 0.48}]
      if {$cx < $row_x0} continue
      set distance [expr {abs($cx - $x) + $dy}]
      if {$distance >= $best_distance} continue
      if {[clock_blocked $cx $row_y] || [clock_blocked [expr {$cx + $width}] [expr {$row_y + $::clock_row_height}]]} continue
      if {![clock_room [expr {$cx + $width / 2.0}] $row_y]} continue
      set best [list $cx $row_y $orient]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free site for a clock cell near $x $y"
  }
  return $best
}

# move a placed clock cell to its site and count it
proc clock_place {inst x y} {
  set width [expr {[[$inst getMaster] getWidth] / double($::clock_dbu)}]
  lassign [clock_site [expr {$x - $width / 2.0}] $y $width] sx sy orient
  $inst setLocation [expr {round($sx * $::clock_dbu)}] [expr {round($sy * $::clock_dbu)}]
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
  clock_take [expr {$sx + $width / 2.0}] $sy
}

# shortest path through the free part of the core on a 20 um grid, as a list of points in um
set clock_grid 20.0
set clock_nx [expr {int(ceil(($clock_core_x1 - $clock_core_x0) / $clock_grid))}]
set clock_ny [expr {int(ceil(($clock_core_y1 - $clock_core_y0) / $clock_grid))}]
set clock_free {}
for {set i 0} {$i < $clock_nx} {incr i} {
  for {set j 0} {$j < $clock_ny} {incr j} {
    set x [expr {$clock_core_x0 + ($i + 0.5) * $clock_grid}]
    set y [expr {$clock_core_y0 + ($j + 0.5) * $clock_grid}]
    if {![clock_blocked $x $y]} {
      dict set clock_free $i,$j 1
    }
  }
}

proc clock_node {x y} {
  set i [expr {min(max(int(($x - $::clock_core_x0) / $::clock_grid), 0), $::clock_nx - 1)}]
  set j [expr {min(max(int(($y - $::clock_core_y0) / $::clock_grid), 0), $::clock_ny - 1)}]
  for {set r 0} {$r < 20} {incr r} {
    for {set di -$r} {$di <= $r} {incr di} {
      foreach dj [list [expr {$r - abs($di)}] [expr {abs($di) - $r}]] {
        if {[dict exists $::clock_free [expr {$i + $di}],[expr {$j + $dj}]]} {
          return [list [expr {$i + $di}] [expr {$j + $dj}]]
        }
      }
    }
  }
  error "no free grid node near $x $y"
}

proc clock_path {x0 y0 x1 y1} {
  lassign [clock_node $x0 $y0] si sj
  lassign [clock_node $x1 $y1] ti tj
  set parent [dict create $si,$sj {}]
  set queue [list [list $si $sj]]
  set head 0
  while {$head < [llength $queue]} {
    lassign [lindex $queue $head] i j
    incr head
    if {$i == $ti && $j == $tj} break
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set key [expr {$i + $di}],[expr {$j + $dj}]
      if {![dict exists $::clock_free $key] || [dict exists $parent $key]} continue
      dict set parent $key $i,$j
      lappend queue [list [expr {$i + $di}] [expr {$j + $dj}]]
    }
  }
  set points [list [list $x1 $y1]]
  set key $ti,$tj
  while {$key ne ""} {
    lassign [split $key ,] i j
    lappend points [list [expr {$::clock_core_x0 + ($i + 0.5) * $::clock_grid}] [expr {$::clock_core_y0 + ($j + 0.5) * $::clock_grid}]]
    if {![dict exists $parent $key]} {
      error "no free path from $x0 $y0 to $x1 $y1"
    }
    set key [dict get $parent $key]
  }
  lappend points [list $x0 $y0]
  return [lreverse $points]
}

# points at equal spacing along a path, count of them, inner points only
proc clock_path_points {points count} {
  set total 0.0
  set lengths {}
  for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [lindex $points [expr {$k - 1}]] ax ay
    lassign [lindex $points $k] bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    lappend lengths $step
    set total [expr {$total + $step}]
  }
  set found {}
  for {set n 1} {$n <= $count} {incr n} {
    set target [expr {$total * $n / ($count + 1.0)}]
    set walked 0.0
    for {set k 1} {$k < [llength $points]} {incr k} {
      set step [lindex $lengths [expr {$k - 1}]]
      if {$walked + $step >= $target} {
        lassign [lindex $points [expr {$k - 1}]] ax ay
        lassign [lindex $points $k] bx by
        set t [expr {$step > 0 ? ($target - $walked) / $step : 0.0}]
        lappend found [list [expr {$ax + ($bx - $ax) * $t}] [expr {$ay + ($by - $ay) * $t}]]
        break
      }
      set walked [expr {$walked + $step}]
    }
  }
  return [list $total $found]
}

# every buffer and gate that drives a clock net
proc clock_cells {} {
  set found {}
  foreach net [clock_tree_nets] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      dict set found [get_full_name $cell] [sta::sta_to_db_inst $cell]
    }
  }
  foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"] {
    dict set found [get_full_name $gate] [sta::sta_to_db_inst $gate]
  }
  return [dict values $found]
}

proc clock_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::clock_dbu}] [expr {[$box yMin] / double($::clock_dbu)}]]
}

# counts of the clock cells as they stand; with spread set, a buffer on a full stretch or in a
# keep-out moves to the nearest site with room
proc count_clock_cells {spread} {
  set ::clock_rail_load {}
  set moved 0
  set crowded {}
  foreach inst [clock_cells] {
    lassign [clock_centre $inst] x y
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || ([clock_room $x $y] && ![clock_blocked $x $y])} {
      clock_take $x $y
    } else {
      lappend crowded $inst
    }
  }
  foreach inst $crowded {
    lassign [clock_centre $inst] x y
    if {$spread} {
      clock_place $inst $x $y
      incr moved
    } else {
      clock_take $x $y
    }
  }
  return $moved
}



# clock wires longer than the reach get repeaters along a path through the logic bands and the
# channels, since a repeater on the straight line can fall on a macro strip
proc repeat_clock_wires {reach master} {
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
    while {[llength $net] == 1 && $net ne "NULL"} {
      dict set nets [get_full_name $net] $net
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  count_clock_cells 0
  dict for {name net} $nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    lassign [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2] x0 y0
    set x0 [expr {$x0 / double($::clock_dbu)}]
    set y0 [expr {$y0 / double($::clock_dbu)}]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [lrange [[sta::sta_to_db_pin $load] getAvgXY] 1 2] x1 y1
      set x1 [expr {$x1 / double($::clock_dbu)}]
      set y1 [expr {$y1 / double($::clock_dbu)}]
      if {abs($x1 - $x0) + abs($y1 - $y0) <= $reach} continue
      set points [clock_path $x0 $y0 $x1 $y1]
      set length [lindex [clock_path_points $points 0] 0]
      set count [expr {int(ceil($length / $reach)) - 1}]
      if {$count < 1} continue
      set positions [lindex [clock_path_points $points $count] 1]
      set target $load
      for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
        lassign [lindex $positions $k] x y
        insert_buffer -buffer_cell $master -load_pins $target -location [list $x $y] \
          -buffer_name clock_repeater -net_name clock_repeater_net
        set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $target] -filter "direction == output"]]
        clock_place [sta::sta_to_db_inst $repeater] $x $y
        set target [get_pins -of_objects $repeater -filter "direction == input"]
        incr repeated
      }
    }
  }
  puts "clock repeaters: $repeated"
}
# planned trees from the clock pins, built before any timing is read, since the tree builder's
# balancing of gated against free branches put up to eight delay buffers above the free registers
# and left run R20 with 3.1 to 4.7 ns of insertion at the slow corner
source flow/scripts/clock_plan.tcl
set clock_rail_load {}
set core_roots [plan_clock_tree core_clk 48 sg13g2_buf_2 710.0 {1198.7 710.6}]
set host_roots [plan_clock_tree host_clk 48 sg13g2_buf_2]
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
estimate_parasitics -placement

# each clock port drives one buffer beside its pin, and the wire from there to the tree is repeated
# below like any other clock wire
foreach port {core_clk host_clk} {
  lassign [[[ord::get_db_block] findBTerm $port] getFirstPinLocation] found x y
  set x [expr {double($x) / $clock_dbu}]
  set y [expr {double($y) / $clock_dbu}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $port] -location [list $x $y] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_buffered
  clock_place [sta::sta_to_db_inst [get_cells ${port}_pin_buffer*]] $x $y
}

repeat_clock_wires 450.0 sg13g2_buf_16
plan_lift_groups $core_roots 3.0
repeat_clock_wires 450.0 sg13g2_buf_16
estimate_parasitics -placement

# early groups padded into the skew window before the srams take their taps
plan_pad_groups $core_roots 0.55 0.12
plan_pad_groups $host_roots 0.5 0.12
plan_pad_leaves core_clk 0.55 0.12
plan_pad_leaves host_clk 0.5 0.12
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
  lassign [clock_centre [sta::sta_to_db_inst [driver_of $net]]] x y
  clock_place [sta::sta_to_db_inst $cell] $x $y
}

# the buffers stand just outside the halo, in front of the clock pins, each fed by a second buffer
# beside the driver of its tree net; the tree nets are trunks that reach up to 1.3 mm from the
# macros, and a wire that long on a trunk slowed every register below it by up to 0.5 ns
estimate_parasitics -placement
count_clock_cells 0

foreach inst [sram_instances] {
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  set box [$inst getBBox]
  set x [expr {double($x) / $clock_dbu}]
  set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] / double($clock_dbu) - 20.0 : [$box yMax] / double($clock_dbu) + 16.0}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$inst getName]/A_CLK] -location [list $x $y] \
    -buffer_name [$inst getName]_clock
  set macro_buffer [driver_of [get_nets -of_objects [get_pins [$inst getName]/A_CLK]]]
  clock_place [sta::sta_to_db_inst $macro_buffer] $x $y
  set tree_net [input_net $macro_buffer]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins -of_objects $macro_buffer -filter "direction == input"] \
    -buffer_name [$inst getName]_clock_tap -net_name [$inst getName]_clock_tap_net
  place_beside [driver_of [input_net $macro_buffer]] $tree_net
}
estimate_parasitics -placement

# leaves over the fanout limit, and long clock wires
split_clock_leaves

repeat_clock_wires 450.0 sg13g2_buf_16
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
  repeat_clock_wires 450.0 sg13g2_buf_16
  estimate_parasitics -placement
}
puts "macro taps moved up: $moved"

# a macro that leads by more than 1.0 ns gets its clock a buffer later, at most three times
set delayed 0
for {set round 0} {$round < 3} {incr round} {
  set delayed_now 0
  foreach item $macro_report {
    lassign $item inst register_clocks
    set lead [expr {[mean_arrival $register_clocks] - [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]}]
    if {$lead <= 1.0} continue
    set buffer [get_cells [$inst getName]_clock_tap*]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins -of_objects $buffer -filter "direction == input"] \
      -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay_net
    place_beside [driver_of [input_net $buffer]] [input_net [driver_of [input_net $buffer]]]
    incr delayed_now
  }
  if {!$delayed_now} break
  incr delayed $delayed_now
  estimate_parasitics -placement
}
puts "macro clocks delayed a buffer: $delayed"


# a gate is clocked four cells ahead of its registers, and a gate whose enable misses gets its clock
# a buffer later, up to three times, while the registers behind it keep 1 ns of slack to launch that
# much later (on run R3 such a launch path lost 1.6 ns or more to routing and missed by 1.24 ns) and
# its latest register stays under the tree's insertion target with 0.2 ns to spare
set clock_limit 3.3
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
    if {[lindex [plan_group_spread [get_pins $name/CLK]] 1] > $clock_limit - 0.15} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/CLK] -buffer_name clock_skew -net_name clock_skew_net
    incr moved
  }
  if {!$moved} break
  incr skewed $moved
  estimate_parasitics -placement
}
puts "clock gates given a later clock: $skewed"

# clock cells on crowded stretches, the tree builder's among them, move to nearby sites with room
puts "clock cells moved to spread the rail load: [count_clock_cells 1]"

# a channel rail whose via stack the grid analysis loads beyond 60% of its share keeps one clock
# cell across the channel; on run R14 the vdd stacks there carried up to three clock buffers and
# up to 110% of their share, and spreading every channel rail that way moved the tree's cells so
# far that hold repair took 0.3 ns of setup from the gated branches; the analysis wants every cell
# on its row
global_connect
detailed_placement
foreach stack [channel_stacks_over [stack_loads] 0.6] {
  lassign $stack net_name x y load
  dict set clock_hot_rails [expr {int(round(($y / double($clock_dbu) - $clock_core_y0) / $clock_row_height))}] 1
}
puts "channel rails with loaded via stacks: [dict size $clock_hot_rails], clock cells moved off them: [count_clock_cells 1]"

# buffers that the taps and repairs left without loads
remove_unloaded_cells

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

# the cell at each clock and reset pin turns its input towards the pin and stays put from here on:
# on run R19 core_clk's buffer stood at the core's edge with its input 10.9 um further in, 34.4 um
# from the pin by wire
proc face_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "port $port drives [llength $loads] cells, not one"
  }
  set iterm [lindex $loads 0]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found input_x input_y
  set cell [$inst getBBox]
  if {abs([$cell xMin] + [$cell xMax] - $input_x - $pin_x) < abs($input_x - $pin_x)} {
    lassign [$inst getLocation] x y
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    $inst setLocation $x $y
  }
  $inst setPlacementStatus FIRM
  puts "port $port: [$inst getName] [$inst getOrient], input [format %.2f [expr {([lindex [$iterm getAvgXY] 1] - $pin_x) / double([$block getDbUnitsPerMicron])}]] um from the pin in x"
}
# the cell at a port takes the site at the core's edge in the row of the port's pin, changing places
# with the cell of the same width that stands there; on run R22 an output port's buffer held that
# site, and host_rst_n's buffer was legalized a row lower, 27.5 um from its pin by wire
proc claim_pin_site {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set cell ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      set cell [$iterm getInst]
    }
  }
  set width [[$cell getMaster] getWidth]
  set site ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} continue
    if {$pin_x > [$box xMax]} {
      set candidate [list [expr {[$box xMax] - $width}] [$box yMin] [$row getOrient] [expr {$pin_x - [$box xMax]}]]
    } elseif {$pin_x < [$box xMin]} {
      set candidate [list [$box xMin] [$box yMin] [$row getOrient] [expr {[$box xMin] - $pin_x}]]
    } else {
      continue
    }
    if {$site eq "" || [lindex $candidate 3] < [lindex $site 3]} {
      set site $candidate
    }
  }
  if {$site eq ""} {
    puts "port $port: no row at its pin"
    return
  }
  lassign $site x y orient
  lassign [$cell getLocation] cell_x cell_y
  if {$cell_x == $x && $cell_y == $y} {
    puts "port $port: [$cell getName] already at its pin's site"
    return
  }
  set holder ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] <= $x && [$box xMax] > $x && [$box yMin] == $y} {
      set holder $inst
    }
  }
  if {$holder eq "" || [[$holder getMaster] getWidth] != $width || [$holder getPlacementStatus] ni {PLACED}} {
    puts "port $port: site at its pin held by [expr {$holder eq "" ? "nothing placed" : [$holder getName]}], left as it is"
    return
  }
  set holder_orient [$holder getOrient]
  set cell_orient [$cell getOrient]
  $holder setOrient $cell_orient
  $holder setLocation $cell_x $cell_y
  $cell setOrient $holder_orient
  $cell setLocation $x $y
  puts "port $port: [$cell getName] takes the site at its pin from [$holder getName]"
}
foreach port {core_rst_n host_rst_n} {
  claim_pin_site $port
}
foreach port {core_clk host_clk core_rst_n host_rst_n} {
  face_port $port
}
check_placement -verbose
widen_loaded_stacks 0.6 12 9

# in the channel between the macro columns each vdd rail has one via stack, which the clock trunk's
# buffers load: on run R17 four of them stood at 104% to 123% of their six-cut share at the peak
# workload, with three buffers each, though the analysis read them below it; with every such stack
# at nine cuts, run R18's tree routed globally without overflow
set channel_vdd {}
foreach stack [rail_stacks] {
  lassign $stack net_name x y
  if {$net_name eq "VDD" && [between_macros $x $y]} {
    lappend channel_vdd $stack
  }
}
puts "vdd rail via stacks in channels between macros widened to 9 cuts: [llength $channel_vdd], [widen_rail_stacks $channel_vdd 9] arrays"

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
