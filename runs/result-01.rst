Result stage of the 1.2 GHz grade (run result-01)
==================================================

The design review of the speed grade plan (finding S1) read release 1.1's
timing reports and found that ``res_tready`` cannot reach the result data
registers at 833 ps. The pin is reached at 1,101.4 ps and ``u_result.out_tdata``
captures with its clock at 454.6 ps, so 127.7 ps remain from the pin to a D
pin. Release 1.1 spends 197.6 ps on that path, on eight cells that are already
SLVT, because the ready selects the load of 65 data registers (slack about
-70 ps). Useful skew cannot close it, because the same registers drive
``res_tdata``.

Change
------

``grade1200/result_stage.patch`` replaces the output register and the skid
data with two output entries, each holding ``{tlast, tdata}``, and a select
``show`` that names the entry on the ports. The queue hands a beat on
(``source_take``, a pop or a beat that bypasses the empty queue) into the shown
entry while ``out_tvalid`` is low and into the other one while it is high, so
the entries' clock gates are enabled from registers and the queue alone. Each
gate also takes the reset into its enable, so a reset clears both entries.
``show`` toggles on ``out_tvalid``, ``out_tready`` and either ``skid_valid`` or
``source_take``, and is kept as five registers with the ``keep`` attribute,
each selecting 13 of the 65 bits. ``out_tvalid``, ``skid_valid``, the queue,
its count and ``in_tready`` are as in release 1.1. Two assertions were added:
the copies of ``show`` agree, and the ports hold their data while
``out_tvalid`` is low.

The grade's sources are release 1.1's with this patch (``make
grade-1200-sources``), and ``rtl/`` is unchanged.

Results
-------

All runs used ``grade1200/result_stage.patch`` as committed in 5ac1036. The
synthesis figures are the grade's top at 833 ps with the grade's constraints,
ideal clocks and fan-out wire estimates, so they are estimates and not layout
figures. The two slack rows and the release 1.1 stage's cell figures come from
scratch syntheses of both sources with the project's synthesis script and two
added path reports. The grade stage's cell figures equal those of ``make
grade-1200 TARGET=synth-top``. The fan-out rows are from ``make result-cone``,
for release 1.1's stage on the grade netlist built before this change.

==============================================  ==================  ==================
Figure                                          Release 1.1 stage   Grade stage
==============================================  ==================  ==================
Registers that ``res_tready`` reaches           67                  7
Logic cells between ``res_tready`` and them     71                  10
Copies of ``show`` in the netlist               0                   5
Synthesis slack, ``res_tready`` to a D pin      +58.0 ps            +70.8 ps
Synthesis slack, clock to ``res_tdata``         +257.7 ps           +32.6 ps
Top registers                                   6,807               6,812
Top cells / standard-cell area (um2)            19,491 / 3,359.7    19,140 / 3,343.4
Frame cycles, workload / allmatch               1,122 / 1,116       1,122 / 1,116
==============================================  ==================  ==================

The registers that ``res_tready`` reaches in the grade netlist are
``u_result.out_tvalid``, ``u_result.skid_valid`` and ``u_result.show[0]`` to
``show[4]``, all at their D pins. No clock gate, pointer, count or
``in_tready`` is reached. In synthesis the stage's tightest path is now on the
output side, from a copy of ``show`` through its 15 loads to ``res_tdata[26]``.

``make grade-1200 TARGET=synth-top SYNTH_THREADS=4`` took 19 s. Release 1.x's
layouts, which that target builds first for their pins, were passed to make
with ``-o`` as made, because this branch's build folder has none and synthesis
does not read them. ``make result-cone`` took 33 s and passed. On the netlist
with release 1.1's stage it failed, listing 65 data registers that are not
allowed and no copy of ``show``.

Unit bench
~~~~~~~~~~

``make result-compare`` runs release 1.1's stage and the grade's (renamed
``pewter_result_stage_1200`` into ``build/result``) side by side, and compares
``out_tdata``, ``out_tlast``, ``out_tvalid`` and ``in_tready`` in every cycle
from the first reset on. An ingest model sends only while its registered copy
of ``in_tready`` is 1, and its own reset trails the stage's by 0 to 3 cycles.
The directed cases A to J come first, each checked for the state it must
reach. Random segments of ready patterns (steady, random, toggling, bursts,
long stalls) and traffic (full rate, random, bursts, idle, with or without
random data between beats) follow, with resets of 1 to 20 cycles. The run
fails unless a reset met every one of the 10 reachable states, all 20
reachable flow combinations occurred and occupancy took every value from 0 to
8. A scoreboard also checks release 1.1's stage against the beats sent::

    result-compare seed 1: pass in 8.1 s: PASS result_compare_tb seed 1: 400536 cycles compared,
      140345 beats sent, 138428 taken, 827 random resets
    result-compare seed 2: pass in 8.8 s: PASS result_compare_tb seed 2: 400646 cycles compared,
      138146 beats sent, 136128 taken, 878 random resets

Seeds 3 to 8 also passed, at 5.9 to 8.5 s each. ``make
result-compare-altered`` makes two altered copies of the grade's stage from
``tests/result``, and each must end on a port mismatch::

    result-compare-altered show_without_bypass: fails as it should in 5.4 s: ERROR: cycle 68:
      out_tdata release 000000030d8e84d8 grade 000000020b293f97
    result-compare-altered entry_gate_without_reset: fails as it should in 6.8 s: ERROR: cycle 50:
      out_tlast release 0 grade 1

Stimulus changes at the falling clock edge. With changes at the rising edge,
a reset of one cycle fired release 1.1's own ``output_held`` and ``no_bubble``
assertions in both stages, because their disable condition is read when they
are evaluated. The engine's resets last far longer than one cycle.

Top-level bench
~~~~~~~~~~~~~~~

``make grade-1200-bench`` runs the 12 runs of ``make bench`` at seed 1 on the
grade's RTL with release 1.1's bench (``tb/pewter_tb_pkg.sv`` and the ECO's
patched ``pewter_ttc_tb.sv``) at 0.833 ns. It then runs workload and allmatch
on release 1.1's RTL and requires the same ``FIGURE`` lines. All 12 passed in
76.5 s with frame cycles 1,122 (workload), 1,116 and 2,064 (allmatch), equal to
release 1.1's. A copy whose grade sources set ``RETURN_DEPTH`` to 12 passed
every run and failed the comparison::

    grade-1200-bench workload: FAIL, figures differ from release 1.1's: FIGURE frame_cycles 1126
      against FIGURE frame_cycles 1122

The same 12 runs built with the two-state simulator, as the sign-off bench
check builds them, also passed (``make bench-verilator`` with the grade's
file lists, 2 min 46 s with the build). ``make xcheck`` on the grade's RTL passed,
and failed as it should with the core reset withheld.

Faults
~~~~~~

Sign-off applies the patch of each ``[[fault]]`` in
``signoff/pewter_ttc_1200.toml`` to a copy of the project and remakes the
grade's sources with ``make grade-1200-sources``. The same was done here on a
copy of this branch for each patch:

=====================================  ===================  ==========================================
Fault patch                            Grade sources        Grade bench in the copy
=====================================  ===================  ==========================================
``ring_bank_extra_stage.patch``        made                 12 of 12 runs fail
``ingest_early_admit.patch``           made                 12 of 12 runs fail
``result_output_unreset.patch``        the grade patch      not run
                                       fails (hunk 3)
``result_output_unreset_1200.patch``   made                 12 of 12 runs fail
=====================================  ===================  ==========================================

Release 1.1's result fault alters the output register that the grade's patch
replaces, so the grade's sources cannot be made with it. The grade's fault
entry now uses ``tests/faults/result_output_unreset_1200.patch``, which adds
``grade1200/result_stage_unreset.patch``. That patch is applied after the
grade's own and takes the core reset off ``out_tvalid`` and off both output
entries. The first error of its workload run is ``res_tdata`` unknown after
the core reset. In the two-state build, core_reset and both_resets fail on
``res_tdata`` left over from before the reset (``ERROR: cycle 1956: res_tdata
0x0000041f000000b8, res_tlast 0 before the first result beat after the core
reset``). ``make result-compare`` also fails on that copy. The configuration
passes ``signoff validate``, and no sign-off run was made.

Not run
-------

- No layout of the grade was made, so S1's path was not timed again with wires,
  a clock tree and the neighbours at the cap. The synthesis figures above are
  estimates. At synthesis the output side (+32.6 ps, a select copy driving 15
  loads through unsized inverters) has less slack than the ready side, so the
  layout must be checked on ``res_tdata`` and ``res_tlast`` from the copies as
  well as on ``res_tready``.
- No sign-off, equivalence check, mutant or coverage run was made on the
  grade's stage. Only the top-level bench's seed 1 was run.
- ``make result-compare``, ``make result-cone`` and ``make grade-1200-bench``
  are not in CI. ``make result-cone`` reads the synthesized netlist and does
  not synthesize it.
- The unit bench holds ``scan_en`` at 0. Scan shift was not simulated on the
  new stage. After shift the copies of ``show`` can disagree until a core reset,
  which the interface specification now requires after scan.
- The unit bench compares from the first reset on. Before it every register of
  both stages is unknown, and those cycles are not compared.
