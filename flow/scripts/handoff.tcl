source flow/scripts/flow_setup.tcl
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
file mkdir $handoff

# one corner a session, since with several loaded a view takes the slow clock-to-output
set stdcell_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $cell_lib_dir/sg13g2_stdcell_$stdcell_lib.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_lib.lib
}
read_db $flow_build/6_final.odb
set ::clock_tree_built 1

# shift constraints
# read_sdc adds to the constraints already loaded, so the shift mode gets a session of its own
# on the parasitics that the functional session of the same corner wrote
if {$mode eq "shift"} {
  read_sdc constraints/shift.sdc
  read_spef $handoff/cleobury_rla_$corner.spef
  write_sdc -no_timestamp $handoff/cleobury_rla_shift.sdc
  exit
}

# parasitics of the corner
# the kit's extraction rules for the flow are nominal, so slow and fast scale the capacitance by
# the spread of the kit's max and min rule sets against their own nominal set (1.113 and 0.887 in
# total wire capacitance) and keep the resistance, as sign-off's max and min RC do
# the cuts take the technology LEF's resistances, since the platform LEF in the database holds a
# tenth of them
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance [dict get {slow 1.113 typ 1.0 fast 0.887} $corner]
adjust_rc -res_factor 1.0 -cc_factor $capacitance -gndc_factor $capacitance
write_spef $handoff/cleobury_rla_$corner.spef

# timing model
read_sdc $func_sdc
read_spef $handoff/cleobury_rla_$corner.spef
set model $handoff/cleobury_rla_$corner.lib
write_timing_model -library_name cleobury_rla_$corner -cell_name cleobury_rla $model

# the model lists the feed points as signal inputs and gives an area short of the die's, so the
# feed points leave and the die's area takes its place
set block [ord::get_db_block]
set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]
set file [open $model]
set text [read $file]
close $file
set feeds [regsub -all {\n *pin\("V(DD|SS)_feed_\d+"\) \{[^{}]*\}} $text "" text]
if {$feeds != 10} {
  error "$feeds feed points in $model, expected 10"
}
if {![regsub {\n(\s*)area : [0-9.]+ *\n} $text "\n\\1area : [format %.3f $die_area];\n" text]} {
  error "no area in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file

if {$corner ne "slow"} {
  exit
}

# functional constraints, as read
write_sdc -no_timestamp $handoff/cleobury_rla_func.sdc

# abstract
# each rail becomes one pin with its five feed points as ports, so that the chip connects it by
# the net's own name
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set feeds [$net getBTerms]
  set rail [odb::dbBTerm_create $net $net_name]
  $rail setSigType [$net getSigType]
  $rail setIoType INOUT
  foreach feed $feeds {
    foreach pin [$feed getBPins] {
      set port [odb::dbBPin_create $rail]
      foreach box [$pin getBoxes] {
        odb::dbBox_create $port [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      $port setPlacementStatus FIRM
    }
    odb::dbBTerm_destroy $feed
  }
}
write_abstract_lef -bloat_occupied_layers $handoff/cleobury_rla.lef
