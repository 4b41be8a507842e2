# Release 2.1, the 1.2 GHz grade with its power recovered. Its sources are release 2.0's (mk/grade.mk) with the
# power patches in power1200/ applied after the grade's, and every level is built again in build/1200_lp by a
# make of its own with GRADE=1200_lp (mk/grade/1200_lp.mk). Release 2.0's folders and files are only read.
POWER_1200 := build/1200_lp
POWER_1200_SOURCE := $(POWER_1200)/src
POWER_1200_PATCHES = $(sort $(wildcard power1200/*.patch))
POWER_1200_MAKE = $(MAKE) GRADE=1200_lp

# release 2.0's routed layout of each level, in whose outline and pins sign-off holds release 2.1
POWER_1200_RELEASE := $(foreach level,pewter_lane pewter_ingest pewter_ttc,$(GRADE_1200)/$(level)/stamps/finish.done)

# The copy is redone when release 2.0's copy or a power patch changes in content or name.
$(POWER_1200)/src.hash: FORCE $(GRADE_1200)/src.done
	@mkdir -p $(@D)
	@test -d $(POWER_1200_SOURCE) || rm -f $@
	@sha256sum mk/power.mk $(GRADE_1200)/src.hash $(POWER_1200_PATCHES) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_1200)/src.done: $(POWER_1200)/src.hash
	@test -n "$(POWER_1200_PATCHES)" || { echo "power-1200-sources: FAIL, no patch in power1200/"; exit 1; }
	rm -rf $(POWER_1200_SOURCE) $(POWER_1200_SOURCE).new
	cp -r $(GRADE_1200_SOURCE) $(POWER_1200_SOURCE).new
	for patch in $(POWER_1200_PATCHES); do \
	  (cd $(POWER_1200_SOURCE).new && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	mv $(POWER_1200_SOURCE).new $(POWER_1200_SOURCE)
	cp $< $@

.PHONY: power-1200-sources
power-1200-sources: $(POWER_1200)/src.done

# Release 2.0 kept release 1.1's pins, so release 2.1 takes them from the same layouts, and a layout of release
# 2.1 needs no layout of release 2.0.
$(POWER_1200)/%/pins.txt: scripts/pins_from_def.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/pins_from_def.py $(GRADE_1200_PINS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# make power-1200 TARGET=...: release 1.x's layouts first, whose pins release 2.1 takes, then the target in
# release 2.1's own make
.PHONY: power-1200 power-1200-release
power-1200: $(GRADE_1200_RELEASE) $(POWER_1200)/src.done
	$(POWER_1200_MAKE) $(TARGET)

power-1200-release: $(GRADE_1200_RELEASE)
	$(MAKE) grade-1200 TARGET='$(POWER_1200_RELEASE)'

# Release 2.0's bench, with the ECO's patch, on release 2.1's sources and on release 2.0's, whose frame cycle
# figures release 2.1 must repeat exactly.
POWER_1200_BENCH := $(POWER_1200)/bench

.PHONY: power-1200-bench
power-1200-bench: $(POWER_1200)/src.done
	@set -o pipefail; $(MAKE) -s --no-print-directory bench BENCH_BUILD=$(POWER_1200_BENCH)/power BENCH_PERIOD_NS=0.833 \
	  BENCH_RTL='$(call eco_rtl,$(POWER_1200_SOURCE)/rtl)' BENCH_SOURCES='tb/pewter_tb_pkg.sv $(POWER_1200_SOURCE)/tb/pewter_ttc_tb.sv' \
	  | sed 's/^bench/power-1200-bench/'
	@set -o pipefail; $(MAKE) -s --no-print-directory bench BENCH_BUILD=$(POWER_1200_BENCH)/release BENCH_RUNS='workload allmatch' \
	  BENCH_PERIOD_NS=0.833 BENCH_RTL='$(call eco_rtl,$(GRADE_1200_SOURCE)/rtl)' BENCH_SOURCES='$(GRADE_1200_BENCH_SOURCES)' \
	  | sed 's/^bench/power-1200-bench release 2.0/'
	@for run in workload allmatch; do \
	  if diff <(grep '^FIGURE' $(POWER_1200_BENCH)/release/$$run.log) <(grep '^FIGURE' $(POWER_1200_BENCH)/power/$$run.log) > /dev/null \
	     && grep -q '^FIGURE' $(POWER_1200_BENCH)/power/$$run.log; then \
	    echo "power-1200-bench $$run: the same figures as release 2.0: $$(grep '^FIGURE' $(POWER_1200_BENCH)/power/$$run.log | tr '\n' ' ')"; \
	  else \
	    echo "power-1200-bench $$run: FAIL, figures differ from release 2.0's:" \
	      "$$(grep '^FIGURE' $(POWER_1200_BENCH)/power/$$run.log | tr '\n' ' ')against" \
	      "$$(grep '^FIGURE' $(POWER_1200_BENCH)/release/$$run.log | tr '\n' ' ')"; exit 1; \
	  fi; \
	done

# Sign-off of release 2.1: its three levels and its own checks in its own make, release 2.0's bench on its
# sources, the lockstep bench against release 2.0 (mk/lockstep.mk) and the count of SRAM edges without
# select (mk/sram_x.mk).
.PHONY: signoff-power-1200 handoff-power-1200 handoff-power measure-power-1200
signoff-power-1200: power-1200-release $(GRADE_1200_RELEASE) $(POWER_1200)/src.done
	status=0; $(POWER_1200_MAKE) -k own-checks || status=1; \
	  $(MAKE) -k power-1200-bench lockstep sram-x-bench || status=1; exit $$status

handoff-power-1200: $(GRADE_1200_RELEASE) $(POWER_1200)/src.done
	$(POWER_1200_MAKE) handoff-power

handoff-power:
	$(MAKE) handoff-views HANDOFF=build/handoff-1200_lp HANDOFF_WORK=build/handoff-1200_lp-checks HANDOFF_CONSTRAINTS=constraints/1200

measure-power-1200: $(POWER_1200)/src.done
	$(POWER_1200_MAKE) measure

# release 2.1's part of the landing check (mk/ci.mk)
.PHONY: ci-power-1200
ci-power-1200: $(GRADE_1200_RELEASE) $(POWER_1200)/src.done
	$(POWER_1200_MAKE) -k check-floorplan-pewter_lane ci-placed-equiv ci-early-grade ci-function

# the README's picture of release 2.1's engine, written from its routed layout
.PHONY: power-1200-picture
power-1200-picture: $(POWER_1200)/pewter_ttc/stamps/finish.done
	LEVEL=pewter_ttc RESULTS=$(POWER_1200)/pewter_ttc QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.42 \
	  PICTURE=runs/release-2.1.png openroad -no_splash -exit flow/picture.tcl > $(POWER_1200)/pewter_ttc/logs/readme_picture.log 2>&1
