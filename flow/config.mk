export DESIGN_NAME = tfi
export PLATFORM = ihp-sg13g2

PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN_JSON ?= $(PROJECT_HOME)/design.json
export VERILOG_FILES := $(addprefix $(PROJECT_HOME)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_HOME)/constraints/tfi_func.sdc
export SYNTH_HDL_FRONTEND = slang

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# the scan twin of dfrbp_1 is sdfrbp_1, so keep the Q-only flops out of mapping
export DONT_USE_CELLS = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

export OPENROAD_EXE := $(shell command -v openroad)
export YOSYS_EXE := $(shell command -v yosys)
export NUM_CORES = 4
