Release 1.1 (run release-1.1)
=============================

Release 1.1 is commit 31c0694. The repository was cloned at that commit into a new work tree whose
``build/`` was a link to an empty cache folder, and ``make -k -j3 -O signoff SIGNOFF_FLAGS=--release`` was
run once in it, from 2026-12-23 21:46:06 to 23:46:26 UTC (120 min 20 s of wall time; make exited 0). That
one command synthesized release 1.0's three levels and took each to GDS, made the patched sources, ran the
ECO on release 1.0's routed ingest (``runs/eco-02.rst``), wrote release 1.1's views and GDS, ran the
sign-off command with its release bars on all five configurations, the project's own checks of both
releases, and ``make handoff`` for release 1.1. ``.ci/run`` ran beside it, at low priority, on a clean
clone of the same commit with an empty HOME, and passed in 2,223 s. The commits after 31c0694 change
documents and records only.

Sign-off verdicts
-----------------

The verdict listings, with the mutant survivors, are in ``runs/signoff/``, written from the run's printed
output by ``scripts/verdict_listing.py``.

::

    SIGNOFF PASS pewter_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ingest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ttc: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pewter_ingest_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pewter_ttc_eco: 32 passed; not applicable: antenna, rebuilt

=====================  ==========  ===========  ===========  ============  ===========  =========
Configuration          Setup, ps   Hold, ps     Die, um2     Synth cells   Power, mW    IR drop
=====================  ==========  ===========  ===========  ============  ===========  =========
``pewter_lane``        +31.2       +10.3        7,992.9      19,746        17.4         0.26%
``pewter_ingest``      +69.3       +6.3         3,064.4      8,543         11.0         0.42%
``pewter_ttc``         +38.2       +10.2        63,805       19,221        218.6        1.85%
``pewter_ingest_eco``  +69.3       +6.3         3,064.4      8,404         11.0         0.42%
``pewter_ttc_eco``     +38.2       +10.2        63,805       19,221        218.6        1.85%
=====================  ==========  ===========  ===========  ============  ===========  =========

The ECO'd ingest's synthesized cell count is that of the patched RTL's synthesis, its equivalence
reference. Its frozen check found 0 changes of ports, pins, pin order, outline, clock tree and placement,
with one removed cell allowed by its ``except`` entry, and gave ``cells_added`` 1, ``cells_removed`` 1,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 7, within its goals (0 moved, at most 30
added). The filler beside the new cell is not counted as a cell. The ECO'd engine's frozen check found 0
changes of ports, netlist, clock tree and logic against release 1.0's top netlist. Its levels check read
``pewter_lane``'s and ``pewter_ingest_eco``'s runs, both PASS, and its faults check saw all four listed
faults caught.

Mutant draws: lane 30 of 30 and 20 of 20, ingest (both configurations) 29 of 30 and 20 of 20, top (both
configurations) 30 of 30 and 20 of 20. The one survivor, in both ingest configurations::

    survivor 19 (all): rtl/pewter_ingest_sequencer.sv:174: u_sequencer.job_base[4] stuck at 0 in
    'if (beat_valid) begin', in the logic of u_sequencer.job_base (Yosys's $mux, pin A, bit 4 of 12)

It changes the job bus only between job beats and is argued equivalent at the ports in
``runs/mutants-01.rst``.

Own checks
----------

Release 1.0 (``make -k ring-latency xcheck scan-flush flat-timing clock-insertion vt-share check-floorplan
check-floorplan-pewter_ttc``) printed the same result lines as in ``runs/release-1.0.rst``, among them::

    PASS pewter_ring_tb
    xcheck: pass
    xcheck: fails as it should with the core reset withheld
    scan-flush pewter_lane: pass
    scan-flush pewter_ingest: pass
    scan-flush pewter_ttc: pass
    flat func  SS setup     30.9 ps (total       0.0)  hold     20.6 ps (total       0.0)
    flat func  FF setup    214.0 ps (total       0.0)  hold     10.2 ps (total       0.0)
    flat shift SS setup    892.4 ps (total       0.0)  hold     28.1 ps (total       0.0)
    flat shift FF setup    915.3 ps (total       0.0)  hold      7.5 ps (total       0.0)

Release 1.1 (``make -k eco-flat-timing eco-clock-insertion eco-scan-flush eco-xcheck eco-vt-share
eco-bench eco-bench-netlist``)::

    flat func  SS setup     30.9 ps (total       0.0)  hold     28.1 ps (total       0.0)
    flat func  FF setup    213.6 ps (total       0.0)  hold     10.2 ps (total       0.0)
    flat shift SS setup    892.4 ps (total       0.0)  hold     28.8 ps (total       0.0)
    flat shift FF setup    915.3 ps (total       0.0)  hold      8.3 ps (total       0.0)
    core_clk   36498 pins  insertion  564.5 ps (limit 595.0) ... mean  516.6 ps ... skew  77.2 ps (limit 100.0)  pass
    lite_clk     144 pins  insertion  535.9 ps (limit 714.0) ... mean  529.8 ps ... skew   9.2 ps (limit 100.0)  pass
    scan-flush pewter_ingest: pass
    scan-flush pewter_ttc: pass
    pewter_ingest       10335     1.7    97.6     0.7  pass
    pewter_ttc          36015     5.1    91.7     3.2  pass
    xcheck: pass
    xcheck: fails as it should with the core reset withheld
    eco-bench patched csr: pass in 0.4 s
    eco-bench release csr: fails as it should in 0.4 s: ERROR: cycle 382: STATUS.RETAINED 1 (STATUS 0x00000009 response 00) after an empty beat without ev_tlast after READY, expected 0
    eco-bench release-netlist csr: fails as it should in 0.6 s: ERROR: cycle 382: STATUS.RETAINED 1 ...
    eco-bench release-netlist csr: the same 6 errors as on release 1.0's RTL
    eco-bench-netlist csr: pass in 0.8 s

The other eleven runs of the patched bench passed on the patched RTL and on release 1.0's RTL and netlist.
The scan flush of release 1.1 shifted through the ECO'd ingest's chain (2,941 flops) and the engine's six
chains with it. Flat hold in functional mode at SS is 7.5 ps better and shift hold at FF 0.8 ps better
with the ECO'd ingest, and FF functional setup 0.4 ps worse. These runs read release 1.1's sign-off
parasitics, and the worst paths were not compared path by path.

Hand-off
--------

``make handoff`` wrote release 1.1's views from ``build/eco``. Its checks read every sign-off run's inputs
unchanged (the engine's 19, the lane's 5, the ECO'd ingest's 8), found the 9 handed-off GDS, abstracts and
partition timing views among the files that the runs read, and timed the views alone::

    mode  corner  sign-off setup      hold  hand-off setup      hold  result
    func  SS                30.9      28.1            30.9      28.1  pass
    func  FF               213.6      10.2           213.6      10.2  pass
    shift SS               892.4      28.8           892.4      28.8  pass
    shift FF               915.3       8.3           915.3       8.3  pass

Release 1.0's views (``make handoff-1.0``) were not written in this run.

Before and after
----------------

=============================  =====================  =====================
Setup / hold, ps               Release 1.0            Release 1.1
=============================  =====================  =====================
Lane                           +31.2 / +10.3          +31.2 / +10.3
Ingest                         +69.3 / +6.3           +69.3 / +6.3
Top                            +38.2 / +10.2          +38.2 / +10.2
Flat, func, SS                 +30.9 / +20.6          +30.9 / +28.1
Flat, func, FF                 +214.0 / +10.2         +213.6 / +10.2
Flat, shift, SS                +892.4 / +28.1         +892.4 / +28.8
Flat, shift, FF                +915.3 / +7.5          +915.3 / +8.3
=============================  =====================  =====================

Both columns are from this run. ``make measure`` was not run again; the ECO changes no path that it
measures, and ``doc/measurements.rst`` keeps release 1.0's figures.
