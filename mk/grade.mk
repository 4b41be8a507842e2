# Speed grade 1.2 GHz, release 2.0. Its sources are release 1.1's (rtl/ with the ECO's patch, mk/eco.mk) with
# the grade's own patches in grade1200/ applied after it, and every level is built again in build/1200 by a
# make of its own with GRADE=1200 (mk/grade/1200.mk). Release 1.x's folders and files are only read.
GRADE_1200 := build/1200
GRADE_1200_SOURCE := $(GRADE_1200)/src
GRADE_1200_PATCHES = $(sort $(wildcard grade1200/*.patch))
GRADE_1200_MAKE = $(MAKE) GRADE=1200

# release 1.1's routed layout of each level, whose pins the grade keeps
GRADE_1200_PINS_pewter_lane := build/pewter_lane/final/final.def
GRADE_1200_PINS_pewter_ingest := build/eco/pewter_ingest/final/final.def
GRADE_1200_PINS_pewter_ttc := build/pewter_ttc/final/final.def
GRADE_1200_RELEASE := build/pewter_lane/stamps/finish.done $(ECO_BUILD)/pewter_ingest/stamps/eco.done \
  build/pewter_ttc/stamps/finish.done

# The copy is redone when release 1.1's copy or a grade patch changes in content or name.
$(GRADE_1200)/src.hash: FORCE $(ECO_BUILD)/src.done
	@mkdir -p $(@D)
	@test -d $(GRADE_1200_SOURCE) || rm -f $@
	@sha256sum mk/grade.mk $(ECO_BUILD)/src.hash $(GRADE_1200_PATCHES) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_1200)/src.done: $(GRADE_1200)/src.hash
	rm -rf $(GRADE_1200_SOURCE) $(GRADE_1200_SOURCE).new
	cp -r $(ECO_SOURCE) $(GRADE_1200_SOURCE).new
	for patch in $(GRADE_1200_PATCHES); do \
	  (cd $(GRADE_1200_SOURCE).new && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	mv $(GRADE_1200_SOURCE).new $(GRADE_1200_SOURCE)
	cp $< $@

.PHONY: grade-1200-sources
grade-1200-sources: $(GRADE_1200)/src.done

$(GRADE_1200)/%/pins.txt: scripts/pins_from_def.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/pins_from_def.py $(GRADE_1200_PINS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# make grade-1200 TARGET=...: release 1.x's layouts first, whose pins the grade takes, then the target in the
# grade's own make
.PHONY: grade-1200
grade-1200: $(GRADE_1200_RELEASE) $(GRADE_1200)/src.done
	$(GRADE_1200_MAKE) $(TARGET)

# Release 1.1's bench, with the ECO's patch, on the grade's sources and on release 1.1's, whose frame
# cycle figures the grade must repeat exactly.
GRADE_1200_BENCH := $(GRADE_1200)/bench
GRADE_1200_BENCH_SOURCES = tb/pewter_tb_pkg.sv $(GRADE_1200_SOURCE)/tb/pewter_ttc_tb.sv

.PHONY: grade-1200-bench
grade-1200-bench: $(GRADE_1200)/src.done
	@set -o pipefail; $(MAKE) -s --no-print-directory bench BENCH_BUILD=$(GRADE_1200_BENCH)/grade BENCH_PERIOD_NS=0.833 \
	  BENCH_RTL='$(call eco_rtl,$(GRADE_1200_SOURCE)/rtl)' BENCH_SOURCES='$(GRADE_1200_BENCH_SOURCES)' \
	  | sed 's/^bench/grade-1200-bench/'
	@set -o pipefail; $(MAKE) -s --no-print-directory bench BENCH_BUILD=$(GRADE_1200_BENCH)/release BENCH_RUNS='workload allmatch' \
	  BENCH_RTL='$(call eco_rtl,$(ECO_SOURCE)/rtl)' BENCH_SOURCES='$(GRADE_1200_BENCH_SOURCES)' \
	  | sed 's/^bench/grade-1200-bench release 1.1/'
	@for run in workload allmatch; do \
	  if diff <(grep '^FIGURE' $(GRADE_1200_BENCH)/release/$$run.log) <(grep '^FIGURE' $(GRADE_1200_BENCH)/grade/$$run.log) > /dev/null \
	     && grep -q '^FIGURE' $(GRADE_1200_BENCH)/grade/$$run.log; then \
	    echo "grade-1200-bench $$run: the same figures as release 1.1: $$(grep '^FIGURE' $(GRADE_1200_BENCH)/grade/$$run.log | tr '\n' ' ')"; \
	  else \
	    echo "grade-1200-bench $$run: FAIL, figures differ from release 1.1's:" \
	      "$$(grep '^FIGURE' $(GRADE_1200_BENCH)/grade/$$run.log | tr '\n' ' ')against" \
	      "$$(grep '^FIGURE' $(GRADE_1200_BENCH)/release/$$run.log | tr '\n' ' ')"; exit 1; \
	  fi; \
	done

# the grade's part of the landing check (mk/ci.mk)
.PHONY: ci-grade-1200
ci-grade-1200: $(GRADE_1200_RELEASE) $(GRADE_1200)/src.done
	$(GRADE_1200_MAKE) -k check-floorplan-pewter_lane ci-placed-equiv ci-early-grade ci-function

# Sign-off of the grade: its three levels and its own checks, in the grade's make, whose hand-off views make
# handoff writes (mk/handoff.mk). The own checks are release 1.1's, with the top-level bench on the grade's
# sources and the result stage's comparison with release 1.1's.
.PHONY: signoff-grade-1200 handoff-grade-1200
signoff-grade-1200: $(GRADE_1200_RELEASE) $(GRADE_1200)/src.done
	status=0; $(GRADE_1200_MAKE) -k own-checks || status=1; \
	  $(MAKE) -k grade-1200-bench result-compare || status=1; exit $$status

handoff-grade-1200: $(GRADE_1200_RELEASE) $(GRADE_1200)/src.done
	$(GRADE_1200_MAKE) handoff-grade

.PHONY: handoff-grade
handoff-grade:
	$(MAKE) handoff-views HANDOFF=build/handoff-1200 HANDOFF_WORK=build/handoff-1200-checks HANDOFF_CONSTRAINTS=constraints/1200

# the README's picture of release 2.0's engine, written from its routed layout
.PHONY: grade-1200-picture
grade-1200-picture: $(GRADE_1200)/pewter_ttc/stamps/finish.done
	LEVEL=pewter_ttc RESULTS=$(GRADE_1200)/pewter_ttc QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.42 \
	  PICTURE=runs/release-2.0.png openroad -no_splash -exit flow/picture.tcl > $(GRADE_1200)/pewter_ttc/logs/readme_picture.log 2>&1
