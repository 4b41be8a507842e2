Release 2.1 (run release-2.1)
=============================

Release 2.1, release 2.0 with its power recovered at 1.2 GHz, is commit 82898f1. The repository was cloned
at that commit into a new work tree whose ``build/`` was a link to an empty cache folder, and ``make -k -j3
-O signoff SIGNOFF_FLAGS=--release`` was run once in it, from 2026-12-25 08:04:41 to 11:34:48 UTC (210 min
7 s of wall time; make exited 0). That one command synthesized release 1.0's three levels and took each to
GDS, ran the ECO of release 1.1, laid out release 2.0's three levels in ``build/1200`` and release 2.1's in
``build/1200_lp``, ran the sign-off command with its release bars on all eleven configurations, the
project's own checks of the four releases, release 1.x's flat port timing without the reconvergence
credit, and the hand-off views of every release: ``make handoff`` (1.1), ``make handoff-1.0``, ``make
handoff-grade-1200`` (2.0) and ``make handoff-power-1200`` (2.1). Nothing else ran on the machine during
it. ``.ci/run`` then ran on a clean clone of the same commit with an empty HOME, on an otherwise idle
machine, and passed in 916 s. The commits after 82898f1 change documents and records only.

Sign-off verdicts
-----------------

Release 2.1's verdict listings are in ``runs/signoff/pewter_lane_1200_lp.txt``, ``pewter_ingest_1200_lp.txt``
and ``pewter_ttc_1200_lp.txt``, written from the run's printed output by ``scripts/verdict_listing.py``. The
other eight configurations printed the same check results and figures as in run release-2.0
(``runs/release-2.0.rst``); their listings in ``runs/signoff/`` are those of the earlier release runs.

::

    SIGNOFF PASS pewter_ingest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_lane_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ingest_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_lane_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ingest_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ttc: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pewter_ingest_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ttc_1200: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pewter_ttc_1200_lp: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pewter_ttc_eco: 32 passed; not applicable: antenna, rebuilt

=========================  ==========  ===========  ===========  ============  ===========  =========
Configuration              Setup, ps   Hold, ps     Die, um2     Synth cells   Power, mW    IR drop
=========================  ==========  ===========  ===========  ============  ===========  =========
``pewter_lane``            +31.2       +10.3        7,992.9      19,746        17.4         0.26%
``pewter_ingest``          +69.3       +6.3         3,064.4      8,543         11.0         0.42%
``pewter_ttc``             +38.2       +10.2        63,805       19,221        218.6        1.85%
``pewter_ingest_eco``      +69.3       +6.3         3,064.4      8,404         11.0         0.42%
``pewter_ttc_eco``         +38.2       +10.2        63,805       19,221        218.6        1.85%
``pewter_lane_1200``       +33.5       +11.2        7,992.9      19,912        19.7         0.29%
``pewter_ingest_1200``     +36.8       +13.3        3,064.4      8,447         12.4         0.47%
``pewter_ttc_1200``        +24.1       +3.2         63,805       19,100        247.4        2.15%
``pewter_lane_1200_lp``    +33.0       +11.5        7,992.9      19,464        15.4         0.21%
``pewter_ingest_1200_lp``  +48.2       +6.4         3,064.4      8,289         6.8          0.24%
``pewter_ttc_1200_lp``     +13.5       +7.3         63,805       19,115        190.5        1.53%
=========================  ==========  ===========  ===========  ============  ===========  =========

Release 2.1's top: setup at SS +13.5 ps from lane 3's ``band_valid`` to ``band_data[11]``, the result
outputs +26.8 ps at ``res_tdata[5]`` (+2.8 ps in run power-02), hold at TT +7.3 ps at ``res_tdata[38]``,
at SS +24.3 ps and at FF +9.2 ps; its power counts each lane with 15.376 mW and the ingest with 6.826 mW
of their own runs in this build. The ``goals`` check passed at every level, the ``frozen`` checks found
ports, pins, pin order and outline unchanged against release 2.0's routed layouts, and the top's
``levels`` check read both partitions' runs of this build.

Mutant draws: one survivor in each ingest configuration and none at any other level. Release 2.1's is
release 1.x's, with the number of its draw::

    survivor 20 (all): .../1200_lp/src/rtl/pewter_ingest_sequencer.sv:174: u_sequencer.job_base[4] stuck
    at 0 in 'if (beat_valid) begin', in the logic of u_sequencer.job_base (Yosys's $mux, pin A, bit 4 of 12)

It changes the job bus only between job beats and is argued equivalent at the ports in
``runs/mutants-01.rst``. The ingest's extra bench (``tests/ingest/ingest_job_tb.sv``), which catches it,
is not run by a sign-off with ``--release``.

Power by figure
---------------

Sign-off power on the workload at TT, in mW, release 2.0 (run release-2.0) against release 2.1 (this
run). The top's figures hold the partitions' own runs. The SRAM figures rest on the kit's typical-only
views and are estimates.

==========================  =========  =========  ===========  ===========  ========  ========
Figure                      Lane, 2.0  Lane, 2.1  Ingest, 2.0  Ingest, 2.1  Top, 2.0  Top, 2.1
==========================  =========  =========  ===========  ===========  ========  ========
``power_mw``                19.75      15.38      12.45        6.83         247.39    190.49
goal, ``power_mw``                     15.8                    7.9                    196
``macro_power_mw``          13.52      9.66       8.99         4.63         235.75    179.55
goal, ``macro_power_mw``               9.9                     5.1
``sequential_power_mw``     3.02       2.59       2.20         1.25         3.64      3.69
goal, ``sequential_...``               2.7                     1.5
``clock_power_mw``          1.85       1.75       1.04         0.76         4.51      3.85
``combinational_power_mw``  1.36       1.39       0.21         0.19         3.49      3.40
``leakage_power_mw``        0.28       0.29       0.27         0.26         2.12      2.11
``ir_drop_pct``             0.29       0.21       0.47         0.24         2.15      1.53
==========================  =========  =========  ===========  ===========  ========  ========

Each release 2.1 figure equals run power-02's to the digits shown: the RTL and the partitions' layouts are
unchanged since, and the top's change moves no clock and no SRAM.

Own checks
----------

Releases 1.0, 1.1 and 2.0 printed the same result lines as in run release-2.0, among them flat func SS
+30.9 / +20.6 ps (1.0), +30.9 / +28.1 ps (1.1) and +9.4 / +7.9 ps (2.0), FF +214.0 / +10.2, +213.6 /
+10.2 and +157.3 / +7.1 ps, insertion 564.5 ps (1.x) and 576.0 ps (2.0), skew 77.2 and 91.9 ps, the
patched bench of release 1.1 (its csr run fails as it should on release 1.0's RTL and routed ingest), the
grade's bench and result comparison, and, without the reconvergence credit, func SS +30.9 / +10.4 ps and FF
+218.2 / +4.6 ps.

Release 2.1 (``make GRADE=1200_lp -k own-checks`` inside ``make signoff-power-1200``, then
``power-1200-bench``, ``lockstep`` and ``sram-x-bench``)::

    PASS pewter_ring_tb
    xcheck: pass
    xcheck: fails as it should with the core reset withheld
    scan-flush pewter_lane: pass
    scan-flush pewter_ingest: pass
    scan-flush pewter_ttc: pass
    flat func  SS setup      9.8 ps (total       0.0)  hold     12.2 ps (total       0.0)
    flat func  FF setup    153.9 ps (total       0.0)  hold      5.9 ps (total       0.0)
    flat shift SS setup    785.4 ps (total       0.0)  hold     12.2 ps (total       0.0)
    flat shift FF setup    807.3 ps (total       0.0)  hold      6.0 ps (total       0.0)
    core_clk   36627 pins  insertion  573.0 ps (limit 595.0) at u_ingest/u_receive.last_pixel[2]$_DFFE_PP_/CLK  mean  528.2 ps ... skew  92.8 ps (limit 100.0)  pass
    lite_clk     144 pins  insertion  621.2 ps (limit 714.0) at u_ingest/u_registers.scratch[15]$_DFFE_PP_/CLK  mean  614.8 ps ... skew  43.6 ps (limit 100.0)  pass
    pewter_lane         22667     9.5    86.4     4.1  pass
    pewter_ingest       11045     1.6    97.4     1.0  pass
    pewter_ttc          36408     5.6    86.8     7.6  pass
    utilization at the start: 53.8% of 7798 um2        (pewter_lane, 0 failures)
    utilization at the start: 52.8% of 2924 um2        (pewter_ingest, 0 failures)
    utilization at the start: 52.7% of 27654 um2       (pewter_ttc, 0 failures)
    power-1200-bench workload: the same figures as release 2.0: FIGURE frame_cycles 1122
    power-1200-bench allmatch: the same figures as release 2.0: FIGURE allmatch_frame_cycles 1116 FIGURE frame_cycles 2064
    lockstep seed 1: pass in 24.1 s, 13294 beats taken, 105 frame records, 10 band records, 394 writes, 350 reads
    lockstep seed 2: pass in 20.6 s, 16301 beats taken, 139 frame records, 14 band records, 353 writes, 380 reads
    lockstep seed 3: pass in 21.2 s, 20441 beats taken, 124 frame records, 11 band records, 394 writes, 377 reads
    lockstep seed 4: pass in 22.0 s, 19565 beats taken, 114 frame records, 6 band records, 384 writes, 338 reads
    sram-x-bench: PASS, release 2.1 passes every run with no deselected edge at a gated macro, and release 2.0's ungated macros see deselected edges in every run

The floorplan lines are shortened here. All twelve runs of the top-level bench passed on release 2.1's
sources, and the workload and allmatch runs on release 2.0's. The flat engine's worst result ports: SS
setup +9.8 ps at ``res_tdata[5]`` (-14.2 ps at ``res_tdata[37]`` in run power-02), SS hold +12.2 ps at
``res_tready``, FF hold +5.9 ps; ``ev_tready`` reads +49.9 / +108.3 ps at SS. ``make measure`` was not part of this run; it gave
581,395 frames/s at de674df, whose RTL, bench and patches are those of 82898f1.

Hand-off
--------

Each hand-off target wrote its release's views into a folder of its own, found every sign-off run's inputs
unchanged, and timed the views alone within 1 ps of their references. Flat timing from each folder alone::

    release       mode  corner  sign-off setup      hold  hand-off setup      hold  result
    1.0           func  SS                30.9      20.6            30.9      20.6  pass
                  func  FF               214.0      10.2           214.0      10.2  pass
                  shift SS               892.4      28.1           892.4      28.1  pass
                  shift FF               915.3       7.5           915.3       7.6  pass
    1.1           func  SS                30.9      28.1            30.9      28.1  pass
                  func  FF               213.6      10.2           213.6      10.2  pass
                  shift SS               892.4      28.8           892.4      28.8  pass
                  shift FF               915.3       8.3           915.3       8.3  pass
    2.0           func  SS                 9.4       7.9             9.4       7.9  pass
                  func  FF               157.3       7.1           157.3       7.1  pass
                  shift SS               786.8       7.9           786.8       7.9  pass
                  shift FF               811.5       8.3           811.5       8.3  pass
    2.1           func  SS                 9.8      12.2             9.8      12.2  pass
                  func  FF               153.9       5.9           153.9       5.9  pass
                  shift SS               785.4      12.2           785.4      12.2  pass
                  shift FF               807.3       6.0           807.3       6.0  pass

Releases 1.0, 1.1 and 2.0 rebuilt
---------------------------------

Every file of releases 1.x and 2.0 in the table of ``runs/release-2.0.rst`` is byte for byte equal in this
build (sha256, first 16 digits), and release 2.1's routed DEFs equal those of run power-03 in the working
build:

=========================================  ==================  =========
File                                       sha256              Release
=========================================  ==================  =========
``pewter_lane/1_synth.v``                  32664f8d2b80862f    1.0
``pewter_lane/final/final.def``            42573430085bcdd7    1.0
``pewter_ingest/1_synth.v``                cb128ad9165e2f5e    1.0
``pewter_ingest/final/final.def``          3aa4e623a40c9897    1.0
``pewter_ttc/1_synth.v``                   2d253f3aa85ea412    1.0
``pewter_ttc/final/final.def``             7da2914319d87c0e    1.0
``eco/pewter_ingest/1_synth.v``            e65bbaab50aebeb2    1.1
``eco/pewter_ingest/final/final.def``      4c5fd3ccb1a5d0d0    1.1
``1200/pewter_lane/final/final.def``       91274d9732130839    2.0
``1200/pewter_ingest/final/final.def``     c51b63de04aa0e04    2.0
``1200/pewter_ttc/final/final.def``        36c8ed6aad9f4d6b    2.0
``1200_lp/pewter_lane/final/final.def``    51fd87dc84d26326    2.1
``1200_lp/pewter_ingest/final/final.def``  78a3e6b67a5efc5c    2.1
``1200_lp/pewter_ttc/final/final.def``     90febbb5a7f32cea    2.1
=========================================  ==================  =========

Open and not done
-----------------

- The flat result outputs keep +9.8 ps at SS and +5.9 ps of hold at FF: thin, but met.
- The bank clock leads fall short of 40 ps at FF (down to -2.7 ps); sign-off hold passes there.
- The clock trees and the repair buffers were not recovered beyond what the gates gave (run power-03 in
  ``runs/power-01.rst``: the top's recovery was taken back by the repair itself).
- The ingest's survivor stays in a sign-off with ``--release``, which runs no extra bench.
- No gate-level simulation with the kit's SRAM model; the SRAM edge count replaces it.

The run wrote no rows to ``runs/signoff.csv``, since it ran without ``--record``; release 2.1's rows there
are run power-02's, whose top row reads +2.8 ps of setup where this run reads +13.5 ps, with the same power.
