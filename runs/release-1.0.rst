Release 1.0 (run release-1.0)
=============================

Release 1.0 is commit ae73958. The repository was cloned at that commit into a new work tree whose
``build/`` was a link to an empty cache folder, and ``make -k -j2 signoff SIGNOFF_FLAGS=--release``
was run once in it, from 2026-12-23 12:51:25 to 14:55:00 UTC (123 min 35 s of wall time, 663 min of
CPU time; make exited 0). That one command synthesized every level, took each to GDS, ran the
sign-off command on each with its release bars (nothing may be open), the project's own checks, and
``make handoff``. ``make measure`` ran beside it in the same tree at the same commit
(``doc/measurements.rst``). The commits after ae73958 change documents, records and a tracing target
(``make port-reference-trace``), and no input of any build step.

Sign-off verdicts
-----------------

The whole verdict listings, without the notes, are in ``runs/signoff/``, written from the run's printed
output by ``scripts/verdict_listing.py``.

::

    SIGNOFF PASS pewter_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ingest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ttc: 31 passed; not applicable: frozen, antenna, rebuilt

=================  ==========  ===========  ===========  ============  ===========  ==========
Level              Setup, ps   Hold, ps     Die, um2     Synth cells   Power, mW    Run time
=================  ==========  ===========  ===========  ============  ===========  ==========
``pewter_lane``    +31.2       +10.3        7,992.9      19,746        17.4         29.5 min
``pewter_ingest``  +69.3       +6.3         3,064.4      8,543         11.0         8.3 min
``pewter_ttc``     +38.2       +10.2        63,805       19,221        218.6        61.1 min
=================  ==========  ===========  ===========  ============  ===========  ==========

Setup is the worst of both modes at SS, TT and FF, hold likewise (at FF at every level). The top's
``record`` check compared 17 figures with ``runs/signoff.csv`` and its ``levels`` check read both
partitions' PASS; its ``faults`` check saw all four listed faults caught. Static IR drop, worst rail:
top 1.85%, lane 0.26%, ingest 0.42%. The top was judged with both partitions as hardened blocks, and
its mutant draw caught 30 of 30 and 20 of 20 control mutants. No row stands in ``signoff/pending``.

Own checks
----------

Result lines as the targets printed them (``make -k ring-latency xcheck scan-flush flat-timing
clock-insertion vt-share check-floorplan check-floorplan-pewter_ttc``)::

    PASS pewter_ring_tb                                      (every bank from every stream in 7 cycles)
    xcheck: pass
    xcheck: fails as it should with the core reset withheld
    scan-flush pewter_lane: pass
    scan-flush pewter_ingest: pass
    scan-flush pewter_ttc: pass
    flat func  SS setup     30.9 ps (total       0.0)  hold     20.6 ps (total       0.0)
    flat func  FF setup    214.0 ps (total       0.0)  hold     10.2 ps (total       0.0)
    flat shift SS setup    892.4 ps (total       0.0)  hold     28.1 ps (total       0.0)
    flat shift FF setup    915.3 ps (total       0.0)  hold      7.5 ps (total       0.0)
    core_clk   36498 pins  insertion  564.5 ps (limit 595.0) ... mean  516.6 ps  earliest  487.4 ps ... skew  77.2 ps (limit 100.0)  pass
    lite_clk     144 pins  insertion  535.9 ps (limit 714.0) ... mean  529.8 ps  earliest  526.7 ps ... skew   9.2 ps (limit 100.0)  pass
    pewter_lane         22601     5.1    92.7     2.2  pass       (cells, LVT %, RVT %, SLVT %)
    pewter_ingest       10335     1.7    97.6     0.7  pass
    pewter_ttc          36015     5.1    91.7     3.2  pass
    utilization at the start: 54.2% of 7798 um2
    chain scan_in to scan_out: 6717 flops
    {"level": "pewter_lane", "failures": 0}
    utilization at the start: 55.0% of 2924 um2
    chain scan_in to scan_out: 2941 flops
    {"level": "pewter_ingest", "failures": 0}
    utilization at the start: 52.7% of 27654 um2
    channel with placed logic between u_ingest and u_lane0: 6.11 um
    plain channel between u_ingest and u_lane1: 8.18 um
    channel with placed logic between u_lane2 and u_lane3: 44.81 um
    chain scan_in[0] to scan_out[0]: 6804 flops
    {"level": "pewter_ttc", "failures": 0}

The flat runs time the engine with the neighbours clocked at the 595 ps cap. The scan flush shifted a
pattern through all six chains of the routed netlists (top 6,804 flops, ingest 2,941, each lane 6,717).
The xcheck target is the four-state reset simulation. The floorplan checks of all three levels ran in
the list this time.

Layout
------

The top's first global route ended with no overflow (17.95% of the tracks used; the tightest area, at
(171.0, 79.8) um, at 119% on 0.9% of the die). After the last hold repair the incremental global route
reported an overflow of 90 before its rerouting passes and printed no figure after them; detailed
routing then ended with no violation, and the sign-off ``routing`` check passed. The picture of the
routed top is ``runs/release-1.0.png``.

The top's routed database, DEF and picture equal those of run ``build-02`` (commit 19f7a85) byte for
byte, and the sign-off figures of every level are the same.

Hand-off
--------

``make handoff`` wrote ``build/handoff/``. Its ``MANIFEST`` names commit
ae7395892a8febb245645d9f3e2df1e4376499d4 and these files::

    checks.txt
    gds/pewter_ttc.gds
    lef/pewter_ingest.lef  lef/pewter_lane.lef  lef/pewter_ttc.lef
    lib/LEVEL.{SS,TT,FF}.lib            for each of pewter_ttc, pewter_lane, pewter_ingest
    netlist/pewter_ttc.v
    sdc/LEVEL.{func,shift}.{SS,TT,FF}.sdc   for each level
    spef/LEVEL.{SS,TT,FF}.spef          for each level

Every file equals that of run ``build-02`` but for the dates in the SPEF headers and the GDS's
structure time stamps. From ``checks.txt``: every level, mode and corner timed with its hand-off
constraints on the hand-off netlist agreed with the sign-off run (the partitions) or the flat run (the
engine) within 0.05 ps, and the flat run from ``build/handoff/`` alone agreed with the sign-off run's
flat run:

::

    mode  corner  sign-off setup      hold  hand-off setup      hold  result
    func  SS                30.9      20.6            30.9      20.6  pass
    func  FF               214.0      10.2           214.0      10.2  pass
    shift SS               892.4      28.1           892.4      28.1  pass
    shift FF               915.3       7.5           915.3       7.6  pass

In the engine's constraints the delays of its 114 outputs are set from the flat session's slack, by up
to 58.9 ps at SS, all towards a tighter budget than the plain reference arrival gives; the partitions'
constraints needed none. Run ``ports-01`` (``runs/ports-01.rst``) traced why.

Earlier full builds
-------------------

- ``build-01`` (commits 28f4182 to 500bff7, with the hand-off scripts not yet committed): the same
  layouts, sign-off figures and hand-off checks; only bookkeeping failures, the pending row that no
  longer failed and the record figures that the depth had moved, both mended.
- ``build-02`` (commit 19f7a85, first named as release 1.0): ``make -k -j2 signoff`` from an empty
  build folder, 118 min 37 s, SIGNOFF PASS at every level, own checks and hand-off passed, with the same
  figures as above. Its own-check list left out the top's floorplan check, which was then run by hand
  on the same build (the lines above), and has been in the list since 4eb688a.
- ``build-03`` (commit bad2f3f): stopped after two minutes at the top's placement, on 1,901
  unconstrained endpoints. The lane's SS and TT timing views had been written side by side from one
  shared copy of their constraints, and the SS session read it while the TT session rewrote it: it
  defined no clock, and the SS Liberty view had no clock arcs (2,726 lines for 18,103). Commit ae73958
  gives each corner its own copy and stops a view session whose constraints define no clock.
