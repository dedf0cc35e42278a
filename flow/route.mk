# ==============================================================================
# route.mk    Clock tree, routing, GDS and hand-off view targets of iqmc
# ==============================================================================

# Standalone use (make -f flow/route.mk) brings in the stages it builds on
ifndef IQMC_BUILD
include flow/flow.mk
endif

IQMC_VIEWS       ?= build/views
IQMC_ROUTE_SETUP := $(IQMC_SETUP) flow/route_report.tcl flow/route_common.tcl
IQMC_PLATFORM     = $(FLOW_HOME)/platforms/asap7
IQMC_LEFS         = $(IQMC_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,L R SL,$(IQMC_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach macro,fakeram7_256x32 fakeram7_64x256 fakeram_256x64,$(IQMC_PLATFORM)/lef/$(macro).lef)
IQMC_GDS_CELLS    = $(foreach vt,L R SL,$(IQMC_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: route views

route: $(IQMC_BUILD)/6_final.odb $(IQMC_BUILD)/6_final.gds $(IQMC_BUILD)/routed.png $(IQMC_BUILD)/final.png

views: $(IQMC_VIEWS)/iqmc.gds $(IQMC_VIEWS)/iqmc.lef $(IQMC_VIEWS)/iqmc.v $(IQMC_VIEWS)/iqmc.pins \
       $(foreach corner,slow fast,$(IQMC_VIEWS)/iqmc_$(corner).lib $(IQMC_VIEWS)/iqmc_$(corner).spef) \
       $(foreach mode,func shift,$(IQMC_VIEWS)/iqmc_$(mode).sdc)

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Spare gates for metal-only fixes, tied off, over the filter and the estimator
$(IQMC_BUILD)/8_spares.hash: $(IQMC_SETUP) flow/spares.tcl $(IQMC_BUILD)/8_detail_place.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/8_spares.odb: $(IQMC_BUILD)/8_spares.hash $(IQMC_BUILD)/8_detail_place.odb
	$(call run_stage,spares,8_spares)

$(IQMC_BUILD)/9_cts.hash: $(IQMC_ROUTE_SETUP) flow/cts.tcl flow/clock_branches.tcl $(IQMC_BUILD)/8_spares.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/9_cts.odb: $(IQMC_BUILD)/9_cts.hash $(IQMC_BUILD)/8_spares.odb
	$(call run_stage,cts,9_cts)

# Hold, one corner and mode a session (flow/hold.tcl): func at FF and SS, then
# shift, where every tree carries scan_clk and the ring's crossings into the qtr
# domain become paths of one clock
define hold_stage
$(IQMC_BUILD)/$(1).hash: $(IQMC_ROUTE_SETUP) flow/hold.tcl $(IQMC_BUILD)/$(2).hash FORCE
	$$(call stamp,$(3))
$(IQMC_BUILD)/$(1).odb: $(IQMC_BUILD)/$(1).hash $(IQMC_BUILD)/$(2).odb
	$$(call run_stage,hold,$(1),$(1),IQMC_FROM=$(2) $(3))
endef

$(eval $(call hold_stage,9_hold_fast,9_cts,IQMC_CORNER=fast IQMC_MODE=func))
$(eval $(call hold_stage,9_hold_slow,9_hold_fast,IQMC_CORNER=slow IQMC_MODE=func))
$(eval $(call hold_stage,9_shift_hold_fast,9_hold_slow,IQMC_CORNER=fast IQMC_MODE=shift))
$(eval $(call hold_stage,9_shift_hold,9_shift_hold_fast,IQMC_CORNER=slow IQMC_MODE=shift))

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

$(IQMC_BUILD)/10_global_route.hash: $(IQMC_ROUTE_SETUP) flow/global_route.tcl $(IQMC_BUILD)/9_shift_hold.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/10_global_route.odb: $(IQMC_BUILD)/10_global_route.hash $(IQMC_BUILD)/9_shift_hold.odb
	$(call run_stage,global_route,10_global_route)

$(IQMC_BUILD)/11_detail_route.hash: $(IQMC_ROUTE_SETUP) flow/detail_route.tcl $(IQMC_BUILD)/10_global_route.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/11_detail_route.odb: $(IQMC_BUILD)/11_detail_route.hash $(IQMC_BUILD)/10_global_route.odb
	$(call run_stage,detail_route,11_detail_route)

# Last repairs on extracted parasitics, hold one corner a session, and the
# route again
$(eval $(call hold_stage,12_hold_fast,11_detail_route,IQMC_CORNER=fast IQMC_MODE=func IQMC_SPEF=11_detail_route))
$(eval $(call hold_stage,12_hold_slow,12_hold_fast,IQMC_CORNER=slow IQMC_MODE=func IQMC_SPEF=11_detail_route))

$(IQMC_BUILD)/12_eco.hash: $(IQMC_ROUTE_SETUP) flow/eco.tcl $(IQMC_BUILD)/12_hold_slow.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/12_eco.odb: $(IQMC_BUILD)/12_eco.hash $(IQMC_BUILD)/12_hold_slow.odb
	$(call run_stage,eco,12_eco)

# The ECO's route again in a new session, where it left markers
$(IQMC_BUILD)/12_reroute.hash: $(IQMC_ROUTE_SETUP) flow/reroute.tcl $(IQMC_BUILD)/12_eco.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/12_reroute.odb: $(IQMC_BUILD)/12_reroute.hash $(IQMC_BUILD)/12_eco.odb
	$(call run_stage,reroute,12_reroute)

# Threshold swaps, which change no wire, for slew and then hold under the
# shift constraints and under func's
$(IQMC_BUILD)/13_vt_eco.hash: $(IQMC_ROUTE_SETUP) flow/vt_eco.tcl $(IQMC_BUILD)/12_reroute.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/13_vt_eco.odb: $(IQMC_BUILD)/13_vt_eco.hash $(IQMC_BUILD)/12_reroute.odb
	$(call run_stage,vt_eco,13_vt_eco,13_vt_eco,IQMC_FROM=12_reroute IQMC_MODE=shift)

$(IQMC_BUILD)/13_vt_func.hash: $(IQMC_ROUTE_SETUP) flow/vt_eco.tcl $(IQMC_BUILD)/13_vt_eco.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/13_vt_func.odb: $(IQMC_BUILD)/13_vt_func.hash $(IQMC_BUILD)/13_vt_eco.odb
	$(call run_stage,vt_eco,13_vt_func,13_vt_func,IQMC_FROM=13_vt_eco IQMC_MODE=func)

# Clock branches on routed wires: SRAMs too far ahead of their domain, and
# register clock pins over the slew limit
$(IQMC_BUILD)/13_clock_eco.hash: $(IQMC_ROUTE_SETUP) flow/clock_eco.tcl $(IQMC_BUILD)/13_vt_func.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/13_clock_eco.odb: $(IQMC_BUILD)/13_clock_eco.hash $(IQMC_BUILD)/13_vt_func.odb
	$(call run_stage,clock_eco,13_clock_eco)

# ------------------------------------------------------------------------------
# Fill, final database and GDS
# ------------------------------------------------------------------------------

$(IQMC_BUILD)/6_final.hash: $(IQMC_ROUTE_SETUP) flow/finish.tcl $(IQMC_BUILD)/13_clock_eco.hash FORCE
	$(call stamp)
$(IQMC_BUILD)/6_final.odb: $(IQMC_BUILD)/6_final.hash $(IQMC_BUILD)/13_clock_eco.odb
	$(call run_stage,finish,6_final)

# The technology file names its LEFs relative to the DEF's folder; streamed from
# elsewhere the GDS would lose its vias with only a warning. The fakeram macros
# have no layout in the kit and stay empty cells.
$(IQMC_BUILD)/6_final.gds: $(IQMC_BUILD)/6_final.odb
	@echo "[flow] 6_final.gds"
	@mkdir -p $(IQMC_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(IQMC_PLATFORM)/KLayout/asap7.lyt --output $(IQMC_BUILD)/klayout.lyt \
	    --lef-files $(IQMC_LEFS) --reference-dir $(IQMC_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=iqmc \
	    -rd in_def=$(IQMC_BUILD)/6_final.def -rd in_files="$(IQMC_GDS_CELLS)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(IQMC_BUILD)/6_final.partial.gds \
	    -rd tech_file=$(IQMC_BUILD)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(IQMC_BUILD)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(IQMC_BUILD)/logs/6_gds.log; exit 1; }
	@! grep -H "WARNING.*[Vv]ia\|ERROR" $(IQMC_BUILD)/logs/6_gds.log
	mv $(IQMC_BUILD)/6_final.partial.gds $@

$(IQMC_BUILD)/routed.png: $(IQMC_BUILD)/6_final.odb flow/image.tcl
	@echo "[flow] routed image"
	@QT_QPA_PLATFORM=offscreen IQMC_STAGE=6_final openroad -no_init -gui -exit flow/image.tcl \
	    > $(IQMC_BUILD)/logs/6_image.log 2>&1 || { tail -20 $(IQMC_BUILD)/logs/6_image.log; exit 1; }
	mv $(IQMC_BUILD)/6_final.png $@

# Units, macros, notch and pin edges, for the README; KLayout's module is in
# the kit tools' Python
$(IQMC_BUILD)/final.png: $(IQMC_BUILD)/6_final.odb flow/picture.py
	@echo "[flow] final picture"
	$(PYTHON_EXE) flow/picture.py --def $(IQMC_BUILD)/6_final.def \
	    --run "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" --out $@ \
	    > $(IQMC_BUILD)/logs/6_picture.log 2>&1 || { tail -20 $(IQMC_BUILD)/logs/6_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

IQMC_VIEW_CORNERS := slow typical fast
IQMC_VIEW_ENV      = IQMC_VIEWS=$(IQMC_VIEWS) IQMC_THREADS=$(IQMC_THREADS)
IQMC_COMMITTED    ?= views
IQMC_COMMIT_FILES  = iqmc.lef iqmc.pins $(foreach corner,$(IQMC_VIEW_CORNERS),iqmc_$(corner).lib iqmc_$(corner)_min.lib) \
                     $(foreach mode,func shift,iqmc_$(mode).sdc)

.PHONY: views-commit

views: $(foreach corner,$(IQMC_VIEW_CORNERS),$(foreach view,.lib _min.lib .spef,$(IQMC_VIEWS)/iqmc_$(corner)$(view)))

# The committed views are the built ones, byte for byte; GDS, netlist and SPEF
# stay in the build folder
views-commit: $(addprefix $(IQMC_VIEWS)/,$(IQMC_COMMIT_FILES))
	@mkdir -p $(IQMC_COMMITTED)
	cp $^ $(IQMC_COMMITTED)/

$(IQMC_BUILD)/views.hash: $(IQMC_SETUP) flow/views.tcl flow/views_corner.tcl flow/views_mode.tcl flow/iqmc.pins \
                          $(IQMC_BUILD)/6_final.hash FORCE
	$(call stamp)

$(IQMC_VIEWS)/iqmc.gds: $(IQMC_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(IQMC_VIEWS)/iqmc.lef $(IQMC_VIEWS)/iqmc.v $(IQMC_VIEWS)/iqmc.pins &: $(IQMC_BUILD)/views.hash $(IQMC_BUILD)/6_final.odb
	$(call run_stage,views,views,,$(IQMC_VIEW_ENV))

# Each corner has a session of its own, since with both loaded the fast model
# takes the slow corner's clock-to-output. The min model also matches
# iqmc_%.lib, and make takes the shorter stem (fast, not fast_min).
$(IQMC_VIEWS)/iqmc_%.lib $(IQMC_VIEWS)/iqmc_%_min.lib $(IQMC_VIEWS)/iqmc_%.spef &: $(IQMC_BUILD)/views.hash $(IQMC_BUILD)/6_final.odb
	$(call run_stage,views_corner,views_$*,,$(IQMC_VIEW_ENV) IQMC_CORNER=$*)

$(IQMC_VIEWS)/iqmc_%.sdc: $(IQMC_BUILD)/views.hash $(IQMC_BUILD)/6_final.odb
	$(call run_stage,views_mode,views_$*,,$(IQMC_VIEW_ENV) IQMC_MODE=$*)
