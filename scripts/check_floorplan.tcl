set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/4_place.odb"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "build/flow/1_synth.v"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

foreach file [list $odb_file $netlist] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# outline fixed at rtl freeze
foreach {name value target} [list "die width" $die_width 2273.36 "die height" $die_height 1420.85 \
    "core x" $core_x0 20.16 "core y" $core_y0 22.68 "core width" [expr {$core_x1 - $core_x0}] 2232.96 \
    "core height" [expr {$core_y1 - $core_y0}] 1375.92] {
  if {[near $value $target 0.005]} { pass "$name [format %.2f $value] um" } else { fail "$name [format %.2f $value] um, frozen at $target" }
}

# starting utilization from the synthesized netlist, abc buffers left out
set cell_size {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set cell_size [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set synth_area 0.0
set macro_area 0.0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*(\S+)\s+\S+\s*\($} $line -> cell]} continue
  if {![dict exists $cell_size $cell]} continue
  if {[string match RM_IHPSG13_* $cell]} {
    set macro_area [expr {$macro_area + [dict get $cell_size $cell]}]
  } elseif {![string match sg13g2_buf_* $cell]} {
    set synth_area [expr {$synth_area + [dict get $cell_size $cell]}]
  }
}
close $handle
set utilization [expr {($synth_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {[near $utilization 0.56 0.01]} {
  pass "starting utilization [format %.2f [expr {100 * $utilization}]]% (cells [format %.0f $synth_area] um2, macros [format %.0f $macro_area] um2)"
} else {
  fail "starting utilization [format %.2f [expr {100 * $utilization}]]%, not 56%"
}

# macros by name
proc find_macro {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  fail "no macro matches $pattern"
  return ""
}
set strips {
  north {R0 {*u_phase.u_ram0.u_macro *u_phase.u_ram1.u_macro *u_avg.u_ram_even.u_macro}}
  upper {MX {*u_phase.u_ram2.u_macro *u_phase.u_ram3.u_macro *u_avg.u_ram_odd.u_macro}}
  lower {R0 {*u_spec.u_ram_xf0.u_macro *u_spec.u_ram_xf1.u_macro *u_spec.u_ram_power.u_macro}}
  south {MX {*u_spec.u_ram_twiddle.u_macro *u_host.u_ram_log.u_macro}}
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count == 11} { pass "11 macros" } else { fail "$macro_count macros, not 11" }
dict for {strip spec} $strips {
  lassign $spec orient patterns
  set row {}
  foreach pattern $patterns {
    set inst [find_macro $pattern]
    if {$inst eq ""} continue
    lappend row $inst
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} { fail "[$inst getName] is [$inst getOrient], not $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "[$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { fail "[$inst getName] is off the manufacturing grid" }
  }
  set west_edges {}
  foreach inst $row { lappend west_edges [um [[$inst getBBox] xMin]] }
  if {$west_edges ne [lsort -real $west_edges]} { fail "$strip strip is not in order west to east" }
  pass "$strip strip [llength $row] macros in $orient"
}

# pin edges face the bands: r0 pins face south, mx pins face north
set north_row [lmap p [lindex [dict get $strips north] 1] {find_macro $p}]
set upper_row [lmap p [lindex [dict get $strips upper] 1] {find_macro $p}]
set lower_row [lmap p [lindex [dict get $strips lower] 1] {find_macro $p}]
set south_row [lmap p [lindex [dict get $strips south] 1] {find_macro $p}]
set north_bottom [um [[[lindex $north_row 0] getBBox] yMin]]
set upper_top [um [[[lindex $upper_row 0] getBBox] yMax]]
set upper_bottom [um [[[lindex $upper_row 0] getBBox] yMin]]
set lower_top [um [[[lindex $lower_row 0] getBBox] yMax]]
set lower_bottom [um [[[lindex $lower_row 0] getBBox] yMin]]
set south_top [um [[[lindex $south_row 1] getBBox] yMax]]
if {[near [um [[[lindex $north_row 0] getBBox] yMax]] $core_y1 0.01]} { pass "north row at the core's north edge" } else { fail "north row is not at the core's north edge" }
if {[near [um [[[lindex $south_row 0] getBBox] yMin]] $core_y0 0.01]} { pass "south row at the core's south edge" } else { fail "south row is not at the core's south edge" }
set band_1 [expr {$north_bottom - $upper_top}]
set band_2 [expr {$lower_bottom - $south_top}]
if {$band_1 >= 200.0 && $band_2 >= 200.0} { pass "bands [format %.1f $band_1] and [format %.1f $band_2] um" } else { fail "bands [format %.1f $band_1] and [format %.1f $band_2] um, under 200" }
set middle_gap [expr {$upper_bottom - $lower_top}]
if {$middle_gap >= 2.0 && $middle_gap <= 10.0} { pass "middle gap [format %.2f $middle_gap] um" } else { fail "middle gap [format %.2f $middle_gap] um, not 2 to 10" }

# columns and channel
set phase_east [um [[[lindex $north_row 1] getBBox] xMax]]
set sums_west [um [[[lindex $north_row 2] getBBox] xMin]]
set west_column [expr {[um [[[lindex $north_row 0] getBBox] xMin]] - $core_x0}]
set east_column [expr {$core_x1 - [um [[[lindex $north_row 2] getBBox] xMax]]}]
set channel [expr {$sums_west - $phase_east}]
foreach {name value target} [list "west column" $west_column 280.0 "channel" $channel 90.0 "east column" $east_column 210.0] {
  if {[near $value $target [expr {0.1 * $target}]]} { pass "$name [format %.1f $value] um" } else { fail "$name [format %.1f $value] um, not within 10% of $target" }
}
foreach row [list $upper_row $lower_row] {
  if {![near [um [[[lindex $row 1] getBBox] xMax]] $phase_east 0.01] || ![near [um [[[lindex $row 2] getBBox] xMin]] $sums_west 0.01]} {
    fail "strip of [[lindex $row 0] getName] does not keep the channel"
  }
}

# keep-outs: no cell within the halo of a macro
set halo 10.0
set intruders 0
set macros [concat $north_row $upper_row $lower_row $south_row]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set reach [expr {round(($halo - 0.01) * $dbu)}]
    if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
        [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
      if {$intruders < 5} { puts "     [$inst getName] within the halo of [$macro getName]" }
      incr intruders
    }
  }
}
if {$intruders == 0} { pass "no cell within $halo um of a macro" } else { fail "$intruders cells within the macro halo" }

# pin sides and layers
set sides {
  west {core_clk core_rst_n smp_i* smp_q* smp_valid ramp_marker}
  east {host_clk host_rst_n s_axis_* m_axis_*}
  south {test_mode scan_en scan_in* scan_out*}
}
set twiddle_east [um [[[lindex $south_row 0] getBBox] xMax]]
set log_west [um [[[lindex $south_row 1] getBBox] xMin]]
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge }
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set ok [switch $side {
        west { expr {[$box xMin] == [$die xMin] && $layer eq "Metal3"} }
        east { expr {[$box xMax] == [$die xMax] && $layer eq "Metal3"} }
        south { expr {[$box yMin] == [$die yMin] && $layer eq "Metal2" && $x > $twiddle_east && $x < $log_west} }
        default { expr 0 }
      }]
      if {!$ok} {
        if {$misplaced < 5} { puts "     $name at ([format %.1f $x], [format %.1f $y]) on $layer" }
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} { pass "$signal_pins signal pins on their edges" } else { fail "$misplaced pins off their edge or layer" }

# supply feed points on topmetal1, three north and two south per rail
foreach net_name {VDD VSS} {
  set north_feeds 0
  set south_feeds 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box yMax] == [$die yMax]} { incr north_feeds }
        if {[$box yMin] == [$die yMin]} { incr south_feeds }
      }
    }
  }
  if {$north_feeds == 3 && $south_feeds == 2} { pass "$net_name fed at 3 north and 2 south points" } else { fail "$net_name has $north_feeds north and $south_feeds south feed points" }
}

# routing layers, and nothing at all on topmetal2
set top_layer [[ord::get_db_tech] findLayer Metal5]
if {[$block getMaxRoutingLayer] == [$top_layer getRoutingLevel]} { pass "signals routed up to Metal5" } else { fail "top routing layer is level [$block getMaxRoutingLayer], not Metal5" }
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} { incr top_shapes }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
if {$top_shapes == 0} { pass "no TopMetal2 shape" } else { fail "$top_shapes shapes on TopMetal2" }

# scan chains traced from each scan_in, through any buffers that repair put in
proc chain_step {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set step [chain_step [[$inst findITerm X] getNet]]
      if {[llength $step]} { return $step }
    }
  }
  return {}
}

set chained {}
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set end ""
  while {1} {
    lassign [chain_step $net] kind object
    if {$kind ne "flop"} {
      set end $object
      break
    }
    incr length
    set last $object
    dict set chained [$object getName] $index
    set net [[$object findITerm Q] getNet]
  }
  lappend lengths $length
  if {$length == 0} { fail "chain $index is empty"; continue }
  if {[string match *meta_q* [$last getName]]} { fail "chain $index ends on the synchronizer stage [$last getName]" }
  if {$end ne "scan_out\[$index\]"} { fail "chain $index ends at '$end', not scan_out\[$index\]" }
}
# the port behind a net, through any buffers of the scan_en tree
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
set unchained 0
set no_enable 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} { incr unchained }
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} { incr no_enable }
  }
}
if {$unchained} { fail "$unchained scan flops on no chain" }
if {$no_enable} { fail "$no_enable scan flops without scan_en" }
set core_lengths [lrange $lengths 0 6]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$shortest > 0 && $longest <= 1.1 * $shortest} { pass "chains 0 to 6 balanced: $core_lengths" } else { fail "chains 0 to 6 unbalanced: $core_lengths" }
pass "chain 7 holds [lindex $lengths 7] flops, $scan_flops scan flops in all"

# chain domains: 0 to 6 on core_clk, 7 on host_clk
source flow/scripts/scan_stitch.tcl
set wrong_domain 0
dict for {name index} $chained {
  set root [clock_root [$block findInst $name]]
  set expected [expr {$index < 7 ? "core_clk" : "host_clk"}]
  if {$root ne $expected} { incr wrong_domain }
}
if {$wrong_domain == 0} { pass "no chain crosses a clock domain" } else { fail "$wrong_domain flops on a chain of the other domain" }

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
