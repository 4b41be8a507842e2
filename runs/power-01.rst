Release 2.1 layouts and sign-off (run power-01)
===============================================

Release 2.1 is release 2.0's RTL with ``power1200/01_sram_clock_gates.patch`` and
``power1200/02_register_gating.patch`` applied, laid out by ``make power-1200 TARGET=...`` (``GRADE=1200_lp``)
in ``build/1200_lp`` and signed off with ``signoff/pewter_*_1200_lp.toml``. Run power-01 built the three levels
from commits d23b0d4 (RTL), 78dd266 (flow) and 1bfe758 (make), and signed them off into
``build/signoff/pewter_lane_1200_lp``, ``pewter_ingest_1200_lp`` and ``pewter_ttc_1200_lp``. The top's
sign-off ran at commit 2fd64e3. Power figures are the power check's, on the workload at TT.

Both partitions gave SIGNOFF PASS and met their goals. The top passed 30 checks and failed ``levels``, and
the flat insertion check failed on the ingest's clock pin delay. Run power-02, at the end of this record,
signed off all three levels; flat functional setup at SS is open there.

Ingest clock pins at the top
----------------------------

A first layout of the top on the same flow without a pin delay missed sign-off setup by 10.2 ps
(``res_tready`` to ``u_result.show[4]``, and ``res_tdata[21]`` at -7.2 ps), and the flat run read
core_clk insertion 563.4 ps and skew 104.6 ps, the earliest pins being the ingest's packer registers at
458.8 ps. The gated ingest's own tree is about 26 ps longer than release 2.0's, and the top's tree clocked
its pins about 40 ps earlier than in release 2.0 to make up for it. Run power-01 therefore delays both
clock pins of the ingest (``core_clk`` and ``lite_clk``) by two delay stages, 56 ps, behind the top's tree
(``flow/1200_lp/pewter_ttc.tcl``). Sign-off setup then passed, but the ingest's latest register moved past
the insertion cap::

    core_clk   36627 pins  insertion  598.0 ps (limit 595.0) at u_ingest/u_receive.last_pixel[2]$_DFFE_PP_/CLK  mean  528.2 ps  earliest  480.7 ps at u_ring.g_bank[4].u_bank.u_sram.u_macro/clk  skew 117.3 ps (limit 100.0)  FAIL
    lite_clk     144 pins  insertion  643.1 ps (limit 714.0) at u_ingest/u_registers.scratch[15]$_DFFE_PP_/CLK  mean  636.2 ps  earliest  576.7 ps at u_lite_reset_sync.first_n$_DFF_P_/CLK  skew  66.4 ps (limit 100.0)  pass

With two stages the skew runs from a bank's SRAM clock pin to an ingest register, and the ingest's latest
register sets the insertion.

Sign-off
--------

========================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                    Lane, 2.0        Lane, 2.1        Ingest, 2.0      Ingest, 2.1      Top, 2.0         Top, 2.1
========================  ===============  ===============  ===============  ===============  ===============  ===============
Verdict                   PASS             PASS             PASS             PASS             PASS             FAIL (levels)
Setup, ps                 +33.5            +33.0            +36.8            +48.2            +24.1            +20.9
Hold, ps                  +11.2            +11.5            +13.3            +6.4             +3.2 (TT)        +4.8 (TT)
IR drop                   0.29%            0.21%            0.47%            0.24%            2.15%            1.53%
Synthesized cells         19,912           19,464           8,447            8,289            19,100           19,115
========================  ===============  ===============  ===============  ===============  ===============  ===============

Columns 2.0 are run release-2.0 and columns 2.1 are run power-01. The partitions passed 29 checks each
(``record`` not applicable, as each run wrote the record). The top's failing check and the power goals,
as items of the runs' ``report.json`` (configuration, check and item, then the item's text)::

    pewter_ttc_1200_lp    levels pewter_lane            build/signoff/pewter_lane_1200_lp/report.json says PASS
    pewter_ttc_1200_lp    levels pewter_ingest          no run of its own has judged this GDS; see 'signoff help levels'
    pewter_lane_1200_lp   goals power_mw                15.376 (at most 15.8)
    pewter_lane_1200_lp   goals macro_power_mw          9.6588 (at most 9.9)
    pewter_lane_1200_lp   goals sequential_power_mw     2.5855 (at most 2.7)
    pewter_ingest_1200_lp goals power_mw                6.8263 (at most 7.9)
    pewter_ingest_1200_lp goals macro_power_mw          4.6274 (at most 5.1)
    pewter_ingest_1200_lp goals sequential_power_mw     1.2509 (at most 1.5)
    pewter_ttc_1200_lp    goals power_mw                183.62 (at most 196)

The ingest was laid out again after its own sign-off run. A layout run rewrites the GDS, whose bytes differ
even where the DEF is identical, so the top's ``levels`` check found no run that had judged the ingest's
GDS. The power check then counted the ingest with only what its Liberty view states, which is nothing: the
top's 183.624 mW leaves out the ingest's own 6.83 mW. With it the engine takes 190.45 mW, still under the
goal of 196 mW.

The top's ``faults`` check caught 6 of 6, among them ``lane_lag_gate_late`` by the lockstep bench and
``sum_gate_without_readout`` by the top-level bench. One mutant of the ingest survived its sign-off run::

    survivor 20 (all): .../1200_lp/src/rtl/pewter_ingest_sequencer.sv:174: u_sequencer.job_base[4] stuck at 0 in 'if (beat_valid) begin', in the logic of u_sequencer.job_base (Yosys's $mux, pin A, bit 4 of 12)

It clears a bit of the job bus between beats on the hold path, where no lane reads it. The ingest job bench
(``tests/ingest/ingest_job_tb.sv``, commit 48704c1, an ``[[extra_bench]]`` of ``pewter_ingest_1200_lp`` and
part of ``make ingest-test``) checks the bus in every cycle between jobs and catches it. Sign-off's coverage
and mutants checks, run again with it, gave 30 of 30 and 20 of 20. A sign-off with ``--release`` runs no extra bench, so there the
survivor remains (29 of 30, above the 85% bar).

Power
-----

Sign-off power by the power check's figures, in mW (``scripts/power_split.py --before _1200 --grade
_1200_lp``). Leakage is contained in the four classes above it.

==========================  =========  =========  ===========  ===========  ========  ========
Figure                      Lane, 2.0  Lane, 2.1  Ingest, 2.0  Ingest, 2.1  Top, 2.0  Top, 2.1
==========================  =========  =========  ===========  ===========  ========  ========
``power_mw``                19.750     15.376     12.446       6.826        247.391   183.624
``macro_power_mw``          13.519     9.659      8.989        4.627        235.753   172.724
``sequential_power_mw``     3.018      2.586      2.204        1.251        3.635     3.688
``clock_power_mw``          1.848      1.745      1.042        0.758        4.510     3.845
``combinational_power_mw``  1.363      1.386      0.212        0.190        3.493     3.367
``leakage_power_mw``        0.283      0.287      0.266        0.262        2.117     2.111
==========================  =========  =========  ===========  ===========  ========  ========

The top's 2.0 column counts both partitions with their own runs (91.44 mW), and its 2.1 column only the
lanes (61.50 mW), as above.

In the power check's own simulation of each level's final netlist on the workload, the edges at each
macro's clock pin, over those at the clock port, equal the duty of its ``ce_in``, so no gated macro sees an
edge without its select there:

======  ===============  =====  ===================  ===================  =============  ==========  ==========
Level   Macro            Count  Clocked, 2.0         Clocked, 2.1         Selected, 2.1  Kit, 2.0    Kit, 2.1
======  ===============  =====  ===================  ===================  =============  ==========  ==========
lane    fakeram7_256x32  2      100.0%               40.3%                40.3%          6.47        2.61
ingest  fakeram7_64x28   2      100.0%               31.7 to 33.2%        31.7 to 33.2%  6.47        2.11
top     fakeram_256x64   16     100.0%               35.9 to 36.0%        35.9 to 36.0%  51.76       18.66
======  ===============  =====  ===================  ===================  =============  ==========  ==========

Kit is the internal power of the level's macros in the kit's view, in mW. The SRAM figures moved by
-3.86 mW in a lane, -4.36 mW in the ingest and -33.09 mW in the ring, as the plan estimated (3.86, 4.36 and
33.10 mW). The saving is a charge of the kit's typical-only view and an estimate. The register gating took
the registers to 2.586 mW in a lane and 1.251 mW in the ingest, against estimates of 2.55 and 1.23 mW from
the gated groups' enable duty.

By unit, in mW, from the same script. Each level's listing leaves out the fixed SRAM allowance, and the top's
partitions row counts every partition with its own run, the ingest included.

==========================  ===========  ===========  ======
Unit (lane)                 release-2.0  power-01     Change
==========================  ===========  ===========  ======
band SRAMs                  6.80         2.92         -3.88
clock tree                  1.64         1.54         -0.11
accumulate                  1.47         1.42         -0.05
stream                      0.88         0.88         0.00
merge                       0.70         0.70         +0.01
repair buffers              0.47         0.50         +0.03
port registers and buffers  0.44         0.35         -0.09
control                     0.33         0.02         -0.31
band                        0.22         0.22         0.00
spare cells                 0.01         0.03         +0.02
total, allowance left out   12.97        8.60         -4.37
==========================  ===========  ===========  ======

==========================  ===========  ===========  ======
Unit (ingest)               release-2.0  power-01     Change
==========================  ===========  ===========  ======
frame-sum SRAMs             6.79         2.40         -4.39
clock tree                  0.97         0.69         -0.27
packer                      0.83         0.16         -0.67
receive                     0.66         0.44         -0.22
port registers and buffers  0.28         0.28         0.00
directory                   0.26         0.21         -0.05
sequencer                   0.21         0.21         0.00
repair buffers              0.09         0.07         -0.02
region sums                 0.05         0.05         -0.01
registers                   0.03         0.03         0.00
spare cells                 0.01         0.01         0.00
total, allowance left out   10.19        4.57         -5.62
==========================  ===========  ===========  ======

==========================  ===========  ===========  ======
Unit (top)                  release-2.0  power-01     Change
==========================  ===========  ===========  ======
partitions                  91.50        68.39        -23.11
ring bank SRAMs             54.28        20.99        -33.29
clock tree                  3.76         3.26         -0.50
crossbar                    3.47         3.51         +0.05
repair buffers              2.34         2.22         -0.12
bank interfaces             1.56         1.56         0.00
result stage                0.04         0.04         0.00
clocks and resets           0.02         0.02         0.00
port registers and buffers  0.01         0.01         0.00
spare cells                 0.01         0.05         +0.04
total, allowance left out   156.99       100.05       -56.94
==========================  ===========  ===========  ======

The lane's control unit lost 0.31 mW with its lag bases and counts gated, and the ingest's packer 0.67 mW
with its queue data gated. The clock trees lost 0.11 mW in a lane, 0.27 mW in the ingest and 0.50 mW at
the top, and the other logic moved by less than 0.13 mW at any level.

Release 2.1's own checks
------------------------

On the same layouts (``make GRADE=1200_lp flat-timing clock-insertion vt-share``), besides the insertion
lines above::

    flat func  SS setup      8.7 ps (total       0.0)  hold     17.6 ps (total       0.0)
    flat func  FF setup    157.6 ps (total       0.0)  hold      7.7 ps (total       0.0)
    flat shift SS setup    785.4 ps (total       0.0)  hold     22.2 ps (total       0.0)
    flat shift FF setup    807.3 ps (total       0.0)  hold      7.7 ps (total       0.0)

The SLVT share is 4.1% in the lane, 1.0% in the ingest and 7.1% at the top. The scan flush of all three
levels' routed netlists passed, the four-state reset run passed and failed as it should with the core reset
withheld, and the floorplan checks passed (lane 53.8% and ingest 52.8% at the start). On release 2.1's
sources the top-level bench (``make power-1200-bench``) passed 12 of 12 with release 2.0's frame cycles
(1,122, 1,116 and 2,064), the
ring latency run read 7 cycles for every bank, ``make lockstep`` passed 4 seeds of 150,000 cycles (about
2.5 minutes) and fails on the fault ``tests/faults/lag_gate_late.patch``, and ``make sram-x-bench`` gave::

    sram-x-bench release 2.1 workload: pass, bench pass, deselected edges at 0 of 26 macros, 74 edges with an unknown select
    sram-x-bench release 2.1 csr: pass, bench pass, deselected edges at 0 of 24 macros, 14 at the 2 frame-sum macros, whose gate opens on a superset of the select, 74 edges with an unknown select
    sram-x-bench release 2.0 workload: fails as it should, bench pass, deselected edges at 26 of 26 macros (600652 in all, at least 21683 each), 74 edges with an unknown select
    sram-x-bench: PASS, release 2.1 passes every run with no deselected edge at a gated macro, and release 2.0's ungated macros see deselected edges in every run

The allmatch run gave 0 of 26 as well, and the core reset run 87 edges at the frame-sum macros. Those edges
fall in issue cycles without a read, which the gate's superset of the select allows.

Clock stages
------------

The gate report of each layout run gave these figures at finish. The partitions' SRAM pins at SS are
218.8 and 229.1 ps in the lane against a register mean of 232.1 ps, and 183.5 and 178.6 ps in the ingest
against 177.9 ps. The lane's pin at 218.8 ps lies 13.3 ps early, because a delay stage is coarser than the 10 ps
tolerance. The gates' enables have +160.6 ps of setup in the lane, +84.9 to +87.8 ps in the ingest and
+219 to +452 ps at the top. After repair at SS the banks lead their earliest input register by 11 to 50 ps,
and at FF by -2.7 to about 30 ps, and hold repair makes up the rest (sign-off hold passes). The latest clock
pin is a functional register at every level, with the spare flops in the tree.

Failed or not checked
---------------------

- The top's ``levels`` check, so release 2.1 is not signed off, and the top's ``power_mw`` leaves out the
  ingest's own run.
- Flat core_clk insertion (598.0 ps against 595 ps) and skew (117.3 ps against 100 ps).
- The ingest survivor stays in a sign-off with ``--release``, which runs no extra bench.
- The clock tree and the repair buffers were not recovered beyond what the gates gave. The goals were met
  without it.
- No gate-level simulation with the kit's SRAM model was run. No read path of the engine takes a macro's
  output after an unselected edge, so such a run could not tell gated from ungated macros. The SRAM edge
  count (``make sram-x-bench``) replaces it.
- The bank lead at FF is not held by the stage, and an early partition SRAM pin is not flagged (the
  reading review's findings 3 and 8 in the design review). That reading of the clock stages came after the
  partitions' first layouts and during the top's first, not before the first full layout.

Run power-02
------------

Two delay stages on the ingest's clock pins were one too many: they closed the top's setup but put the
ingest's latest register past the insertion cap and widened the skew from the ring's SRAM pins. Run power-02
(commit de674df) lays out the top again with one delay stage on both of the ingest's clock pins::

    route: 1 stages delay u_ingest/core_clk from 375.1 to 407.1 ps
    route: 1 stages delay u_ingest/lite_clk from 518.6 to 549.9 ps

The partitions were laid out again with identical DEFs, and each was signed off again, so that the top's
``levels`` check finds the GDS that it reads judged and its power counts the ingest. All three levels gave
SIGNOFF PASS (``runs/signoff/*_1200_lp.txt``); the top's run wrote its figures to ``runs/signoff.csv``.

====================================  ======================  ======================
Figure                                power-01                power-02
====================================  ======================  ======================
top setup, sign-off                   +20.9 ps                +2.8 ps (``res_tdata[37]``)
top hold, sign-off                    +4.8 ps (TT)            +7.4 ps (TT)
top ``power_mw``                      183.62 (ingest left     190.49 (goal 196)
                                      out), 190.45 with it
top ``levels``                        FAIL                    PASS
flat func SS setup / hold             +8.7 / +17.6 ps         **-14.2** / +12.1 ps
flat func FF setup / hold             +157.6 / +7.7 ps        +139.9 / +5.9 ps
flat shift SS setup / hold            +785.4 / +22.2 ps       +785.4 / +12.2 ps
flat shift FF setup / hold            +807.3 / +7.7 ps        +807.3 / +5.9 ps
core_clk insertion, flat              598.0 ps (FAIL)         573.0 ps
core_clk skew, flat                   117.3 ps (FAIL)         92.8 ps
lite_clk insertion / skew, flat       643.1 / 66.4 ps         621.2 / 43.6 ps
SLVT, lane / ingest / top             4.1 / 1.0 / 7.1%        4.1 / 1.0 / 7.7%
====================================  ======================  ======================

The insertion and skew now pass, with the earliest pin the bank 4 SRAM clock at 480.3 ps and the latest an
ingest register at 573.0 ps. Flat functional setup at SS misses on three result outputs::

    flat func  SS setup    -14.2 ps (total     -36.8)  hold     12.1 ps (total       0.0)
    flat func  SS res_tdata      setup    -14.2 ps at res_tdata[37]  hold     24.4 ps at res_tdata[10]

The top's own sign-off reads the same path at +2.8 ps (``u_result.show[2]`` to ``res_tdata[37]``). The
flat run counts the outputs from the mean arrival of all the engine's registers, which lies about 17 ps
before the top's own, as in release 2.0 (+24.1 ps at the top, +9.4 ps flat). The top's last stage repairs
the ports' setup to 25 ps for that reason, but its round in run power-02 ended at +2.4 ps at
``res_tdata[37]`` by the stage's own timing and stopped. Release 2.1 is therefore open on flat functional
setup at SS. The cause to work on next is why the stage's rounds stopped short of their margin on the
result outputs, whose select registers the tree clocks 35 to 65 ps before the top's mean; the fix is to be
made in the top's layout, with the RTL left as it is.

``make handoff-power-1200`` then wrote release 2.1's views into ``build/handoff-1200_lp/`` from run
power-02's layouts and sign-off runs. Every level, mode and corner timed within 1 ps of its reference, and
flat timing from the hand-off folder alone equalled the flat run (func SS -14.2 / +12.1, FF +139.9 / +5.9,
shift SS +785.4 / +12.2, FF +807.3 / +5.9 ps). ``make handoff-1.0`` passed the same comparison for release
1.0's views. Neither was made inside a release run.

Run power-03
------------

Run power-02's top ended its rounds on the routed database (``flow/eco_scenes.tcl``) after the first, at
+2.4 ps on ``res_tdata[37]`` by the stage's own timing, because the rounds ended once the ports met zero,
not the margin. Another round changed nothing, and a report of that port before and after each step of
the round shows where the slack went (layout session, SS, ``res_tdata[37]``)::

    before setup repair   +40.1 ps    hold TT -32.4 ps, FF -17.2 ps
    after setup repair    +58.9 ps
    after hold repair      +2.1 ps    hold TT +13.3 ps, FF +15.8 ps
    after routing          +2.4 ps

Hold repair put two hold cells on the path, one after the first inverter of ``u_result.show[2]``, whose
select reaches every bit, and one after the bit's multiplexer. The repair keeps setup in the timing mode of
the corner whose hold it mends, and each corner is a mode of its own there, so at TT, where the path has
+135.7 ps, it padded the slow corner's longest path. The hold misses are on the short branches: the value
registers straight into the multiplexer, and the select into the bits beside ``u_result``. A setup margin
of 105 or 150 ps for the hold repair gave the same cells as 25 ps, so the margin does not steer it.

Holding the multiplexers' output nets alone during hold repair (set_dont_touch) moved the padding onto the
multiplexers' inputs, but then onto the shared select nets and between the two multiplexer stages:
+9.5 ps at ``res_tdata[19]``. Holding every net of the cones but the value registers' own left the select
paths of the near bits without padding (hold -13.3 ps at TT on ``res_tdata[3]``). The fix kept works path
by path: after the hold repair, each setup path under the margin into the result outputs, at any corner,
loses the hold cells on it; the paths still under the margin are held, and hold is repaired again, up to
three passes. The rounds then go on until the ports' worst setup reaches 22 ps (``scene_slow_path_ports``
and ``scene_setup_floor``, set in ``flow/1200_lp/eco_scenes.tcl`` and unset for every other level). At a
margin of 32 ps with a floor of 28 ps the passes took 23 to 30 hold cells off each time and hold repair
put as many back on other paths, ending at +5.5 ps, so the margin stays 25 ps.

Run power-03 (commit 82898f1) laid out all three levels again: the partitions' DEFs equal run power-02's
(lane 51fd87dc84d26326, ingest 78a3e6b67a5efc5c, sha256), and release 2.0's top, laid out again with the
changed stage script, gives its routed DEF of the release run (36c8ed6aad9f4d6b). The top's stage log::

    eco scenes: pass 1 took 7 hold cells off setup paths under 25 ps and holds 6 nets and 5 cells
    eco scenes round 1: ... ports' worst setup 10.1 ps, hold 1.2 ps
    eco scenes round 2: ... ports' worst setup 19.2 ps, hold 1.2 ps
    eco scenes round 3: ... ports' worst setup 18.7 ps, hold 1.2 ps

The 18.7 ps of the last rounds is the ingest's pin ``u_ingest/ev_tdata[50]``; the result outputs read
+23.5 ps at SS there. Flat timing read on the layout's own parasitics (``make GRADE=1200_lp flat-timing
clock-insertion`` with the top's run pointed at ``build/1200_lp/pewter_ttc/final``, and the partitions'
sign-off runs of run power-02, whose DEFs are unchanged)::

    flat func  SS setup      8.3 ps (total       0.0)  hold     13.5 ps (total       0.0)
    flat func  FF setup    155.6 ps (total       0.0)  hold      4.7 ps (total       0.0)
    flat shift SS setup    784.8 ps (total       0.0)  hold     13.6 ps (total       0.0)
    flat shift FF setup    807.1 ps (total       0.0)  hold      7.0 ps (total       0.0)
    core_clk   36627 pins  insertion  564.6 ps (limit 595.0) at u_ingest/u_receive.last_pixel[2]$_DFFE_PP_/CLK  mean  520.3 ps ... skew  93.8 ps (limit 100.0)  pass

The top's sign-off run on this layout (``signoff run signoff/pewter_ttc_1200_lp.toml --record -j 4``) passed 30
checks and failed ``levels`` alone, since the partitions' GDS files were written again after their
sign-off runs of run power-02 and those runs were not repeated; its power therefore leaves both
partitions out (122.16 mW, which with run power-02's 4 x 15.376 and 6.826 mW gives 190.49 mW, as before).
Its row in ``runs/signoff.csv`` was taken out again, since the run did not pass. Its figures: setup at SS +13.5 ps at ``band_data[11]`` (from lane
3's ``band_valid``), the result outputs +26.8 ps at ``res_tdata[5]`` (from +2.8 ps), hold at TT +7.3 ps
at ``res_tdata[38]``, at SS +24.3 ps and at FF +9.2 ps. The release run at this commit signs off every
level afresh (``runs/release-2.1.rst``).

Power recovery at the top was tried on this layout in a session of its own: ``repair_timing
-recover_power 100 -setup_margin 25 -hold_margin 5`` on the three corners' modes resized 6,392 cells for
-0.2% of area, cost slack, and was taken back by the repair itself, since ``band_data[11]`` stands under
the margin already (+5.6 ps there). The clock trees and the repair buffers of the partitions were not
recovered: each change there lays out the top again and signs off all three levels, and the goals are met
with 0.42 mW (lane), 1.07 mW (ingest) and 5.5 mW (top) to spare.
