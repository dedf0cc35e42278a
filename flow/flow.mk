# ==============================================================================
# flow.mk    Synthesis and placement targets of iqmc
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
IQMC_BUILD   := build/iqmc
IQMC_THREADS := 8
IQMC_SIGNOFF ?= signoff/iqmc.toml

# The RTL list comes from design.json; IQMC_RTL overrides it for trial runs
IQMC_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

IQMC_SDC     := constraints/iqmc_func.sdc constraints/iqmc_shift.sdc constraints/iqmc_common.sdc
IQMC_SETUP   := flow/setup.tcl $(IQMC_SDC)
IQMC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
IQMC_ORFS     = $(IQMC_BUILD)/orfs/results/asap7/iqmc
OPENROAD      = openroad -exit -no_init -threads $(IQMC_THREADS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(IQMC_BUILD)/orfs) \
       NUM_CORES=$(IQMC_THREADS) IQMC_RTL="$(abspath $(IQMC_RTL))" \
       DONT_USE_CELLS="$(IQMC_DONT_USE)"

.PHONY: synth synth-step synth-units synth-units-keep floorplan place ci-flow flow-reports check-placed-cases FORCE

synth:       $(IQMC_BUILD)/1_synth.v
floorplan:   $(IQMC_BUILD)/4_scan.odb
place:       $(IQMC_BUILD)/8_detail_place.odb $(IQMC_BUILD)/8_detail_place.png
synth-units: $(IQMC_BUILD)/reports/synth_units.txt
synth-units-keep: $(IQMC_BUILD)/reports/synth_units_keep.txt

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, never on file dates alone,
# since every checkout lays the sources down anew
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(IQMC_BUILD)/logs
	@echo "[flow] $(2)"
	@start=$$(date +%s); \
	IQMC_BUILD=$(IQMC_BUILD) IQMC_STAGE=$(3) $(4) $(OPENROAD) flow/$(1).tcl > $(IQMC_BUILD)/logs/$(2).log 2>&1 \
	    || { tail -20 $(IQMC_BUILD)/logs/$(2).log; exit 1; }; \
	echo "[flow] $(2) done in $$(( $$(date +%s) - start )) s"
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The synthesis command names its files by absolute path; the stamp takes them
# relative to the checkout, so that a checkout in another folder keeps its stages
$(IQMC_BUILD)/1_synth.hash: flow/config.mk $(IQMC_RTL) FORCE
	$(call stamp,$(subst $(CURDIR)/,,$(ORFS)))

$(IQMC_BUILD)/1_synth.v: $(IQMC_BUILD)/1_synth.hash
	@echo "[flow] 1_synth"
	@rm -rf $(IQMC_BUILD)/orfs/*/asap7/iqmc/base
	@mkdir -p $(IQMC_BUILD)/logs $(IQMC_BUILD)/reports
	@start=$$(date +%s); \
	$(ORFS) synth > $(IQMC_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(IQMC_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "[flow] 1_synth done in $$(( $$(date +%s) - start )) s"
	cp $(IQMC_ORFS)/base/1_2_yosys.v $@
	cp $(IQMC_BUILD)/orfs/reports/asap7/iqmc/base/synth_stat.txt $(IQMC_BUILD)/reports/synth_stat.txt

# One more run of the flow's Yosys step on the built synthesis, for
# scripts/synth_repeat.sh, at SYNTH_STEP_THREADS threads or, left empty, at
# Yosys's own default; it leaves 1_synth.v alone
synth-step:
	env $(if $(SYNTH_STEP_THREADS),YOSYS_MAX_THREADS=$(SYNTH_STEP_THREADS),-u YOSYS_MAX_THREADS) \
	    $(ORFS) do-yosys

# Per-unit count from a hierarchical run, and the estimator's register groups
$(IQMC_BUILD)/reports/synth_units.txt: $(IQMC_BUILD)/1_synth.hash
	@rm -rf $(IQMC_BUILD)/orfs/*/asap7/iqmc/units
	@mkdir -p $(IQMC_BUILD)/logs $(IQMC_BUILD)/reports
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	    $(abspath $(IQMC_ORFS))/units/1_2_yosys.v > $(IQMC_BUILD)/logs/1_synth_units.log 2>&1
	awk '/^=== /{module=$$2} /^ +[0-9]+ +[0-9.E+]+ +cells$$/{print module, $$1}' \
	    $(IQMC_BUILD)/orfs/reports/asap7/iqmc/units/synth_stat.txt > $@
	@cat $@
	$(PYTHON) scripts/cell_groups.py $(IQMC_ORFS)/units/1_2_yosys.v $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    $$(awk '/^iqmc_(channelizer|correlator|merge)/{print $$1}' $@) \
	    > $(IQMC_BUILD)/reports/synth_groups.txt

# The same with modules under 100 gate equivalents flattened into their parents,
# so that the kit full adders and half adders count inside their products
$(IQMC_BUILD)/reports/synth_units_keep.txt: $(IQMC_BUILD)/1_synth.hash
	@rm -rf $(IQMC_BUILD)/orfs/*/asap7/iqmc/units_keep
	@mkdir -p $(IQMC_BUILD)/logs $(IQMC_BUILD)/reports
	$(ORFS) FLOW_VARIANT=units_keep SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=100 \
	    $(abspath $(IQMC_ORFS))/units_keep/1_2_yosys.v > $(IQMC_BUILD)/logs/1_synth_units_keep.log 2>&1
	awk '/^=== /{module=$$2} /^ +[0-9]+ +[0-9.E+]+ +cells$$/{print module, $$1}' \
	    $(IQMC_BUILD)/orfs/reports/asap7/iqmc/units_keep/synth_stat.txt > $@
	@cat $@

# ------------------------------------------------------------------------------
# Floorplan, grid and scan swap
# ------------------------------------------------------------------------------

$(IQMC_BUILD)/2_floorplan.hash: $(IQMC_SETUP) flow/floorplan.tcl flow/iqmc.pins $(IQMC_BUILD)/1_synth.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/2_floorplan.odb: $(IQMC_BUILD)/2_floorplan.hash $(IQMC_BUILD)/1_synth.v
	$(call run_stage,floorplan,2_floorplan)

$(IQMC_BUILD)/3_pdn.hash: $(IQMC_SETUP) flow/pdn.tcl $(IQMC_BUILD)/2_floorplan.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/3_pdn.odb: $(IQMC_BUILD)/3_pdn.hash $(IQMC_BUILD)/2_floorplan.odb
	$(call run_stage,pdn,3_pdn)

$(IQMC_BUILD)/4_scan.hash: $(IQMC_SETUP) flow/scan_swap.tcl $(IQMC_BUILD)/3_pdn.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/4_scan.odb: $(IQMC_BUILD)/4_scan.hash $(IQMC_BUILD)/3_pdn.odb
	$(call run_stage,scan_swap,4_scan)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

$(IQMC_BUILD)/5_global_place.hash: $(IQMC_SETUP) flow/global_place.tcl $(IQMC_BUILD)/4_scan.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/5_global_place.odb: $(IQMC_BUILD)/5_global_place.hash $(IQMC_BUILD)/4_scan.odb
	$(call run_stage,global_place,5_global_place)

$(IQMC_BUILD)/6_scan_stitch.hash: $(IQMC_SETUP) flow/scan_stitch.tcl $(IQMC_BUILD)/5_global_place.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/6_scan_stitch.odb: $(IQMC_BUILD)/6_scan_stitch.hash $(IQMC_BUILD)/5_global_place.odb
	$(call run_stage,scan_stitch,6_scan_stitch)

$(IQMC_BUILD)/7_repair.hash: $(IQMC_SETUP) flow/repair.tcl $(IQMC_BUILD)/6_scan_stitch.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/7_repair.odb: $(IQMC_BUILD)/7_repair.hash $(IQMC_BUILD)/6_scan_stitch.odb
	$(call run_stage,repair,7_repair)

$(IQMC_BUILD)/8_detail_place.hash: $(IQMC_SETUP) flow/detail_place.tcl $(IQMC_BUILD)/7_repair.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/8_detail_place.odb: $(IQMC_BUILD)/8_detail_place.hash $(IQMC_BUILD)/7_repair.odb
	$(call run_stage,detail_place,8_detail_place)

$(IQMC_BUILD)/8_detail_place.png: $(IQMC_BUILD)/8_detail_place.odb flow/image.tcl
	@echo "[flow] image"
	@QT_QPA_PLATFORM=offscreen IQMC_BUILD=$(IQMC_BUILD) IQMC_STAGE=8_detail_place openroad -no_init -gui -exit flow/image.tcl \
	    > $(IQMC_BUILD)/logs/8_image.log 2>&1 || { tail -20 $(IQMC_BUILD)/logs/8_image.log; exit 1; }

# ------------------------------------------------------------------------------
# Reports and CI
# ------------------------------------------------------------------------------

flow-reports: $(IQMC_BUILD)/6_scan_stitch.odb $(IQMC_BUILD)/8_detail_place.odb
	$(call run_stage,report,report_6_scan_stitch,6_scan_stitch)
	$(call run_stage,report,report_8_detail_place,8_detail_place)

# Through global placement, then the flow's own checks, the early sign-off run
# and the floorplan and scan targets
ci-flow: $(IQMC_BUILD)/6_scan_stitch.odb
	$(call run_stage,check_flow,check_flow_func,6_scan_stitch,IQMC_MODE=func)
	$(call run_stage,check_flow,check_flow_shift,6_scan_stitch,IQMC_MODE=shift)
	@! grep -H -E "STA-0[0-9]+.* not found" $(IQMC_BUILD)/logs/check_flow_func.log $(IQMC_BUILD)/logs/check_flow_shift.log
	signoff run $(IQMC_SIGNOFF) --early $(IQMC_BUILD)/6_scan_stitch.odb --out build/signoff-early
	CHECK_DATABASE=$(IQMC_BUILD)/6_scan_stitch.odb $(OPENROAD) scripts/check_placed.tcl

# Each bad case must make the placed-design check fail
check-placed-cases: $(IQMC_BUILD)/8_detail_place.odb
	@for edit in tests/cases/check_placed/*.tcl; do \
	    if CHECK_DATABASE=$(IQMC_BUILD)/8_detail_place.odb CHECK_EDIT=$$edit \
	        $(OPENROAD) scripts/check_placed.tcl > $(IQMC_BUILD)/logs/case_$$(basename $$edit .tcl).log 2>&1; then \
	        echo "$$edit: passed, but must fail"; exit 1; \
	    elif ! grep -q -m1 '^FAIL' $(IQMC_BUILD)/logs/case_$$(basename $$edit .tcl).log; then \
	        echo "$$edit: did not run, see $(IQMC_BUILD)/logs/case_$$(basename $$edit .tcl).log"; exit 1; \
	    else \
	        echo "$$edit: $$(grep -m1 '^FAIL' $(IQMC_BUILD)/logs/case_$$(basename $$edit .tcl).log)"; \
	    fi; \
	done
