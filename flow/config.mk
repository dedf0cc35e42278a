# ==============================================================================
# config.mk    ORFS synthesis settings for iqmc
# ==============================================================================

IQMC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = iqmc
export DESIGN_NICKNAME = iqmc
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The RTL list comes from design.json; IQMC_RTL overrides it for trial runs.
IQMC_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(IQMC_ROOT)/design.json"))["files"]))' 2>/dev/null)
export VERILOG_FILES      = $(foreach file,$(IQMC_RTL),$(if $(filter /%,$(file)),$(file),$(IQMC_ROOT)/$(file)))
export SDC_FILE           = $(IQMC_ROOT)/constraints/iqmc_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

IQMC_MACROS = fakeram7_256x32 fakeram7_64x256 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach macro,$(IQMC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(IQMC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE     =
# Yosys recodes state machines by default, which leaves the final netlist's
# state registers without partners in the RTL: -nofsm keeps the RTL's codes.
# Its memory pass also folds the address register of a case table or register
# file into the read port (memory_dff), which memory_map then rebuilds as a
# register on the data side: u_sequencer.status_phase[2:0] stood in place of
# the state register's read of the status table, and u_merge.g_i and g_q lost
# their read address registers. -nordff keeps the registers as written.
export SYNTH_ARGS         = -noabc -nofsm -nordff
export SYNTH_HIER_SEPARATOR = .
export SKIP_REPORT_METRICS  = 1
