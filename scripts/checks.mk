CHECKS_BUILD ?= build/checks

.PHONY: check-xsim check-xsim-bad

# four-state simulation of the rtl
check-xsim:
	scripts/check_xsim.sh

check-xsim-bad:
	rm -rf $(CHECKS_BUILD)/xsim_bad
	mkdir -p $(CHECKS_BUILD)/xsim_bad/rtl
	cp rtl/rla_host_axis_out.sv $(CHECKS_BUILD)/xsim_bad/rtl/
	patch -s -d $(CHECKS_BUILD)/xsim_bad -p1 < tests/cases/xsim_valid_no_reset.patch
	XSIM_BUILD=$(CHECKS_BUILD)/xsim_bad XSIM_OVERRIDE="$(XSIM_OVERRIDE) $(CHECKS_BUILD)/xsim_bad/rtl/rla_host_axis_out.sv" \
	  scripts/expect_fail.sh check-xsim-bad "FAIL xsim: m_axis_tvalid is" $(CHECKS_BUILD)/xsim_bad/check.log scripts/check_xsim.sh

# cross-ramp averager alone against the testbench's reference model
.PHONY: check-averager check-averager-bad
check-averager:
	scripts/check_averager.sh

check-averager-bad:
	rm -rf $(CHECKS_BUILD)/averager_bad
	mkdir -p $(CHECKS_BUILD)/averager_bad/rtl
	cp rtl/rla_averager.sv $(CHECKS_BUILD)/averager_bad/rtl/
	patch -s -d $(CHECKS_BUILD)/averager_bad -p1 < tests/cases/averager_read_first.patch
	AVERAGER_BUILD=$(CHECKS_BUILD)/averager_bad AVERAGER_OVERRIDE="$(AVERAGER_OVERRIDE) $(CHECKS_BUILD)/averager_bad/rtl/rla_averager.sv" \
	  scripts/expect_fail.sh check-averager-bad "FAIL averager: wrong sum in packet" $(CHECKS_BUILD)/averager_bad/check.log \
	  scripts/check_averager.sh

# scan shift on the stitched netlist
.PHONY: check-scan check-scan-bad
check-scan:
	scripts/check_scan.sh

check-scan-bad:
	SCAN_BUILD=$(CHECKS_BUILD)/scan_bad SCAN_FILTER="$(or $(PYTHON_EXE),python3) tests/cases/scan_swap.py" \
	  scripts/expect_fail.sh check-scan-bad "FAIL scan: chain" $(CHECKS_BUILD)/scan_bad.log scripts/check_scan.sh

# nothing on TopMetal2 in the final layout
.PHONY: check-tm2 check-tm2-bad
check-tm2:
	$(or $(PYTHON_EXE),python3) scripts/check_tm2.py

check-tm2-bad:
	mkdir -p $(CHECKS_BUILD)/tm2_bad
	$(or $(PYTHON_EXE),python3) tests/cases/tm2_box.py $(CHECKS_BUILD)/tm2_bad/tm2_box.gds
	TM2_GDS=$(CHECKS_BUILD)/tm2_bad/tm2_box.gds scripts/expect_fail.sh check-tm2-bad "FAIL tm2: shape on 134/" \
	  $(CHECKS_BUILD)/tm2_bad/check.log $(or $(PYTHON_EXE),python3) scripts/check_tm2.py

# antenna ratios of the final layout, a diode counting only from the layer that joins it upwards
.PHONY: check-antenna-strict check-antenna-strict-bad
ANTENNA_GDS ?= $(FLOW_BUILD)/6_final.gds
check-antenna-strict:
	ANTENNA_BUILD=$(CHECKS_BUILD)/antenna_strict ANTENNA_GDS=$(ANTENNA_GDS) scripts/check_antenna_strict.sh

# an inverter on a 1 mm wire that its driver joins on Metal3 only must fail, and must pass with a diode beside it
check-antenna-strict-bad:
	rm -rf $(CHECKS_BUILD)/antenna_strict_bad
	$(or $(PYTHON_EXE),python3) tests/cases/antenna_long_wire.py $(CHECKS_BUILD)/antenna_strict_bad/long_wire.gds
	$(or $(PYTHON_EXE),python3) tests/cases/antenna_long_wire.py $(CHECKS_BUILD)/antenna_strict_bad/long_wire_diode.gds --diode
	ANTENNA_BUILD=$(CHECKS_BUILD)/antenna_strict_bad/wire ANTENNA_GDS=$(CHECKS_BUILD)/antenna_strict_bad/long_wire.gds \
	  ANTENNA_TOP=antenna_long_wire scripts/expect_fail.sh check-antenna-strict-bad \
	  "FAIL antenna_strict: u_receiver/A \(net long_net\) at .*: ratio 1241\.9 on Metal2, over 220" \
	  $(CHECKS_BUILD)/antenna_strict_bad/wire.log scripts/check_antenna_strict.sh
	ANTENNA_BUILD=$(CHECKS_BUILD)/antenna_strict_bad/diode ANTENNA_GDS=$(CHECKS_BUILD)/antenna_strict_bad/long_wire_diode.gds \
	  ANTENNA_TOP=antenna_long_wire scripts/check_antenna_strict.sh > $(CHECKS_BUILD)/antenna_strict_bad/diode.log 2>&1 \
	  || { tail -3 $(CHECKS_BUILD)/antenna_strict_bad/diode.log; \
	       echo "FAIL check-antenna-strict-bad: the layout with a diode did not pass, see $(CHECKS_BUILD)/antenna_strict_bad/diode.log"; exit 1; }
	tail -1 $(CHECKS_BUILD)/antenna_strict_bad/diode.log

# electromigration and drop at 1.25 times the peak-workload power, from signoff's ir results;
# writes em_VDD.txt and em_VSS.txt
.PHONY: check-em check-em-bad
EM_SIGNOFF ?= build/signoff/cleobury_rla
check-em:
	EM_SIGNOFF=$(EM_SIGNOFF) EM_OUT=$(CHECKS_BUILD) scripts/check_em.sh

check-em-bad:
	rm -rf $(CHECKS_BUILD)/em_bad
	$(or $(PYTHON_EXE),python3) tests/cases/em_raise_via.py $(EM_SIGNOFF)/ir $(CHECKS_BUILD)/em_bad/ir
	EM_SIGNOFF=$(EM_SIGNOFF) EM_IR=$(CHECKS_BUILD)/em_bad/ir EM_OUT=$(CHECKS_BUILD)/em_bad scripts/expect_fail.sh check-em-bad \
	  "FAIL em: VDD Via4 worst via [0-9]+ cuts, 10\.[0-9]+ mA" $(CHECKS_BUILD)/em_bad/check.log scripts/check_em.sh

# clock insertion, register skew and sram leads of the final layout on sign-off's extraction; the
# slow corner is judged, typical and fast are reported
.PHONY: check-clock check-clock-bad
CLOCK_ODB ?= $(FLOW_BUILD)/6_final.odb
check-clock:
	@mkdir -p $(CHECKS_BUILD)
	status=0; \
	for corner in typ fast slow; do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_PARASITICS=$(EM_SIGNOFF)/parasitics CLOCK_CORNER=$$corner CLOCK_REPORT=$(CHECKS_BUILD)/clock_$$corner.txt \
	    $(OPENROAD_EXE) -no_init -no_splash -exit scripts/check_clock.tcl > $(CHECKS_BUILD)/clock_$$corner.log 2>&1 || status=1; \
	  cat $(CHECKS_BUILD)/clock_$$corner.txt 2>/dev/null || { tail -5 $(CHECKS_BUILD)/clock_$$corner.log; status=1; }; \
	done; \
	exit $$status

# ten buffers at one register's clock pin must break the skew limit
check-clock-bad:
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_PARASITICS=$(EM_SIGNOFF)/parasitics CLOCK_CORNER=slow CLOCK_REPORT=$(CHECKS_BUILD)/clock_bad.txt \
	  CLOCK_INJECT='u_detect.ramp_marker$$_DFF_PN0_/CLK' scripts/expect_fail.sh check-clock-bad "FAIL clock: core_clk register skew" \
	  $(CHECKS_BUILD)/clock_bad.log sh -c '$(OPENROAD_EXE) -no_init -no_splash -exit scripts/check_clock.tcl; status=$$?; cat $(CHECKS_BUILD)/clock_bad.txt; exit $$status'

# link resets of the rtl: a reset of one domain reaches the other's link flops on its clock edges
.PHONY: check-link-reset check-link-reset-bad
check-link-reset:
	scripts/check_link_reset.sh

check-link-reset-bad:
	rm -rf $(CHECKS_BUILD)/link_reset_bad
	mkdir -p $(CHECKS_BUILD)/link_reset_bad/rtl
	cp rtl/rla_link_reset.sv $(CHECKS_BUILD)/link_reset_bad/rtl/
	patch -s -d $(CHECKS_BUILD)/link_reset_bad -p1 < tests/cases/link_reset_async.patch
	LINK_RESET_BUILD=$(CHECKS_BUILD)/link_reset_bad LINK_RESET_OVERRIDE=$(CHECKS_BUILD)/link_reset_bad/rtl/rla_link_reset.sv \
	  scripts/expect_fail.sh check-link-reset-bad "FAIL link_reset: core_link_rst_n fell between core_clk edges" \
	  $(CHECKS_BUILD)/link_reset_bad/check.log scripts/check_link_reset.sh

# result packets cut by a core reset: shorter than their length and closed by the abort word
# both bad inputs act as mutants that the top-level testbench leaves alive
.PHONY: check-cut-packet check-cut-packet-bad
check-cut-packet:
	scripts/check_cut_packet.sh

check-cut-packet-bad:
	status=0; \
	for case in abort_in_last_place:"cut packet has the length of a whole one" \
	            held_last_read:"packet with unexpected header 8fffffff"; do \
	  name=$${case%%:*}; pattern=$${case#*:}; dir=$(CHECKS_BUILD)/cut_packet_bad/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/rla_host_axis_out.sv $$dir/rtl/; \
	  patch -s -d $$dir -p1 < tests/cases/$$name.patch || { status=1; continue; }; \
	  CUT_PACKET_BUILD=$$dir CUT_PACKET_OVERRIDE=$$dir/rtl/rla_host_axis_out.sv \
	    scripts/expect_fail.sh check-cut-packet-bad "FAIL cut_packet: $$pattern" $$dir/check.log \
	    scripts/check_cut_packet.sh || status=1; \
	done; \
	exit $$status

# ramp selection for the transform while the engine is free before the count of complete ramps
# reaches 11; the bad input is a mutant that the top-level testbench leaves alive
.PHONY: check-spectrum-select check-spectrum-select-bad
check-spectrum-select:
	scripts/check_spectrum_select.sh

check-spectrum-select-bad:
	rm -rf $(CHECKS_BUILD)/spectrum_select_bad
	mkdir -p $(CHECKS_BUILD)/spectrum_select_bad/rtl
	cp rtl/rla_spectrum.sv $(CHECKS_BUILD)/spectrum_select_bad/rtl/
	patch -s -d $(CHECKS_BUILD)/spectrum_select_bad -p1 < tests/cases/skip_count_down.patch
	SPECTRUM_SELECT_BUILD=$(CHECKS_BUILD)/spectrum_select_bad \
	  SPECTRUM_SELECT_OVERRIDE=$(CHECKS_BUILD)/spectrum_select_bad/rtl/rla_spectrum.sv \
	  scripts/expect_fail.sh check-spectrum-select-bad "FAIL spectrum_select: ramp [0-9]+ .* was selected after only [0-9]+ complete ramps" \
	  $(CHECKS_BUILD)/spectrum_select_bad/check.log scripts/check_spectrum_select.sh

# wide-metal space (M1.f and Mn.f) on Metal1 to Metal5 of the final layout
.PHONY: check-wide-metal-space check-wide-metal-space-bad
WIDE_GDS ?= $(FLOW_BUILD)/6_final.gds
check-wide-metal-space:
	WIDE_BUILD=$(CHECKS_BUILD)/wide_metal_space WIDE_GDS=$(WIDE_GDS) scripts/check_wide_metal_space.sh

# two wide Metal5 plates 0.495 um apart over a 19.4 um run and two wide Metal1 plates 0.5 um apart must
# fail, and narrow Metal3 lines 0.3 um apart must not; all must pass 1.0 um apart
check-wide-metal-space-bad:
	rm -rf $(CHECKS_BUILD)/wide_metal_space_bad
	mkdir -p $(CHECKS_BUILD)/wide_metal_space_bad
	$(or $(PYTHON_EXE),python3) tests/cases/wide_metal_gap.py $(CHECKS_BUILD)/wide_metal_space_bad/gap.gds
	$(or $(PYTHON_EXE),python3) tests/cases/wide_metal_gap.py $(CHECKS_BUILD)/wide_metal_space_bad/clear.gds --clear
	WIDE_BUILD=$(CHECKS_BUILD)/wide_metal_space_bad/gap WIDE_GDS=$(CHECKS_BUILD)/wide_metal_space_bad/gap.gds \
	  WIDE_TOP=wide_metal_gap scripts/expect_fail.sh check-wide-metal-space-bad \
	  "FAIL wide_metal_space: M5\.f 1 gaps" $(CHECKS_BUILD)/wide_metal_space_bad/gap.log scripts/check_wide_metal_space.sh
	grep -q "^FAIL wide_metal_space: M1\.f 1 gaps" $(CHECKS_BUILD)/wide_metal_space_bad/gap.log \
	  || { echo "FAIL check-wide-metal-space-bad: the Metal1 plates 0.5 um apart were not found"; exit 1; }
	grep -q "^PASS wide_metal_space: M3\.f no gap" $(CHECKS_BUILD)/wide_metal_space_bad/gap.log \
	  || { echo "FAIL check-wide-metal-space-bad: the narrow Metal3 lines were taken for wide ones"; exit 1; }
	WIDE_BUILD=$(CHECKS_BUILD)/wide_metal_space_bad/clear WIDE_GDS=$(CHECKS_BUILD)/wide_metal_space_bad/clear.gds \
	  WIDE_TOP=wide_metal_gap scripts/check_wide_metal_space.sh > $(CHECKS_BUILD)/wide_metal_space_bad/clear.log 2>&1 \
	  || { tail -3 $(CHECKS_BUILD)/wide_metal_space_bad/clear.log; \
	       echo "FAIL check-wide-metal-space-bad: the plates 1.0 um apart did not pass, see $(CHECKS_BUILD)/wide_metal_space_bad/clear.log"; exit 1; }
	tail -1 $(CHECKS_BUILD)/wide_metal_space_bad/clear.log

.PHONY: checks checks-bad
checks: check-xsim check-averager check-scan check-em check-tm2 check-clock check-link-reset check-cut-packet \
  check-spectrum-select check-antenna-strict check-wide-metal-space
checks-bad: check-xsim-bad check-averager-bad check-scan-bad check-em-bad check-tm2-bad check-clock-bad check-link-reset-bad \
  check-cut-packet-bad check-spectrum-select-bad check-antenna-strict-bad check-wide-metal-space-bad
