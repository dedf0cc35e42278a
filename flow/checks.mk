# ==============================================================================
# checks.mk    Project checks beyond the sign-off command
# ==============================================================================

IQMC_BUILD           ?= build/iqmc
CHECK_OPENROAD        = openroad -exit -no_init -threads 2
CHECK_LOGS           := build/checks/logs

SCAN_DATABASE        ?= $(IQMC_BUILD)/6_final.odb
SCAN_CHAINS          ?= $(IQMC_BUILD)/scan_chains.txt
CLOCK_DATABASE       ?= $(IQMC_BUILD)/6_final.odb
CLOCK_SPEF           ?=
SLVT_DATABASE        ?= $(IQMC_BUILD)/6_final.odb
UTILIZATION_DATABASE ?= $(IQMC_BUILD)/6_final.odb
NOTCH_DATABASE       ?= $(IQMC_BUILD)/6_final.odb
UTILIZATION_BAND     ?= 52 54
PATHS_DATABASE       ?= $(IQMC_BUILD)/6_final.odb
PATHS_SPEF           ?= $(IQMC_BUILD)/6_final.spef
PATHS_OUTPUT         ?= $(IQMC_BUILD)/reports
PATHS_SESSIONS       ?= func:SS shift:SS func:FF shift:FF
BRANCH_DATABASE      ?= $(IQMC_BUILD)/6_final.odb
LIBERTY_DATABASE     ?= $(IQMC_BUILD)/6_final.odb
LIBERTY_SPEF         ?= $(IQMC_BUILD)/6_final.spef
LIBERTY_MODELS       ?= $(or $(IQMC_VIEWS),build/views)
POWER_FOLDER         ?= build/signoff/iqmc

SCAN_RUN        = CHECK_DATABASE=$(SCAN_DATABASE) CHECK_CHAINS=$(SCAN_CHAINS) \
                  $(CHECK_OPENROAD) scripts/scan_shift_sim.tcl
FOURSTATE_RUN   = tclsh scripts/fourstate.tcl
FOURSTATE_SHIFT_RUN = CHECK_BENCH=tb/iqmc_fourstate_shift_tb.sv $(FOURSTATE_RUN)
GEARBOX_PROOF_RUN = tclsh scripts/gearbox_reset_proof.tcl
CLOCK_RUN       = CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_SPEF=$(CLOCK_SPEF) \
                  $(CHECK_OPENROAD) scripts/clock_tree.tcl
SLVT_RUN        = CHECK_DATABASE=$(SLVT_DATABASE) $(CHECK_OPENROAD) scripts/slvt_share.tcl
UTILIZATION_RUN = CHECK_DATABASE=$(UTILIZATION_DATABASE) CHECK_BAND="$(UTILIZATION_BAND)" \
                  $(CHECK_OPENROAD) scripts/utilization.tcl
NOTCH_RUN       = CHECK_DATABASE=$(NOTCH_DATABASE) $(CHECK_OPENROAD) scripts/notch.tcl
BRANCH_RUN      = CHECK_DATABASE=$(BRANCH_DATABASE) $(CHECK_OPENROAD) scripts/clock_branches.tcl
# The report folder is named by each caller: with env, the last assignment wins,
# and a bad case once wrote its report over the final layout's (r17)
PATHS_RUN       = CHECK_DATABASE=$(PATHS_DATABASE) CHECK_SPEF=$(PATHS_SPEF) \
                  $(CHECK_OPENROAD) scripts/worst_paths.tcl
LIBERTY_RUN     = CHECK_DATABASE=$(LIBERTY_DATABASE) CHECK_SPEF=$(LIBERTY_SPEF) CHECK_MODELS=$(LIBERTY_MODELS) \
                  CHECK_WORK=$(dir $(CHECK_LOGS))liberty_check CHECK_THREADS=2 tclsh scripts/liberty_check.tcl
POWER_RUN       = $(PYTHON) scripts/power_split.py

.PHONY: checks final-checks check-scan check-fourstate check-fourstate-shift check-clocks check-slvt check-utilization check-notch check-branches \
        check-cases worst-paths
.PHONY: check-liberty power-split check-power-cases check-gearbox-proof

# Each check uses up to two threads, so they run one at a time
.NOTPARALLEL: checks
checks: check-fourstate check-scan check-clocks check-slvt check-utilization check-notch check-branches
checks: check-liberty

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-scan:
	$(SCAN_RUN)

check-fourstate:
	$(FOURSTATE_RUN)

check-fourstate-shift:
	$(FOURSTATE_SHIFT_RUN)

check-clocks:
	$(CLOCK_RUN)

check-slvt:
	$(SLVT_RUN)

check-utilization:
	$(UTILIZATION_RUN)

check-notch:
	$(NOTCH_RUN)

check-branches:
	$(BRANCH_RUN)

check-liberty:
	$(LIBERTY_RUN)

# Workload power of a sign-off folder by group
power-split:
	$(POWER_RUN) $(POWER_FOLDER)

# One corner and mode a session, one session at a time; the summary of every
# session is printed, and any failed session fails the target
worst-paths:
	@mkdir -p $(CHECK_LOGS) $(PATHS_OUTPUT)
	@failed=0; \
	for session in $(PATHS_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; log=$(CHECK_LOGS)/worst_paths_$${mode}_$$corner.log; \
	    if ! env CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUTPUT=$(PATHS_OUTPUT) $(PATHS_RUN) > $$log 2>&1; then failed=1; fi; \
	    grep -E '^(mode |func |shift |note: |FAIL )' $$log || true; \
	    grep -m1 '^worst_paths: ' $$log || { echo "worst_paths: FAIL $$mode $$corner: no summary line, see $$log"; failed=1; }; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Gearbox reset proof
# ------------------------------------------------------------------------------

# Control mutant 97 (arm_q reset to 1) must be proved equal to the RTL in
# both modes. Each bad input must be refuted; the scan-mode ones are in scan/,
# since half_first stays low in scan mode and the held word never reaches the
# outputs. The func proof takes about a minute on one thread, the scan proof
# and a refuted run under half a minute.
check-gearbox-proof:
	@mkdir -p $(CHECK_LOGS)
	@$(expect_failure); \
	failed=0; \
	CHECK_MODE=func $(GEARBOX_PROOF_RUN) || failed=1; \
	CHECK_MODE=scan $(GEARBOX_PROOF_RUN) || failed=1; \
	for input in tests/cases/gearbox_reset_proof/*.patch; do \
	    expect gearbox_reset_proof $$input CHECK_MODE=func CHECK_PATCH=$$input $(GEARBOX_PROOF_RUN) || failed=1; \
	done; \
	for input in tests/cases/gearbox_reset_proof/scan/*.patch; do \
	    expect gearbox_reset_proof $$input CHECK_MODE=scan CHECK_PATCH=$$input $(GEARBOX_PROOF_RUN) || failed=1; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Product sum unit test
# ------------------------------------------------------------------------------

PRODUCTS_MODULE ?= rtl/iqmc_product_sum.sv
PRODUCTS_WORK   ?= build/checks/products
PRODUCTS_TREE    = $(PRODUCTS_MODULE) rtl/iqmc_filter_half_adder.sv rtl/cells/iqmc_full_adder_cell.sv \
                   $(PRODUCTS_WORK)/FAx1_ASAP7_75t_L.v
PRODUCTS_KIT     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# bench name, A_WIDTH, B_WIDTH, TERMS
define product_bench
@verilator --binary -j 4 -O3 -Wall -MAKEFLAGS OPT_FAST=-O2 -GA_WIDTH=$(2) -GB_WIDTH=$(3) -GTERMS=$(4) \
	    --top-module iqmc_product_sum_tb --Mdir $(PRODUCTS_WORK)/$(1) -o bench \
	    tb/iqmc_product_sum_tb.sv $(PRODUCTS_TREE) > $(PRODUCTS_WORK)/$(1)_build.log 2>&1 \
	    || { grep -m5 '%Error' $(PRODUCTS_WORK)/$(1)_build.log; echo "products: FAIL $(1) did not build"; exit 1; }
endef

.PHONY: check-products

# The channelizer's shape gets the full sweep of each operand; the three
# benches then run side by side on three threads.
check-products:
	@rm -rf $(PRODUCTS_WORK)
	@mkdir -p $(PRODUCTS_WORK)
	@# The kit ships an RVT model of its full adder only; the LVT copy is renamed
	@sed -n '/^module FAx1_ASAP7_75t_R /,/^endmodule/p' $(PRODUCTS_KIT) | sed '/specify/,/endspecify/d' \
	    | sed 's/_ASAP7_75t_R /_ASAP7_75t_L /' \
	    > $(PRODUCTS_WORK)/FAx1_ASAP7_75t_L.v
	@grep -q '^module FAx1_ASAP7_75t_L ' $(PRODUCTS_WORK)/FAx1_ASAP7_75t_L.v \
	    || { echo "products: FAIL no full-adder model in $(PRODUCTS_KIT)"; exit 1; }
	$(call product_bench,single,16,16,1)
	$(call product_bench,pair,16,16,2)
	$(call product_bench,wide,18,18,1)
	@$(PRODUCTS_WORK)/single/bench +sweep +vectors=20000000 > $(PRODUCTS_WORK)/single.log 2>&1 & single=$$!; \
	$(PRODUCTS_WORK)/pair/bench +vectors=10000000 > $(PRODUCTS_WORK)/pair.log 2>&1 & pair=$$!; \
	$(PRODUCTS_WORK)/wide/bench +vectors=10000000 > $(PRODUCTS_WORK)/wide.log 2>&1 & wide=$$!; \
	failed=0; \
	for run in single:$$single pair:$$pair wide:$$wide; do \
	    name=$${run%:*}; log=$(PRODUCTS_WORK)/$$name.log; \
	    if wait $${run#*:}; then verdict=pass; else verdict=fail; fi; \
	    grep -m3 '^MISMATCH' $$log || true; \
	    line=$$(grep -m1 -o 'iqmc_product_sum_tb: .*' $$log || echo "iqmc_product_sum_tb: FAIL $$name without a verdict, see $$log"); \
	    echo "$$line"; \
	    case "$$verdict $$line" in "pass iqmc_product_sum_tb: PASS "*) ;; *) failed=1;; esac; \
	done; \
	if [ $$failed = 0 ]; then echo "products: PASS"; else echo "products: FAIL"; fi; \
	exit $$failed

# ------------------------------------------------------------------------------
# Checks on the final layout
# ------------------------------------------------------------------------------

# Every check runs. A failing one passes the target only if signoff/pending
# lists its name as a key of its own, and a listed one must still fail.
final-checks: $(IQMC_BUILD)/6_final.odb
	@mkdir -p $(CHECK_LOGS)
	@check() { \
	    local name=$$1 log=$(CHECK_LOGS)/final_$$1.log verdict line listed; \
	    shift; \
	    if env "$$@" > $$log 2>&1; then verdict=pass; else verdict=fail; fi; \
	    line=$$(grep -m1 "^$$name: " $$log || echo "$$name: FAIL no summary line, see $$log"); \
	    listed=$$(grep -s -m1 "^$$name[[:space:]]" signoff/pending || true); \
	    if [ $$verdict = pass ] && [ -n "$$listed" ]; then echo "$$line, but signoff/pending still lists it"; return 1; fi; \
	    if [ $$verdict = fail ] && [ -n "$$listed" ]; then echo "$$line (pending)"; return 0; fi; \
	    echo "$$line"; [ $$verdict = pass ]; \
	}; \
	failed=0; \
	check scan_shift_sim $(SCAN_RUN) || failed=1; \
	check fourstate $(FOURSTATE_RUN) || failed=1; \
	check clock_tree $(CLOCK_RUN) || failed=1; \
	check slvt_share $(SLVT_RUN) || failed=1; \
	check utilization $(UTILIZATION_RUN) || failed=1; \
	check notch $(NOTCH_RUN) || failed=1; \
	check clock_branches $(BRANCH_RUN) || failed=1; \
	check liberty_check $(LIBERTY_RUN) || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# A case must fail on a finding of its own. One whose input could not be read
# or run shows nothing about the check, so it fails the target too.
define expect_failure
expect() { \
    local check=$$1 input=$$2 log=$(CHECK_LOGS)/$$1_$$(basename $${2%.*}).log result; \
    shift 2; \
    if env "$$@" > $$log 2>&1; then echo "$$input: passed, but must fail"; return 1; fi; \
    result=$$(grep -m1 "^$$check: " $$log || true); \
    case "$$result" in \
        ""|*"cannot "*|*"compilation failed"*|*"did not finish"*|*"without a verdict"*) \
            echo "$$input: did not run ($${result:-no summary line}), see $$log"; return 1;; \
    esac; \
    echo "$$input: $$result"; \
}
endef

# Each case is a cut sign-off folder, and none needs a build
check-power-cases:
	@mkdir -p $(CHECK_LOGS)
	@$(expect_failure); \
	missed=0; \
	for input in tests/cases/power_split/*/; do \
	    expect power_split $${input%/} $(POWER_RUN) $${input%/} || missed=1; \
	done; \
	exit $$missed

check-cases: check-power-cases
	@mkdir -p $(CHECK_LOGS)
	@$(expect_failure); \
	missed=0; \
	for input in tests/cases/fourstate/*.patch; do \
	    expect fourstate $$input CHECK_PATCH=$$input $(FOURSTATE_RUN) || missed=1; \
	done; \
	for input in tests/cases/gearbox_reset_proof/*.patch; do \
	    expect gearbox_reset_proof $$input CHECK_MODE=func CHECK_PATCH=$$input $(GEARBOX_PROOF_RUN) || missed=1; \
	done; \
	for input in tests/cases/gearbox_reset_proof/scan/*.patch; do \
	    expect gearbox_reset_proof $$input CHECK_MODE=scan CHECK_PATCH=$$input $(GEARBOX_PROOF_RUN) || missed=1; \
	done; \
	for input in tests/cases/scan_shift_sim/*.tcl; do \
	    expect scan_shift_sim $$input CHECK_EDIT=$$input $(SCAN_RUN) || missed=1; \
	done; \
	for input in tests/cases/clock_tree/*.tcl; do \
	    expect clock_tree $$input CHECK_EDIT=$$input $(CLOCK_RUN) || missed=1; \
	done; \
	for input in tests/cases/slvt_share/*.tcl; do \
	    expect slvt_share $$input CHECK_EDIT=$$input $(SLVT_RUN) || missed=1; \
	done; \
	for input in tests/cases/utilization/*.tcl; do \
	    expect utilization $$input CHECK_EDIT=$$input $(UTILIZATION_RUN) || missed=1; \
	done; \
	for input in tests/cases/notch/*.tcl; do \
	    expect notch $$input CHECK_EDIT=$$input $(NOTCH_RUN) || missed=1; \
	done; \
	for input in tests/cases/clock_branches/*.tcl; do \
	    expect clock_branches $$input CHECK_EDIT=$$input $(BRANCH_RUN) || missed=1; \
	done; \
	for input in tests/cases/worst_paths/*.tcl; do \
	    expect worst_paths $$input CHECK_EDIT=$$input CHECK_MODE=func CHECK_CORNER=SS \
	        CHECK_OUTPUT=$(CHECK_LOGS)/worst_paths_cases $(PATHS_RUN) || missed=1; \
	done; \
	for input in tests/cases/liberty_check/*.tcl; do \
	    expect liberty_check $$input CHECK_EDIT=$$input $(LIBERTY_RUN) || missed=1; \
	done; \
	exit $$missed
