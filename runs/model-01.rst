RTL as a simulation model (runs model-01 and model-02)
======================================================

Two faults made the delivered RTL of every release disagree with the interface specification in
simulation, while the netlists were right. Both are mended at commit efba018 in ``rtl/`` and in the
patches of releases 2.0 and 2.1, the engine bench that shows them is added at 2fa71ee, and every
synthesized netlist of the four releases is byte for byte what it was at 295d6b9. Run model-01 is
the bench and the netlist comparison. Run model-02 is one sign-off of all eleven configurations
from an empty build folder at 2fa71ee.

Checks through a scan shift (R35)
---------------------------------

Every unit armed its checks after eight cycles of reset and disabled them only while the reset was
asserted. Scan mode holds the synchronized resets inactive, so in shift, in capture and until the
reset that must follow scan had reached a unit, the checks judged the state that the shift left.
In release 2.1 the result stage's output entries load in every shift cycle, because ``scan_en``
opens their clock gates, and ``idle_output_held`` fired in the first shift cycles.

Each unit with checks now holds a register beside its checks that ``scan_en`` sets and that eight
cycles of reset clear, and every check is disabled while it is set: the result stage, the ring,
its request queues and return path, the lane's band, and the ingest's directory, packer,
sequencer and sums (the last two take ``scan_en`` for it). Release 2.1's SRAM wrappers arm their
clock gate check in the same way from a new reset input, and its lane's band word check restarts
at the first reset after a shift.

The first version put the disarm into each unit's arming block, which synthesis reads. The lane's
and the ingest's netlists stayed equal, but the top's changed in every release (release 1.0's
``pewter_ttc/1_synth.v`` from 2d253f3aa85ea412 to 6c0636e8d45ffc48, 227 more nets). Synthesized
one file at a time, the request queue's or the return path's change alone gave the new netlist,
and the result stage's, the ring's and the phase register's alone did not. A separate dead
register beside the unchanged arming block changed it too. The register was then placed in a
region that synthesis does not read, but a region holding the register alone failed sign-off's
``design`` check (``rtl/tool_switches``, nine places), which allows such regions for assertions
only. In the committed version each region holds the register and the unit's checks, and
``design`` passes.

Reads at a change (R36)
-----------------------

``lite_clk`` is ``lite_phase`` registered on ``core_clk``. With a nonblocking assignment the
simulated ``lite_clk`` rose only after every core register of the same edge had updated, so a read
of ``STATUS`` or a counter whose ``csr_arready`` rose at that edge took the new value, one core
cycle later than the interface gives. The phase register now takes a blocking assignment, and
``lite_clk`` rises in the same simulation step as ``core_clk``. Synthesis builds the same flop
(the netlists below).

Engine bench
------------

``tests/engine/pewter_engine_tb.sv`` stands beside the top-level testbench. ``scan_shift`` applies
both resets at 16 cycles, sends three frames of 50 to 200 events at the full input rate and waits
until the engine is idle, then shifts for 2,000 cycles with ``scan_mode`` and ``scan_en`` high and
random ``scan_in`` at the functional period, applies both resets again, writes ``WINDOW`` to 1
and checks four frame records and two band records against the testbench package's model.
``read_edge`` writes ``WINDOW`` to 8 and sends 80 frames of 0 to 30 events on pixels 0 to 200, a
tenth of the events with a malformed nibble, while reads of ``STATUS``, ``FRAMES``, ``DROPS``,
``WINDOWS`` and ``EVICTIONS`` start at random ``lite_clk`` edges. Each read is held to the value of
its register's core-domain source in the cycle before its ``csr_arready`` edge, and the run fails
unless a ``STATUS`` read and a counter read met a change at their edge. The core reset ends a
cycle after the lite reset in some seeds, so that the input's handshakes fall on either phase of
``lite_clk``: with seed 1 the ``DROPS`` changes meet read edges, with seed 2 the ``FRAMES`` changes.

``make engine-bench``, seeds 1 and 2, by the simulator. Before is the RTL of 295d6b9 (release
trees built by the same patches), after is efba018. A failing ``read_edge`` stops after 10 wrong
reads:

=======  ==============  ============================================  ==========================
Release  Test            295d6b9                                       efba018
=======  ==============  ============================================  ==========================
1.0      ``scan_shift``  pass                                          pass
1.0      ``read_edge``   fail, 10 reads (seed 1: ``STATUS`` 0x5B,      pass, 5,915 and 5,792
                         expected 0x59)                                reads
1.1      ``scan_shift``  pass                                          pass
1.1      ``read_edge``   fail, 10 reads                                pass
2.0      ``scan_shift``  pass                                          pass
2.0      ``read_edge``   fail, 10 reads                                pass
2.1      ``scan_shift``  fail, ``idle_output_held``                    pass
2.1      ``read_edge``   fail, 10 reads                                pass
=======  ==============  ============================================  ==========================

The faulty copies end as they should::

    engine-bench checks_through_scan (2.1, scan_shift): fails as it should: ERROR: build/engine/checks_through_scan/rtl/pewter_result_stage.sv:220: [ProcAssertFail] concurrent assertion failed
    engine-bench lite_clk_after_core (1.0, read_edge): fails as it should: ERROR: cycle 4204: STATUS read at a lite_clk edge: 0x0000005b, expected 0x00000059 from the core cycle before the edge

Built by hand with the options of the project's Verilator build on release 2.1's RTL at 0.833 ns,
Verilator gave the same verdicts for both tests at seeds 1 and 2, before and after (its random
streams differ, so the read counts do)::

    before scan_shift 1, 2: Assertion failed in pewter_engine_tb.dut.u_result.idle_output_held
    before read_edge 1: ERROR: cycle 852: STATUS read at a lite_clk edge: 0x0000002b, expected 0x00000029
    before read_edge 2: ERROR: cycle 6096: STATUS read at a lite_clk edge: 0x00000083, expected 0x00000081
    after scan_shift 1, 2: BENCH PASS
    after read_edge 1: 5749 reads, 9 of STATUS, 2 of FRAMES, 0 of DROPS, 0 of WINDOWS, 0 of EVICTIONS at a change; BENCH PASS
    after read_edge 2: 5931 reads, 8 of STATUS, 2 of FRAMES, 0 of DROPS, 0 of WINDOWS, 0 of EVICTIONS at a change; BENCH PASS

Netlists
--------

Every level of every release synthesized at 295d6b9 and at efba018 on this machine, sha256, first
16 digits. The two columns are equal, and release 1.0's and 1.1's equal those of the release runs
(``runs/release-2.0.rst``):

=========================================  ==================  =======
File                                       sha256              Release
=========================================  ==================  =======
``pewter_lane/1_synth.v``                  32664f8d2b80862f    1.0
``pewter_ingest/1_synth.v``                cb128ad9165e2f5e    1.0
``pewter_ttc/1_synth.v``                   2d253f3aa85ea412    1.0
``eco/pewter_ingest/1_synth.v``            e65bbaab50aebeb2    1.1
``1200/pewter_lane/1_synth.v``             bd972011e81eece5    2.0
``1200/pewter_ingest/1_synth.v``           5c168fabf8947b42    2.0
``1200/pewter_ttc/1_synth.v``              9dfe9df31bfbafa9    2.0
``1200_lp/pewter_lane/1_synth.v``          7621c8531a8dd10c    2.1
``1200_lp/pewter_ingest/1_synth.v``        8948411eccaefdba    2.1
``1200_lp/pewter_ttc/1_synth.v``           b3020b287a1fc3ed    2.1
=========================================  ==================  =======

With the netlists equal no layout changes, so no ECO and no new layout was needed. The regenerated
patches of releases 2.0 and 2.1 give each release's new sources from release 1.1's, checked against
the sources mended directly.

Other checks at efba018, before run model-02: the top-level testbench by the simulator, 12 of 12 on
release 1.0's RTL with frame cycles 1,122, 1,116 and 2,064; ``make ingest-test``,
``result-compare``, ``ring-latency`` and ``xcheck``; release 1.1's function checks (``make
ci-eco-function``: lock, design, bench); release 2.1's (``make GRADE=1200_lp ci-function``: lock,
design, bench, coverage, mutants), all passing.

Sign-off again (run model-02)
-----------------------------

The repository was cloned at 2fa71ee into a new work tree whose ``build/`` was a link to an empty
cache folder, and ``make -k -j3 -O signoff SIGNOFF_FLAGS=--release`` was run once in it, from
2026-12-25 20:15:42 to 23:40:48 UTC (205 min 6 s; make exited 0), with nothing else on the machine
but a few short simulations. It built all four releases, ran the sign-off command with its release
bars on all eleven configurations, the project's own checks of every release, the engine bench and
the four hand-offs. The verdict listings in ``runs/signoff/`` are written from its output by
``scripts/verdict_listing.py``::

    SIGNOFF PASS pewter_ingest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ingest_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_lane_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_lane_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ingest_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ttc: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pewter_ingest_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ttc_1200: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pewter_ttc_1200_lp: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pewter_ttc_eco: 32 passed; not applicable: antenna, rebuilt

Every figure line and every mutant survivor of the eleven listings equals that of run release-2.1
(``runs/release-2.1.rst``); only the order and times of the check lines and the item counts of the
``lock`` and ``rtl`` checks against the older listings differ. The survivors are release 1.x's
ingest survivor 19 and release 2.0's and 2.1's (19 and 20), ``u_sequencer.job_base[4]`` stuck at 0,
as before. The own checks printed the same results as in run release-2.1: flat functional timing
at SS +30.9 / +20.6 ps (1.0), +30.9 / +28.1 ps (1.1), +9.4 / +7.9 ps (2.0) and +9.8 / +12.2 ps
(2.1), ``core_clk`` insertion 564.5 ps (1.x), 576.0 ps (2.0) and 573.0 ps (2.1), the lockstep bench
(four seeds), the SRAM edge count, the scan flush at all three levels of each release, the
four-state reset run, and each hand-off's flat timing equal to its sign-off run. The engine bench
printed the lines of run model-01.

Every synthesized netlist equals the table above, and every routed DEF equals those of run
release-2.1 (release 1.0: lane 42573430085bcdd7, ingest 3aa4e623a40c9897, top 7da2914319d87c0e;
1.1: ingest 4c5fd3ccb1a5d0d0; 2.0: lane 91274d9732130839, ingest c51b63de04aa0e04, top
36c8ed6aad9f4d6b; 2.1: lane 51fd87dc84d26326, ingest 78a3e6b67a5efc5c, top 90febbb5a7f32cea).

``.ci/run`` then ran on a clean clone of 201f58c, whose code is that of 2fa71ee, with an empty
HOME on an otherwise idle machine, and passed in 870 s, the engine bench included.

Not done
--------

- In the RTL a shift moves no chain, because the chains are stitched in layout, so it changes only
  the registers behind clock gates. On releases 1.0 to 2.0 that broke no checked invariant, and
  ``scan_shift`` passed there before the mend as well. The mend there rests on reading and on
  release 2.1's run.
- ``read_edge`` reads the core-domain sources by their names in the ingest's register block, so it
  runs on RTL only. The synthesized netlist was not simulated with it.
- Neither test runs in capture mode apart from the shift.
