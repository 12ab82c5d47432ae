# ============================================================================
# route.mk
# Routing, final views, GDS and the routed picture
# ============================================================================

.PHONY: route droute eco final picture

# Trial settings. They stay empty for a sign-off run, where an overflow left
# after 30 congestion iterations stops the stage and the router runs to its
# end.
ROUTE_END_ITER              ?=
ROUTE_ALLOW_CONGESTION      ?=
ROUTE_CONGESTION_ITERATIONS ?=
ROUTE_ENV := ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_ALLOW_CONGESTION=$(ROUTE_ALLOW_CONGESTION) \
	ROUTE_CONGESTION_ITERATIONS=$(ROUTE_CONGESTION_ITERATIONS)

KLAYOUT := $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null)

route:   $(BUILD)/5_route.odb
final:   $(BUILD)/6_final.odb
picture: $(BUILD)/reports/6_final.png

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
$(BUILD)/5_route.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(BUILD)/4_cts.sdc $(COMMON) flow/scripts/route.tcl flow/$(BLOCK)/clock_edit.tcl \
		flow/scripts/shift_hold.tcl constraints/$(BLOCK)_shift.sdc,$(OPENROAD) $(ROUTE_ENV))

$(BUILD)/5_2_eco.stamp: $(BUILD)/5_route.odb FORCE
	$(call stamp,$< $(BUILD)/5_route.sdc $(COMMON) flow/scripts/eco.tcl flow/lib/eco_route.tcl \
		constraints/$(BLOCK)_shift.sdc,$(OPENROAD))

$(BUILD)/5_3_skew.stamp: $(BUILD)/5_2_eco.odb FORCE
	$(call stamp,$< $(BUILD)/5_2_eco.sdc $(COMMON) flow/scripts/eco_skew.tcl,$(OPENROAD))

$(BUILD)/6_final.stamp: $(BUILD)/$(FINAL_IN).odb FORCE
	$(call stamp,$< $(BUILD)/$(FINAL_IN).sdc $(COMMON) constraints/$(BLOCK)_shift.sdc flow/scripts/final.tcl flow/scripts/gds.py,$(OPENROAD) klayout $(KLAYOUT))

$(BUILD)/6_final.picture.stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$< flow/scripts/picture.tcl,$(OPENROAD))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The route stage leaves 5_1_grt.odb, the repaired global route, and repairs
# shift-mode hold on it in a session of its own before the detailed route.
$(BUILD)/5_route.odb: $(BUILD)/5_route.stamp
	$(call run,global route,ROUTE_PHASE=global $(ROUTE_ENV) openroad -no_init -exit flow/scripts/route.tcl,$(BUILD)/5_1_grt.log)
	$(call run,grt shift hold,HOLD_STAGE=5_1_grt openroad -no_init -exit flow/scripts/shift_hold.tcl,$(BUILD)/5_1_grt_shift.log)
	$(call run,route,ROUTE_PHASE=detail $(ROUTE_ENV) openroad -no_init -exit flow/scripts/route.tcl,$(BUILD)/5_route.log)

# Detailed route again from the saved global route
droute:
	@test -f $(BUILD)/5_1_grt.odb || { echo "droute: $(BUILD)/5_1_grt.odb not found, run make route"; exit 1; }
	$(call run,droute,ROUTE_PHASE=detail $(ROUTE_ENV) openroad -no_init -exit flow/scripts/route.tcl,$(BUILD)/5_route.log)

# The ECO stage repairs on extracted parasitics, func first and then shift.
# Each mode is extracted and counted in one session and repaired and routed
# in another, from the unextracted database and the SPEF of the first.
eco: $(BUILD)/5_2_eco.odb

$(BUILD)/5_2_eco.odb: $(BUILD)/5_2_eco.stamp
	$(call run,eco func measure,ECO_MODE=func ECO_STEP=measure ECO_IN=5_route ECO_OUT=5_2_eco_func openroad -no_init -exit flow/scripts/eco.tcl,$(BUILD)/5_2_eco_func.log)
	$(call run,eco func repair,ECO_MODE=func ECO_STEP=repair ECO_IN=5_route ECO_OUT=5_2_eco_func openroad -no_init -exit flow/scripts/eco.tcl,$(BUILD)/5_2_eco_func_repair.log)
	$(call run,eco shift measure,ECO_MODE=shift ECO_STEP=measure ECO_IN=5_2_eco_func ECO_OUT=5_2_eco openroad -no_init -exit flow/scripts/eco.tcl,$(BUILD)/5_2_eco_shift.log)
	$(call run,eco shift repair,ECO_MODE=shift ECO_STEP=repair ECO_IN=5_2_eco_func ECO_OUT=5_2_eco openroad -no_init -exit flow/scripts/eco.tcl,$(BUILD)/5_2_eco_shift_repair.log)

# clk_core skew at every corner by threshold swap of the early pads, on a
# fresh extraction of the ECO stage's result
$(BUILD)/5_3_skew.odb: $(BUILD)/5_3_skew.stamp
	$(call run,eco skew measure,SKEW_STEP=measure openroad -no_init -exit flow/scripts/eco_skew.tcl,$(BUILD)/5_3_skew_measure.log)
	$(call run,eco skew swap,SKEW_STEP=swap openroad -no_init -exit flow/scripts/eco_skew.tcl,$(BUILD)/5_3_skew.log)

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(call run,final,FINAL_IN=$(FINAL_IN) openroad -no_init -exit flow/scripts/final.tcl,$(BUILD)/6_final.log)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.sdc $(BUILD)/6_final_shift.sdc \
$(BUILD)/6_final.spef $(BUILD)/6_final.gds: $(BUILD)/6_final.odb ;

$(BUILD)/reports/6_final.png: $(BUILD)/6_final.picture.stamp
	@mkdir -p $(@D)
	$(call run,picture,STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/scripts/picture.tcl,$(BUILD)/6_final.picture.log)

# ----------------------------------------------------------------------------
# Per-branch clock table
# ----------------------------------------------------------------------------
# Latency of every clock branch at SS, estimated as the clock stage does and
# from the extracted parasitics, with the wire of its nets by layer.
.PHONY: branches
branches: $(BUILD)/reports/6_final.branches.rpt

$(BUILD)/reports/6_final.branches.rpt: $(BUILD)/6_final.odb flow/scripts/clock_branches.tcl
	@mkdir -p $(@D)
	$(call run,branches,BRANCH_ODB=$(BUILD)/6_final.odb BRANCH_SPEF=$(BUILD)/6_final.spef \
		BRANCH_OUT=$(BUILD)/reports/6_final.branches openroad -no_init -exit flow/scripts/clock_branches.tcl,$(BUILD)/6_final.branches.log)
