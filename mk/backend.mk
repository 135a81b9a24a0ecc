# ============================================================================
# backend.mk    Tile scan chains, clock tree, routing, views and sign-off
# ============================================================================

# This file is read before flow.mk, so names used in targets and
# prerequisites are set here. Recipes use flow.mk's stamp and stage macros.
BACKEND_TILE    := $(abspath $(BUILD))/swz_tile
BACKEND_SDC     := flow/constraints/swz_tile.sdc
BACKEND_VT      := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/swz_tile/config.mk)
BACKEND_SCRIPTS := flow/scripts/kit.tcl flow/scripts/checks.tcl flow/scripts/backend.tcl
BACKEND_PDK     := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SIGNOFF_OUT     := $(abspath $(BUILD))/signoff

BACKEND_STAGE = $(call openroad_stage,$(BACKEND_TILE),$(BACKEND_SDC),$(BACKEND_VT),$(1),$(2),$(or $(3),$(TILE_THREADS)))

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------

$(BACKEND_TILE)/8_stitch.stamp: $(BACKEND_TILE)/7_detail_place.odb flow/swz_tile/scan_stitch.tcl $(BACKEND_SCRIPTS) $(BACKEND_SDC) FORCE
	$(stamp)
$(BACKEND_TILE)/8_stitch.odb: $(BACKEND_TILE)/8_stitch.stamp
	$(call BACKEND_STAGE,flow/swz_tile/scan_stitch.tcl,8_stitch)

.PHONY: stitch-tile
stitch-tile: $(BACKEND_TILE)/8_stitch.odb

$(BACKEND_TILE)/9_cts.stamp: $(BACKEND_TILE)/8_stitch.odb flow/swz_tile/cts.tcl $(BACKEND_SCRIPTS) $(BACKEND_SDC) FORCE
	$(stamp)
$(BACKEND_TILE)/9_cts.odb: $(BACKEND_TILE)/9_cts.stamp
	$(call BACKEND_STAGE,flow/swz_tile/cts.tcl,9_cts)

.PHONY: cts-tile
cts-tile: $(BACKEND_TILE)/9_cts.odb

$(BACKEND_TILE)/10_global_route.stamp: $(BACKEND_TILE)/9_cts.odb flow/swz_tile/global_route.tcl $(BACKEND_SCRIPTS) $(BACKEND_SDC) FORCE
	$(stamp)
$(BACKEND_TILE)/10_global_route.odb: $(BACKEND_TILE)/10_global_route.stamp
	$(call BACKEND_STAGE,flow/swz_tile/global_route.tcl,10_global_route)

.PHONY: grt-tile
grt-tile: $(BACKEND_TILE)/10_global_route.odb

$(BACKEND_TILE)/11_route.stamp: $(BACKEND_TILE)/10_global_route.odb flow/swz_tile/route.tcl $(BACKEND_SCRIPTS) $(BACKEND_SDC) FORCE
	$(stamp)
$(BACKEND_TILE)/11_route.odb: $(BACKEND_TILE)/11_route.stamp
	$(call BACKEND_STAGE,flow/swz_tile/route.tcl,11_route)

$(BACKEND_TILE)/12_eco.stamp: $(BACKEND_TILE)/11_route.odb flow/swz_tile/eco.tcl $(BACKEND_SCRIPTS) $(BACKEND_SDC) FORCE
	$(stamp)
$(BACKEND_TILE)/12_eco.odb: $(BACKEND_TILE)/12_eco.stamp
	$(call BACKEND_STAGE,flow/swz_tile/eco.tcl,12_eco)

$(BACKEND_TILE)/final.stamp: $(BACKEND_TILE)/12_eco.odb flow/swz_tile/final.tcl $(BACKEND_SCRIPTS) $(BACKEND_SDC) FORCE
	$(stamp)
$(BACKEND_TILE)/final.odb $(BACKEND_TILE)/final.def $(BACKEND_TILE)/final.v $(BACKEND_TILE)/final.spef &: $(BACKEND_TILE)/final.stamp
	$(call BACKEND_STAGE,flow/swz_tile/final.tcl,final)

.PHONY: route-tile eco-tile final-tile
route-tile: $(BACKEND_TILE)/11_route.odb
eco-tile:   $(BACKEND_TILE)/12_eco.odb
final-tile: $(BACKEND_TILE)/final.gds

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The DEF is streamed with the platform's layer map, and the cells stay
# instances of the kit's GDS. The technology file names its LEFs relative
# to the DEF's folder; from anywhere else the vias are lost without an
# error.
BACKEND_LEFS := $(BACKEND_PDK)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(BACKEND_PDK)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BACKEND_GDS  := $(foreach vt,L R SL,$(BACKEND_PDK)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BACKEND_TILE)/final.gds: $(BACKEND_TILE)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(BACKEND_PDK)/KLayout/asap7.lyt \
	  --output $(BACKEND_TILE)/klayout.lyt \
	  --lef-files $(BACKEND_LEFS) \
	  --reference-dir $(BACKEND_TILE)
	/usr/bin/time -f 'gds: %e s elapsed, %M kB peak' -a -o $(BACKEND_TILE)/logs/gds.log \
	klayout -zz \
	  -rd design_name=swz_tile \
	  -rd in_def=$(BACKEND_TILE)/final.def \
	  -rd in_files="$(BACKEND_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(BACKEND_TILE)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND_TILE)/logs/gds.log 2>&1 \
	  || { tail -20 $(BACKEND_TILE)/logs/gds.log; rm -f $@; exit 1; }
	@grep -E '^\[(INFO|ERROR)\]' $(BACKEND_TILE)/logs/gds.log | grep -v "^\[INFO\] '" | tail -5
	@tail -1 $(BACKEND_TILE)/logs/gds.log

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# Each Liberty view is written in a session of its own corner. The views
# carry the names that the top's stages and configuration read, and these
# rules own those names: flow.mk's placed abstract leaves a marker only.
BACKEND_VIEWS       := $(foreach tag,ss tt ff,$(BACKEND_TILE)/views_$(tag).done)
TILE_VIEW_THREADS   ?= $(TILE_THREADS)

$(BACKEND_TILE)/views.stamp: $(BACKEND_TILE)/final.odb $(BACKEND_TILE)/final.spef flow/swz_tile/views.tcl flow/scripts/tile_view.tcl flow/scripts/view_derates.tcl $(BACKEND_SCRIPTS) $(BACKEND_SDC) FORCE
	$(stamp)

# $(call view_rule,TAG,CORNER)
define view_rule
$(BACKEND_TILE)/views_$(1).done: export VIEW_CORNER = $(2)
$(BACKEND_TILE)/views_$(1).done: $(BACKEND_TILE)/views.stamp
	$$(call BACKEND_STAGE,flow/swz_tile/views.tcl,views_$(1),$$(TILE_VIEW_THREADS))
	@touch $$@
endef

$(eval $(call view_rule,ss,slow))
$(eval $(call view_rule,tt,typical))
$(eval $(call view_rule,ff,fast))

# The files themselves, as the top's stages name them. The session of SS
# also writes the LEF.
$(BACKEND_TILE)/swz_tile.lef $(BACKEND_TILE)/swz_tile_ss.lib: $(BACKEND_TILE)/views_ss.done ;
$(BACKEND_TILE)/swz_tile_tt.lib: $(BACKEND_TILE)/views_tt.done ;
$(BACKEND_TILE)/swz_tile_ff.lib: $(BACKEND_TILE)/views_ff.done ;

.PHONY: views-tile
views-tile: $(BACKEND_VIEWS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-tile
signoff-tile: $(BACKEND_TILE)/final.gds $(BACKEND_VIEWS)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/swz_tile.toml -j $(THREADS) --out $(SIGNOFF_OUT)/swz_tile \
	  > $(SIGNOFF_OUT)/swz_tile.log 2>&1; status=$$?; \
	  tail -3 $(SIGNOFF_OUT)/swz_tile.log; exit $$status
