# Every level from a clean checkout to GDS and its sign-off, the partitions first because the top's
# levels check reads their runs, then the project's own checks of the targets that sign-off does not
# measure, and the hand-off views (mk/handoff.mk).
SIGNOFF_LEVELS := pewter_lane pewter_ingest pewter_ttc
# Options of every sign-off run: SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv, and
# --release applies the release bars. The top is run on 4 cores, within the machine's memory.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS_pewter_ttc := -j 4

.PHONY: signoff signoff-levels own-checks vt-share
signoff: own-checks handoff

signoff-levels: pnr-pewter_lane pnr-pewter_ingest pnr-pewter_ttc
	status=0; $(foreach level,$(SIGNOFF_LEVELS),signoff run signoff/$(level).toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS_$(level)) || status=1;) \
	exit $$status

# Each own check runs, and the target fails if any of them failed.
OWN_CHECKS := ring-latency xcheck scan-flush flat-timing clock-insertion vt-share check-floorplan \
  check-floorplan-pewter_ttc
own-checks: signoff-levels
	$(MAKE) -k $(OWN_CHECKS)

vt-share:
	python3 scripts/vt_share.py $(foreach level,$(SIGNOFF_LEVELS),$(level)=build/signoff/$(level)/layout/final.v)
