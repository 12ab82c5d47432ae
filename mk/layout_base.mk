# ============================================================================
# layout_base.mk
# Base layout and functional ECO of a release
# ============================================================================

.PHONY: base base-build function-eco

# Release 1.2 is the routed layout of release 1.1 with a functional ECO. The
# base is built by its own commit's flow in a worktree of its own, at the
# thread count that it was signed off at, since runs repeat exactly only at a
# fixed count. With LAYOUT_BASE empty the final stage takes this checkout's
# own skew stage instead.
LAYOUT_BASE     ?= cfd3c5f
BASE_THREADS    ?= 8
BASE_TREE       := build/base
BASE_BUILD      := $(BASE_TREE)/build/$(BLOCK)
FINAL_IN        := $(if $(LAYOUT_BASE),5_4_function,5_3_skew)
FLOORPLAN_BUILD := $(if $(LAYOUT_BASE),$(BASE_BUILD),$(BUILD))

base:         base-build
function-eco: $(BUILD)/5_4_function.odb

# The base's own make decides what to rebuild, by its content stamps.
base-build:
	@test -n "$(LAYOUT_BASE)" || { echo "base: LAYOUT_BASE is empty"; exit 1; }
	@test -d $(BASE_TREE) || git worktree add --detach $(BASE_TREE) $(LAYOUT_BASE)
	@test "$$(git -C $(BASE_TREE) rev-parse HEAD)" = "$$(git rev-parse '$(LAYOUT_BASE)^{commit}')" || \
		{ echo "base: $(BASE_TREE) is not at $(LAYOUT_BASE)"; exit 1; }
	@test -z "$$(git -C $(BASE_TREE) status --porcelain)" || { echo "base: $(BASE_TREE) has local changes"; exit 1; }
	$(MAKE) -C $(BASE_TREE) --no-print-directory build/$(BLOCK)/5_3_skew.odb THREADS=$(BASE_THREADS)

$(BASE_BUILD)/1_synth.v $(BASE_BUILD)/2_floorplan.odb $(BASE_BUILD)/5_3_skew.odb $(BASE_BUILD)/5_3_skew.sdc \
$(BASE_BUILD)/5_3_skew.spef: base-build ;

$(BUILD)/5_4_function.stamp: base-build
	$(call stamp,$(BASE_BUILD)/5_3_skew.odb $(BASE_BUILD)/5_3_skew.sdc $(BASE_BUILD)/5_3_skew.spef $(COMMON) \
		flow/lib/eco_episode.tcl flow/lib/eco_route.tcl flow/scripts/eco_function.tcl,$(OPENROAD) $(LAYOUT_BASE))

$(BUILD)/5_4_function.odb: $(BUILD)/5_4_function.stamp
	$(call run,function eco,ECO_BASE=$(BASE_BUILD) openroad -no_init -exit flow/scripts/eco_function.tcl,$(BUILD)/5_4_function.log)

$(BUILD)/5_4_function.sdc: $(BUILD)/5_4_function.odb ;

# The base's synthesised netlist with the same edit, for the equivalence
# check of the sign-off command
$(BUILD)/1_synth_eco.stamp: base-build
	$(call stamp,$(BASE_BUILD)/1_synth.v $(COMMON) flow/lib/eco_episode.tcl flow/scripts/eco_netlist.tcl,$(OPENROAD) $(LAYOUT_BASE))

$(BUILD)/1_synth_eco.v: $(BUILD)/1_synth_eco.stamp
	$(call run,netlist eco,ECO_BASE=$(BASE_BUILD) openroad -no_init -exit flow/scripts/eco_netlist.tcl,$(BUILD)/1_synth_eco.log)

SIGNOFF_SYNTH := $(if $(LAYOUT_BASE),$(BUILD)/1_synth_eco.v,$(BUILD)/1_synth.v)
