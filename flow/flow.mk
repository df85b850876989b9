FLOW_BUILD ?= build/flow
FLOW_SCRIPTS = flow/scripts
FLOW_THREADS ?= 8
ORFS_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= openroad
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/cleobury_rla/base

FLOW_RTL ?= $(if $(wildcard design.json),design.json $(shell $(FLOW_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON = flow/config.mk constraints/func.sdc $(FLOW_SCRIPTS)/flow_setup.tcl $(FLOW_SCRIPTS)/tidy.tcl

# openroad stage: script, log
define run_openroad
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) $(OPENROAD_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(FLOW_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/$(2).log; exit 1; }
	@grep -h "^Stage time" $(FLOW_BUILD)/logs/$(2).log || true
endef

# a stamp holds the hashes of its inputs and is rewritten only when they change, so a stage
# reruns on a change of content and never on a touched file
define hash_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1)
endef

.PHONY: synth floorplan pdn place ci-place bad-floorplan bad-floorplan-ci bad-outline-ci check-floorplan check-floorplan-ci FORCE
FORCE:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb

# synthesis
$(FLOW_BUILD)/stamps/synth: FORCE
	$(call hash_stamp,$@,$(FLOW_RTL) flow/config.mk constraints/func.sdc)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/synth
	@mkdir -p $(FLOW_BUILD)/logs
	rm -f $(ORFS_RESULTS)/1_*
	$(MAKE) -C $(ORFS_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
	  NUM_CORES=$(FLOW_THREADS) synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# probe: the synthesized netlist as a database for sign-off's rtl check (not a stage of the flow)
.PHONY: synth-netlist-db
synth-netlist-db: $(FLOW_BUILD)/1_synth.v
	$(call run_openroad,$(FLOW_SCRIPTS)/synth_database.tcl,1_synth_netlist)

# floorplan, scan replacement and pins
$(FLOW_BUILD)/stamps/floorplan: $(FLOW_BUILD)/1_synth.v FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/1_synth.v $(FLOW_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	$(call run_openroad,$(FLOW_SCRIPTS)/floorplan.tcl,2_floorplan)

# power grid
$(FLOW_BUILD)/stamps/pdn: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/2_floorplan.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/grid.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/stamps/pdn
	$(call run_openroad,$(FLOW_SCRIPTS)/pdn.tcl,3_pdn)

# global placement and scan stitching
$(FLOW_BUILD)/stamps/global_place: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/3_pdn.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl)

$(FLOW_BUILD)/4_1_global_place.odb: $(FLOW_BUILD)/stamps/global_place
	$(call run_openroad,$(FLOW_SCRIPTS)/global_place.tcl,4_1_global_place)

# repair and detailed placement
$(FLOW_BUILD)/stamps/place: $(FLOW_BUILD)/4_1_global_place.odb FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/4_1_global_place.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/detail_place.tcl)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/stamps/place
	$(call run_openroad,$(FLOW_SCRIPTS)/detail_place.tcl,4_place)

# ci: through global placement, then the flow's own checks
# a constraint that matches nothing shows as a warning of the reader, which fails the target too
ci-place: $(FLOW_BUILD)/4_1_global_place.odb
	@for mode in func shift; do \
	  CHECK_MODE=$$mode FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) $(OPENROAD_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/ci_checks.tcl \
	    > $(FLOW_BUILD)/logs/ci_checks_$$mode.log 2>&1; status=$$?; \
	  cat $(FLOW_BUILD)/reports/ci_checks_$$mode.txt 2>/dev/null || tail -20 $(FLOW_BUILD)/logs/ci_checks_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	  if grep -E "WARNING STA-[0-9]+\].* not found" $(FLOW_BUILD)/logs/ci_checks_$$mode.log; then exit 1; fi; \
	done

# floorplan and scan targets on the placed database
check-floorplan: $(FLOW_BUILD)/4_place.odb
	CHECK_ODB=$(FLOW_BUILD)/4_place.odb CHECK_NETLIST=$(FLOW_BUILD)/1_synth.v $(OPENROAD_EXE) -no_init -no_splash -exit scripts/check_floorplan.tcl

# the same targets on the database that ci places
check-floorplan-ci: $(FLOW_BUILD)/4_1_global_place.odb
	CHECK_ODB=$(FLOW_BUILD)/4_1_global_place.odb CHECK_NETLIST=$(FLOW_BUILD)/1_synth.v $(OPENROAD_EXE) -no_init -no_splash -exit scripts/check_floorplan.tcl

# the same check on a placed database with one macro flipped must fail
bad-floorplan: $(FLOW_BUILD)/4_place.odb
	CHECK_ODB=$(FLOW_BUILD)/4_place.odb BAD_ODB=$(FLOW_BUILD)/tests/flipped_macro.odb $(OPENROAD_EXE) -no_init -no_splash -exit tests/cases/flip_macro.tcl > $(FLOW_BUILD)/logs/bad_floorplan.log 2>&1
	! CHECK_ODB=$(FLOW_BUILD)/tests/flipped_macro.odb CHECK_NETLIST=$(FLOW_BUILD)/1_synth.v $(OPENROAD_EXE) -no_init -no_splash -exit scripts/check_floorplan.tcl

# the check fails on the ci database with one macro flipped
bad-floorplan-ci: $(FLOW_BUILD)/4_1_global_place.odb
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/tests
	CHECK_ODB=$(FLOW_BUILD)/4_1_global_place.odb BAD_ODB=$(FLOW_BUILD)/tests/flipped_macro_ci.odb $(OPENROAD_EXE) -no_init -no_splash -exit tests/cases/flip_macro.tcl > $(FLOW_BUILD)/logs/bad_floorplan_ci.log 2>&1
	! CHECK_ODB=$(FLOW_BUILD)/tests/flipped_macro_ci.odb CHECK_NETLIST=$(FLOW_BUILD)/1_synth.v $(OPENROAD_EXE) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/bad_floorplan_ci_check.log 2>&1
	@grep -h "FAIL\|fail" $(FLOW_BUILD)/logs/bad_floorplan_ci_check.log | head -5

# and with the die one site wider than the frozen outline
bad-outline-ci: $(FLOW_BUILD)/4_1_global_place.odb
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/tests
	CHECK_ODB=$(FLOW_BUILD)/4_1_global_place.odb BAD_ODB=$(FLOW_BUILD)/tests/grown_die_ci.odb $(OPENROAD_EXE) -no_init -no_splash -exit tests/cases/grow_die.tcl > $(FLOW_BUILD)/logs/bad_outline_ci.log 2>&1
	! CHECK_ODB=$(FLOW_BUILD)/tests/grown_die_ci.odb CHECK_NETLIST=$(FLOW_BUILD)/1_synth.v $(OPENROAD_EXE) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/bad_outline_ci_check.log 2>&1
	@grep -h "FAIL" $(FLOW_BUILD)/logs/bad_outline_ci_check.log | head -5

HANDOFF_DIR ?= build/handoff

.PHONY: cts route eco final gds handoff
cts: $(FLOW_BUILD)/5_1_cts.odb
route: $(FLOW_BUILD)/5_3_route.odb
eco: $(FLOW_BUILD)/5_8_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
handoff: $(HANDOFF_DIR)/stamp

# clock trees and repair
$(FLOW_BUILD)/stamps/cts: $(FLOW_BUILD)/4_place.odb FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/4_place.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_plan.tcl)

$(FLOW_BUILD)/5_1_cts.odb: $(FLOW_BUILD)/stamps/cts
	$(call run_openroad,$(FLOW_SCRIPTS)/cts.tcl,5_1_cts)

# decap, global route and antenna repair
$(FLOW_BUILD)/stamps/groute: $(FLOW_BUILD)/5_1_cts.odb FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/5_1_cts.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/global_route.tcl)

$(FLOW_BUILD)/5_2_groute.odb: $(FLOW_BUILD)/stamps/groute
	$(call run_openroad,$(FLOW_SCRIPTS)/global_route.tcl,5_2_groute)

# detailed route
$(FLOW_BUILD)/stamps/route: $(FLOW_BUILD)/5_2_groute.odb FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/5_2_groute.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/route.tcl)

$(FLOW_BUILD)/5_3_route.odb: $(FLOW_BUILD)/stamps/route
	$(call run_openroad,$(FLOW_SCRIPTS)/route.tcl,5_3_route)

# repair on sign-off's extraction of the routed layout, then routing again, in two rounds; the timing
# run fails while the layout misses, so only its parasitics are required
SIGNOFF ?= signoff

# repair round: input stage, output stage
define run_eco
	$(SIGNOFF) run signoff/cleobury_rla.toml -D flow=$(FLOW_BUILD) -D stage=$(1) --only slack -j $(FLOW_THREADS) \
	  --out $(FLOW_BUILD)/signoff_$(1) > $(FLOW_BUILD)/logs/$(1)_signoff.log 2>&1 || true
	@grep -h "fail setup/\|fail hold/" $(FLOW_BUILD)/logs/$(1)_signoff.log | cut -c1-160 || true
	test -s $(FLOW_BUILD)/signoff_$(1)/parasitics/slow_1p08V_125C.spef -a -s $(FLOW_BUILD)/signoff_$(1)/parasitics/fast_1p32V_m40C.spef
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_PARASITICS=$(FLOW_BUILD)/signoff_$(1)/parasitics FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/eco.tcl > $(FLOW_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/$(2).log; exit 1; }
	@grep -h "^Stage time\|^routed:\|^router violations" $(FLOW_BUILD)/logs/$(2).log || true
endef

$(FLOW_BUILD)/stamps/eco: $(FLOW_BUILD)/5_3_route.odb FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/5_3_route.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco.tcl)

$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/stamps/eco
	$(call run_eco,5_3_route,5_4_eco)

# the second round reads the wires and cells of the first, which the first read only as estimates
$(FLOW_BUILD)/stamps/eco2: $(FLOW_BUILD)/5_4_eco.odb FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/5_4_eco.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco.tcl)

$(FLOW_BUILD)/5_5_eco.odb: $(FLOW_BUILD)/stamps/eco2
	$(call run_eco,5_4_eco,5_5_eco)

# a third round, since on run R6 each round's reroute still moved setup and hold by 0.1 to 0.2 ns
$(FLOW_BUILD)/stamps/eco3: $(FLOW_BUILD)/5_5_eco.odb FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/5_5_eco.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco.tcl)

$(FLOW_BUILD)/5_6_eco.odb: $(FLOW_BUILD)/stamps/eco3
	$(call run_eco,5_5_eco,5_6_eco)

# two more rounds, each of which repairs only what sign-off's parasitics still show, and only mends
# slew and capacitance where timing is met; on run R11 the third round repaired a setup miss of 14 ps
# and its buffers broke both electrical limits with no round after it; a round with nothing to repair
# costs the timing run alone
$(FLOW_BUILD)/stamps/eco4: $(FLOW_BUILD)/5_6_eco.odb FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/5_6_eco.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco.tcl)

$(FLOW_BUILD)/5_7_eco.odb: $(FLOW_BUILD)/stamps/eco4
	$(call run_eco,5_6_eco,5_7_eco)

$(FLOW_BUILD)/stamps/eco5: $(FLOW_BUILD)/5_7_eco.odb FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/5_7_eco.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco.tcl)

$(FLOW_BUILD)/5_8_eco.odb: $(FLOW_BUILD)/stamps/eco5
	$(call run_eco,5_7_eco,5_8_eco)

# fill, final database, netlist and parasitics
$(FLOW_BUILD)/stamps/final: $(FLOW_BUILD)/5_8_eco.odb FORCE
	$(call hash_stamp,$@,$(FLOW_BUILD)/5_8_eco.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/finish.tcl)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/stamps/final
	$(call run_openroad,$(FLOW_SCRIPTS)/finish.tcl,6_final)

# gds: the final def streamed with the kit's cell and sram layouts
KLAYOUT ?= klayout
PLATFORM_DIR = $(ORFS_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(FLOW_SRAMS),$(SRAM_VIEWS)/gds/$(m).gds)

# the technology file names its lefs relative to the def's folder, so it lives beside the def
$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(FLOW_PYTHON) $(ORFS_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(FLOW_SRAMS),$(SRAM_VIEWS)/lef/$(m).lef) \
	  --reference-dir $(FLOW_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

# the srams' empty bit-cell placeholders are allowed; a shape on TopMetal2 (134) fails the target
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt $(FLOW_SCRIPTS)/layout_image.py
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  $(KLAYOUT) -zz -rd design_name=cleobury_rla -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(GDS_INPUTS)" \
	  -rd seal_file="" -rd out_file=$(@:.gds=.tmp.gds) -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(ORFS_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/6_gds.log; exit 1; }
	$(FLOW_PYTHON) -c 'import klayout.db as db, sys; l = db.Layout(); l.read(sys.argv[1]); i = l.find_layer(134, 0); \
	  n = sum(1 for _ in l.top_cell().begin_shapes_rec(i)) if i is not None else 0; print("TopMetal2 shapes", n); sys.exit(n > 0)' $(@:.gds=.tmp.gds)
	mv $(@:.gds=.tmp.gds) $@
	$(FLOW_PYTHON) $(FLOW_SCRIPTS)/layout_image.py $@ $(PLATFORM_DIR)/sg13g2.lyp $(FLOW_BUILD)/reports/layout.png

# hand-off views, the parasitics and liberty of each corner from a session of its own, then the
# shift constraints on the slow corner's parasitics
$(HANDOFF_DIR)/stamp: $(FLOW_BUILD)/6_final.gds $(FLOW_SCRIPTS)/handoff.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(HANDOFF_DIR)
	for corner in slow typ fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) $(OPENROAD_EXE) -no_init -no_splash -threads $(FLOW_THREADS) \
	    -exit $(FLOW_SCRIPTS)/handoff.tcl > $(FLOW_BUILD)/logs/handoff_$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/handoff_$$corner.log; exit 1; }; \
	done
	HANDOFF_CORNER=slow HANDOFF_MODE=shift HANDOFF_DIR=$(HANDOFF_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) $(OPENROAD_EXE) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit $(FLOW_SCRIPTS)/handoff.tcl > $(FLOW_BUILD)/logs/handoff_shift.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/handoff_shift.log; exit 1; }
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF_DIR)/cleobury_rla.gds
	cp $(FLOW_BUILD)/6_final.v $(HANDOFF_DIR)/cleobury_rla.v
	rm -f $(HANDOFF_DIR)/cleobury_rla.spef $(HANDOFF_DIR)/cleobury_rla.sdc
	touch $@
