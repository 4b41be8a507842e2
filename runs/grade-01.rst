Implementation of the 1.2 GHz grade (runs grade-1 to grade-16)
==============================================================

Release 2.0 is release 1.1's RTL with the result stage's patch (``runs/result-01.rst``) laid out anew at
833 ps in release 1.1's outlines and pins, in ``build/1200`` (``make grade-1200 TARGET=...``). Each level's
floorplan and settings are release 1.x's, and the grade adds its constraints (``constraints/1200``) and
stage hooks (``flow/1200``): release 1.1's pins taken from its routed layout of the level, spare cells after
global placement, the ``lite_phase`` register's clock delay, and two ECO rounds at one corner each. The layout
tool runs at 8 threads. Figures of the layout flow are its own extraction and timing, not sign-off's.

Synthesis
---------

Synthesis builds adders to the clock, so at 833 ps the lane's band accumulator got a wider carry network
without a change of setting, and the cell areas barely moved (estimates of synthesis, ideal clocks):

======  =========================  =========================  ===============  ============
Level   941 ps, cells / um2        833 ps, cells / um2        Slack, 833 ps    Start util.
======  =========================  =========================  ===============  ============
lane    19,748 / 4,209.6           19,914 / 4,220.0           +4 ps            54.3%
ingest  8,545 / 1,582.3            8,444 / 1,577.3            +2 ps            54.8%
top     19,242 / 14,345.3          19,121 / 14,348.6          +2 ps            52.7%
======  =========================  =========================  ===============  ============

Every level stays inside the floorplan check's window (design review S4), so no outline changed.

Runs
----

grade-1 (caf1a8e, release 1.1's result stage). The lane closed in the flow at its first run (SS setup
+29.6 ps, FF hold +10.3 ps after routing) and the ingest too (+19.5 / +11.4 ps). The top with release 1.1's
result stage read ``res_tready`` to ``u_result.out_tdata[14]`` at -57.6 ps at global route in a later run,
which is finding S1 on a layout. Sign-off of this lane failed its structure check on 21 spare flops whose clock
pins the tree builder had left unconnected ("spare_0_8.CLK ... undriven"), and repair had given every tied
pin of a spare cell a tie cell of its own.

grade-2 and grade-3. The spare cells are kept from repair (``dont_touch``), and their flops are hung on the
nearest ungated leaf of the built tree in the route stage. The lane's global route then left one gcell at
full vertical capacity (22 of 22) and stopped before detailed routing, so the lane's M3 and M4 keep less in
reserve, applied in the route hook, where the stage's own adjustments are already set. An early sign-off
of the ingest on the neighbours' virtual clocks failed its sdc check: inputs held from 86 ps after the mean
arrival and outputs were due 86 ps short of their budget, so the virtual clocks now take no credit from the
neighbours' later edge (the specification's budgets count from the mean arrival), and the configurations give
the virtual clocks their uncertainty.

grade-4 (the result stage's patch in). The top's ``res_tready`` paths met setup at global route (-0.7 ps,
-57.6 ps before). Global routing after repair overflowed by one track beside the ingest's south-east corner,
where a spare group had been legalized into the channel, so spare groups now stand only at grid points 5 um
or more from every macro and partition. A sign-off timing run of the top (``--only sdc,slack,clocks,
electrical,constrained``) then passed everything but setup at SS, by 3.2 ps on ``res_tready`` to
``u_result.skid_valid`` and 2.5 ps to ``u_result.show[0]``::

    fail setup/func/SS: -0.003246 ns (at least 0), res_tready to u_result.skid_valid$_SDFF_PP0_/D; 2 of 15907 endpoints miss

That path held two hold buffers (54 ps at SS) that sign-off does not need: its FF hold slack with them was
+45.3 ps. The flow's sessions hold SS and FF together and so count the ports from a register of the engine,
whose clock path carries the derate, where sign-off counts from the neighbours' virtual clocks. The grade
therefore runs two ECO rounds after the flow's own, each with one corner loaded as sign-off loads it, setup
at SS and then hold at FF (``flow/eco_corner.tcl``), and the flow's leads are taken from the reference
register's own arrival.

grade-5. The top overflowed again beside the ingest's south-east corner (two gcells one track over), where
about 490 cells of the ring's write path stood in 16 by 10 um. A density screen of 60% over that corner in
global placement spread them.

grade-6. The screen, written as a soft partial blockage, reached the final DEF, whose reader refused it, so
the screens are taken off after placement.

grade-7 (8bcec76). Every level routed without overflow. The ECO rounds found nothing to repair at one
corner, with the flow's own extraction:

======  ============  ==========  =================================  ====================
Level   SS setup      FF hold     Spare cells (groups of 10)         Phase clock delay
======  ============  ==========  =================================  ====================
lane    +27.5 ps      +11.1 ps    210 (21), against 21,212 cells     -
ingest  +36.2 ps      +11.1 ps    90 (9), against 9,281 cells        -
top     +14.9 ps      +7.3 ps     320 (32), against 31,585 cells     2 stages, 54.1 ps
======  ============  ==========  =================================  ====================

The phase register's clock went from 314.8 to 368.9 ps at SS behind two ``BUFx2_ASAP7_75t_R`` stages. The
route hook found the pin's buffer already an SLVT cell and left it, and the final netlist holds
``HB1xp67_ASAP7_75t_SL`` there, so the hook's own swap did not decide that cell in this run. Sign-off of each level is recorded in
``runs/release-2.0.rst``.

grade-8. The lite tree moves with the phase register's clock (design review S8). On run grade-7's layouts
with the flow's own parasitics, the flat run read FF hold +0.6 ps on ``u_ingest/u_receive.frames[25]`` to
``u_ingest/u_registers.rdata[25]`` and under +6 ps on six more status bits, paths from ``core_clk`` to the
``lite_clk`` read registers that the ingest's own constraints, with both clocks at zero at its pins, do not
see as the engine does. The top's layout measured ``lite_clk`` at the ingest's pin 159.7 ps after
``core_clk`` at SS (mid of early and late) and 78.8 ps at FF, against 87.5 ps at SS in release 1.0. The
ingest's constraints now give ``lite_clk`` that offset as source latency (160 ps at SS, 79 ps at FF), which
its timing views leave out, and the ingest and the top were laid out again.

grade-9. With the new ingest the top's flat run, on the flow's parasitics, read SS setup -84.0 ps on
``res_tdata[34]``: the FF hold round had met a -0.8 ps output hold miss at the result pins with an
``HB1xp67`` at the pin itself, which takes 115 ps at SS to drive the pin's wire. A round at FF alone cannot
see that cost, so it was dropped, and the flow's own two-corner hold repair, which weighs both corners, is
left the outputs' hold with an allowance of 10 ps for the reconvergence credit that its reference register
gives them (the credit on ``res_tdata[0]`` at FF was 20.4 ps).

grade-10 (d9c6fd4). The SS round found nothing to repair (lane +27.5, ingest +34.6, top +9.9 ps). The flat
run on the flow's parasitics read SS setup +2.1 ps (``res_tdata[37]``) and hold -3.1 ps (``res_tdata[1]``),
FF setup +151.5 ps and hold -0.2 ps (``res_tdata[0]``). The result outputs' window at SS, from the DMA's
late edge plus the hold uncertainty to its early edge less the budget, is 632.8 to 853.3 ps, and their
arrivals span about as much: the entries are clocked behind their clock gates about 70 ps before the select
copies, and every bit's path meets both at its multiplexer.

grade-11. The entries' clock gates now get the same treatment as the phase register: two ``BUFx2`` stages
in front of each gate's clock pin, which moved them from 426.3 and 439.0 ps to 479.1 and 491.7 ps at SS,
next to the select copies. With the flow's parasitics the flat run then read SS setup +8.7 ps and hold
+4.9 ps, FF setup +152.6 ps and hold +8.3 ps; the result outputs read +8.7 / +12.8 ps at SS and +152.6 /
+9.9 ps at FF. The SS round found nothing to repair (top +16.6 ps), and the lane's and the ingest's final
DEFs equal run grade-10's.

Sign-off of run grade-11 with ``--record``: ``pewter_lane_1200`` and ``pewter_ingest_1200`` gave SIGNOFF
PASS (lane setup +33.5 ps and hold +11.2 ps, ingest +36.8 and +13.3 ps). The top's run was stopped after its
first checks had failed::

    fail hold/shift/SS: -0.016416 ns (at least 0), res_tready to u_result.skid_valid$_SDFF_PP0_/D; 2 of 22949 endpoints miss
    fail port_skew/func/SS/core_clk: 0.059292 ns (at most 0.04165), u_result.g_output[0].value[3]$_DFF_P_/CLK at 0.5526, mean 0.4933; 72 of 139 port registers over

The entries' two delay stages put them 59.3 ps from the mean arrival, over the 5% of the period that
sign-off allows a port register, so they get one stage. In shift mode the ports counted from a register of
the engine whose clock path carries the early derate, about 25 ps stricter than functional mode's virtual
clocks, and the layout flow times functional mode alone; the shift mode's ports now count from a virtual
tester's clock at the mean arrival (design review S13).

grade-12 and grade-13. With one stage on the entries' gates (426.3 to 454.8 ps and 439.0 to 467.3 ps), the
top overflowed one gcell just below the density screen, which now reaches down to the top of lane 1.

Sign-off of run grade-13 (stopped after 23 of its checks, every one but ``slack`` passing, ``clocks`` and
``sdc`` among them) missed setup at SS on three result outputs::

    fail output_setup/func/SS: -0.005003 ns (at least 0), u_result.g_output[1].value[64]$_DFF_P_/QN to res_tlast; 3 of 114 endpoints miss, by 0.005658 ns in all

The layout's round at SS alone had read +13.8 ps on the same path. Its arrival was within 5 ps of
sign-off's, but sign-off took the mean arrival of the top's registers, from which the outputs' setup counts,
14 ps earlier (499.6 against 513.6 ps). The round now repairs the top's setup to 20 ps, without taking out
buffers, since it does not time hold (run grade-14).

grade-14 (0f3ecd3). The round to 20 ps put the two registers that launched its two worst ends on their SLVT
twins. Sign-off of that top passed 22 of its checks, ``clocks``, ``sdc``, ``ir`` and ``power`` among them
(the run was stopped before the rest), and missed output setup at SS by 0.7 ps::

    fail output_setup/func/SS: -0.000653 ns (at least 0), u_result.g_output[0].value[33]$_DFF_P_/QN to res_tdata[33]; 2 of 114 endpoints miss, by 0.000671 ns in all

There the layout's round had read +20.5 ps. Paths launched by the entries, behind their clock gates, read
about 21 ps better in the layout's session than at sign-off, and those launched by the select copies about
14 ps, so the round now repairs to 30 ps (run grade-15, 24 entries on their SLVT twins, worst +16.1 ps on
``show[4]`` to ``res_tdata[60]`` in the layout's session).

Flat on the layout flow's parasitics, run grade-15's engine read SS setup -20.0 ps on ``res_tdata[60]`` and
-15.1 ps on ``res_tlast``, and FF hold +2.5 ps. The flat run counts the outputs' setup from the mean arrival
of all the engine's registers (478.3 ps at SS), the partitions' included, which lies about 21 ps before the
top's own registers' mean that the top's sign-off takes (499.6 ps). The result outputs' window at SS is
632.8 to 813.3 ps by the flat mean. Each output bit is launched from the select copies, whose paths through
the multiplexer are the longest, and from the entries, whose paths are the shortest, and the layout flow's
hold repair pads the short ones after the multiplexer, on the path that both share, so the select's paths
lose the padding too.

Sign-off of run grade-15 (34dbd1a, with ``--record``)::

    SIGNOFF FAIL pewter_ttc_1200 (not signed off): 29 passed; failed: slack, levels; not applicable: antenna, rebuilt, record
    fail output_hold/func/TT: -0.00335 ns (at least 0), u_result.g_output[1].value[51]$_DFF_P_/QN to res_tdata[51]; 1 of 114 endpoints miss
    fail pewter_lane: no run of its own has judged this GDS; see 'signoff help levels'

Setup at SS now passes, and one output misses hold at TT, a corner that the layout flow does not time. The
``levels`` item failed because the partitions' GDS files were written again by later layout runs after their
own sign-off runs (their DEFs are unchanged). Every other check passed, ``faults``, ``gatesim``, ``ir`` and
``clocks`` among them. The grade's own checks on this top (``make grade-1200 TARGET="flat-timing
clock-insertion vt-share"``, and ``scan-flush`` before it)::

    flat func  SS setup    -15.8 ps (total    -217.6)  hold      6.2 ps (total       0.0)
    flat func  FF setup    146.4 ps (total       0.0)  hold      6.2 ps (total       0.0)
    flat shift SS setup    786.8 ps (total       0.0)  hold      7.7 ps (total       0.0)
    flat shift FF setup    811.5 ps (total       0.0)  hold      8.4 ps (total       0.0)
    core_clk   36627 pins  insertion  576.0 ps (limit 595.0) at spare_7_8/CLK  mean  520.7 ps ... skew  91.9 ps (limit 100.0)  pass
    lite_clk     144 pins  insertion  589.8 ps (limit 714.0) ... skew  26.2 ps (limit 100.0)  pass
    pewter_lane 3.5  pewter_ingest 3.4  pewter_ttc 7.8 (SLVT, % of cells)  pass
    scan-flush pewter_ttc: pass (6 chains, 0 wrong bits)

The result outputs' timing is listed in ``signoff/pending``. The three attempts on it were the entries'
gates clocked one stage later, the round at SS to 20 ps and the round to 30 ps with SLVT launch registers.
By the outputs' setup alone, which counts one for one with the period, the flat engine would close at about
849 ps; that was not run.

grade-16 (ce8d37b). The flow's rounds load SS and FF in one timing mode, so the constraints that give the
neighbours' virtual clocks their latency and derate are read once for both corners, and the ports are timed
from one lead that fits neither corner exactly; TT is not loaded at all. A new stage of the top,
``eco_scenes`` (``flow/eco_scenes.tcl``, ``flow/scenes.tcl``, with the grade's settings in
``flow/1200/eco_scenes.tcl``), runs after the SS round on the routed database: it loads SS, TT and FF each
as a timing mode of its own with that corner's constraints and parasitics, so that each corner sees its
own virtual clocks as sign-off does one corner a run. Loaded with the sign-off run's own parasitics of run
grade-15's top, the session read that run's TT output hold miss as -3.26 ps against sign-off's -3.35 ps,
and the SS output setup within 0.1 ps of it. With the flow's own extraction the clock pins arrive about
5 ps earlier than with sign-off's (mean 494.0 against 499.4 ps at SS), so the session reads the ports about
4 ps worse on setup and hold alike, which the margins below cover.

The stage takes out the flow's 240 hold buffers in the cones of the result outputs and ``ev_tready``
(``scene_unpad_ports``), which sat after the output multiplexer and delayed the select copies' long paths,
then repairs setup to 25 ps and hold to 5 ps at every corner in up to three rounds, each routed and
extracted again. Two rounds were run. In the session the ports' worst setup at SS went from -3.5 to
+19.1 ps (``res_tready`` to ``u_result.skid_valid``; the result outputs +22.5 ps, ``res_tdata[21]``) and
their worst hold from -7.0 ps at TT to +0.9 ps at TT, +4.5 ps at FF and +14.1 ps at SS, for 268 added
cells; the top's rows are 83% filled. The partitions and their GDS were not laid out again. The round
lines' count of wires routed again (0) counts only wires that the stage's own script takes off; the buffer
removal and the repairs took off the wires of 165, 1, 132, 19 and 16 nets (the router's warnings), which the
detailed route of each round wired again with no violation left. The clean builds of the release runs at
a1fc5b9 and 141102f repeated these figures exactly (``runs/release-2.0.rst``).

Sign-off of this top with the two pending rows still listed passed every check but ``slack``, which failed
only because the rows no longer had a miss under them, and they were removed (commit a1fc5b9). The
grade's sign-off and own checks on these layouts are those of the release run (``runs/release-2.0.rst``).

Releases 1.0 and 1.1
--------------------

At commit 34dbd1a the main build's release 1.x files were built again from the committed scripts and
compared with a clean build of commit 8a33181 (``make -k -j3 -O signoff`` in a clone, whose own sign-off
failed only its ``lock`` and ``levels`` items, as the grade's locked limits were not yet in that commit).
Every file compared is byte for byte equal (sha256, first 16 digits):

===================================  ==================
File                                 sha256
===================================  ==================
``pewter_lane/1_synth.v``            32664f8d2b80862f
``pewter_lane/final/final.def``      42573430085bcdd7
``pewter_ingest/1_synth.v``          cb128ad9165e2f5e
``pewter_ingest/final/final.def``    3aa4e623a40c9897
``pewter_ttc/1_synth.v``             2d253f3aa85ea412
``pewter_ttc/final/final.def``       7da2914319d87c0e
``eco/pewter_ingest/1_synth.v``      e65bbaab50aebeb2
``eco/pewter_ingest/final/final.def``  4c5fd3ccb1a5d0d0
===================================  ==================

Release 1.x's sign-off was not run again at that commit; its figures in ``runs/signoff.csv`` are unchanged.

Not done
--------

Both items listed here before are now done: release 2.0's clean run (``runs/release-2.0.rst``) signed off
the three levels on the GDS files of that build. The top's output ports at SS, TT and FF are closed by the
layout stage of run grade-16, whose margins the sign-off run reads about 2 to 5 ps better than the stage's
own session.
