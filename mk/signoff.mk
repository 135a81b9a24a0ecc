# ============================================================================
# signoff.mk    Full rebuild, sign-off of both levels, own checks
# ============================================================================

.PHONY: signoff signoff-top signoff-run run-times

# ----------------------------------------------------------------------------
# Top sign-off
# ----------------------------------------------------------------------------

# The top's configuration reads the tile's routed views and GDS
signoff-top: final-top views-tile
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/swz_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/swz_top \
	  > $(SIGNOFF_OUT)/swz_top.log 2>&1; status=$$?; \
	  tail -3 $(SIGNOFF_OUT)/swz_top.log; exit $$status

# ----------------------------------------------------------------------------
# Full run
# ----------------------------------------------------------------------------

# Both levels are built to GDS with their ECOs and views, and every check
# starts as soon as what it reads is built, all in one parallel make. Each
# check has a log of its own, and a failing check stops none of the others.
# IR maps read both sign-off runs, so they come last. The summary gives each
# sign-off run's verdict as the command printed it, and counts only SIGNOFF
# PASS as passed.
SIGNOFF_CHECKS := signoff-tile signoff-top xsim scan-shift-tile scan-shift-top \
                  vt-share-tile vt-share-top flat-timing ir-maps utilization-tile \
                  channels-top targets-tile-final targets-top-final clock-edges
SIGNOFF_LOGS   := $(SIGNOFF_OUT)/checks

# top_backend.mk is read after this file, so its view markers are named here
SIGNOFF_VIEWS  := $(foreach tag,ss tt ff,$(TOP_BUILD)/views_$(tag).done)
SIGNOFF_BUILT  := $(BACKEND_TILE)/final.gds $(BACKEND_VIEWS) $(TOP_BUILD)/final.gds $(SIGNOFF_VIEWS)

# Threads
# Every stage of a level keeps the thread count of the run that closed it,
# because placement and routing may come out differently on another count.
# The top's stages up to global route ran at 8 threads in run 19, and its
# detailed route and ECOs at 12. The three views of a level run side by
# side. The jobs of about 30 GB (the top's detailed route and ECO) follow
# one another, and only the tile's sign-off, if it runs late, can overlap
# the first. make's job slots bound the number of jobs, and the pins below
# set their threads.
SIGNOFF_JOBS       := 8
SIGNOFF_PINS       := TILE_THREADS=8 TILE_VIEW_THREADS=4 TOP_PLACE_THREADS=8 TOP_THREADS=12 \
                      TOP_VIEW_THREADS=2
SIGNOFF_TILE_CORES := 6
SIGNOFF_TOP_CORES  := 8

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_PINS) signoff-run \
	  || echo "signoff: the build stopped, and the checks that read it did not run"
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  log=$(SIGNOFF_LOGS)/$$check.log; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $$log 2>/dev/null | tail -1); \
	  if [ ! -f $$log ]; then \
	    printf 'FAIL  %-20s  not run\n' $$check; \
	    failed=$$((failed + 1)); \
	  elif [ -n "$$verdict" ] || [[ $$check == signoff-* ]]; then \
	    word=$$(echo "$$verdict" | cut -d' ' -f2); \
	    printf '%-5s %-20s  %s\n' "$${word:-FAIL}" $$check "$${verdict:-no verdict, log in $$log}"; \
	    [ "$$word" = PASS ] || failed=$$((failed + 1)); \
	  elif [ "$$(tail -1 $$log)" = "exit 0" ]; then \
	    printf 'PASS  %-20s\n' $$check; \
	  else \
	    printf 'FAIL  %-20s  log in %s\n' $$check $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "signoff: $$(( $(words $(SIGNOFF_CHECKS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-run: $(SIGNOFF_BUILT) $(foreach check,$(SIGNOFF_CHECKS),$(SIGNOFF_LOGS)/$(check).log)

# Commands
# The own checks run through make, named by a variable of their own so
# that make -n lists them rather than running them. The sign-off runs are
# called directly, so that no second make walks the build while it runs.
SIGNOFF_CHECK = $(MAKE) --no-print-directory

SIGNOFF_COMMAND_signoff-tile = signoff run signoff/swz_tile.toml -j $(SIGNOFF_TILE_CORES) --out $(SIGNOFF_OUT)/swz_tile
SIGNOFF_COMMAND_signoff-top  = signoff run signoff/swz_top.toml -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_OUT)/swz_top

# The log ends with the check's wall time and peak memory, then its exit
# status. It appears only when the check has ended.
$(SIGNOFF_LOGS)/%.log:
	@echo "$*: started $$(date -u +%H:%M)"
	@/usr/bin/time -f '$*: %e s elapsed, %M kB peak' -a -o $@.part \
	  $(or $(SIGNOFF_COMMAND_$*),$(SIGNOFF_CHECK) $*) > $@.part 2>&1; \
	  echo "exit $$?" >> $@.part; \
	  mv $@.part $@; \
	  tail -2 $@ | head -1

# Inputs
# Sign-off of the top reads the tile's run in its levels check. The own
# checks of each level run one after another, since some share a report
# file, and those of the top wait for its views to leave the cores to
# sign-off.
$(SIGNOFF_LOGS)/signoff-tile.log:       $(BACKEND_TILE)/final.gds $(BACKEND_VIEWS)
$(SIGNOFF_LOGS)/signoff-top.log:        $(TOP_BUILD)/final.gds $(BACKEND_TILE)/final.gds $(BACKEND_VIEWS) | $(SIGNOFF_LOGS)/signoff-tile.log
$(SIGNOFF_LOGS)/ir-maps.log:            $(SIGNOFF_LOGS)/signoff-tile.log $(SIGNOFF_LOGS)/signoff-top.log

$(SIGNOFF_LOGS)/scan-shift-tile.log:    $(BACKEND_TILE)/final.v
$(SIGNOFF_LOGS)/vt-share-tile.log:      $(BACKEND_TILE)/final.v | $(SIGNOFF_LOGS)/scan-shift-tile.log
$(SIGNOFF_LOGS)/utilization-tile.log:   $(BACKEND_TILE)/final.odb | $(SIGNOFF_LOGS)/vt-share-tile.log
$(SIGNOFF_LOGS)/targets-tile-final.log: $(BACKEND_TILE)/final.odb | $(SIGNOFF_LOGS)/utilization-tile.log

$(SIGNOFF_LOGS)/vt-share-top.log:       $(TOP_BUILD)/final.v | $(SIGNOFF_VIEWS)
$(SIGNOFF_LOGS)/channels-top.log:       $(TOP_BUILD)/final.odb | $(SIGNOFF_LOGS)/vt-share-top.log
$(SIGNOFF_LOGS)/targets-top-final.log:  $(TOP_BUILD)/final.odb | $(SIGNOFF_LOGS)/channels-top.log
$(SIGNOFF_LOGS)/scan-shift-top.log:     $(TOP_BUILD)/final.v $(BACKEND_TILE)/final.v | $(SIGNOFF_LOGS)/targets-top-final.log
$(SIGNOFF_LOGS)/clock-edges.log:        $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(BACKEND_VIEWS) | $(SIGNOFF_LOGS)/scan-shift-top.log
$(SIGNOFF_LOGS)/flat-timing.log:        $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
                                        $(BACKEND_TILE)/final.v $(BACKEND_TILE)/final.spef | $(SIGNOFF_VIEWS)

# ----------------------------------------------------------------------------
# Run times
# ----------------------------------------------------------------------------

# Wall time, peak memory and threads of every stage and check whose log is
# in the build, in order of start. A log's last write is its end.
RUN_TIMES      := $(abspath $(BUILD))/run_times.txt
RUN_TIMES_LOGS  = $(BACKEND_TILE)/logs/*.log $(TOP_BUILD)/logs/*.log $(SIGNOFF_LOGS)/*.log

run-times:
	@for log in $(RUN_TIMES_LOGS); do \
	  [ -f $$log ] || continue; \
	  line=$$(grep -E '^[A-Za-z0-9_.-]+: [0-9.]+ s elapsed, [0-9]+ kB peak' $$log | tail -1); \
	  [ -n "$$line" ] || continue; \
	  echo "$$(stat -c %Y $$log) $$(basename $$(dirname $$(dirname $$log))) $$line"; \
	done | awk '{ \
	  seconds = $$4; start = $$1 - seconds; \
	  threads = ($$10 == "") ? "-" : $$10; \
	  printf "%d|%-16s %-5s %-9s %-20s %8s %4d:%02d:%02d %8.1f\n", start, \
	    strftime("%Y-%m-%d %H:%M", start, 1), strftime("%H:%M", $$1, 1), \
	    $$2, substr($$3, 1, length($$3) - 1), threads, \
	    seconds / 3600, (seconds % 3600) / 60, seconds % 60, $$7 / 1000000 }' \
	| sort -n | cut -d'|' -f2- \
	| { printf '%-16s %-5s %-9s %-20s %8s %10s %8s\n' start end level stage threads wall "peak GB"; cat; } \
	| tee $(RUN_TIMES)
