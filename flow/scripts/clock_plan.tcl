# planned clock tree: every register sits exactly four cells below a tip of a balanced binary tree
# (group root, group driver, mid buffer, leaf buffer), and the group root is either the register's
# clock gate or, for free registers, a buffer that stands in for one

set plan_band_y ""

proc plan_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu $::clock_dbu
  return [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc plan_centre {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# items as {pin x y}, cut along the longer side of their box into parts of near-equal count
proc plan_split {items parts} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  if {$::plan_band_y ne ""} {
    lassign [plan_bands $items $::plan_band_y] upper lower
    if {[llength $upper] && [llength $lower]} {
      set upper_parts [expr {int(ceil($parts * double([llength $upper]) / [llength $items]))}]
      set lower_parts [expr {int(ceil($parts * double([llength $lower]) / [llength $items]))}]
      return [concat [plan_split $upper $upper_parts] [plan_split $lower $lower_parts]]
    }
  }
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set left [expr {$parts / 2}]
  set cut [expr {int(round([llength $sorted] * double($left) / $parts))}]
  set cut [expr {max(1, min($cut, [llength $sorted] - 1))}]
  return [concat [plan_split [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [plan_split [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

# a buffer in front of the given loads, at x y in um; returns {input x y}
proc plan_buffer {items master name {x ""} {y ""}} {
  if {$x eq ""} {
    lassign [plan_centre $items] x y
  }
  set pins [lmap item $items {lindex $item 0}]
  insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set net [get_nets -of_objects [lindex $pins 0]]
  set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  [sta::sta_to_db_net $net] setSigType CLOCK
  set inst [sta::sta_to_db_inst $cell]
  clock_place $inst $x $y
  incr ::plan_buffers
  return [plan_xy [get_pins -of_objects $cell -filter "direction == input"]]
}

# leaf buffers of at most eight registers, mid buffers of at most eight leaves and one group driver,
# at x y where given (beside the group's clock gate); parts never straddle the two logic bands, so a
# group whose registers lie in both gets leaves and mids of its own in each; returns the driver's input
proc plan_group {registers {x ""} {y ""}} {
  set leaves {}
  foreach part [plan_split $registers [expr {int(ceil([llength $registers] / 8.0))}]] {
    lappend leaves [plan_buffer $part sg13g2_buf_8 clock_leaf]
  }
  set mids {}
  foreach part [plan_split $leaves [expr {int(ceil([llength $leaves] / 8.0))}]] {
    lappend mids [plan_buffer $part sg13g2_buf_8 clock_mid]
  }
  return [plan_buffer $mids sg13g2_buf_16 clock_group $x $y]
}

# balanced tree over the group roots, each node at the centre of the roots below it; the root
# separates the two logic bands and every level below it quarters its part by count along the band
proc plan_node {items depth {band_y ""} {at ""}} {
  lassign [plan_centre $items] x y
  if {$at ne ""} {
    lassign $at x y
  }
  if {$depth == 0} {
    return [plan_buffer $items sg13g2_buf_8 clock_tip $x $y]
  }
  if {$band_y ne ""} {
    set parts [plan_bands $items $band_y]
  } else {
    set parts [plan_split $items 4]
  }
  set children {}
  foreach part $parts {
    if {[llength $part]} {
      lappend children [plan_node $part [expr {$depth - 1}]]
    }
  }
  return [plan_buffer $children sg13g2_buf_16 clock_branch $x $y]
}

proc plan_bands {items band_y} {
  set upper {}
  set lower {}
  foreach item $items {
    if {[lindex $item 2] >= $band_y} {
      lappend upper $item
    } else {
      lappend lower $item
    }
  }
  return [list $upper $lower]
}

# the registers behind a group root, through the gate and the group's buffers
proc plan_group_registers {root} {
  set cell [get_cells -of_objects $root]
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set registers {}
  foreach sink [clock_sinks $net] {
    lappend registers {*}[get_pins -of_objects $sink -filter "is_clock"]
  }
  return $registers
}

# the earliest and latest register clock behind each group root
proc plan_group_spread {root} {
  set arrivals [lmap pin [plan_group_registers $root] {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# a group whose registers the tree clocks late moves up to the net above its tip, at most twice, where
# that net has room under the fanout limit; this takes a level off the groups whose registers are
# spread over both bands
proc plan_lift_groups {roots late} {
  set lifted 0
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach root $roots {
      lassign [plan_group_spread $root] earliest latest
      if {$latest < $late} continue
      set net [get_nets -of_objects $root]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set tip [get_cells -of_objects $driver]
      if {![get_property [get_lib_cells -of_objects $tip] is_buffer]} continue
      set parent [get_nets -of_objects [get_pins -of_objects $tip -filter "direction == input"]]
      if {[llength [get_pins -quiet -of_objects $parent -filter "direction == output"]] != 1} continue
      if {[llength [get_pins -of_objects $parent -filter "direction == input"]] >= 8} continue
      disconnect_pin $net $root
      connect_pin $parent $root
      incr moved
    }
    incr lifted $moved
    if {!$moved} break
  }
  estimate_parasitics -placement
  puts "planned tree: groups moved up a level: $lifted"
}

# groups whose earliest register comes more than the skew window before the latest register of the
# tree get buffers at their root, one for each step of the difference; padding raises the early
# groups into the window and never adds to the latest insertion
proc plan_pad_groups {roots window step} {
  estimate_parasitics -placement
  set spreads [lmap root $roots {plan_group_spread $root}]
  set latest [tcl::mathfunc::max {*}[lmap spread $spreads {lindex $spread 1}]]
  set floor [expr {$latest - $window}]
  set padded 0
  foreach root $roots spread $spreads {
    lassign $spread earliest latest_here
    set count [expr {int(floor(min($floor - $earliest, $latest - $latest_here) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      lassign [plan_xy $root] pin x y
      plan_buffer [list [list $root $x $y]] sg13g2_buf_4 clock_pad $x $y
      incr padded
    }
  }
  puts [format "planned tree: latest register %.3f ns, window from %.3f ns, %d pad buffers" $latest $floor $padded]
}

# leaves whose registers all come before the window get the same buffers in front of the leaf, since a
# group spread over both bands can hold one leaf beside its root and others a trunk away
proc plan_pad_leaves {clock window step} {
  estimate_parasitics -placement
  set leaves {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[string match *u_macro/* [get_full_name $pin]]} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [get_property $pin arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
  set floor [expr {$latest - $window}]
  set padded 0
  dict for {name arrivals} $leaves {
    if {![string match clock_leaf* $name]} continue
    set count [expr {int(floor(min($floor - [tcl::mathfunc::min {*}$arrivals],
                                   $latest - [tcl::mathfunc::max {*}$arrivals]) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      lassign [plan_xy [get_pins -of_objects [get_cells $name] -filter "direction == input"]] pin x y
      plan_buffer [list [list $pin $x $y]] sg13g2_buf_4 clock_pad $x $y
      incr padded
    }
  }
  puts [format "planned tree %s: leaves padded into the window from %.3f ns, %d pad buffers" $clock $floor $padded]
}

# the tree of one clock port; SRAM clock pins must be off the net
proc plan_clock_tree {port free_group free_root {band_y ""} {root_at ""}} {
  set ::plan_buffers 0
  set ::plan_band_y $band_y
  set net [get_nets $port]
  set free {}
  set gates {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
      lappend gates $cell
    } elseif {[get_property $pin is_clock]} {
      lappend free [plan_xy $pin]
    } else {
      error "clock port $port drives [get_full_name $pin], neither a register nor a clock gate"
    }
  }

  # gated registers behind their gate
  foreach gate $gates {
    set gclk [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set registers [lmap pin [get_pins -of_objects $gclk -filter "direction == input"] {plan_xy $pin}]
    lassign [plan_xy [get_pins -of_objects $gate -filter "direction == output"]] pin x y
    plan_group $registers $x [expr {$y + 3.78}]
  }

  # free registers in groups of at most free_group within a band, each behind a buffer in a gate's place
  set roots [lmap gate $gates {plan_xy [get_pins [get_full_name $gate]/CLK]}]
  set bands [expr {$band_y eq "" ? [list $free] : [plan_bands $free $band_y]}]
  foreach band $bands {
    if {![llength $band]} continue
    foreach part [plan_split $band [expr {int(ceil([llength $band] / double($free_group)))}]] {
      set driver [plan_group $part]
      lassign $driver pin x y
      lappend roots [plan_buffer [list $driver] $free_root clock_root $x [expr {$y + 3.78}]]
    }
  }

  # tips of at most eight group roots
  set tips [expr {ceil([llength $roots] / 8.0)}]
  if {$band_y eq ""} {
    set depth [expr {max(0, int(ceil(log($tips) / log(4.0) - 1e-9)))}]
  } else {
    set depth [expr {1 + max(0, int(ceil(log($tips / 2.0) / log(4.0) - 1e-9)))}]
  }
  plan_node $roots $depth $band_y $root_at
  puts "planned tree $port: [llength $free] free registers, [llength $gates] gates, [llength $roots] group roots, depth $depth, $::plan_buffers buffers"
  return [lmap root $roots {lindex $root 0}]
}
