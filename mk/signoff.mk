# Every level from a clean checkout to GDS and its sign-off, release 1.0's three levels, release 1.1's ECO'd
# ingest and engine (mk/flow_eco.mk), release 2.0's three levels at 1.2 GHz (mk/grade.mk) and release 2.1's
# (mk/power.mk), the project's own checks of the targets that sign-off does not measure, and the hand-off views
# (mk/handoff.mk).
SIGNOFF_LEVELS := pewter_lane pewter_ingest pewter_ttc
# Options of every sign-off run: SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv, and
# --release applies the release bars. The top is run on 4 cores, within the machine's memory.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS_pewter_ttc := -j 4
SIGNOFF_STATUS := build/signoff-status

# An engine's run takes most of the machine's memory, so no two of them run at once, whichever make starts them.
SIGNOFF_ENGINE_LOCK = flock $(SIGNOFF_STATUS)/engine.lock
SIGNOFF_LOCK_pewter_ttc = $(SIGNOFF_ENGINE_LOCK)
SIGNOFF_LOCK_pewter_ttc_eco = $(SIGNOFF_ENGINE_LOCK)

.PHONY: signoff signoff-levels own-checks vt-share $(addprefix signoff-,$(SIGNOFF_LEVELS) $(ECO_LEVELS))
signoff: own-checks eco-own-checks handoff handoff-1.0 signoff-grade-1200 signoff-power-1200 flat-virtual-release \
  engine-bench

# release 1.x's flat port timing without the reconvergence credit (mk/flow_top.mk)
.PHONY: flat-virtual-release
flat-virtual-release: own-checks eco-own-checks
	$(MAKE) flat-virtual

# A partition's run starts once its own layout is done, beside the top's layout. The top's run reads both
# partitions' runs in its levels check. Each run leaves its exit status, so that one failed run does not
# stop the others, and signoff-levels fails if any failed.
signoff-pewter_lane: pnr-pewter_lane
signoff-pewter_ingest: pnr-pewter_ingest
signoff-pewter_ttc: pnr-pewter_ttc signoff-pewter_lane signoff-pewter_ingest
$(addprefix signoff-,$(SIGNOFF_LEVELS) $(ECO_LEVELS)): signoff-%:
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; $(SIGNOFF_LOCK_$*) signoff run signoff/$*$(GRADE_SUFFIX).toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS_$*) || status=1; \
	  echo $$status > $(SIGNOFF_STATUS)/$*$(GRADE_SUFFIX)

signoff-levels: $(addprefix signoff-,$(SIGNOFF_LEVELS))
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  test "$$(cat $(SIGNOFF_STATUS)/$${level}$(GRADE_SUFFIX))" = 0 || { echo "sign-off of $${level}$(GRADE_SUFFIX) failed"; status=1; }; \
	done; exit $$status

# Each own check runs, and the target fails if any of them failed.
OWN_CHECKS := ring-latency xcheck scan-flush flat-timing clock-insertion vt-share check-floorplan \
  check-floorplan-pewter_ttc
own-checks: signoff-levels
	$(MAKE) -k $(OWN_CHECKS)

vt-share:
	python3 scripts/vt_share.py $(foreach level,$(SIGNOFF_LEVELS),$(level)=build/signoff/$(level)$(GRADE_SUFFIX)/layout/final.v)
