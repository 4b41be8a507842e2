Run ports-01: how the timers read a port delay that counts from a reference register
=====================================================================================

Question
--------

The hand-off constraints write every port delay as a number: the budget plus (inputs) or less (outputs)
the clock arrival at the register that the committed constraints count from (``-reference_pin``). In run
``build-02`` (commit 19f7a85; the same views came out of run ``release-1.0``) the numbers left 114 of
the engine's 258 ports with more slack than the committed constraints gave them in the flat session, by
up to 58.9 ps at SS, while no port of either partition moved. ``scripts/handoff_views.py adjust`` had
set the 114 delays from the slack, and the cause was not traced. This run traces it.

Run
---

``make port-reference-trace`` on the hand-off views of run ``build-02`` (commit 19f7a85), at SS in the
functional mode, with the committed constraints. It loads each level as the hand-off check does
(``scripts/handoff_timing.tcl``) and reports the setup and hold checks at chosen output ports with the
clock paths expanded (``scripts/port_reference_trace.tcl``); ``scripts/port_reference_trace.py``
reads the capture clock's arrival at the reference register, the clock reconvergence credit and the
slack. The lane was loaded in both timers that the hand-off checks use: the layout tool's, which times
the engine flat, and OpenROAD's, which times each partition as the sign-off command does. The engine
was loaded in the layout tool's timer only, as in the flat run. Taken 2 min 15 s.

::

    report                port           check reference arrival  credit    slack
    pewter_lane.layout    band_valid     setup         184.34 ps    7.39    54.22
    pewter_lane.layout    band_valid     hold          219.80 ps   -7.39   101.89
    pewter_lane.layout    job_busy       setup         184.34 ps    7.39    67.18
    pewter_lane.layout    job_busy       hold          219.80 ps   -7.39    94.93
    pewter_lane.openroad  band_valid     setup         219.81 ps    0.00    82.15
    pewter_lane.openroad  band_valid     hold          184.48 ps    0.00   129.90
    pewter_lane.openroad  job_busy       setup         219.81 ps    0.00    95.21
    pewter_lane.openroad  job_busy       hold          184.48 ps    0.00   122.87
    pewter_ttc.layout     res_tdata[0]   setup         439.57 ps   19.64   103.75
    pewter_ttc.layout     res_tdata[0]   hold          518.12 ps  -19.64    62.77
    pewter_ttc.layout     ev_tready      setup         439.57 ps   19.64   176.71
    pewter_ttc.layout     ev_tready      hold          518.12 ps  -19.64    77.39
    pewter_ttc.layout     csr_rdata[0]   setup         456.68 ps   64.86   657.67
    pewter_ttc.layout     csr_rdata[0]   hold          530.42 ps  -64.86   158.06

The lane's reference register is ``u_cur_stream.g_entry[9].stored_word[46]`` in the layout tool and
``stored_word[37]`` in OpenROAD (the mean-arrival search breaks a near tie differently); their arrivals
differ by less than 0.2 ps. The engine's is ``u_lane2/u_accumulate.g_sum[112].stored_sum[6]`` for
``core_clk`` and ``u_ingest/u_registers.window_setting[6]`` for ``lite_clk``.

Finding
-------

The two timers read an output's reference register in opposite ways, on the same netlist, parasitics
and constraints:

- The layout tool's timer takes the reference register as the capture clock: its early arrival for
  setup and its late arrival for hold, with the clock reconvergence credit for the clock path that the
  launching register shares with it. That is the reading of a register that captures the output.
- OpenROAD's timer takes the late arrival for setup and the early one for hold, with no credit.

The hand-off script writes an input's number from the late arrival for ``-max`` and the early one for
``-min``, which both timers agree on, and an output's number the same way, which is OpenROAD's reading.
The partitions are checked in OpenROAD, so their numbers keep every slack. The engine is checked in the
layout tool, where an output's plain number reads the late arrival for setup where the committed
constraint reads the early arrival less the credit. The difference is the spread between the reference
register's late and early arrival, less the credit: for ``core_clk`` at SS, 518.12 - 439.57 - 19.64 =
58.91 ps, the 58.9 ps that the adjusted ports show, and for ``lite_clk`` 530.42 - 456.68 - 64.86 = 8.88
ps. The 114 adjusted ports are exactly the engine's 114 outputs (``ev_tready``, 66 ``res_`` ports, 41
``csr_`` ports and the six ``scan_out`` ports).

Consequences
------------

- The engine's hand-off constraints keep the layout tool's, tighter reading at every output, as
  ``adjust`` set them; nothing changes there.
- The partitions' own sign-off reads an output budget from the reference register's late arrival for
  setup, which at SS is up to the spread less the credit (28 ps at the lane's ``band_valid``) looser
  than the capture reading. The budgets are a partitioning device: every path across a partition's edge
  is timed at the top and in the flat run, which pass, so no path goes untimed. The partitions'
  hand-off constraints carry OpenROAD's reading, and a receiver that times them in a timer of the
  capture reading gets that much less slack at the partitions' outputs.
- The engine's own sign-off reads its outputs in the sign-off command's timer; the flat run reads them
  the capture way with the neighbours at the cap and passes (SS setup +30.9 ps, runs ``build-02`` and
  ``release-1.0``).
