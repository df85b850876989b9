set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set flow_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set func_sdc constraints/func.sdc
set stage_start [clock seconds]
source flow/scripts/tidy.tcl

set_thread_count $flow_threads
file mkdir $flow_build/reports

# timing views, slow for setup and fast for hold
proc read_views {} {
  global cell_lib_dir sram_dir sram_masters
  define_corners slow fast
  read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }
}

proc read_physical {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

# wire and via parasitics fitted layer by layer to sign-off's extraction of run R20's routed nets
# (Cleobury-RLA design plan, section Parasitic estimates); slow and fast carry sign-off's 1.12 and
# 0.88 capacitance scale, and the placement estimate spreads the via resistance over the length
proc set_parasitic_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  foreach {corner scale} {slow 1.0 fast 0.785714} {
    foreach {layer ohms farads} {Metal2 4.37752E-04 1.68063E-04 Metal3 4.40796E-04 1.73846E-04
      Metal4 4.37011E-04 1.82233E-04 Metal5 4.40222E-04 1.89831E-04} {
      set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    foreach {layer ohms} {Via1 2.00891E-02 Via2 2.00608E-02 Via3 2.00117E-02 Via4 2.01200E-02 TopVia1 4.0E-03} {
      set_layer_rc -corner $corner -via $layer -resistance $ohms
    }
    set_wire_rc -corner $corner -signal -resistance 3.01274E-03 -capacitance [expr {1.76997E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 1.86066E-03 -capacitance [expr {1.77206E-04 * $scale}]
  }
}

# a stage that starts from the previous database
proc open_stage {odb} {
  global platform_dir func_sdc
  read_views
  read_db $odb
  read_sdc $func_sdc
  set_parasitic_estimates
  set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
}

# scan_en stays free in the flow, so that its tree is buffered and shift paths are repaired
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc finish_stage {odb} {
  global stage_start
  write_db $odb
  puts "Stage time [expr {[clock seconds] - $stage_start}] s"
}

proc sram_instances {} {
  global sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend found $inst
    }
  }
  return $found
}

# macro lookup by master and instance name
proc find_sram {pattern} {
  set found {}
  foreach inst [sram_instances] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one sram matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# samples and marker on the west edge, host link on the east, test pins on the south edge
# between the twiddle table and the log, where no macro stands in the way
proc constrain_pins {halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set twiddle [[find_sram *u_spec.u_ram_twiddle.u_macro] getBBox]
  set log [[find_sram *u_host.u_ram_log.u_macro] getBBox]
  set south_x0 [expr {[$twiddle xMax] / double($dbu) + $halo}]
  set south_x1 [expr {[$log xMin] / double($dbu) - $halo}]
  set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n smp_i[*] smp_q[*] smp_valid ramp_marker}] -region left:*
  set_io_pin_constraint -pin_names [get_ports {host_clk host_rst_n s_axis_* m_axis_*}] -region right:*
  set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}] -region bottom:$south_x0-$south_x1
}

# shift mode: scan_en is free and unconstrained in the functional session, so its hold paths are
# repaired here against the shift constraints, which then give way to the functional ones again
proc repair_shift_hold {parasitics} {
  global func_sdc
  read_sdc constraints/shift.sdc
  estimate_parasitics $parasitics
  puts "shift hold before repair [sta::worst_slack_cmd min]"
  repair_timing -hold -hold_margin 0.05 -skip_last_gasp
  puts "shift hold after repair [sta::worst_slack_cmd min]"
  read_sdc $func_sdc
  unset_input_delay [get_ports scan_en]
  free_scan_enable
  estimate_parasitics $parasitics
}

# worst hold slack in shift mode, the functional constraints restored afterwards
proc shift_hold_slack {parasitics} {
  global func_sdc
  read_sdc constraints/shift.sdc
  estimate_parasitics $parasitics
  set slack [sta::worst_slack_cmd min]
  read_sdc $func_sdc
  unset_input_delay [get_ports scan_en]
  free_scan_enable
  estimate_parasitics $parasitics
  return $slack
}

# registers and macros behind a clock net, through its buffers
proc clock_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach load [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend found $cell
      }
    }
    set nets $next
  }
  return $found
}

# hold misses that repair leaves at macro inputs get delay cells at the pin, where setup has room,
# one a round and at most four, since a late macro clock can need 0.5 ns at the fast corner; each
# delay cell drives the pin through a buffer, since on run R5 a delay cell at the pin broke the
# macro's 0.595 ns transition limit
proc mend_macro_hold {parasitics} {
  set mended 0
  for {set round 0} {$round < 4} {incr round} {
    set mended_now 0
    foreach inst [sram_instances] {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $hold >= 0.05 || $setup eq "" || $setup < 1.0} continue
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name hold_drive -net_name hold_drive_net
        set drive [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins -of_objects $drive -filter "direction == input"] \
          -buffer_name hold_delay -net_name hold_delay_net
        incr mended_now
      }
    }
    if {!$mended_now} break
    incr mended $mended_now
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
  }
  puts "delay cells at macro input pins: $mended"
  return $mended
}

# every net of the clock trees, found upwards from the registers, macros and clock gates through
# the tree's buffers
proc clock_tree_nets {} {
  set sinks [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
  foreach inst [sram_instances] {
    lappend sinks [get_pins [$inst getName]/A_CLK]
  }
  foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"] {
    lappend sinks [get_pins [get_full_name $gate]/CLK]
  }
  set nets {}
  foreach pin $sinks {
    set net [get_nets -quiet -of_objects $pin]
    while {[llength $net] == 1 && $net ne "NULL"} {
      set name [get_full_name $net]
      if {[dict exists $nets $name]} break
      dict set nets $name $net
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  return [dict values $nets]
}

# a clock net with more loads than the liberty fanout limit of 8, leaf or trunk (the tree builder
# gives a gated clock's root up to 32 buffers), is split by buffers at its loads
proc split_clock_leaves {} {
  set split 0
  foreach net [clock_tree_nets] {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= 8} continue
    puts "clock net [get_full_name $net] has [llength $loads] loads"
    set loads [lsort -command compare_x $loads]
    for {set i 0} {$i < [llength $loads]} {incr i 8} {
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lrange $loads $i [expr {$i + 7}]] -buffer_name clock_split -net_name clock_split_net
    }
    incr split
  }
  puts "clock nets split: $split"
  return $split
}

proc compare_x {a b} {
  set x_a [lindex [[sta::sta_to_db_pin $a] getAvgXY] 1]
  set x_b [lindex [[sta::sta_to_db_pin $b] getAvgXY] 1]
  return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
}

# series chains of four or more rebuffer cells that repair strings on a side path, each cell driving
# nothing but the next; buffer trees stay, and remove_buffers is never called without names, since
# then it strips every buffer, the clock trees too
proc rebuffer_load {cell} {
  set loads [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]]
  if {[llength $loads] == 1 && [string match rebuffer* [get_full_name $loads]]} {
    return $loads
  }
  return {}
}

proc remove_rebuffer_chains {} {
  set next {}
  set fed {}
  foreach cell [get_cells -quiet rebuffer*] {
    set load [rebuffer_load $cell]
    if {[llength $load]} {
      dict set next [get_full_name $cell] [get_full_name $load]
      dict set fed [get_full_name $load] 1
    }
  }
  set chained {}
  dict for {head load} $next {
    if {[dict exists $fed $head]} continue
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= 4} {
      set chained [concat $chained $chain]
    }
  }
  puts "rebuffer cells in chains of four or more: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# rail via arrays of fewer cuts a level (via1 to via4) at the chosen stacks, given as {net_name x y}
# in database units, become arrays of the given number of cuts
proc widen_rail_stacks {stacks columns} {
  set block [ord::get_db_block]
  set wanted {}
  foreach stack $stacks {
    dict set wanted [join $stack ,] 1
  }
  set copies {}
  set widened 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set boxes {}
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![regexp {^via[1-4]_[2-5]_.*_1_(\d+)_} [$via getName] -> present]} continue
        if {$present >= $columns} continue
        lassign [$box getViaXY] x y
        if {[dict exists $wanted $net_name,$x,$y]} {
          lappend boxes [list $box $via $x $y $present]
        }
      }
      foreach item $boxes {
        lassign $item box via x y present
        set name [string map [list _1_${present}_ _1_${columns}_] [$via getName]]
        if {![dict exists $copies $name]} {
          set copy [$block findVia $name]
          if {$copy eq "NULL"} {
            set copy [odb::dbVia_create $block $name]
            set params [$via getViaParams]
            $params setNumCutCols $columns
            $copy setViaParams $params
          }
          dict set copies $name $copy
        }
        odb::dbSBox_create $swire [dict get $copies $name] $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr widened
      }
    }
  }
  return $widened
}

# every rail via stack as {net_name x y} in database units
proc rail_stacks {{cuts {6}}} {
  set block [ord::get_db_block]
  set found {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![regexp {^via1_2_.*_1_(\d+)_} [$via getName] -> present] || $present ni $cuts} continue
        lappend found [concat $net_name [$box getViaXY]]
      }
    }
  }
  return $found
}

# a point (in database units) in a channel between two macros: a macro within 100 um on each side,
# at the point's height give or take 50 um
proc between_macros {x y} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [sram_instances] {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west 0
  set east 0
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y < $y0 - 50 * $dbu || $y > $y1 + 50 * $dbu} continue
    if {$x >= $x1 && $x - $x1 <= 100 * $dbu} { set west 1 }
    if {$x <= $x0 && $x0 - $x <= 100 * $dbu} { set east 1 }
  }
  return [expr {$west && $east}]
}

# the current of every six-cut rail via stack in the flow's own grid analysis of the placed layout, as
# a dict of {net_name x y} in database units to the fraction of the stack's share that it takes at
# 1.25 times the power; the analysis takes the kit's sheet resistances, which set_layer_rc overwrites
# for the timing estimates, and a nominal activity of 0.2, which reads about 1.5 times the power of
# the peak workload
proc stack_loads {} {
  global flow_build
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set by_row {}
  foreach stack [rail_stacks] {
    lassign $stack net_name x y
    dict lappend by_row $net_name,$y $x
  }
  set kept_ohms {}
  foreach {layer ohms} {Metal1 0.135 Metal2 0.103 Metal3 0.103 Metal4 0.103 Metal5 0.103 TopMetal1 0.021} {
    dict set kept_ohms $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  set_pdnsim_net_voltage -net VDD -voltage 1.2
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set_power_activity -global -activity 0.2
  estimate_parasitics -placement
  # six cuts of 0.19 um at 0.4 mA/um2, 70% of it, at 1.25 times the power
  set share [expr {6 * 0.19 * 0.19 * 0.4e-3 * 0.7 / 1.25}]
  set loads {}
  foreach net_name {VDD VSS} {
    set file $flow_build/reports/grid_${net_name}_currents.csv
    analyze_power_grid -net $net_name -corner slow -enable_em -em_outfile $file
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
      if {!(($layer0 eq "Metal1" && $layer1 eq "Metal2") || ($layer0 eq "Metal2" && $layer1 eq "Metal1"))} continue
      set x [expr {round(($layer0 eq "Metal2" ? $x0 : $x1) * $dbu)}]
      set y [expr {round(($layer0 eq "Metal2" ? $y0 : $y1) * $dbu)}]
      if {![dict exists $by_row $net_name,$y]} continue
      set best ""
      foreach sx [dict get $by_row $net_name,$y] {
        if {$best eq "" || abs($sx - $x) < abs($best - $x)} {
          set best $sx
        }
      }
      if {abs($best - $x) > 5 * $dbu} continue
      dict incr loads "$net_name $best $y" 0
      dict set loads "$net_name $best $y" [expr {[dict get $loads "$net_name $best $y"] + abs($current) / $share}]
    }
    close $handle
  }
  dict for {layer ohms} $kept_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
  return $loads
}

# stacks in a channel between two macros, as {net_name x y share}, that take more than the fraction
proc channel_stacks_over {loads fraction} {
  set found {}
  dict for {stack load} $loads {
    lassign $stack net_name x y
    if {$load > $fraction && [between_macros $x $y]} {
      lappend found [list $net_name $x $y $load]
    }
  }
  return $found
}

# rail via stacks that the analysis loads beyond the fraction of their six-cut share get more cuts;
# on run R14's tree with the grid of both ends fed, a fraction of 0.6 took in 41 of the 43 stacks
# that sign-off's workload put above 85%; stacks in a channel between macros keep six cuts, since
# the channel's mouths overflowed global routing with its stacks widened (run R13's first tries),
# and the tree spreads its cells there instead
proc widen_loaded_stacks {fraction columns macro_columns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set near_macro {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    lappend near_macro [list [expr {[$box xMin] - 50 * $dbu}] [expr {[$box yMin] - 50 * $dbu}] \
      [expr {[$box xMax] + 50 * $dbu}] [expr {[$box yMax] + 50 * $dbu}]]
  }
  set loads [stack_loads]
  set chosen {}
  set chosen_macro {}
  foreach net_name {VDD VSS} {
    set over 0
    set most 0.0
    dict for {stack load} $loads {
      lassign $stack stack_net x y
      if {$stack_net ne $net_name} continue
      set most [expr {max($most, $load)}]
      if {$load <= $fraction || [between_macros $x $y]} continue
      incr over
      set in_macro_reach 0
      foreach box $near_macro {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          set in_macro_reach 1
        }
      }
      if {$in_macro_reach} {
        lappend chosen_macro $stack
      } else {
        lappend chosen $stack
      }
    }
    puts "$net_name: [format %.0f [expr {100.0 * $most}]]% of the six-cut share at most, $over stacks outside the channels above [format %.0f [expr {100.0 * $fraction}]]%"
  }
  set channel [channel_stacks_over $loads 0.0]
  set worst [lindex [lsort -real -decreasing -index 3 $channel] 0]
  puts "stacks in channels between macros: [llength $channel], [llength [channel_stacks_over $loads 1.0]] above their share, the most loaded [lindex $worst 0] ([format %.2f [expr {[lindex $worst 1] / double($dbu)}]], [format %.2f [expr {[lindex $worst 2] / double($dbu)}]]) at [format %.0f [expr {100.0 * [lindex $worst 3]}]]%"
  puts "rail via stacks widened to $columns cuts: [llength $chosen], [widen_rail_stacks $chosen $columns] arrays"
  puts "rail via stacks within 50 um of a macro widened to $macro_columns cuts: [llength $chosen_macro], [widen_rail_stacks $chosen_macro $macro_columns] arrays"
}
