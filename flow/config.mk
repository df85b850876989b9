PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = cleobury_rla
export DESIGN_NICKNAME = cleobury_rla
export PLATFORM = ihp-sg13g2

# sources
ifeq ($(origin VERILOG_FILES), undefined)
  ifneq ($(wildcard $(PROJECT_ROOT)/design.json),)
    DESIGN_FILES := $(shell $(PYTHON_EXE) -c 'import json; d = json.load(open("$(PROJECT_ROOT)/design.json")); print(" ".join(d["files"]))')
    DESIGN_INCS := $(shell $(PYTHON_EXE) -c 'import json; d = json.load(open("$(PROJECT_ROOT)/design.json")); print(" ".join(d.get("inc") or []))')
    export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
    export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_INCS))
  else
    export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
  endif
endif
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# sram views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# corners
# every stage reads the kit's own standard-cell Liberty (revision 0.1.4), which sign-off times with;
# the platform carries the older revision 0.1.3
CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export CORNERS = slow fast
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export REMOVE_ABC_BUFFERS = 1


# abc would otherwise use input pads as buffers
export DONT_USE_CELLS = sg13g2_IOPad*
