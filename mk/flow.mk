# ============================================================================
# flow.mk    Synthesis, floorplan and placement of tile and top
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad
ROOT         := $(CURDIR)

TILE_BUILD   := $(abspath $(BUILD))/swz_tile
TOP_BUILD    := $(abspath $(BUILD))/swz_top
TILE_SDC     ?= flow/constraints/swz_tile.sdc
TOP_SDC      ?= flow/constraints/swz_top.sdc

RTL_FILES    := $(sort $(wildcard rtl/*.sv))

# Content stamps
# A stage reruns when the hash of one of its inputs changes, not its date.
# The stamp is rewritten only when its content differs.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------

# ORFS runs to the netlist only. The platform sets DONT_USE_CELLS itself,
# so the list goes on the command line. DFFHQx4 has no scan twin and is
# kept out so that flops map to DFFHQN.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

define orfs_synth
	@mkdir -p $(1)/synth $(1)/logs
	/usr/bin/time -f 'synth: %e s elapsed, %M kB peak' -o $(1)/logs/synth.log \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(ROOT)/flow/$(2)/config.mk \
	  SDC_FILE=$(ROOT)/$(3) \
	  WORK_HOME=$(1)/synth \
	  RESULTS_DIR=$(1)/synth/results LOG_DIR=$(1)/synth/logs \
	  REPORTS_DIR=$(1)/synth/reports OBJECTS_DIR=$(1)/synth/objects \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  clean_synth $(1)/synth/results/1_2_yosys.v > $(1)/synth/make.log 2>&1 \
	  || { tail -40 $(1)/synth/make.log; exit 1; }
endef

$(TILE_BUILD)/synth.stamp: $(RTL_FILES) flow/swz_tile/config.mk $(TILE_SDC) FORCE
	$(stamp)

$(TILE_BUILD)/synth/results/1_2_yosys.v: $(TILE_BUILD)/synth.stamp
	$(call orfs_synth,$(TILE_BUILD),swz_tile,$(TILE_SDC))

$(TOP_BUILD)/synth.stamp: $(RTL_FILES) flow/swz_top/config.mk flow/swz_top/canonicalize.tcl flow/swz_top/flatten.tcl $(TOP_SDC) FORCE
	$(stamp)

# The slice picks come out of ORFS as modules of their own (config.mk) and
# are flattened into the top's netlist in place.
TOP_PICKS := 24

$(TOP_BUILD)/synth/results/1_2_yosys.v: $(TOP_BUILD)/synth.stamp
	$(call orfs_synth,$(TOP_BUILD),swz_top,$(TOP_SDC))
	cd $(TOP_BUILD)/synth/results && NETLIST=1_2_yosys.v PICKS=$(TOP_PICKS) FLOW_HOME=$(FLOW_HOME) \
	  yosys -q -l $(TOP_BUILD)/synth/logs/flatten.log -c $(ROOT)/flow/swz_top/flatten.tcl > /dev/null \
	  || { tail -20 $(TOP_BUILD)/synth/logs/flatten.log; exit 1; }
	mv $(TOP_BUILD)/synth/results/1_2_yosys.v.flat $@

.PHONY: synth-tile synth-top
synth-tile: $(TILE_BUILD)/synth/results/1_2_yosys.v
synth-top:  $(TOP_BUILD)/synth/results/1_2_yosys.v

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------

FLOW_SCRIPTS := flow/scripts/kit.tcl flow/scripts/checks.tcl flow/scripts/pin_sites.tcl
TILE_VT      := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/swz_tile/config.mk)
TOP_VT       := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/swz_top/config.mk)

# Threads of each level's stages. make signoff pins them, and THREADS
# serves every other call.
TILE_THREADS      ?= $(THREADS)
TOP_THREADS       ?= $(THREADS)
TOP_PLACE_THREADS ?= $(TOP_THREADS)

# $(call openroad_stage,LEVEL_BUILD,SDC,VT_LIST,SCRIPT,LOG_NAME,THREADS)
define openroad_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "$(5): $(4)"
	@cd $(ROOT) && \
	  QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TILE_BUILD=$(TILE_BUILD) \
	  LEVEL_BUILD=$(1) SDC_FILE=$(2) VT_LIST='$(3)' \
	  /usr/bin/time -f '$(5): %e s elapsed, %M kB peak, $(6) threads' -a -o $(1)/logs/$(5).log \
	  $(OPENROAD) -threads $(6) -no_init -no_splash -exit $(4) > $(1)/logs/$(5).log 2>&1 \
	  || { tail -30 $(1)/logs/$(5).log; echo "$(5) failed, log in $(1)/logs/$(5).log"; exit 1; }
	@tail -1 $(1)/logs/$(5).log
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

TILE_STAGE = $(call openroad_stage,$(TILE_BUILD),$(TILE_SDC),$(TILE_VT),$(1),$(2),$(or $(3),$(TILE_THREADS)))

$(TILE_BUILD)/2_floorplan.stamp: $(TILE_BUILD)/synth/results/1_2_yosys.v flow/swz_tile/floorplan.tcl $(FLOW_SCRIPTS) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_floorplan.stamp
	$(call TILE_STAGE,flow/swz_tile/floorplan.tcl,2_floorplan)

$(TILE_BUILD)/3_scan.stamp: $(TILE_BUILD)/2_floorplan.odb flow/swz_tile/scan.tcl $(FLOW_SCRIPTS) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/3_scan.odb: $(TILE_BUILD)/3_scan.stamp
	$(call TILE_STAGE,flow/swz_tile/scan.tcl,3_scan)

$(TILE_BUILD)/4_pdn.stamp: $(TILE_BUILD)/3_scan.odb flow/swz_tile/pdn.tcl $(FLOW_SCRIPTS) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/4_pdn.odb: $(TILE_BUILD)/4_pdn.stamp
	$(call TILE_STAGE,flow/swz_tile/pdn.tcl,4_pdn)

$(TILE_BUILD)/5_pins.stamp: $(TILE_BUILD)/4_pdn.odb flow/swz_tile/pins.tcl $(FLOW_SCRIPTS) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/5_pins.odb: $(TILE_BUILD)/5_pins.stamp
	$(call TILE_STAGE,flow/swz_tile/pins.tcl,5_pins)

$(TILE_BUILD)/6_global_place.stamp: $(TILE_BUILD)/5_pins.odb flow/swz_tile/global_place.tcl $(FLOW_SCRIPTS) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/6_global_place.odb: $(TILE_BUILD)/6_global_place.stamp
	$(call TILE_STAGE,flow/swz_tile/global_place.tcl,6_global_place)

$(TILE_BUILD)/7_detail_place.stamp: $(TILE_BUILD)/6_global_place.odb flow/swz_tile/detail_place.tcl $(FLOW_SCRIPTS) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/7_detail_place.odb: $(TILE_BUILD)/7_detail_place.stamp
	$(call TILE_STAGE,flow/swz_tile/detail_place.tcl,7_detail_place)

# The placed tile's LEF and SS view, for work on the top before the tile
# is routed. They take the names of the routed views, which backend.mk
# owns, so this rule leaves a marker and the top never depends on it.
$(TILE_BUILD)/abstract.stamp: $(TILE_BUILD)/7_detail_place.odb flow/swz_tile/abstract.tcl flow/scripts/tile_view.tcl flow/scripts/view_derates.tcl $(FLOW_SCRIPTS) $(TILE_SDC) FORCE
	$(stamp)
$(TILE_BUILD)/abstract.done: $(TILE_BUILD)/abstract.stamp
	$(call TILE_STAGE,flow/swz_tile/abstract.tcl,abstract)
	@touch $@

.PHONY: floorplan-tile place-tile abstract-tile ci-flow
floorplan-tile: $(TILE_BUILD)/5_pins.odb
place-tile:     $(TILE_BUILD)/7_detail_place.odb
abstract-tile:  $(TILE_BUILD)/abstract.done

# CI takes the tile through global placement. The stages stop on an
# unconstrained endpoint, an SDC query that matches nothing, a misplaced
# macro or a supply pin off the grid.
ci-flow: $(TILE_BUILD)/6_global_place.odb

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_STAGE  = $(call openroad_stage,$(TOP_BUILD),$(TOP_SDC),$(TOP_VT),$(1),$(2),$(or $(3),$(TOP_THREADS)))

# The routed tile's LEF and SS view (backend.mk), so the top waits for the
# tile's routing
TILE_VIEWS = $(TILE_BUILD)/swz_tile.lef $(TILE_BUILD)/swz_tile_ss.lib

$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/synth/results/1_2_yosys.v $(TILE_VIEWS) flow/swz_top/floorplan.tcl $(FLOW_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	$(call TOP_STAGE,flow/swz_top/floorplan.tcl,2_floorplan,$(TOP_PLACE_THREADS))

$(TOP_BUILD)/2_1_scan.stamp: $(TOP_BUILD)/2_floorplan.odb flow/swz_top/scan.tcl $(FLOW_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/2_1_scan.odb: $(TOP_BUILD)/2_1_scan.stamp
	$(call TOP_STAGE,flow/swz_top/scan.tcl,2_1_scan,$(TOP_PLACE_THREADS))

$(TOP_BUILD)/3_pdn.stamp: $(TOP_BUILD)/2_1_scan.odb flow/swz_top/pdn.tcl $(FLOW_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.stamp
	$(call TOP_STAGE,flow/swz_top/pdn.tcl,3_pdn,$(TOP_PLACE_THREADS))

$(TOP_BUILD)/4_pins.stamp: $(TOP_BUILD)/3_pdn.odb flow/swz_top/pins.tcl $(FLOW_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/4_pins.odb: $(TOP_BUILD)/4_pins.stamp
	$(call TOP_STAGE,flow/swz_top/pins.tcl,4_pins,$(TOP_PLACE_THREADS))

$(TOP_BUILD)/5_place.stamp: $(TOP_BUILD)/4_pins.odb flow/swz_top/place.tcl $(FLOW_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/5_place.stamp
	$(call TOP_STAGE,flow/swz_top/place.tcl,5_place,$(TOP_PLACE_THREADS))

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_BUILD)/4_pins.odb
place-top:     $(TOP_BUILD)/5_place.odb
