source flow/scripts/flow_setup.tcl

read_views
read_physical
read_verilog $flow_build/1_synth.v
link_design cleobury_rla
read_sdc $func_sdc
set_parasitic_estimates

# abc buffers go before the area is counted
remove_buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# starting utilization of this netlist inside the outline fixed at rtl freeze
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline fixed at rtl freeze
set die_width 2273.36
set die_height 1420.85
set margin 20.0
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# metal1 carries the rails and cell pins, so signals route from metal2 up to metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# macro strips, north to south, with the pin edge of an r0 macro to the south
set north [list [find_sram *u_phase.u_ram0.u_macro] [find_sram *u_phase.u_ram1.u_macro] [find_sram *u_avg.u_ram_even.u_macro]]
set upper [list [find_sram *u_phase.u_ram2.u_macro] [find_sram *u_phase.u_ram3.u_macro] [find_sram *u_avg.u_ram_odd.u_macro]]
set lower [list [find_sram *u_spec.u_ram_xf0.u_macro] [find_sram *u_spec.u_ram_xf1.u_macro] [find_sram *u_spec.u_ram_power.u_macro]]
set south [list [find_sram *u_spec.u_ram_twiddle.u_macro] [find_sram *u_host.u_ram_log.u_macro]]

# columns share the free width as 280 : 90 : 210
lassign [size_of [lindex $north 0]] phase_width strip_height
set sums_width [lindex [size_of [lindex $north 2]] 0]
set free_width [expr {$core_width - 2.0 * $phase_width - $sums_width}]
set west_width [snap [expr {$free_width * 280.0 / 580.0}] 0.48]
set channel_width [snap [expr {$free_width * 90.0 / 580.0}] 0.48]
set east_width [expr {$free_width - $west_width - $channel_width}]
set phase_x [expr {$core_x0 + $west_width}]
set sums_x [expr {$phase_x + 2.0 * $phase_width + $channel_width}]
set strip_x [list $phase_x [expr {$phase_x + $phase_width}] $sums_x]

# bands 1 and 2 share the height left by the macros
set middle_gap 2.0
set south_height [lindex [size_of [lindex $south 1]] 1]
set band_height [expr {($core_height - 3.0 * $strip_height - $south_height - $middle_gap) / 2.0}]
set north_y [expr {$core_y1 - $strip_height}]
set upper_y [snap [expr {$north_y - $band_height - $strip_height}] 0.01]
set lower_y [expr {$upper_y - $middle_gap - $strip_height}]
set south_y $core_y0

foreach inst $north x $strip_x {
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
}
foreach inst $upper x $strip_x {
  place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation MX
}
foreach inst $lower x $strip_x {
  place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation R0
}
foreach inst $south x [list $phase_x $sums_x] {
  place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
}
foreach inst [sram_instances] {
  $inst setPlacementStatus FIRM
}

# rows stop short of every macro, and a blockage keeps global placement out of the halo too
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set reach [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $reach, [$core xMin])}] [expr {max([$box yMin] - $reach, [$core yMin])}] \
    [expr {min([$box xMax] + $reach, [$core xMax])}] [expr {min([$box yMax] + $reach, [$core yMax])}]
}

# a soft blockage keeps global placement out of each channel between two macros of a strip (a gap
# under 200 um), so that its routing serves the traffic between the logic bands: on run R13's first
# tries global routing overflowed at the mouths of the vertical channel, which placement had half filled
set channels 0
foreach west [sram_instances] {
  set a [$west getBBox]
  foreach east [sram_instances] {
    set b [$east getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    if {$gap <= 2 * $halo * $dbu || $gap > 200 * $dbu} continue
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$y1 <= $y0} continue
    set blockage [odb::dbBlockage_create $block [expr {[$a xMax] + round($halo * $dbu)}] $y0 [expr {[$b xMin] - round($halo * $dbu)}] $y1]
    $blockage setSoft
    incr channels
  }
}
puts "soft blockages over channels between macros: $channels"

# tie cells spread before the pins
set tie_low [get_lib_pins */sg13g2_tielo/L_LO]
set tie_high [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 5 [lindex $tie_low 0]
repair_tie_fanout -separation 5 [lindex $tie_high 0]

# pins
constrain_pins $halo
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 30 -min_distance 2

# scan flops replace plain ones here, since scan_replace fails once the grid exists
scan_replace

set report [open $flow_build/reports/floorplan.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "core_um [format %.2f $core_x0] [format %.2f $core_y0] [format %.2f $core_x1] [format %.2f $core_y1]"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "west_um [format %.2f $west_width] channel_um [format %.2f $channel_width] east_um [format %.2f $east_width]"
puts $report "band_um [format %.2f $band_height] middle_gap_um $middle_gap halo_um $halo"
close $report
puts [read [open $flow_build/reports/floorplan.txt]]

finish_stage $flow_build/2_floorplan.odb
