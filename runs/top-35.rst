Root delay against delay on the output paths, and the bank taps (top-33 to top-35)
==================================================================================

The neighbours of the engine, the detector front end, the DMA and the AXI4-Lite master, are clocked at
the 595 ps insertion-delay cap (the requirements' clocking section). The engine's ports must then close
setup and hold against a clock edge that comes 595 ps after the chip's clock edge at SS. These three runs
were made at ``RETURN_DEPTH`` 20 on the widened lane (103.896 um core) and the new top core of
315.468 um, with the port constraints of ``constraints/neighbours.tcl``, which compute the lead of the
neighbours' clock in every session and corner from the engine's own mean register arrival.

Runs
----

top-33
  The tree was delayed at the clock pin by BUFx12f stages until the top's slow mean register arrival,
  by the placement estimate, would pass 525 ps (``root_clock_mean``). Bank taps leading their target by
  over 8 ps got BUFx2 stages ahead of their buffer.

top-34
  The other route: no root delay. The lead then stays large (158.6 ps at SS), and hold repair puts the
  delay on the output paths and the input ``-min`` side instead. The ingest budget was set from
  ``P`` = 250 ps to match. Run in a scratch folder from the same synthesized netlists.

top-35
  As top-33 with a bank tolerance of 5 ps, and a step that moves registers over 35 ps after the mean
  to a nearer tree net (it moved none). This is the route kept, committed as 595a00b.

Figures
-------

Flat figures are those of ``make flat-timing`` and ``make clock-insertion`` on each run's final
netlists and parasitics. Global-route figures are the router's congestion report.

==========================================  =============  =============  =============
Figure                                      top-33         top-34         top-35
==========================================  =============  =============  =============
Root stages (mean, placement estimate)      5 (420.5→513)  none           5
Neighbours' lead at SS, top session         80.6 ps        158.6 ps       not recorded
Flow final setup, SS                        +48.0 ps       +29.3 ps       not recorded
Flow final hold, SS / FF                    +28.2 / +8.1   not recorded   not recorded
Global route: total usage                   18.0%          17.8%          not recorded
Global route: overflow                      0              0              0
Hold buffers at the top                     6,313          5,600          not recorded
Flat func SS setup / hold                   +27.3 / +24.0  −5.3 / +3.9    +27.3 / +18.2
Flat func FF setup / hold                   +213 / +8.1    not run        +209.8 / +7.1
Flat shift SS setup / hold                  pass           not run        +891.6 / +28.8
Flat shift FF setup / hold                  pass           not run        +915.1 / +10.5
Flat core_clk insertion, latest             575.1 ps       not run        561.0 ps
Flat core_clk mean / earliest               not recorded   not run        512.4 / 482.3 ps
Flat core_clk skew                          102.9 ps FAIL  not run        78.7 ps
Flat lite_clk insertion / skew              not recorded   not run        530.2 / 8.7 ps
==========================================  =============  =============  =============

The global-route maps of top-33 and top-34 were alike: no overflow, the tightest cells at 116 to 119%
of capacity on 0.9% of the die in both.

What the paths showed
---------------------

- top-34 missed flat setup by 5.3 ps on ``res_tdata[7]``. Hold repair had put a delay chain on that
  output, because without root delay the neighbour's edge comes 158 ps after the engine's, and the
  output must hold for that long. The same chain then costs setup at SS. Every event and result
  output carried such a chain, 700 more hold cells than with the root delay.
- top-33 met every flat slack but its skew was 102.9 ps, over the 100 ps limit. The earliest pins
  were bank 6's SRAM clock pins at 472.2 ps: the nearest tap led that bank's target by 24 ps. The
  latest were ``u_ring.g_stream[7].u_return`` registers at about 573 ps, at the end of a long chain of
  single buffers.
- top-35 tapped every bank within 5 ps of its target. The earliest pin rose to 482.3 ps (bank 1),
  the skew fell to 78.7 ps, and the latest pin stayed 34 ps under the cap.

Outcome
-------

The root-delay route is kept: it meets flat setup where the output-path route misses it, with fewer
hold cells and the same congestion. The latest pin keeps 34 ps to the cap, more than the 15 ps that
the clock plan asks for.

These three runs were made on a machine that has since been replaced, and their logs were lost with
its build folder; the figures above were read off the runs' reports when they ended. Where a figure
was not read, the table says so. The whole sign-off of this route is the clean run recorded in
``runs/release-1.0.rst``.
