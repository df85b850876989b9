SIGNOFF ?= signoff
CONFIG = signoff/cleobury_rla.toml
THREADS ?= 8
FLOW_THREADS ?= $(THREADS)

include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk

.PHONY: all test ci lock function early signoff clean

all: place

# what ci runs on every landing
test: ci

ci:
	THREADS=$(THREADS) scripts/ci_steps.sh

lock:
	$(SIGNOFF) lock

function:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out build/signoff-ci/function

early: $(FLOW_BUILD)/4_1_global_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(FLOW_BUILD)/4_1_global_place.odb --out build/signoff-ci/early

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# the whole design from a clean checkout, the sign-off run and the project's own checks
# every project check runs even when another fails (-k): on run R14 the failing check-em kept
# check-tm2 from running, and it was run by hand
SIGNOFF_OUT ?= build/signoff/cleobury_rla
REV013_CONFIG = signoff/cleobury_rla_rev013.toml

signoff: gds handoff
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D flow=$(FLOW_BUILD) -j $(THREADS) --record --out $(SIGNOFF_OUT) || status=1; \
	$(SIGNOFF) run $(REV013_CONFIG) -D flow=$(FLOW_BUILD) -j $(THREADS) --only timing --out build/signoff/cleobury_rla_rev013 || status=1; \
	$(MAKE) -k checks EM_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) handoff-readback || status=1; \
	$(MAKE) port-wires || status=1; \
	exit $$status

# the wire from each clock and reset pin to the cell that it drives
.PHONY: port-wires
port-wires:
	@mkdir -p build/checks
	PORT_WIRES_ODB=$(FLOW_BUILD)/6_final.odb $(OPENROAD_EXE) -no_init -no_splash -exit scripts/port_wires.tcl > build/checks/port_wires.txt 2>&1; \
	  status=$$?; cat build/checks/port_wires.txt; exit $$status

clean:
	rm -rf build/flow build/signoff build/signoff-ci
