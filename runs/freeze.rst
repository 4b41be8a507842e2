RTL freeze
==========

The RTL is frozen at commit efba018, the last change under ``rtl/``. Three changes since the first
freeze at e7f33c6 re-opened every level's sign-off, each with its reason:

- 6690550 sets ``RETURN_DEPTH`` to 20, the depth that the plan's sizing rule picks (lane 19,748
  synthesized cells against 20,000, ``runs/synth-01.rst``).
- 78b8634 registers ``res_tready`` at the east pins with a skid entry in the result stage, so that
  it no longer reaches the result queue's clock-gate enables, whose clock is early; run top-31
  missed flat setup on that path with the tree delayed at its root (``runs/top-31.rst``).
- efba018 disarms every unit's checks from a scan shift until the reset that must follow it, and
  gives the ``lite_clk`` phase register a blocking assignment, so that in simulation ``lite_clk``
  rises ahead of the core registers of its edge. Both change the RTL as a simulation model only:
  every synthesized netlist of the four releases is unchanged (``runs/model-01.rst``), and run
  model-02 signed every configuration off again at 2fa71ee.

At the freeze the testbench passes its fifteen items, coverage and the mutant bars pass at every
level (30 of 30 and 20 of 20 mutants caught at the top, after de37db5 added a register access in
scan capture to the register test), the ring latency run gives 7 cycles for every bank from every
stream, and the worst 240-event frame takes 2,064 cycles (``make measure``). A later RTL change
needs a reason from a report, a review case or a failing test, and re-opens every level's sign-off.

The outlines that the utilization rule gives from the frozen netlists, as built:

===============  ==================  =============  ==============================  ===========
Level            Die, um             Die, um2       Core, um                        Start util.
===============  ==================  =============  ==============================  ===========
pewter_lane      104.976 x 76.14     7,992.9        103.896 x 75.06                 54.2%
pewter_ingest    100.44 x 30.51      3,064.4        99.36 x 29.43                   55.0%
pewter_ttc       317.628 x 200.88    63,805.1       315.468 x 198.72 (1.59:1)       52.7%
===============  ==================  =============  ==============================  ===========

The die figures are those of the release run's layouts (``runs/release-1.0.rst``); the starting
utilization is the floorplan check's (``make check-floorplan``), by the plan's definition of a
level's own cells and SRAMs over its core less its child partitions. Each die area lies under the
goal of its level (8,200, 3,150 and 65,500 um2).
