# the synthesized netlist as a database, with no floorplan, so that sign-off's rtl check can be run on
# a synthesis alone (signoff run ... -D stage=1_synth_netlist --only rtl); a probe for netlist choices
# such as state-machine encodings, not a stage of the flow
source flow/scripts/flow_setup.tcl
read_physical
read_verilog $flow_build/1_synth.v
link_design cleobury_rla
write_db $flow_build/1_synth_netlist.odb
