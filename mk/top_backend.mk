# ============================================================================
# top_backend.mk    Top scan chains, clock tree, routing and views
# ============================================================================

TOP_BACKEND_SCRIPTS := flow/scripts/kit.tcl flow/scripts/checks.tcl flow/scripts/backend.tcl flow/swz_top/corners.tcl
TOP_TILE_VIEWS      := $(TILE_BUILD)/swz_tile_ss.lib $(TILE_BUILD)/swz_tile_ff.lib

$(TOP_BUILD)/6_stitch.stamp: $(TOP_BUILD)/5_place.odb $(TOP_TILE_VIEWS) flow/swz_top/scan_stitch.tcl $(TOP_BACKEND_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/6_stitch.odb: $(TOP_BUILD)/6_stitch.stamp
	$(call TOP_STAGE,flow/swz_top/scan_stitch.tcl,6_stitch,$(TOP_PLACE_THREADS))

$(TOP_BUILD)/7_cts.stamp: $(TOP_BUILD)/6_stitch.odb $(TOP_TILE_VIEWS) flow/swz_top/cts.tcl $(TOP_BACKEND_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/7_cts.stamp
	$(call TOP_STAGE,flow/swz_top/cts.tcl,7_cts,$(TOP_PLACE_THREADS))

$(TOP_BUILD)/8_global_route.stamp: $(TOP_BUILD)/7_cts.odb $(TOP_TILE_VIEWS) flow/swz_top/global_route.tcl $(TOP_BACKEND_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/8_global_route.odb: $(TOP_BUILD)/8_global_route.stamp
	$(call TOP_STAGE,flow/swz_top/global_route.tcl,8_global_route,$(TOP_PLACE_THREADS))

$(TOP_BUILD)/9_route.stamp: $(TOP_BUILD)/8_global_route.odb $(TOP_TILE_VIEWS) flow/swz_top/route.tcl flow/swz_top/wire_layers.tcl $(TOP_BACKEND_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/9_route.odb: $(TOP_BUILD)/9_route.stamp
	$(call TOP_STAGE,flow/swz_top/route.tcl,9_route)

# Repair on the routed database, then an incremental detailed route
$(TOP_BUILD)/10_eco.stamp: $(TOP_BUILD)/9_route.odb $(TOP_TILE_VIEWS) flow/swz_top/eco.tcl $(TOP_BACKEND_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/10_eco.odb: $(TOP_BUILD)/10_eco.stamp
	$(call TOP_STAGE,flow/swz_top/eco.tcl,10_eco)

# The routed ECO writes its extraction beside its database
$(TOP_BUILD)/10_eco.spef: $(TOP_BUILD)/10_eco.odb ;

# Threshold-voltage swaps on the routed ECO's extraction; no wire changes
$(TOP_BUILD)/11_vt_eco.stamp: $(TOP_BUILD)/10_eco.odb $(TOP_BUILD)/10_eco.spef $(TOP_TILE_VIEWS) flow/swz_top/vt_eco.tcl $(TOP_BACKEND_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/11_vt_eco.odb: $(TOP_BUILD)/11_vt_eco.stamp
	$(call TOP_STAGE,flow/swz_top/vt_eco.tcl,11_vt_eco)

.PHONY: stitch-top cts-top grt-top route-top eco-top vt-eco-top
stitch-top: $(TOP_BUILD)/6_stitch.odb
cts-top:    $(TOP_BUILD)/7_cts.odb
grt-top:    $(TOP_BUILD)/8_global_route.odb
route-top:  $(TOP_BUILD)/9_route.odb
eco-top:    $(TOP_BUILD)/10_eco.odb
vt-eco-top: $(TOP_BUILD)/11_vt_eco.odb

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/11_vt_eco.odb $(TOP_TILE_VIEWS) flow/swz_top/final.tcl $(TOP_BACKEND_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.sdc &: $(TOP_BUILD)/final.stamp
	$(call TOP_STAGE,flow/swz_top/final.tcl,final)

# The tiles stay instances of the tile's own GDS, and the cells of both
# levels instances of the kit's. Both GDS files hold the kit's cells, and
# klayout adds the second copy's shapes onto the first, which are the same.
# The technology file names its LEFs relative to the DEF's folder.
TOP_LEFS := $(BACKEND_LEFS) $(TILE_BUILD)/swz_tile.lef
TOP_GDS  := $(BACKEND_GDS) $(TILE_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TILE_BUILD)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(BACKEND_PDK)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt \
	  --lef-files $(TOP_LEFS) \
	  --reference-dir $(TOP_BUILD)
	/usr/bin/time -f 'gds: %e s elapsed, %M kB peak' -a -o $(TOP_BUILD)/logs/gds.log \
	klayout -zz \
	  -rd design_name=swz_top \
	  -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(TOP_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep -E '^\[(INFO|ERROR)\]' $(TOP_BUILD)/logs/gds.log | grep -v "^\[INFO\] '" | tail -5
	@tail -1 $(TOP_BUILD)/logs/gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# LEF and Liberty come from views.tcl, one session a corner, each with the
# tile's view of that corner. Netlist, SPEF and SDC are the final stage's.
TOP_VIEWS        := $(foreach tag,ss tt ff,$(TOP_BUILD)/views_$(tag).done)
TOP_VIEW_THREADS ?= $(TOP_THREADS)

$(TOP_BUILD)/views.stamp: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_TILE_VIEWS) $(TILE_BUILD)/swz_tile_tt.lib flow/swz_top/views.tcl flow/scripts/view_derates.tcl $(TOP_BACKEND_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)

# $(call top_view_rule,TAG,CORNER)
define top_view_rule
$(TOP_BUILD)/views_$(1).done: export VIEW_CORNER = $(2)
$(TOP_BUILD)/views_$(1).done: $(TOP_BUILD)/views.stamp
	$$(call TOP_STAGE,flow/swz_top/views.tcl,views_$(1),$$(TOP_VIEW_THREADS))
	@touch $$@
endef

$(eval $(call top_view_rule,ss,slow))
$(eval $(call top_view_rule,tt,typical))
$(eval $(call top_view_rule,ff,fast))

.PHONY: final-top views-top
final-top: $(TOP_BUILD)/final.gds
views-top: $(TOP_VIEWS) $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.sdc
