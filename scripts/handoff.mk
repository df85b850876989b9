HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK ?= build/handoff-check

.PHONY: handoff-readback handoff-readback-bad

# the views read back by openroad and sta, as chip integration reads them
handoff-readback:
	READBACK_VIEWS=$(HANDOFF_DIR) READBACK_WORK=$(HANDOFF_CHECK)/readback scripts/handoff_readback.sh

# a pin on topmetal2 and a constraint on a missing port must each fail the read-back
handoff-readback-bad:
	scripts/handoff_bad_views.sh $(HANDOFF_DIR) $(HANDOFF_CHECK)/bad_tm2_pin tm2_pin
	READBACK_VIEWS=$(HANDOFF_CHECK)/bad_tm2_pin READBACK_WORK=$(HANDOFF_CHECK)/bad_tm2_pin_readback \
	  scripts/expect_fail.sh handoff-readback-bad "FAIL readback: pin ramp_marker on TopMetal2" $(HANDOFF_CHECK)/bad_tm2_pin.log scripts/handoff_readback.sh
	scripts/handoff_bad_views.sh $(HANDOFF_DIR) $(HANDOFF_CHECK)/bad_missing_port missing_port
	READBACK_VIEWS=$(HANDOFF_CHECK)/bad_missing_port READBACK_WORK=$(HANDOFF_CHECK)/bad_missing_port_readback \
	  scripts/expect_fail.sh handoff-readback-bad "FAIL readback: netlist, (slow|typ|fast) SPEF, func SDC gave [0-9]+ warnings" \
	  $(HANDOFF_CHECK)/bad_missing_port.log scripts/handoff_readback.sh
