# ============================================================================
# own.mk    Own sign-off checks with their self-tests
# ============================================================================

OWN_BUILD    := $(abspath $(BUILD))/own
OWN_TILE     := $(abspath $(BUILD))/swz_tile
OWN_TOP      := $(abspath $(BUILD))/swz_top
OWN_OPENROAD := openroad -threads 1 -no_init -no_splash -exit
comma        := ,

# Stitched netlists of both levels
TILE_NETLIST ?= $(OWN_TILE)/final.v
TOP_NETLIST  ?= $(OWN_TOP)/final.v

# The Vt count reads the final netlist, else the placed database.
TILE_VT_INPUT ?= $(firstword $(wildcard $(OWN_TILE)/final.v $(OWN_TILE)/7_detail_place.odb) $(OWN_TILE)/final.v)
TOP_VT_INPUT  ?= $(firstword $(wildcard $(OWN_TOP)/final.v $(OWN_TOP)/5_place.odb) $(OWN_TOP)/final.v)

.PHONY: xsim scan-shift-tile scan-shift-top vt-share-tile vt-share-top
.PHONY: own-selftest own-selftest-xsim own-selftest-scan own-selftest-vt
.PHONY: own-selftest-ring own-selftest-ring-flag own-selftest-ring-idle

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

xsim:
	scripts/reset_xsim.sh rtl $(OWN_BUILD)/xsim

scan-shift-tile:
	scripts/scan_shift.sh swz_tile 8 $(OWN_BUILD)/scan_tile $(TILE_NETLIST)

scan-shift-top:
	scripts/scan_shift.sh swz_top 69 $(OWN_BUILD)/scan_top $(TOP_NETLIST) $(TILE_NETLIST)

vt-share-tile:
	VT_INPUT=$(TILE_VT_INPUT) $(OWN_OPENROAD) scripts/vt_share.tcl

vt-share-top:
	VT_INPUT=$(TOP_VT_INPUT) $(OWN_OPENROAD) scripts/vt_share.tcl

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each case must make its check fail with the line named in the recipe. A
# pass, or a failure on any other line, fails the case.

# $(call expect_failure,CASE,LINE,COMMAND)
define expect_failure
	@if $(3) > $(OWN_BUILD)/cases/$(1).log 2>&1; then \
	  echo "case $(1): the check passed"; exit 1; \
	fi; \
	if ! grep -Eq '$(2)' $(OWN_BUILD)/cases/$(1).log; then \
	  tail -n 5 $(OWN_BUILD)/cases/$(1).log; \
	  echo "case $(1): the check failed without '$(2)'"; exit 1; \
	fi; \
	echo "case $(1): fails as expected"; \
	grep -E '^FAIL|passed' $(OWN_BUILD)/cases/$(1).log
endef

own-selftest: own-selftest-xsim own-selftest-scan own-selftest-vt own-selftest-flat own-selftest-ring
own-selftest: own-selftest-ir own-selftest-utilization own-selftest-channels own-selftest-equiv own-selftest-pick
own-selftest: own-selftest-edges

# RTL copy in which map_valid keeps no reset, so every ing ready is unknown
own-selftest-xsim:
	@rm -rf $(OWN_BUILD)/cases/xsim && mkdir -p $(OWN_BUILD)/cases/xsim
	@cp -r rtl $(OWN_BUILD)/cases/xsim/
	@patch -s -p1 -d $(OWN_BUILD)/cases/xsim < tests/cases/xsim_map_valid_reset.patch
	$(call expect_failure,xsim,^28 passed$(comma) 8 failed$$,scripts/reset_xsim.sh $(OWN_BUILD)/cases/xsim/rtl $(OWN_BUILD)/cases/xsim)

# RTL copies that break the ring rules at a tile's ports, run through the
# tile's ring bench, an extra bench of the tile's sign-off
RING_BENCH = BENCH_TOP=swz_tile_ring_tb BENCH_FILES="tb/swz_ring_hop_check.sv tb/swz_tile_ring_tb.sv"
OWN_BENCH_JOBS ?= $(THREADS)

# $(call ring_case,CASE,LINE)
define ring_case
	@rm -rf $(OWN_BUILD)/cases/$(1) && mkdir -p $(OWN_BUILD)/cases/$(1)
	@cp -r rtl $(OWN_BUILD)/cases/$(1)/
	@patch -s -p1 -d $(OWN_BUILD)/cases/$(1) < tests/cases/$(1).patch
	$(call expect_failure,$(1),$(2),DESIGN=designs/swz_tile.json $(RING_BENCH) RTL_DIR=$(OWN_BUILD)/cases/$(1)/rtl BENCH_OUT=$(OWN_BUILD)/cases/$(1)/bench JOBS=$(OWN_BENCH_JOBS) tests/run_bench.sh +seed=1)
endef

own-selftest-ring: own-selftest-ring-flag own-selftest-ring-idle

# The error flag reloads in every cycle of an access
own-selftest-ring-flag:
	$(call ring_case,ring_error_flag_reload,^ERROR .* ring ports: response header [0-9a-f]+ has error 0 for a write)

# Idle ring words leave every node marked valid
own-selftest-ring-idle:
	$(call ring_case,ring_idle_word_valid,^ERROR .* ring ports: ring_out word [0-9a-f]+ valid outside a frame)

# Tile netlist copy with one SI pin tied low, which breaks exactly one chain
own-selftest-scan:
	@rm -rf $(OWN_BUILD)/cases/scan && mkdir -p $(OWN_BUILD)/cases/scan
	sed -f tests/cases/scan_shift_broken_chain.sed $(TILE_NETLIST) > $(OWN_BUILD)/cases/scan/broken.v
	@! cmp -s $(TILE_NETLIST) $(OWN_BUILD)/cases/scan/broken.v || { echo "case scan: no SI pin found"; exit 1; }
	$(call expect_failure,scan,^7 passed$(comma) 1 failed$$,scripts/scan_shift.sh swz_tile 8 $(OWN_BUILD)/cases/scan/run $(OWN_BUILD)/cases/scan/broken.v)

# Netlist excerpt with 3 SLVT cells in 8
own-selftest-vt:
	@mkdir -p $(OWN_BUILD)/cases
	$(call expect_failure,vt,^FAIL  vt_share  SLVT 37.5%,VT_INPUT=tests/cases/vt_share_slvt_excess.v $(OWN_OPENROAD) scripts/vt_share.tcl)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Final netlists and parasitics of both levels. FLAT_CLOCKS=tiles keeps the
# top's clocks ideal up to the tiles' clock pins, for a top without a tree.
FLAT_TOP_NETLIST  ?= $(OWN_TOP)/final.v
FLAT_TOP_SPEF     ?= $(OWN_TOP)/final.spef
FLAT_TILE_NETLIST ?= $(OWN_TILE)/final.v
FLAT_TILE_SPEF    ?= $(OWN_TILE)/final.spef
FLAT_CLOCKS       ?= propagated
FLAT_OUT          := $(OWN_BUILD)/flat_timing
FLAT_RUNS         := func_slow func_fast shift_slow shift_fast

# Each mode and corner is a session of its own, two at a time
FLAT_STA = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
  FLAT_CLOCKS=$(FLAT_CLOCKS) sta -no_init -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing own-selftest-flat own-selftest-flat-period own-selftest-flat-spef own-selftest-flat-scan

flat-timing:
	@rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	@$(MAKE) --no-print-directory -k -j 2 -O $(addprefix $(FLAT_OUT)/,$(addsuffix .log,$(FLAT_RUNS))); \
	  passed=$$(grep -l '^flat_timing: .*, PASS$$' $(FLAT_OUT)/*.log | wc -l); \
	  echo "flat_timing: $$passed passed, $$(( $(words $(FLAT_RUNS)) - passed )) failed"; \
	  [ $$passed -eq $(words $(FLAT_RUNS)) ]

$(FLAT_OUT)/%.log:
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORTS=$(FLAT_OUT) \
	  $(FLAT_STA) > $@ 2>&1; status=$$?; \
	  grep -E '^(flat_timing: mode|PASS|FAIL|  worst|    )' $@; \
	  grep -q '^flat_timing: .*, PASS$$' $@ || echo "flat_timing: $* failed (exit $$status), log in $@"

# ----------------------------------------------------------------------------
# Tile clock-pin edges
# ----------------------------------------------------------------------------

# The tile's views are written at a fixed edge on its clock pins, which the
# top's final database must deliver at each corner. One session a corner.
EDGE_OUT     := $(OWN_BUILD)/clock_edges
EDGE_CORNERS := slow typical fast
EDGE_OPENROAD = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
  TILE_BUILD=$(OWN_TILE) LEVEL_BUILD=$(OWN_TOP) SDC_FILE=flow/constraints/swz_top.sdc \
  VT_LIST='LVT RVT SLVT' $(OWN_OPENROAD) scripts/clock_edges.tcl

.PHONY: clock-edges own-selftest-edges

clock-edges:
	@rm -rf $(EDGE_OUT) && mkdir -p $(EDGE_OUT)
	@passed=0; \
	for corner in $(EDGE_CORNERS); do \
	  EDGE_CORNER=$$corner $(EDGE_OPENROAD) > $(EDGE_OUT)/$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL|clock_edges)' $(EDGE_OUT)/$$corner.log; \
	  grep -q '^clock_edges: .*, PASS$$' $(EDGE_OUT)/$$corner.log && passed=$$((passed + 1)); \
	done; \
	echo "clock_edges: $$passed passed, $$(( $(words $(EDGE_CORNERS)) - passed )) failed"; \
	[ $$passed -eq $(words $(EDGE_CORNERS)) ]

# A views script whose fast clk edge is 10 ps above the delivered one
own-selftest-edges:
	@rm -rf $(OWN_BUILD)/cases/edges && mkdir -p $(OWN_BUILD)/cases/edges
	@sed -f tests/cases/clock_edges_fast_clk.sed flow/swz_tile/views.tcl > $(OWN_BUILD)/cases/edges/views.tcl
	@! cmp -s flow/swz_tile/views.tcl $(OWN_BUILD)/cases/edges/views.tcl || { echo "case edges: no fast clk edge found"; exit 1; }
	$(call expect_failure,edges,^FAIL  clk ,EDGE_CORNER=fast EDGE_VIEWS_SCRIPT=$(OWN_BUILD)/cases/edges/views.tcl $(EDGE_OPENROAD))

# ----------------------------------------------------------------------------
# IR maps
# ----------------------------------------------------------------------------

IR_LEVEL_tile := tile:$(abspath $(BUILD))/signoff/swz_tile/ir:signoff/swz_tile.limits.toml
IR_LEVEL_top  := top:$(abspath $(BUILD))/signoff/swz_top/ir:signoff/swz_top.limits.toml
IR_MAPS       := klayout -zz -r scripts/ir_maps.py -rd out=$(OWN_BUILD)/ir_maps

.PHONY: ir-maps ir-maps-tile ir-maps-top own-selftest-ir

# Both levels and their sum, from the last sign-off run of each
ir-maps:
	$(IR_MAPS) -rd levels="$(IR_LEVEL_tile) $(IR_LEVEL_top)" -rd total=1

ir-maps-tile ir-maps-top: ir-maps-%:
	$(IR_MAPS) -rd levels="$(IR_LEVEL_$*)"

# ----------------------------------------------------------------------------
# Utilization and channels of the final databases
# ----------------------------------------------------------------------------

.PHONY: utilization-tile channels-top targets-tile-final targets-top-final
.PHONY: own-selftest-utilization own-selftest-channels

TILE_FINAL_ODB ?= $(OWN_TILE)/final.odb
TOP_FINAL_ODB  ?= $(OWN_TOP)/final.odb

utilization-tile:
	@TARGETS_ITEMS=utilization $(MAKE) --no-print-directory check-targets-tile STAGE=final ODB=$(TILE_FINAL_ODB)

channels-top:
	@TARGETS_ITEMS="channel_width channel_cells channel_keepouts" \
	  $(MAKE) --no-print-directory check-targets-top STAGE=final ODB=$(TOP_FINAL_ODB)

targets-tile-final:
	@$(MAKE) --no-print-directory check-targets-tile STAGE=final ODB=$(TILE_FINAL_ODB)

targets-top-final:
	@$(MAKE) --no-print-directory check-targets-top STAGE=final ODB=$(TOP_FINAL_ODB)

# ----------------------------------------------------------------------------
# Self-test of flat timing, IR maps, utilization and channels
# ----------------------------------------------------------------------------

FLAT_CASES := $(OWN_BUILD)/cases/flat

own-selftest-flat: own-selftest-flat-period own-selftest-flat-spef own-selftest-flat-scan

# Top SDC copy with clk cut to 600 ps
own-selftest-flat-period:
	@rm -rf $(FLAT_CASES)_period && mkdir -p $(FLAT_CASES)_period
	@sed -f tests/cases/flat_timing_period_cut.sed flow/constraints/swz_top.sdc > $(FLAT_CASES)_period/swz_top.sdc
	@! cmp -s flow/constraints/swz_top.sdc $(FLAT_CASES)_period/swz_top.sdc || { echo "case flat_period: no clk period found"; exit 1; }
	$(call expect_failure,flat_period,^FAIL  setup_slow ,FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(FLAT_CASES)_period/swz_top.sdc FLAT_REPORTS=$(FLAT_CASES)_period $(FLAT_STA))

# Top SDC copy whose functional false paths on scan ports also take ing0_valid
own-selftest-flat-scan:
	@rm -rf $(FLAT_CASES)_scan && mkdir -p $(FLAT_CASES)_scan
	@sed -f tests/cases/flat_timing_scan_port_stray.sed flow/constraints/swz_top.sdc > $(FLAT_CASES)_scan/swz_top.sdc
	@! cmp -s flow/constraints/swz_top.sdc $(FLAT_CASES)_scan/swz_top.sdc || { echo "case flat_scan: no core scan_in list found"; exit 1; }
	$(call expect_failure,flat_scan,^FAIL  scan_ports +[0-9]+ paths leave the scan path$(comma) first ing0_valid reaches ,FLAT_MODE=func FLAT_CORNER=fast FLAT_SDC=$(FLAT_CASES)_scan/swz_top.sdc FLAT_REPORTS=$(FLAT_CASES)_scan $(FLAT_STA))

# Tile SPEF read on a ninth instance that does not exist instead of tile 7
own-selftest-flat-spef:
	@mkdir -p $(FLAT_CASES)_spef
	$(call expect_failure,flat_spef,^FAIL  parasitics +tile SPEF on .g_tile\[9\]\.u_tile.,FLAT_MODE=func FLAT_CORNER=fast FLAT_REPORTS=$(FLAT_CASES)_spef FLAT_TILE_INSTANCES="$(foreach index,0 1 2 3 4 5 6 9,g_tile[$(index)].u_tile)" $(FLAT_STA))

# Tile IR files with 4.9 mV of VDD drop at peak load, 0.875% at 1.25 times
own-selftest-ir:
	@mkdir -p $(OWN_BUILD)/cases
	$(call expect_failure,ir,^FAIL  tile_VDD .* limit 0.750%,klayout -zz -r scripts/ir_maps.py -rd out=$(OWN_BUILD)/cases/ir -rd levels=tile:tests/cases/ir_maps_excess:signoff/swz_tile.limits.toml)

# Tile copy with cells worth 2.5% of the core added
own-selftest-utilization:
	$(call target_case,tile,$(TILE_FINAL_ODB),final,tile_utilization_excess,utilization)

# Top copies with a channel of 10.08 um and with a cell in a channel
own-selftest-channels:
	$(call target_case,top,$(TOP_FINAL_ODB),final,top_channel_wide,channel_width)
	$(call target_case,top,$(TOP_FINAL_ODB),final,top_channel_cell,channel_cells)

# ----------------------------------------------------------------------------
# Allocator equivalence
# ----------------------------------------------------------------------------

.PHONY: equiv-allocator own-selftest-equiv unit-allocator own-selftest-pick

# Allocator against release 1.0's, paired at its registers
equiv-allocator:
	BUILD=$(abspath $(BUILD)) tests/run_allocator_equiv.sh

# Allocator copy that reserves a closed slice for every requester
own-selftest-equiv:
	@mkdir -p $(OWN_BUILD)/cases
	$(call expect_failure,equiv,^FAIL  reserved_tile  [0-9]+ bits unproven$$,BUILD=$(abspath $(BUILD)) tests/run_allocator_equiv.sh broken)

# Unit benches of the allocator and of one slice's pick
unit-allocator:
	BUILD=$(abspath $(BUILD)) tests/run_allocator_unit.sh
	BUILD=$(abspath $(BUILD)) tests/run_slice_pick_unit.sh

# Slice pick whose requested flag drops tile 7
own-selftest-pick:
	@rm -rf $(OWN_BUILD)/cases/pick && mkdir -p $(OWN_BUILD)/cases/pick/rtl
	cp rtl/swz_pkg.sv $(OWN_BUILD)/cases/pick/rtl/
	sed -f tests/cases/slice_pick_requested_drop.sed rtl/swz_slice_pick.sv > $(OWN_BUILD)/cases/pick/rtl/swz_slice_pick.sv
	@! cmp -s rtl/swz_slice_pick.sv $(OWN_BUILD)/cases/pick/rtl/swz_slice_pick.sv
	@if BUILD=$(OWN_BUILD)/cases/pick tests/run_slice_pick_unit.sh $(OWN_BUILD)/cases/pick/rtl > $(OWN_BUILD)/cases/pick.log 2>&1; then \
	  echo "case pick: the bench passed"; exit 1; \
	fi; \
	if ! grep -Eq '^ERROR vector [0-9]+: requested 0, expected 1$$' $(OWN_BUILD)/cases/pick.log; then \
	  tail -n 5 $(OWN_BUILD)/cases/pick.log; \
	  echo "case pick: the bench failed without a requested error"; exit 1; \
	fi; \
	echo "case pick: fails as expected"; \
	grep -m 1 '^ERROR' $(OWN_BUILD)/cases/pick.log
