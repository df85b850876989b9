set views $::env(READBACK_VIEWS)
set work $::env(READBACK_WORK)
set corners {slow typ fast}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL readback: $message"
  incr failures
}

# the kit's technology LEF, then the block as chip integration reads it
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $views/cleobury_rla.lef
foreach corner $corners {
  read_liberty $views/cleobury_rla_$corner.lib
}

set master [[ord::get_db] findMaster cleobury_rla]
if {$master eq "NULL"} {
  fail "no macro cleobury_rla in the LEF"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# signal pins on their edges
set edges {
  west {core_clk core_rst_n smp_* ramp_marker}
  east {host_clk host_rst_n s_axis_* m_axis_*}
  south {test_mode scan_*}
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

proc pin_edge {box} {
  global width height
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == $width} { return east }
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == $height} { return north }
  return inside
}

proc expected_edge {name} {
  global edges
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $edge }
    }
  }
  return none
}

set signal_pins {}
set feed_edges {VDD {} VSS {}}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set edge [pin_edge $box]
      if {$type eq "SIGNAL"} {
        if {$layer ni $signal_layers} { fail "pin $name on $layer" }
        if {$edge ne [expected_edge $name]} { fail "pin $name on the $edge edge, expected [expected_edge $name]" }
      } elseif {$name in {VDD VSS}} {
        if {$layer ne "TopMetal1"} { fail "supply pin $name on $layer" }
        dict lappend feed_edges $name $edge
      } else {
        fail "pin $name of type $type"
      }
    }
  }
  if {$type eq "SIGNAL"} {
    lappend signal_pins $name
  }
}

# five feed points a rail, three north and two south
foreach rail {VDD VSS} {
  set found [lsort [dict get $feed_edges $rail]]
  if {$found ne {north north north south south}} { fail "$rail feed points on edges {$found}" }
}

# obstructions over metal1 to topmetal1, nothing on topmetal2
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $obstructed} { fail "no obstruction on $layer" }
}
foreach layer $obstructed {
  if {$layer in {TopVia2 TopMetal2}} { fail "obstruction on $layer" }
}

# liberty: the same pins as the LEF, and port timing against both clocks
foreach corner $corners {
  set cell [get_lib_cells -quiet cleobury_rla_$corner/cleobury_rla]
  if {$cell eq ""} {
    fail "no cell cleobury_rla in cleobury_rla_$corner.lib"
    continue
  }
  # a bus is listed by its bits, as in the LEF
  set lib_pins {}
  foreach pin [get_lib_pins cleobury_rla_$corner/cleobury_rla/*] {
    set name [get_property $pin name]
    if {[lsearch -glob $signal_pins "$name\\\[*"] < 0} {
      lappend lib_pins $name
    }
  }
  set missing [lmap name $signal_pins { expr {$name in $lib_pins ? [continue] : $name} }]
  set extra [lmap name $lib_pins { expr {$name in $signal_pins ? [continue] : $name} }]
  if {[llength $missing]} { fail "$corner Liberty lacks pins $missing" }
  if {[llength $extra]} { fail "$corner Liberty has pins $extra that the LEF lacks" }

  set related {}
  foreach arc_set [[sta::find_liberty_cell cleobury_rla] timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL"} continue
    dict incr related [$from name]
  }
  foreach clock {core_clk host_clk} {
    if {![dict exists $related $clock]} { fail "$corner Liberty has no port timing against $clock" }
  }
  set counts [lmap clock {core_clk host_clk} { expr {[dict exists $related $clock] ? [dict get $related $clock] : 0} }]
  puts "liberty $corner: [llength $lib_pins] pins, arcs from core_clk [lindex $counts 0], from host_clk [lindex $counts 1]"
}

# a chip-level netlist with the block, linked against the LEF and the Liberty
set buses {}
foreach name $signal_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set netlist [open $work/chip.v w]
puts $netlist "module chip ();"
dict for {base bits} $buses {
  if {[llength $bits]} {
    puts $netlist "  wire \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
  } else {
    puts $netlist "  wire $base;"
  }
}
puts $netlist "  cleobury_rla u_block ("
puts $netlist [join [lmap base [dict keys $buses] { string cat "    ." $base "(" $base ")" }] ",\n"]
puts $netlist "  );"
puts $netlist "endmodule"
close $netlist
read_verilog $work/chip.v
link_design chip

puts "lef: [llength $signal_pins] signal pins, [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, obstructions on $obstructed"
if {$failures} {
  puts "FAIL readback: $failures problems in the LEF and Liberty"
  exit 1
}
puts "lef and liberty read back"
