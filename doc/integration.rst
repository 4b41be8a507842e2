Integration
===========

The reducer die carries four Pewter-TTC engines, one for each detector module.
Each engine is one hard block, ``pewter_ttc``, with its event input on the west
edge facing the detector front end and its result output on the east edge
facing the DMA. This page gives what the chip needs to place, clock, reset,
power and test an engine. The ports and their behaviour are specified in the
interface specification (``interface.rst``), and the budgets are derived in
the plan (``plan.rst``). Figures marked with a run come from that run's
reports, which ``runs/release-1.1.rst`` and ``runs/release-1.0.rst`` list with
their commits.

Hand-off views
--------------

Release 1.1 is release 1.0 with one functional ECO inside the ingest, which
makes ``STATUS.RETAINED`` count the incoming frame from its first accepted
event (``runs/eco-02.rst``). The engine's ports, pins, outline, abstract and
constraints are release 1.0's, and the top's own layout is unchanged. ``make
handoff`` writes release 1.1's views into ``build/handoff/`` from the layouts
in ``build/eco/`` and the sign-off runs that ``make signoff`` made, and ``make
handoff-1.0`` writes release 1.0's into ``build/handoff-1.0/``. Each comes
with a list of the files and the commit that built them (``MANIFEST``) and the checks it ran
(``checks.txt``). It stops with an error when a view is missing, a corner was
not written or a file fails to read.

===============  ===========================================  ==============================================
View             File                                         Content
===============  ===========================================  ==============================================
GDS              ``gds/pewter_ttc.gds``                       the engine, both partitions merged into it
LEF              ``lef/LEVEL.lef``                            abstract of each level
Liberty          ``lib/LEVEL.{SS,TT,FF}.lib``                 timing model of each level and corner
netlist          ``netlist/pewter_ttc.v``                     the engine with both partitions, one file
SPEF             ``spef/LEVEL.{SS,TT,FF}.spef``               each level's parasitics, per corner
SDC              ``sdc/LEVEL.{func,shift}.{SS,TT,FF}.sdc``    constraints of each level, mode and corner
===============  ===========================================  ==============================================

LEVEL is ``pewter_ttc``, ``pewter_lane`` or ``pewter_ingest``.

- The netlist and parasitics are those that each level's sign-off run wrote
  and extracted itself. For flat timing, read ``netlist/pewter_ttc.v`` once,
  the top's SPEF plain and each partition's SPEF with ``read_spef -path`` for
  every copy (``u_lane0`` to ``u_lane3`` and ``u_ingest``). ``make
  flat-timing FLAT_VIEWS=build/handoff`` does this from the hand-off folder
  alone, and ``make handoff`` compares its figures with those of the sign-off
  run within 1 ps.
- The SRAMs are empty cells in the GDS, because the kit has no layout for them
  (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram7_64x28``). They must be
  merged from the chip's SRAM library.
- Each Liberty model is written in a session with only its own corner loaded,
  from the constraints without the ports' driving cells, so each corner has its
  own clock-to-output and no arc carries the driver's delay twice. The models
  of the engine and of the ingest rest on the SRAMs' typical-only views and are
  estimates.
- The LEF abstracts block every routing layer that the level uses over its
  whole outline and keep the pins with their layers. Read them with the kit's
  technology LEF.
- The constraints read without the sign-off command's helper script. Each
  port delay is written as a number counted from the clock's edge at the
  engine's clock pin, with the source latency included: the budget plus, for
  an input, or less, for an output, the clock arrival at the register that the
  budget counts from in that corner, resolved once the tree was built. Each
  file states those arrivals and the neighbours' latency in its corner.
  ``make handoff`` times the hand-off netlist with each file, corner by corner,
  and compares the slack at every port with that of the committed constraints.
  Where a port's slack under the plain number differs from its slack under the
  committed constraint in the same session, the number is set so that the port
  keeps the committed slack, and the file says so. In the first full build
  this was needed for none of the partitions' ports and for 114 of the engine's
  258 ports, by up to 58.9 ps at SS, in every case towards a tighter budget.
  The 114 are exactly the engine's outputs. Run ``ports-01``
  (``runs/ports-01.rst``) traced the cause: the layout tool's timer, which
  times the engine flat, reads an output's reference register as the capture
  clock (its early arrival for setup, its late arrival for hold, with the clock
  reconvergence credit against the launching register), while OpenROAD's
  timer, which times the partitions as the sign-off command does, reads the
  late arrival for setup and the early one for hold, with no credit. The
  numbers are written the second way, so only the engine's outputs moved, by
  the reference register's late less early arrival less the credit (518.12 -
  439.57 - 19.64 = 58.91 ps for ``core_clk`` at SS). The engine's files keep
  the capture reading. The partitions' files, like their sign-off, carry
  OpenROAD's reading, up to 28 ps looser at the lane's outputs at SS than the
  capture reading; every path across a partition's edge is timed at the top
  and flat, where it passes.

Clock
-----

``core_clk`` runs at 1.0625 GHz (941 ps) from the chip clock. It enters on the
west edge, in the channel north of the ingest, on M4.

=====================================  =======================================
Item                                   Value
=====================================  =======================================
insertion delay to every sink, SS      at most 595 ps
insertion through ``lite_clk``, SS     at most 714 ps
skew                                   at most 100 ps
uncertainty                            28 ps setup, 8 ps hold
derate                                 5% early and late on cells and nets
=====================================  =======================================

The measured insertion delay and skew, flat, are in the README's table of
targets and results, from ``make clock-insertion`` in the release run.

The detector front end, the DMA, the AXI4-Lite master and the chip's divider
that drives ``lite_phase`` are clocked at the insertion-delay cap: 595 ps from
the chip's clock edge at SS. The engine's constraints time every ``ev_``,
``res_`` and ``csr_`` port and ``lite_phase`` against such neighbours at every
corner, with their latency at TT and FF scaled from the 595 ps by the delay of
the kit's ``BUFx12f_ASAP7_75t_R``:

========  ======================
Corner    Neighbours' latency
========  ======================
SS        595.0 ps
TT        432.6 ps
FF        326.3 ps
========  ======================

The neighbours need not follow the engine's own insertion delay. What the
engine's ports need from them is the outside budget below, counted from the
neighbours' own clock edge, with that edge at the latency above. The
neighbours' own on-chip variation is part of their budget: the engine's
constraints derate only the engine's cells and wires.

==============  ==========  ===============  ========================================
Ports           Edge        Clock            Outside budget, each way
==============  ==========  ===============  ========================================
``ev_``         west        core_clk         376 ps
``res_``        east        core_clk         470 ps
``csr_``        west        lite_clk         850 ps
``lite_phase``  west        core_clk         376 ps (the project's own, see below)
==============  ==========  ===============  ========================================

To meet these with the neighbours at the cap, the engine's tree is delayed at
its clock pin by a chain of buffers, so that its registers are clocked close
to the neighbours. The remaining lead of the neighbours' clock over the
engine's mean register arrival is computed in every session and corner by the
constraints, and is written out as a number in each hand-off SDC.

AXI4-Lite clock phase
---------------------

The engine makes its own ``lite_clk`` at 531.25 MHz by registering
``lite_phase`` on ``core_clk``, and the rising edge of ``lite_clk`` follows
the ``core_clk`` edge at which ``lite_phase`` was sampled high. The chip must
drive ``lite_phase`` from a ``core_clk`` register of its divider that toggles
on every cycle and is high in the cycle that ends at each rising edge of the
AXI4-Lite master's clock, so that both sides of the ``csr_`` interface share
one phase. That register is the inverse of the master's clock, one
``core_clk`` cycle ahead of it. A plain copy of the master's clock puts
``lite_clk`` in the opposite phase, which the interface specification rules
out (Clocks and resets).

The divider is clocked like the other neighbours, at the cap. The phase
register stands beside the clock pin behind the root delay, so it is clocked
earlier than the divider, and the divider's output is captured one
``core_clk`` period after its launch. The project gives ``lite_phase`` the
event ports' outside budget of 376 ps: the divider's clock-to-output and wire
to the engine's pin may take up to 376 ps after its clock edge. The
constraints time it with the neighbours' lead in each corner, in the
functional mode.

The interface specification (Clocks and resets) states when ``lite_phase``
must toggle. It needs no reset, and ``lite_clk`` is valid one cycle after
``lite_phase`` starts to toggle.

Resets
------

Both resets are asserted low and asynchronous at the pins, and are synchronized
inside. They may be asserted together or apart, in any order.

==============  =========================  ===============================================
Reset           Minimum length             Clears
==============  =========================  ===============================================
``core_rst_n``  16 ``core_clk`` cycles,    the ingest, the lanes, the ring control and the
                ``core_clk`` running       result stage; frame numbering restarts at 0.
                                           After release the engine clears its memories in
                                           256 cycles with ``ev_tready`` and ``res_tvalid``
                                           low, then raises ``ev_tready`` and sets
                                           ``STATUS.READY``.
``lite_rst_n``  8 ``lite_clk`` cycles      ``WINDOW`` and ``SCRATCH`` to their reset values,
                (16 ``core_clk``), with    and a register request in progress. The core
                ``lite_phase`` toggling    keeps running.
==============  =========================  ===============================================

The detector front end must hold its frame until ``ev_tready`` rises after a
core reset. A result record in progress is lost in a core reset, so the DMA
must drop a partial record when the engine's core reset is asserted.

Power
-----

The engine's grid runs on M8 and M9, straps of 1.6 um at a 21.6 um pitch on
both, over M7 straps of 0.544 um at 10.8 um and M5 and M6 straps at 5.4 um.
The chip feeds it at bump sites on the M9 straps: 30 um apart per rail over
the ring (x from 106.1 to 211.5 um) and 50 um elsewhere, 74 VDD and 73 VSS
sites in all (``signoff/pewter_ttc.power.toml``, written by ``make
power-sources`` from the top's floorplan). The static drop limit of 3% per
rail is the engine's from its bumps inward, shared as 2.5% for the top's grid
and 0.5% inside each partition. Drop in the package and the chip's bump network
comes on top of it. The partitions take their supply on their M6 straps, which
the top reaches from M7.

====================================  =============
SRAM power assumed                    mW
====================================  =============
16 ring banks (256x64), 5 each        80
8 band SRAMs (256x32), 3 each         24
2 region-sum SRAMs (64x28), 1 each    2
total, at full rate                   106
====================================  =============

The SRAMs' power is assumed, since their views give none. The logic's power
comes from the sustained workload's activity in the sign-off run of each
level; the figures and the drops measured are in the README's table.

Layers and edges
----------------

The engine routes signals on M2 to M7 and uses M8 and M9 for power alone, so
the chip must not route across the engine below M8. The die is 317.628 x
200.88 um. Its pins, from the routed top:

=======================================  =====  ==========  ========================
Pins                                     Edge   Layers      Span, um from the south
=======================================  =====  ==========  ========================
``core_clk``, ``core_rst_n``             west   M4, M6      116.4 to 117.2
``lite_phase``, ``lite_rst_n``           west   M4          116.4 to 116.9
``ev_`` (75)                             west   M4, M6      87.3 to 97.2
``csr_`` (98)                            west   M4, M6      88.3 to 113.9
``scan_`` (14)                           west   M4, M6      77.8 to 84.8
``res_`` (67)                            east   M4, M6      77.8 to 121.5
=======================================  =====  ==========  ========================

Partitions
----------

The top instantiates four copies of ``pewter_lane`` and one of
``pewter_ingest`` as hard blocks. Each has its own abstract and timing models
at SS, TT and FF, and routes on M1 to M6 with its supply pins on its M6 straps.
The lane has one abstract for all four copies: the west lanes are placed R0
and MX, the east lanes MY and R180, so that the ring ports always face the
ring. A partition's timing models give its clock insertion as measured on its
routed layout; a top balanced to a model written before routing would differ.

Scan
----

Scan runs in the ``shift`` mode, with ``scan_mode`` at 1 and ``core_clk`` at
100 MHz. ``core_clk`` then also clocks the AXI4-Lite domain through a test
multiplexer, and the reset synchronizers are held inactive. ``scan_en`` is 1
in shift and 0 in capture; the shift mode's constraints leave it free, so both
shift and capture paths are timed. Each of the six chains runs from
``scan_in[i]`` to ``scan_out[i]`` and stays within one level. Lengths are the
stitched layouts' (the stitch step's log in the release run):

=======  =================  ========  ==============
Chain    Level              Flops     Lockup latches
=======  =================  ========  ==============
0        top                6,804     0
1        ``u_ingest``       2,941     1
2 to 5   ``u_lane0`` to 3   6,717     0
=======  =================  ========  ==============

``make scan-flush`` shifts a pattern through every chain of the routed
netlists. The shift ports have a budget of 4 ns each way at the 10 ns shift
clock (``constraints/pewter_ttc.shift.sdc``). Test power and heat during shift
can exceed those of functional operation (Thermal-safe Test Scheduling for
3D-Stacked SOC, section I), so the chip's test schedule decides which of the
four engines shift at the same time.

Open items
----------

The items that are open at the release are listed in the README under
"Closed and open", with their best figures. The figures that rest on the
SRAMs' typical-only views (paths into and out of the SRAMs, the engine's and
ingest's timing models) are estimates.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is the engine at ``core_clk`` 833 ps (1.2 GHz) and ``lite_clk``
1,666 ps, in release 1.1's outline with its pins and pin order, so it drops
into the same slot. Its RTL is release 1.1's with the result stage's two-entry
output (``grade1200/result_stage.patch``), whose ports keep release 1.1's value
in every cycle. Everything in this page holds for it but the periods, and the
neighbours stay clocked at the 595 ps cap. ``make handoff`` writes its views
into ``build/handoff-1200/``, laid out as release 1.1's above, with constraints
from ``constraints/1200``.

The ``lite_phase`` register's clock is delayed by two buffer stages behind the
tree in release 2.0, so ``lite_clk`` reaches the ingest about 160 ps after
``core_clk`` at SS, against about 88 ps in release 1.0. The ingest's own
constraints carry that offset.

Spare cells
~~~~~~~~~~~

Release 2.0 carries spare cells for metal-only fixes, in groups spread over
each level's core at least 5 um from any macro or partition. Each group holds
the cells below, side by side, with every input tied low by the group's own
``TIELOx1_ASAP7_75t_R`` (net ``spare_G_low``) and every output open. The scan
flop's clock is on the nearest ungated leaf of the level's tree, and it is on
no scan chain. The cells are named ``spare_G_I``, with G the group and I the
cell's place in the group.

=====================  =====  =========  ==========  ======
Cell                   I      Lane (x4)  Ingest      Top
=====================  =====  =========  ==========  ======
``INVx2``              0, 1   42         18          64
``BUFx2``              2      21         9           32
``NAND2x1``            3      21         9           32
``NOR2x1``             4      21         9           32
``AOI21x1``            5      21         9           32
``OAI21x1``            6      21         9           32
``XOR2x1``             7      21         9           32
``SDFHx1``             8      21         9           32
``TIELOx1``            tie    21         9           32
groups                        21         9           32
=====================  =====  =========  ==========  ======

All are RVT cells (``_ASAP7_75t_R``). A metal-only fix disconnects the inputs
that it needs from the group's tie net, connects them and the output to the
logic, and routes again the nets that it touched. The base layers, the tie
cells and the flop's clock stay as they are. Counts are from run grade-10.
