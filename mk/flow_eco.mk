# Release 1.1: the ingest's functional ECO (eco/) on release 1.0's routed ingest, and the engine signed off
# with it. build/eco is laid out like build, one folder a level with its final/ views: the ingest is the
# ECO's own, the lanes are release 1.0's, and the top keeps release 1.0's database, with its views and GDS
# written again around the ECO'd ingest.
ECO_INGEST := $(ECO_BUILD)/pewter_ingest
ECO_TOP := $(ECO_BUILD)/pewter_ttc

# synthesis of the patched ingest, the reference of the ECO'd netlist's equivalence
eco_ingest_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(pewter_ingest_RTL))

$(ECO_INGEST)/synth.hash: FORCE $(ECO_BUILD)/src.done
	@mkdir -p $(@D)
	@{ echo '$(SYNTH_VERSION) $(SYNTH_DONT_USE) $(SYNTH_LIBS) $(pewter_ingest_SRAM)'; \
	  sha256sum $(sort $(eco_ingest_RTL)) constraints/pewter_ingest.func.sdc constraints/neighbours.tcl tools/synth.tcl; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_INGEST)/1_synth.v: $(ECO_INGEST)/synth.hash
	@echo "synthesis of the patched pewter_ingest, log in $(ECO_INGEST)/synth.log"
	@rm -rf $(ECO_INGEST)/stages
	@SYNTH_TOP=pewter_ingest SYNTH_OUT=$(ECO_INGEST) SYNTH_RTL='$(eco_ingest_RTL)' SYNTH_BOXES='' \
	  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_SRAM_LIBS='$(pewter_ingest_SRAM)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_SDC=constraints/pewter_ingest.func.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTHESIZE) > $(ECO_INGEST)/synth.log 2>&1 || { tail -20 $(ECO_INGEST)/synth.log; exit 1; }

# The ECO starts from release 1.0's final ingest database and is redone when its script, the level's
# settings or constraints, or that database's own stages change.
$(ECO_INGEST)/stamps/eco.hash: FORCE $(PNR_BUILD)/pewter_ingest/stamps/finish.hash
	@mkdir -p $(@D)
	@{ echo '$(PNR_RUN)'; \
	   sha256sum eco/retained_open.tcl flow/common.tcl $(sort $(wildcard flow/pewter_ingest/*)) \
	     constraints/pewter_ingest.func.sdc constraints/neighbours.tcl $(wildcard $(PNR_HOOKS)/finish.tcl) \
	     $(PNR_BUILD)/pewter_ingest/stamps/finish.hash | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_INGEST)/stamps/eco.done: $(ECO_INGEST)/stamps/eco.hash $(PNR_BUILD)/pewter_ingest/stamps/finish.done
	@mkdir -p $(ECO_INGEST)/logs
	LEVEL=pewter_ingest RESULTS=$(ECO_INGEST) ECO_START=$(PNR_BUILD)/pewter_ingest/6_final.odb \
	  SDC_FILE=constraints/pewter_ingest.func.sdc PNR_HOOKS=$(PNR_HOOKS) \
	  $(call pnr_stage,eco/retained_open.tcl,$(ECO_INGEST)/logs/eco.log)
	test -s $(ECO_INGEST)/6_final.odb
	cp $< $@

# views of the ECO'd ingest, one corner a session
$(ECO_INGEST)/final/pewter_ingest_%.lib: $(ECO_INGEST)/stamps/eco.done flow/views.tcl
	LEVEL=pewter_ingest RESULTS=$(ECO_INGEST) SDC_FILE=constraints/pewter_ingest.func.sdc VIEW_CORNER=$* \
	  $(call pnr_stage,flow/views.tcl,$(ECO_INGEST)/logs/views_$*.log)

$(ECO_INGEST)/final/pewter_ingest.lef: $(ECO_INGEST)/final/pewter_ingest_ss.lib

$(ECO_INGEST)/final/klayout.lyt: $(ECO_INGEST)/stamps/eco.done
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(@D) \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(ASAP7)/lef/fakeram7_256x32.lef $(ASAP7)/lef/fakeram7_64x28.lef

$(ECO_INGEST)/final/pewter_ingest.gds: $(ECO_INGEST)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pewter_ingest -rd in_def=$(ECO_INGEST)/final/final.def \
	  -rd in_files="$(filter-out %SRAM_220121a.gds,$(wildcard $(ASAP7)/gds/asap7sc7p5t_28_*_220121a.gds))" \
	  -rd seal_file="" -rd config_file="" -rd out_file=$@ -rd tech_file=$< -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_INGEST)/logs/gds.log 2>&1

$(ECO_INGEST)/final/pewter_ingest.png: $(ECO_INGEST)/stamps/eco.done flow/picture.tcl
	LEVEL=pewter_ingest RESULTS=$(ECO_INGEST) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO_INGEST)/logs/picture.log 2>&1

ECO_INGEST_VIEWS := $(foreach corner,$(PNR_CORNERS),$(ECO_INGEST)/final/pewter_ingest_$(corner).lib) \
  $(ECO_INGEST)/final/pewter_ingest.lef

# The top's database and wiring are release 1.0's. Its own views are written again, since they are timed
# through the ingest's views, and its GDS is merged again with the ECO'd ingest's layout.
ECO_TOP_KEPT := 6_final.odb final/final.def final/final.v final/final_pg.v final/final.spef final/klayout.lyt

$(ECO_TOP)/stamps/kept.done: $(PNR_BUILD)/pewter_ttc/final/pewter_ttc.gds $(PNR_BUILD)/pewter_lane/final/pewter_lane.gds
	mkdir -p $(ECO_TOP)/final $(ECO_TOP)/logs $(@D)
	ln -sfnr $(PNR_BUILD)/pewter_lane $(ECO_BUILD)/pewter_lane
	$(foreach file,$(ECO_TOP_KEPT),ln -sfnr $(PNR_BUILD)/pewter_ttc/$(file) $(ECO_TOP)/$(file);)
	touch $@

$(ECO_TOP)/final/pewter_ttc_%.lib: $(ECO_TOP)/stamps/kept.done $(ECO_INGEST_VIEWS) flow/views.tcl
	LEVEL=pewter_ttc RESULTS=$(ECO_TOP) SDC_FILE=constraints/pewter_ttc.func.sdc VIEW_CORNER=$* \
	  $(call pnr_stage,flow/views.tcl,$(ECO_TOP)/logs/views_$*.log)

$(ECO_TOP)/final/pewter_ttc.lef: $(ECO_TOP)/final/pewter_ttc_ss.lib

$(ECO_TOP)/final/pewter_ttc.gds: $(ECO_TOP)/stamps/kept.done $(ECO_INGEST)/final/pewter_ingest.gds \
    $(PNR_BUILD)/pewter_lane/final/pewter_lane.gds scripts/merge_gds.py
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pewter_ttc -rd in_def=$(ECO_TOP)/final/final.def \
	  -rd in_files="$(filter-out %SRAM_220121a.gds,$(wildcard $(ASAP7)/gds/asap7sc7p5t_28_*_220121a.gds)) \
	    $(PNR_BUILD)/pewter_lane/final/pewter_lane.gds $(ECO_INGEST)/final/pewter_ingest.gds" \
	  -rd seal_file="" -rd config_file="" -rd out_file=$@ -rd tech_file=$(ECO_TOP)/final/klayout.lyt -rd layer_map="" \
	  -r scripts/merge_gds.py > $(ECO_TOP)/logs/gds.log 2>&1

.PHONY: eco-layout eco-pnr
eco-layout: $(ECO_INGEST)/stamps/eco.done
eco-pnr: $(ECO_INGEST)/1_synth.v $(ECO_INGEST_VIEWS) $(ECO_INGEST)/final/pewter_ingest.gds \
  $(ECO_INGEST)/final/pewter_ingest.png $(foreach corner,$(PNR_CORNERS),$(ECO_TOP)/final/pewter_ttc_$(corner).lib) \
  $(ECO_TOP)/final/pewter_ttc.lef $(ECO_TOP)/final/pewter_ttc.gds eco-sources

# Sign-off of the ECO'd ingest, then of the engine around it, whose levels check reads the ingest's run and
# the lanes' release run. It can run beside release 1.0's top run: one top run on 4 cores took at most
# 13 GB of the machine's memory.
ECO_LEVELS := pewter_ingest_eco pewter_ttc_eco
SIGNOFF_JOBS_pewter_ttc_eco := -j 4

.PHONY: signoff-eco eco-own-checks
signoff-pewter_ingest_eco: eco-pnr
signoff-pewter_ttc_eco: eco-pnr signoff-pewter_ingest_eco signoff-pewter_lane

signoff-eco: $(addprefix signoff-,$(ECO_LEVELS))
	@status=0; for level in $(ECO_LEVELS); do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$level)" = 0 || { echo "sign-off of $$level failed"; status=1; }; \
	done; exit $$status

# The own checks again with the ECO'd ingest: flat timing in both modes, clock insertion and skew, the
# scan flush through every chain, the four-state reset run on the patched RTL, the threshold share, and
# the patched bench, which must fail on release 1.0's ingest and pass on the ECO'd one.
ECO_FLAT := FLAT_RUN_pewter_ingest=build/signoff/pewter_ingest_eco FLAT_RUN_pewter_ttc=build/signoff/pewter_ttc_eco \
  FLAT_REPORTS=$(ECO_BUILD)/flat
ECO_OWN_CHECKS := eco-flat-timing eco-clock-insertion eco-scan-flush eco-xcheck eco-vt-share eco-bench eco-bench-netlist

eco-own-checks: signoff-eco
	$(MAKE) -k $(ECO_OWN_CHECKS)

.PHONY: $(ECO_OWN_CHECKS)
eco-flat-timing:
	$(MAKE) flat-timing $(ECO_FLAT)

eco-clock-insertion:
	$(MAKE) clock-insertion $(ECO_FLAT)

eco-scan-flush:
	$(MAKE) scan-flush-pewter_ingest scan-flush-pewter_ttc SCAN_BUILD=$(ECO_BUILD)/scan \
	  SCAN_NETLIST_pewter_ingest=$(ECO_INGEST)/final/final.v

eco-xcheck: eco-sources
	$(MAKE) xcheck XCHECK_BUILD=$(ECO_BUILD)/xcheck \
	  BENCH_RTL='$(ECO_SOURCE)/rtl/pewter_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/pewter_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))'

eco-vt-share:
	python3 scripts/vt_share.py pewter_ingest=build/signoff/pewter_ingest_eco/layout/final.v \
	  pewter_ttc=build/signoff/pewter_ttc_eco/layout/final.v
