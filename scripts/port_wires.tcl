set ports {core_clk host_clk core_rst_n host_rst_n}

if {![info exists ::env(PORT_WIRES_ODB)] || ![file readable $::env(PORT_WIRES_ODB)]} {
  puts "FAIL port_wires: no database in PORT_WIRES_ODB"
  exit 1
}
if {[catch {read_db $::env(PORT_WIRES_ODB)} message]} {
  puts "FAIL port_wires: $::env(PORT_WIRES_ODB) not read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL port_wires: $::env(PORT_WIRES_ODB) holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# centre-line length of a net's routed segments, vias and patches left out, zero while unrouted
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}

set status 0
foreach name $ports {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    puts "FAIL port_wires: no port $name"
    set status 1
    continue
  }
  set net [$port getNet]
  set pins [$port getBPins]
  if {$net eq "NULL" || ![llength $pins]} {
    puts "FAIL port_wires: port $name has no net or no pin shape"
    set status 1
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # loads by distance from the pin, manhattan, to the load's own pin; antenna diodes apart
  set loads {}
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ni {INPUT INOUT}} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getOrigin] x y
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend loads [list $distance [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
  }
  if {![llength $loads]} {
    puts "FAIL port_wires: port $name drives no cell"
    set status 1
    continue
  }
  set loads [lsort -real -index 0 $loads]
  lassign [lindex $loads 0] distance cell master
  set distance_first $distance
  puts [format "%s: first cell %s (%s) at %.1f um from the pin, wire %.1f um, loads %d%s" \
    $name $cell $master $distance [expr {[wire_length $net] / double($dbu)}] [llength $loads] \
    [expr {$diodes ? ", antenna diodes $diodes" : ""}]]
  foreach load [lrange $loads 1 end] {
    lassign $load distance cell master
    puts [format "  %s: also %s (%s) at %.1f um" $name $cell $master $distance]
  }
  if {$distance_first > 30.0 || [llength $loads] > 1} {
    puts [format "FAIL port_wires: %s drives %d cells, the first %.1f um from its pin, not one beside it" $name [llength $loads] $distance_first]
    set status 1
  }
}
if {!$status} {
  puts "PASS port_wires: each clock and reset pin drives one cell within 30 um"
}
exit $status
