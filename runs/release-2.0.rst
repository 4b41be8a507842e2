Release 2.0 (run release-2.0)
=============================

Release 2.0, the 1.2 GHz grade, is commit 141102f. The repository was cloned at that commit into a new
work tree whose ``build/`` was a link to an empty cache folder, and ``make -k -j3 -O signoff
SIGNOFF_FLAGS=--release`` was run once in it, from 2026-12-24 17:24:52 to 19:20:32 UTC (115 min 40 s of
wall time; make exited 0). That one command synthesized release 1.0's three levels and took each to GDS,
made the patched sources and ran the ECO of release 1.1, made the grade's sources and laid out its three
levels at 833 ps in ``build/1200``, ran the sign-off command with its release bars on all eight
configurations, the project's own checks of the three releases, release 1.x's flat port timing without the
reconvergence credit, and ``make handoff`` for releases 1.1 and 2.0. ``.ci/run`` ran beside it, at the
lowest priority, on a clean clone of the same commit with an empty HOME, and passed in 3,446 s. The
commits after 141102f change documents and records only.

Sign-off verdicts
-----------------

The grade's verdict listings are in ``runs/signoff/pewter_lane_1200.txt``, ``pewter_ingest_1200.txt`` and
``pewter_ttc_1200.txt``, written from the run's printed output by ``scripts/verdict_listing.py``. The
listings of release 1.x's five configurations in ``runs/signoff/`` are those of run release-1.1; this run
printed the same check results and figures for them.

::

    SIGNOFF PASS pewter_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ingest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ttc: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pewter_ingest_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ttc_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pewter_lane_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ingest_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ttc_1200: 32 passed; not applicable: antenna, rebuilt

=======================  ==========  ===========  ===========  ============  ===========  =========
Configuration            Setup, ps   Hold, ps     Die, um2     Synth cells   Power, mW    IR drop
=======================  ==========  ===========  ===========  ============  ===========  =========
``pewter_lane``          +31.2       +10.3        7,992.9      19,746        17.4         0.26%
``pewter_ingest``        +69.3       +6.3         3,064.4      8,543         11.0         0.42%
``pewter_ttc``           +38.2       +10.2        63,805       19,221        218.6        1.85%
``pewter_ingest_eco``    +69.3       +6.3         3,064.4      8,404         11.0         0.42%
``pewter_ttc_eco``       +38.2       +10.2        63,805       19,221        218.6        1.85%
``pewter_lane_1200``     +33.5       +11.2        7,992.9      19,912        19.7         0.29%
``pewter_ingest_1200``   +36.8       +13.3        3,064.4      8,447         12.4         0.47%
``pewter_ttc_1200``      +24.1       +3.2         63,805       19,100        247.4        2.15%
=======================  ==========  ===========  ===========  ============  ===========  =========

The IR drop is the worst rail of each level's ``ir`` check. The grade's top: setup at SS from
``res_tready`` to ``u_result.skid_valid``, output setup +25.4 ps at ``res_tdata[21]``, and output hold at
TT +3.2 ps at ``res_tdata[36]``; its power counts each lane with 19.75 mW and the ingest with 12.45 mW of
their own runs. Every port register of the grade's top lies within 30.2 ps of the mean arrival at SS
(``clocks``, at most 41.65 ps). The grade's frozen checks found 0 changes of ports, pins, pin order and
outline at each level against release 1.1's routed layouts, and the top's levels check read both
partitions' runs of this build, both PASS. The top's faults check saw all four listed faults caught, the
ring's extra stage among them by the grade's own ring latency run.

Mutant draws of the grade: lane 30 of 30 and 20 of 20, ingest 29 of 30 and 20 of 20, top 30 of 30 and 20 of
20. The one survivor is release 1.x's, in the ingest, in all three ingest configurations::

    survivor 19 (all): .../1200/src/rtl/pewter_ingest_sequencer.sv:174: u_sequencer.job_base[4] stuck at 0 in
    'if (beat_valid) begin', in the logic of u_sequencer.job_base (Yosys's $mux, pin A, bit 4 of 12)

It changes the job bus only between job beats and is argued equivalent at the ports in
``runs/mutants-01.rst``.

Own checks
----------

Release 1.0 and release 1.1 printed the same result lines as in ``runs/release-1.1.rst``, among them
flat func SS +30.9 / +20.6 ps (1.0) and +30.9 / +28.1 ps (1.1), FF +214.0 / +10.2 and +213.6 / +10.2 ps,
insertion 564.5 ps and skew 77.2 ps, the SLVT shares 2.2, 0.7 and 3.2%, the scan flushes, the four-state
reset runs, the ring latency run, the floorplan checks (lane 54.2%, ingest 55.0%, top 52.7%) and the
patched bench of release 1.1, whose csr run fails as it should on release 1.0's RTL and routed ingest.
Read without the reconvergence credit (``make flat-virtual``), both give func SS +30.9 / +10.4 ps and FF
+218.2 / +4.6 ps, as in run ``flat-virtual-01``.

The 1.2 GHz grade (``make GRADE=1200 -k own-checks``, then ``grade-1200-bench`` and ``result-compare``)::

    PASS pewter_ring_tb
    xcheck: pass
    xcheck: fails as it should with the core reset withheld
    scan-flush pewter_lane: pass
    scan-flush pewter_ingest: pass
    scan-flush pewter_ttc: pass
    flat func  SS setup      9.4 ps (total       0.0)  hold      7.9 ps (total       0.0)
    flat func  FF setup    157.3 ps (total       0.0)  hold      7.1 ps (total       0.0)
    flat shift SS setup    786.8 ps (total       0.0)  hold      7.9 ps (total       0.0)
    flat shift FF setup    811.5 ps (total       0.0)  hold      8.3 ps (total       0.0)
    core_clk   36627 pins  insertion  576.0 ps (limit 595.0) at spare_7_8/CLK  mean  520.7 ps ... skew  91.9 ps (limit 100.0)  pass
    lite_clk     144 pins  insertion  589.8 ps (limit 714.0) at ingest_lite_rst_n$_SDFF_PP1_/CLK  mean  567.5 ps ... skew  26.2 ps (limit 100.0)  pass
    pewter_lane         22955    10.7    85.7     3.5  pass
    pewter_ingest       11165     5.6    91.0     3.4  pass
    pewter_ttc          37290     6.0    86.1     7.9  pass
    utilization at the start: 54.3% of 7798 um2        (pewter_lane, 0 failures)
    utilization at the start: 54.8% of 2924 um2        (pewter_ingest, 0 failures)
    utilization at the start: 52.7% of 27654 um2       (pewter_ttc, 0 failures)
    grade-1200-bench workload: the same figures as release 1.1: FIGURE frame_cycles 1122
    grade-1200-bench allmatch: the same figures as release 1.1: FIGURE allmatch_frame_cycles 1116 FIGURE frame_cycles 2064
    result-compare seed 1: pass in 7.3 s: PASS result_compare_tb seed 1: 400536 cycles compared, 140345 beats sent, 138428 taken, 827 random resets
    result-compare seed 2: pass in 7.8 s: PASS result_compare_tb seed 2: 400646 cycles compared, 138146 beats sent, 136128 taken, 878 random resets

The floorplan lines are shortened here: the check prints the level on a line of its own. The scan flush of
the grade's engine shifted through its six chains (6,809, 2,941 and four of 6,717 flops), 0 wrong bits;
the 31 spare scan flops are on no chain. All twelve runs of the top-level bench passed on the grade's
sources. The flat engine's worst result ports: SS setup +9.4 ps at ``res_tdata[21]``, SS hold +7.9 ps at
``res_tready``, FF hold +7.1 ps at ``res_tdata[36]``; ``ev_tready`` reads +55.1 / +99.8 ps at SS.

Hand-off
--------

``make handoff`` wrote release 1.1's views from ``build/eco`` and release 2.0's from ``build/1200``, each
into a folder of its own, read every sign-off run's inputs unchanged, and timed the views alone::

    release 1.1   mode  corner  sign-off setup      hold  hand-off setup      hold  result
                  func  SS                30.9      28.1            30.9      28.1  pass
                  func  FF               213.6      10.2           213.6      10.2  pass
                  shift SS               892.4      28.8           892.4      28.8  pass
                  shift FF               915.3       8.3           915.3       8.3  pass
    release 2.0   func  SS                 9.4       7.9             9.4       7.9  pass
                  func  FF               157.3       7.1           157.3       7.1  pass
                  shift SS               786.8       7.9           786.8       7.9  pass
                  shift FF               811.5       8.3           811.5       8.3  pass

Release 1.0's views (``make handoff-1.0``) were not written in this run.

Releases 1.0 and 1.1 rebuilt
----------------------------

Every release 1.x file compared is byte for byte equal to the clean build of commit 8a33181
(``runs/grade-01.rst``), and the grade's routed DEFs equal those of the earlier clean run at a1fc5b9
(run build-04) on the same machine (sha256, first 16 digits):

=======================================  ==================
File                                     sha256
=======================================  ==================
``pewter_lane/1_synth.v``                32664f8d2b80862f
``pewter_lane/final/final.def``          42573430085bcdd7
``pewter_ingest/1_synth.v``              cb128ad9165e2f5e
``pewter_ingest/final/final.def``        3aa4e623a40c9897
``pewter_ttc/1_synth.v``                 2d253f3aa85ea412
``pewter_ttc/final/final.def``           7da2914319d87c0e
``eco/pewter_ingest/1_synth.v``          e65bbaab50aebeb2
``eco/pewter_ingest/final/final.def``    4c5fd3ccb1a5d0d0
``1200/pewter_lane/final/final.def``     91274d9732130839
``1200/pewter_ingest/final/final.def``   c51b63de04aa0e04
``1200/pewter_ttc/final/final.def``      36c8ed6aad9f4d6b
=======================================  ==================

Release 1.x's figures in ``runs/signoff.csv`` did not move.

Measurements
------------

After the run, in the same work tree, ``make grade-1200 TARGET=measure`` and ``make measure-1.1`` gave a
worst frame of 2,064 cycles in both, 581,395 frames/s at 1.2 GHz and 514,777 frames/s at 1.0625 GHz,
against 480,000 (``doc/measurements.rst``).

The run before: build-04
------------------------

The same command at a1fc5b9 (2026-12-24 15:18:18 to 17:04:38 UTC, make exited 2) gave SIGNOFF PASS for
seven configurations. ``pewter_ttc_1200`` failed two checks::

    fail ring_bank_extra_stage_latency: the command exited with 0 and did not print 'latency differs between banks'
    fail power_mw: 247.39, recorded as 155.94 (within 3.12)
    fail setup_slack_ns: 0.024106, recorded as 0.000112 (within 0.0167)

The fault's ``make ring-latency``, started by the sign-off command inside the grade's make, inherited
``GRADE=1200`` and simulated the copy's grade sources, which were not made again from the faulty RTL; the
fault now remakes them and runs the grade's ring latency run explicitly (d6dbffa), and a run of the faults
check alone with ``GRADE=1200`` in the make flags caught all four. The record held run grade-15's figures,
whose power left out the partitions' 91.4 mW because that run's levels check had failed; it was renewed
from this build with ``--only slack,power --record`` (baacd71). In the grade's make ``signoff-levels``
read ``build/signoff-status/$level_1200``, an empty shell variable, so it failed with three passing runs
and the grade's own checks and hand-off did not run (e06aef4). Run by hand on that build, the grade's
hand-off stopped on a constraints path joined twice (7efa522), and then passed.

Not done
--------

``make handoff-1.0`` was not run. The 3,446 s of CI above were taken beside the release run; on the idle
machine after it, ``.ci/run`` on a fresh clone of 141102f with an empty HOME passed in 849 s (2026-12-24
19:29:34 to 19:43:43 UTC).
