set views $::env(READBACK_VIEWS)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)

# cells and macros at the corner, the cells from the kit's own Liberty (revision 0.1.4), as the flow
# and sign-off read them
set stdcell_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_lib.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_lib.lib
}

# block views
read_verilog $views/cleobury_rla.v
link_design cleobury_rla
read_spef $views/cleobury_rla_$corner.spef
read_sdc $views/cleobury_rla_$mode.sdc

# ports of the netlist, for the shell to hold against the LEF
set ports [open $::env(READBACK_WORK)/ports_${corner}_$mode.txt w]
foreach port [get_ports *] {
  puts $ports [get_full_name $port]
}
close $ports

# annotation
# a driver pin with no net (a clock tree's dummy load) or with a net that nothing loads (an unused
# macro output) has no wire in the layout, so no parasitics; both are counted apart
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  puts "FAIL readback: $corner $mode annotation report not understood"
  exit 1
}
set unannotated {}
set unconnected 0
set unloaded {}
set section [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation] 1]
foreach name [split [string trim $section] "\n"] {
  set name [string trim $name]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "FAIL readback: $corner $mode annotation report names $name, which is no pin"
    exit 1
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    incr unconnected
  } elseif {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      && ![llength [get_ports -quiet -of_objects $net]]} {
    lappend unloaded $name
  } else {
    lappend unannotated $name
  }
}
if {$unconnected + [llength $unloaded] + [llength $unannotated] != $listed} {
  puts "FAIL readback: $corner $mode read [expr {$unconnected + [llength $unloaded] + [llength $unannotated]}] of $listed unannotated drivers"
  exit 1
}
foreach name $unloaded {
  puts "net without loads at $name"
}
foreach name $unannotated {
  puts "unannotated net at $name"
}

# clock arrival at the registers and macros
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

puts "annotation $corner $mode: [llength $unannotated] unannotated and $partial partially annotated nets, [llength $unloaded] nets without loads, $unconnected driver pins without a net"
if {[llength $unannotated] || $partial} {
  puts "FAIL readback: $corner $mode has [expr {[llength $unannotated] + $partial}] nets without full parasitics"
  exit 1
}
puts "readback $corner $mode done"
