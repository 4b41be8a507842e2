Design review
=============

The plan was reviewed against the requirements before design work began, and
again with the interface specification, by working concrete cases through it.
Each row gives the failing case, recomputed with the plan's present figures,
and the test or run that covers the fix. R1 to R10 were fixed before any RTL
was written. R11 to R18 were found in the second review, and the
specification and plan were corrected where a fix is given. R19 to R22 were
found later by working cases through the plan. R19 and R20 needed no change to
the design. R21 and R22 were closed at the top with the scan-enable tree and the
root delay. R23 to R33 were found when the changed clock plan (neighbours at
the cap, root delay, per-corner lead) was reviewed against the requirements
alone, by working cases through it. R34 was found after release 1.0 by
reading the RTL against the interface specification, and is fixed by an ECO in
release 1.1, which leaves release 1.0 as it was signed off. R35 and R36 were
found after release 2.1 by simulating the engine's RTL in scan shift and by
reading registers at the edge of a change. Both concern the RTL as a
simulation model, and their mends leave every release's netlists unchanged.

Severity is serious where the case gives a wrong result, a deadlock or a
missed requirement, and minor where it costs area, margin or a figure.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frame N ends a window and the band record takes about 2,070 cycles.
       240-event frames arrive every 480 cycles at the input's full rate, so
       frames N+2 to N+5 arrive during the readout. With ring space as the
       only stall, frame N+3 was taken while one region-sum SRAM held frame
       N+1 and the other frame N+2, and a 35th directory entry was needed.
     - serious
     - The first beat of frame N+2 is taken only after frame N's correlation
       has ended, its record has left the ingest and its sum SRAM has been
       cleared.
     - ``+test=dump_arrival``, ``+test=workload``
   * - R2
     - The ``lite_clk`` divider took the core reset, so a core reset stopped
       it. Both resets released together left the AXI4-Lite slave unreset,
       and a divider restarting one ``core_clk`` cycle off the master's phase
       left 1,882 - 850 - 28 - 941 = 63 ps inside instead of 1,004 ps.
     - serious
     - ``lite_clk`` is a register of the ``lite_phase`` input, without reset.
     - ``+test=both_resets``, ``+test=core_reset``
   * - R3
     - Clock gates enabled only by write strobes gave gated registers no edge
       during reset, so ``WINDOW`` stayed unknown after power-up and kept its
       old value after a lite reset.
     - serious
     - Each gate in front of registers with a reset takes the reset into its
       enable.
     - four-state reset run, ``+test=lite_reset``
   * - R4
     - Top cells over the area left free by SRAMs and partitions gave 16% on
       the first outline (285 x 178 um), and 52% would have needed a die
       162 um tall, below a column of four banks (168 um). With the plan's
       partitions the same arithmetic gives 1,950 / 14,115 = 13.8% on
       295 x 185 um, and a die 166 um tall.
     - serious
     - Utilization is each level's own cells and SRAMs over its core area less
       its child partitions: 13,186 / 25,351 = 52.0% at the top.
     - ``scripts/utilization.py``
   * - R5
     - Over a partition the top has only M7, which runs north and south. A
       tall ingest on the west edge covered the clock, reset and scan pins,
       and every east-west top wire had to squeeze between the west lanes.
     - serious
     - West column ``u_lane0``, ``u_ingest``, ``u_lane1``, pins in the
       channels beside the ingest, buses across the ring on M5 and M6.
     - global route of the top, CI pin-side check
   * - R6
     - Every event matching, regions 0, 2, 0, 2: all updates went to one band
       SRAM at two cycles each, 480 cycles a pass and
       8 x 480 + 64 + 40 = 3,944 cycles a frame.
     - serious
     - Per-pass region sums in registers, folded during the next pass. Any
       240-event frame is planned at 2,088 cycles or fewer, the all-match
       frame at about 1,130.
     - ``+test=allmatch``
   * - R7
     - The banks draw 80 mW in 0.0146 mm\ :sup:`2` (5.5 W/mm\ :sup:`2`).
       Scaled from 1.3% (sources along the straps) and 2.7% (one source per
       bump) at 1.6 W/mm\ :sup:`2` and 50 um, the ring drops 4.5% to 9.3%
       against the former top share of 2.0%. At 30 um the figures are 1.6%
       and 3.3%, so the fix holds only with sources along the straps.
     - serious
     - Top share 2.5% and partitions 0.5%. The top is fed along its M9 straps
       at about 30 um over the ring.
     - signoff's ir check at every level
   * - R8
     - A return slot turns over in about nine cycles, so depth 8 gives
       8 / 9 = 0.89 words a cycle. A one-sided pass then takes 240 / 0.89 =
       270 cycles, and the frame 8 x 270 + 64 + 64 + 40 = 2,328 cycles.
     - minor
     - ``RETURN_DEPTH`` is chosen among the depths at which both throughput
       runs meet 2,200 cycles.
     - ``+test=workload``, ``+test=allmatch`` at the chosen depth
   * - R9
     - A 6 um channel between the west lanes has 125 M4 and 93 M6 tracks
       running east and west, 218 in all, for about 250 nets.
     - minor
     - The R5 floorplan, with two channels of about 8 um (166 + 125 tracks).
     - global route of the top
   * - R10
     - The 1,184 bank inputs need about five hold buffers each against 55 ps,
       and queues for 16 credits hold 8 x 16 x 12 = 1,536 flops, so the top
       comes to about 20,000 cells, not 15,000.
     - minor
     - Bank input registers against the bank pins, outlines from the first
       synthesis. The first synthesis gave 17,949 top cells before hold
       buffers.
     - ``scripts/utilization.py``
   * - R11
     - The interface incremented a lag's pair count for every matched event
       pair. With 240-event all-match frames and the default window of 1,024
       frames a lag collects 245,760 pairs, far past the 16-bit count that
       the interface says cannot overflow.
     - serious
     - The pair count is incremented once a frame for each present lag, as the
       16-bit width and the ingest's ports assume.
     - ``+test=allmatch``, ``+test=evict`` against the model
   * - R12
     - Frames were released only when the incoming frame reached their words,
       after the running correlation. 34 frames of 240 events fill 4,080 of
       4,096 words, so frame N+2 stopped after 16 words until frame N+1's
       correlation ended, and its last 104 beats then took 416 cycles: about
       2,088 + 416 = 2,504 cycles a frame. Ten-event frames filled the 34
       directory entries long before the ring, and no rule freed one.
     - serious
     - Frame N-32 is released when frame N's correlation ends.
     - ``+test=workload`` at the full input rate
   * - R13
     - Frames of 2,000 events (1,000 words, four fit in the ring). Frame N ends
       a window, and frame N+2 arrives during the readout. It reaches frame
       N-2's words after 96 words. No correlation runs, so frame N-2 was
       evicted, although it is lag 3 of frame N+1, whose job waits for the
       readout. Had frame N+2 arrived after the readout, frame N+1 would have
       used it, so the band depended on arrival timing.
     - serious
     - Eviction waits until no job runs and no complete frame waits for its
       job.
     - ``+test=evict``, whose window of six frames ends at frame 5 with
       frames 0 to 5 holding 3,600 to 4,010 words, so that the large frame 7
       needs an eviction while frame 6's job waits for the band readout
   * - R14
     - Each band read is followed by a write of zero into the same word, so a
       lane returns a band word every two cycles and the band record takes
       about 2,070 cycles, not the 1,040 that R1 assumed. A window-end frame
       costs about 4,160 cycles, and with a window of one frame every frame
       does (about 255,000 frames/s).
     - minor
     - None. The requirement sets window-end frames aside, and clearing
       without the write would need 256 stale flags a lane. The plan states
       the figure.
     - ``+test=dump_arrival``, ``+test=window``
   * - R15
     - The interface had ``ev_tready``, ``res_tvalid`` and the AXI4-Lite
       ready and valid outputs at 0 throughout a reset. They are registered
       behind a two-stage synchronizer and two distribution stages, so they
       fall up to 6 cycles of their own clock after the pin.
     - minor
     - The plan gives the 6-cycle bound for both resets, and the testbench
       checks from that cycle.
     - ``+test=core_reset``, ``+test=lite_reset``, ``+test=both_resets``
   * - R16
     - The plan allowed 714 ps to the ``lite_clk`` sinks against about 500 ps
       to the ``core_clk`` sinks. A lite tree at its cap would put 214 ps of
       hold on each of the 137 status and counter bits read from core
       registers, about ten buffers a bit at the slow corner.
     - minor
     - The ``lite_clk`` sinks are balanced to the ingest's ``core_clk`` sinks,
       with 714 ps as the cap only.
     - hold at SS and FF in signoff's timing of the ingest and top
   * - R17
     - The outline assumed 0.13 um\ :sup:`2` a cell. The first synthesis gave
       0.17 (a third of the lane's cells are flops of 0.29 um\ :sup:`2`), so a
       lane needs 7,370 um\ :sup:`2` at 54%, not 6,115, and the engine
       59,902 um\ :sup:`2`, not 54,581.
     - minor
     - The outline is taken from the first synthesis (309.6 x 193.5 um) and
       joins the limits at RTL freeze.
     - ``scripts/utilization.py``
   * - R18
     - R9's fix said the west channels carry no partition buses, but the west
       lanes' job and band pins face the ingest, so each channel carries one
       lane's 111 job and band nets beside the clock trunk, resets and scan.
     - minor
     - The channels are sized for them. An 8 um channel has 291 tracks running
       east and west on M4 and M6, and the nets use under half.
     - global route of the top
   * - R19
     - Frame N ends a window and frame N+1 is already complete. The DMA holds
       ``res_tready`` low for 1,000 cycles just after the band record's first
       beats, so the band reads stop within the first words of lag 1. A job
       for frame N+1 started at the end of frame N's correlation would fold
       its first passes, about 250 cycles later, into band words of lags 1 to
       4 that have not been read and cleared. Its products would then appear in
       window N's record and be missing from the next.
     - serious
     - None needed. The interface specification starts the correlation after
       a window end only when the band record has been read out, and the
       ingest waits for the last band beat.
     - ``+test=backpressure``, both band records checked against the model
   * - R20
     - ``lite_phase`` driven as a copy of the AXI4-Lite master's clock is high
       in the cycle that starts at the master's rising edge, so ``lite_clk``
       rises one ``core_clk`` cycle after the master and the ``csr_`` paths
       keep 1,882 - 941 - 850 - 28 = 63 ps inside instead of 1,004 ps.
     - serious
     - The interface specification requires ``lite_phase`` high in the cycle
       that ends at the master's rising edge, the inverse of the master's
       clock.
     - every run, with the master on its own divided clock
   * - R21
     - In a scan capture cycle ``scan_mode`` is 1 and ``scan_en`` is 0, so
       the lite domain runs on ``core_clk`` through the test multiplexer
       without the phase register's delay. The functional mode times the lite
       domain through the phase register and the shift mode held ``scan_en``
       at 1, so no mode checked hold on lite-to-core paths in capture. Once
       ``scan_en`` was left free, two scan-enable pins at the routed top
       (run top-30) missed hold by 9.9 ps at FF, because ``scan_en`` reached
       them through two cells and hold repair left that net out at the top.
     - serious
     - The shift mode leaves ``scan_en`` free, so capture and shift paths
       are both timed at 100 MHz. ``scan_en`` gets a buffered tree from its
       pin at every level, its input delay counts from the mean clock
       arrival, and hold repair covers it at the top too.
     - sign-off ``slack`` in shift mode at SS, TT and FF at every level;
       ``make flat-timing`` in shift mode (release run)
   * - R22
     - The detector and the DMA are clocked at the insertion-delay cap of
       595 ps, while the engine's registers arrived at a mean of about 403 ps
       flat. An output launched about 100 ps after the engine's edge is then
       sampled by the neighbour's edge of the same cycle, which port delays
       at the engine's mean arrival with a minimum of 0 do not check. A first
       root delay to a 558 ps mean (run top-31) missed flat setup by 3.0 ps
       on ``ev_tready`` and left 2.3 ps to the cap.
     - serious
     - The ports are timed against neighbours at the cap in every session
       and corner, with the lead computed from that session's mean arrival
       (``constraints/neighbours.tcl``). The tree is delayed at its root to a
       525 ps register mean by the placement estimate, bank taps are trimmed
       to within 5 ps, ``res_tready`` is registered at the east pins with a
       skid entry, and the ingest's ``ev_tready`` register stands at its west
       pins. Delay on the output paths instead (run top-34) missed flat
       setup by 5.3 ps and was not kept.
     - ``runs/top-35.rst``; ``make flat-timing`` and ``make
       clock-insertion`` (release run)
   * - R23
     - The insertion delay to the latest pin is measured with the 5% late
       derate, so a tree within the cap by the nominal delay can read over
       it.
     - minor
     - None needed in the design. ``make clock-insertion`` reads the late
       (derated) arrival, which is the pessimistic reading; the plan keeps
       at least 15 ps under the cap on it.
     - ``make clock-insertion`` (release run)
   * - R24
     - The layout flow loads SS and FF in one session, so one set of port
       delays must serve both, but the lead differs by corner (about 81 ps at
       SS and 36 ps for input hold). One figure taken from SS over-repairs
       output hold at FF; one from FF under-constrains setup at SS.
     - serious
     - Setup takes the slow corner's lead, input hold the smallest lead and
       output hold the largest lead scaled to the fastest corner loaded. The
       sign-off runs and the flat run load one corner per session and are
       exact.
     - sign-off ``slack`` at every level and corner; ``make flat-timing``
   * - R25
     - ``lite_phase`` comes from a divider clocked at the cap, but the plan
       gave it no budget, and a phase register clocked 140 ps after the pin
       captures it 941 ps later, so it is neither an event port nor a plain
       input.
     - serious
     - The project gives it the event ports' 376 ps outside budget and times
       it against the neighbours' lead in the functional mode (interface and
       integration notes).
     - sign-off ``slack`` of the top; ``make flat-timing``
   * - R26
     - The neighbours' own on-chip variation is not in their 595 ps, so
       their edge may come earlier or later than the constraints assume.
     - minor
     - The constraints derate the engine's cells and wires; the neighbours'
       variation is part of their outside budget, which the integration notes
       state. It is listed as a weakness in the README.
     - none; listed
   * - R27
     - At FF the engine's mean arrival scaled from SS can exceed the scaled
       neighbours' latency, giving a negative lead, which a port delay of
       ``budget + lead`` would turn into a budget smaller than specified.
     - serious
     - The lead enters as ``max(0, lead)`` on the binding side and
       ``min(0, lead)`` on the other, so the budget never shrinks.
     - sign-off ``slack`` at FF at every level
   * - R28
     - The ring banks are clocked ahead of their input registers by taps
       chosen at SS. The banks' views are typical only, so their 55 ps hold
       stays the same at FF while the registers' clock-to-output and the
       banks' lead both shrink, and an input could miss hold there.
     - serious
     - None needed in the design: hold is closed at FF in both modes at the
       top, flat and alone.
     - sign-off ``slack`` hold at FF; ``make flat-timing`` at FF
   * - R29
     - ``RETURN_DEPTH`` 20 adds about 830 cells over 16 for no throughput:
       the worst frame takes 2,064 cycles at both depths.
     - minor
     - None: the plan's sizing rule picks 20, and the depth is the rule's,
       not the throughput's. The plan records both.
     - ``make measure`` at 20; ``runs/synth-01.rst`` at 16
   * - R30
     - One root stage of ``BUFx12f`` could move the mean by more than the
       15 ps margin to the cap, so the stage count would be too coarse.
     - minor
     - None needed: a stage adds about 12 to 18 ps, and the loop stops
       before the stage that would pass the target mean.
     - the tree stage's log in the release run (five stages, 420.5 to
       512.9 ps)
   * - R31
     - With ``scan_en`` free in the shift mode, capture paths are timed at
       the shift clock's 100 MHz, not at the functional clock, so a capture
       at speed is not checked.
     - minor
     - None: the scan plan captures at the shift clock. At-speed capture is
       not a requirement and is not offered.
     - none; stated in the integration notes
   * - R32
     - The phase register's clock arrival sets the ``lite_clk`` offset
       against the ``csr_`` ports, and an offset not listed would fail the
       sign-off command's clock checks.
     - minor
     - The offset is listed with its reason in the top's sign-off
       configuration, with ``lite_phase`` at input 0 to 376 ps.
     - sign-off ``clocks`` and ``sdc`` of the top
   * - R33
     - The plan's floorplan arithmetic and its text on the lite tree named the
       outlines and figures of the 16-entry design (a top core of
       306.234 um, a lite tree "214 ps" later).
     - minor
     - The plan was renewed with the outlines at ``RETURN_DEPTH`` 20 and the
       lite tree's figures of the release run.
     - ``doc/plan.rst``; ``make check-floorplan``
   * - R34
     - After ``STATUS.READY`` one beat with ``ev_tkeep`` 0 and ``ev_tlast``
       0 is sent and ``STATUS`` is read. The specification takes such a beat
       without effect, but the ingest counted the incoming frame in
       ``RETAINED`` from the first beat at the head of its input, so
       ``RETAINED`` read 1 instead of 0 and stayed one high until the frame's
       first accepted event or its end. A beat of malformed nibbles alone
       (``ev_tkeep`` 0x03 or 0x30) did the same.
     - serious
     - ECO in release 1.1: the incoming frame is counted from its first
       accepted event, and a frame with no accepted event when it ends
       (``eco/retained_open_rtl.patch`` on a copy of the frozen RTL, and the
       same change on the routed ingest). Release 1.0 keeps the fault, so
       there ``RETAINED`` reads one high after such a beat.
     - ``+test=csr`` in the patched testbench, which reads ``RETAINED`` after
       each such beat; ``make eco-bench``, in which it passes on the patched
       RTL and fails on ``RETAINED`` with release 1.0's RTL and with its
       routed ingest; ``make eco-bench-netlist`` on the changed ingest
   * - R35
     - Both resets, three frames, then 2,000 cycles of scan shift with random
       ``scan_in`` and the functional clock. The checks were disarmed only
       while their reset was asserted, and scan mode holds the reset off, so
       they judged the shifted state. In release 2.1, whose result stage
       loads its output entries in every shift cycle with the gates open,
       ``idle_output_held`` fired in the first shift cycles.
     - serious
     - ``scan_en`` disarms every unit's checks until the reset that must
       follow scan has run eight cycles at the unit, and release 2.1's SRAM
       wrapper and lane band checks in the same way. The disarm register
       stands with the checks outside synthesis.
     - ``make engine-bench`` (``scan_shift`` on every release's RTL; fails
       on release 2.1 with ``tests/faults/checks_through_scan.patch``)
   * - R36
     - A ``STATUS`` read whose ``csr_arready`` rises at the ``core_clk`` edge
       at which ``RETAINED`` moves from 16 to 17. The RTL returned 17, one
       core cycle later than the interface gives, because the simulated
       ``lite_clk`` rose only after the core registers of that edge
       had updated. Every read of ``STATUS`` or a counter that met a change at
       its edge differed in the same way.
     - serious
     - The phase register takes a blocking assignment, which synthesizes to
       the same flop, so that ``lite_clk`` rises in the same simulation step
       as ``core_clk``.
     - ``make engine-bench`` (``read_edge`` on every release's RTL; fails on
       ``tests/faults/lite_clk_after_core.patch``)

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade's plan was worked through against the requirements, its
locked limits and release 1.1's timing reports (S1 to S5). The result stage's
restructure was then worked through case by case against release 1.1's stage,
before its patch was written, by lockstep simulation of a model of the planned
form beside release 1.1's module (about 2 million cycles at full width), an
unbounded proof of the four ports' equality at reduced width, and the
top-level bench with the model in place (S6 to S12).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``res_tready`` reaches its pin at about 1,095 ps and the result data
       registers capture at about 1,288 ps, which leaves about 134 ps from
       the pin to their D pins at 833 ps, against 197.6 ps spent in release
       1.1 on cells that are already SLVT. The same 65 registers drive
       ``res_tdata``, so clocking them later runs into the insertion cap.
     - serious
     - The two-entry result stage (``grade1200/result_stage.patch``), in
       which ``res_tready`` reaches only the valid bits and the copies of the
       select.
     - ``make result-compare``; the top-level bench on the grade's sources
       (``make grade-1200-bench``); sign-off and flat setup on ``res_tready``
       and ``res_tdata``
   * - S2
     - ``lite_phase`` has no logic on its path and missed its setup by about
       25 ps at 833 ps against the neighbours' late edge.
     - serious
     - The phase register's clock is delayed behind the tree by at least
       40 ps in whole buffer stages, and its pin buffer is a fast one
       (``flow/1200/route.tcl``).
     - sign-off slack of ``pewter_ttc_1200``; flat setup and hold;
       ``make clock-insertion`` for ``lite_clk``
   * - S3
     - Partition port budgets of 661 ps left a partition 172 ps at 833 ps,
       and port paths with no logic failed (``ring_lag_rsp_data[4]``,
       ``job_count[3]``, ``band_data``, ``lite_rst_n``).
     - serious
     - The budgets are the period less the 280 ps that a partition keeps,
       553 ps on ``core_clk`` and 1,386 ps on ``lite_clk``.
     - sign-off of ``pewter_lane_1200`` and ``pewter_ingest_1200``; the
       top's and the flat run's paths between partitions
   * - S4
     - A synthesis at 833 ps that grows the cell area by more than about 2%
       in the ingest, 4% in the lane or 1.3 points at the top leaves the
       floorplan check's window in the unchanged outlines.
     - minor
     - Adders are built to the clock by synthesis, and nothing else is
       upsized at synthesis.
     - ``make grade-1200 TARGET=check-floorplan``
   * - S5
     - Ports timed against a register of the engine at its mean arrival get
       a reconvergence credit for the part of the tree that the launching
       register shares with it (release 1.0's ``res_tdata[12]``, +20.6 ps
       with a 19.6 ps credit, and release 1.1's, +29.8 ps with 28.3 ps).
     - serious
     - The grade's constraints time the ports against virtual clocks of the
       neighbours at the cap, with the derate on them. Release 1.x's flat
       ports are read again that way, in the flat run alone.
     - flat timing of both grades with every port bus listed
       (``make flat-virtual``, the grade's ``make flat-timing``)
   * - S6
     - A beat that passes an empty queue straight to the output is not a
       pop. A stage that toggled the select only on pops showed one beat
       twice and lost the next in a full-rate burst with ready high.
     - serious
     - The beat handed on is the pop or the bypassing beat, and the select
       toggles on a taken beat with either that beat or the skid entry
       behind it.
     - ``make result-compare`` (case B); ``+test=backpressure``
   * - S7
     - With the entries behind clock gates enabled only by their writes, a
       reset during a stall with both entries full left an old beat on
       ``res_tdata`` through reset, where release 1.1 shows 0.
     - serious
     - Each entry's clock gate takes the reset into its enable.
     - ``make result-compare`` (cases H and I); ``+test=core_reset``; the
       four-state reset run; the grade's reset fault
   * - S8
     - Delaying the phase register's clock moves every ``lite_clk`` sink
       later against the ingest's core sinks. The ingest's constraints clock
       both at zero at its pins, so its own repair does not see the shift on
       core-to-lite hold and lite-to-core setup.
     - serious
     - The delay is kept to whole stages just above 40 ps. The ingest's
       constraints give ``lite_clk`` the offset that the top's layout
       measured at the ingest's pins (159.7 ps at SS and 78.8 ps at FF in run
       grade-7, against 87.5 ps at SS in release 1.0), as source latency that
       its timing views leave out, so its own repair sees those paths. Flat
       FF hold on them was +0.6 ps before.
     - the grade's ``make flat-timing``; sign-off of ``pewter_ingest_1200``
   * - S9
     - The output multiplexer adds about 84 ps from the entries and the
       select copies to ``res_tdata``, which becomes the result stage's
       latest path in synthesis's estimate (+2.9 ps).
     - minor
     - The layout flow times outputs against the same budget as sign-off,
       without credit from the neighbours' later edge. The entries, clocked
       behind their gates about 70 ps ahead of the select copies, spread the
       outputs' arrivals over their whole window at SS (flat setup +2.1 ps
       and hold -3.1 ps on run grade-10's layouts), so their gates' clocks
       are delayed by one buffer stage (``flow/1200/route.tcl``). Two stages
       put the entries 59.3 ps from the mean arrival, against the 41.7 ps
       (5% of the period) that sign-off allows a port register.
     - sign-off and flat setup on ``res_tdata`` and ``res_tlast``
   * - S10
     - Several figures of the grade's plan were inconsistent (the ready
       path's 128 ps, the adder's width, the ``lite_phase`` miss).
     - minor
     - The plan's figures were corrected from the layouts at 833 ps.
     - ``doc/plan.rst``
   * - S11
     - Synthesis with its default register policy merges the select's copies
       into one register with a fanout of 65.
     - minor
     - The copies are distinct registers kept by name in the RTL.
     - the count of select copies in the grade's synthesized top
   * - S12
     - After scan the select's copies can disagree, so the data bits show
       different entries until a reset.
     - minor
     - The interface requires a core reset after scan.
     - ``doc/interface.rst``
   * - S13
     - In shift mode the ports count from a register of the engine at its
       mean arrival, whose clock path carries the early derate, so hold from
       ``res_tready`` was timed about 25 ps stricter there than in
       functional mode, and sign-off of the top's layout of run grade-11
       missed it by 16.4 ps at SS, where the layout flow, which times the
       functional mode alone, had met it.
     - serious
     - In shift mode the tester's ports count from a virtual clock at the
       registers' mean arrival, as the neighbours' do in functional mode.
     - sign-off of ``pewter_ttc_1200``, shift mode
   * - S14
     - The layout flow's rounds load SS and FF in one timing mode, so the
       ports are timed from one lead for both corners and TT is not timed.
       Their hold repair padded the result outputs after the output
       multiplexer, which also delayed the select copies' long paths, and the
       top's sign-off moved between an output setup miss at SS (-0.7 ps, run
       grade-14) and an output hold miss at TT (-3.4 ps, run grade-15).
     - serious
     - The top's last stage (``eco_scenes``) loads SS, TT and FF each as a
       timing mode of its own with that corner's virtual clocks, takes out
       the earlier hold padding in the cones of the result outputs and
       ``ev_tready``, and repairs setup and hold at every corner, routed and
       extracted each round (run grade-16).
     - sign-off of ``pewter_ttc_1200`` at SS, TT and FF; the grade's flat
       timing

Power recovery at 1.2 GHz
-------------------------

The power recovery plan of release 2.1 was worked through by reading only,
against the requirements, the plan, release 2.0's RTL, clock stages and
sign-off figures, and the kit's SRAM view and model, with ordinary operation,
mode changes and the goals as the failures to hunt (P1 to P6). The enables
themselves were found sound: each gate opens in the cycle of its macro's
select, the sweeps and clears hold the select high, ``scan_en`` opens every
gate, and the ring keeps 7 cycles for every bank. The plan was corrected where
a fix is given. The results are those of runs power-01 and power-02
(``runs/power-01.rst``), whose figures the release run ``release-2.1`` repeats, and of release 2.1's benches on its sources.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 22 16 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - Release 2.0's bank clock stage disconnects each bank's clock buffer
       and feeds it from the ungated tree net that clocks the bank 40 ps
       ahead of its input registers. With the gate in the wrapper that buffer
       sits behind the gate, so the stage cut all 16 gates out: every bank
       clocked in every cycle (16 x 3.23 = 51.7 mW), the engine at about
       247.4 - 15.8 - 4.55 = 227 mW with both partitions at their goals,
       against 196 mW, and the RTL lockstep bench still passing.
     - serious
     - The stage taps the gate's clock input, from a net about 130 ps ahead
       of the bank's earliest input register at SS (the 40 ps lead, about
       43 ps of gate and 48 ps of buffer), so that the bank keeps its lead.
     - the gate report of every top layout run, which fails on a gate that
       drives nothing or a bank clocked around its gate; the
       ``macro_power_mw`` and ``power_mw`` goals of ``pewter_ttc_1200_lp``
     - Each bank's clock pin sees 35.9 to 36.0% of the edges, its select's
       duty, and the ring's SRAMs fell from 53.91 to 20.82 mW in the kit's
       view. After repair the banks lead their earliest input register by
       11 to 50 ps at SS and by -2.7 to about 30 ps at FF, and sign-off hold
       passes. The engine takes 190.49 mW in run power-02, against its goal
       of 196 mW.
   * - P2
     - In the partitions the tree builder takes a gate as a sink like a
       register clock pin, and the buffer behind it adds a stage, so each
       SRAM pin lands about 91 ps after its registers at SS (about 40 ps at
       FF). A band SRAM pin reaches about 611 ps against the 595 ps cap, the
       skew about 127 ps against 100 ps, and SRAM input hold at FF falls from
       +26.8 and +18.8 ps to about -13 and -21 ps. The level's SRAM delay
       stage only adds delay to early pins.
     - serious
     - Each partition gate is taken off the tree before it is built and fed
       afterwards from a tree net about 90 ps ahead of its registers' mean
       arrival, with a ``BUFx12f`` behind the gate at the macro's pin. The
       stage stops with an error on an SRAM pin that lands late, at the tree
       stage and at finish.
     - the gate report of each partition layout; flat insertion and skew
       (``make clock-insertion``); hold at FF on the SRAM inputs in each
       level's sign-off and the flat run
     - SRAM pins at SS at finish: lane 218.8 and 229.1 ps against a register
       mean of 232.1 ps, ingest 183.5 and 178.6 ps against 177.9 ps. Sign-off
       hold passes (lane +11.5, ingest +6.4 ps). Flat insertion and skew
       failed in run power-01 (598.0 and 117.3 ps) on the ingest's clock pin
       delay at the top, not on an SRAM pin, and pass in run power-02 (573.0
       and 92.8 ps).
   * - P3
     - Goals on ``power_mw`` alone, at about 80% of the SRAM saving, were
       met by the gates alone with 0.77 mW to spare in a lane, 0.87 mW in
       the ingest and 10.6 mW at the top, so the engine's own logic (40.0 mW)
       could grow by a quarter and still pass. The whole saving is also a
       charge of the kit's view on top of the fixed allowance.
     - serious
     - Goals on ``macro_power_mw`` (the gates) and ``sequential_power_mw``
       (the register gating) besides ``power_mw``, from release 2.0's own
       figures, and the plan calls the SRAM saving an estimate.
     - sign-off ``goals`` of the three ``_lp`` configurations
     - ``goals`` passes at every level: lane 15.376, 9.659 and 2.586 mW,
       ingest 6.826, 4.627 and 1.251 mW, top 190.49 mW (run power-02). Combinational power
       moved by +0.02, -0.02 and -0.13 mW.
   * - P4
     - The plan took 3.37 mW per SRAM as the saving, which holds the view's
       128.9 uW of leakage. A gated macro keeps its leakage, so goals from
       that figure would have asked about 1.3 mW of the ring, 0.15 mW of a
       lane and 0.17 mW of the ingest that no gate can give.
     - serious
     - 3.23 mW per SRAM (two edges of 1.345 pJ at 1.2 GHz), times the share
       of cycles without a select: 33.1 mW in the ring, 3.86 mW a lane and
       4.36 mW in the ingest.
     - the goals' derivation in the plan; ``scripts/power_split.py`` on runs
       release-2.0 and power-01
     - The SRAM figures fell by 3.86 mW in a lane, 4.36 mW in the ingest and
       33.09 mW in the ring, against 3.86, 4.36 and 33.10 mW estimated.
   * - P5
     - The frame-sum select passes a 21-bit pixel compare, and the gate is
       clocked about 90 ps before the macro, so an enable taken from the
       select would have about 100 ps less than ``ce_in`` has in release 2.0.
     - minor
     - The gate takes a registered superset of the select, and ``ce_in``
       keeps the exact select. The ingest's macro goal credits 90% of the
       saving to allow for the extra edges.
     - the gates' enable setup at SS in the gate report and the sign-off of
       ``pewter_ingest_1200_lp``; ``make sram-x-bench``
     - Enable setup +84.9 to +87.8 ps at SS. The superset adds no edge in the
       workload and allmatch runs, and 14 and 87 in the csr and core reset
       runs, on issue cycles without a read. The ingest's macro figure is
       4.627 mW against 5.1 mW.
   * - P6
     - Release 2.0's and 2.1's engines have the same module names, so one
       simulation cannot hold both, and with the project's SRAM models the
       gates change nothing at RTL.
     - minor
     - One set of modules is renamed in the lockstep bench. The gates' effect
       is shown by the layout (fanout, clock pin arrival,
       ``macro_power_mw``) and by a count of unselected edges, which
       replaces the planned gate-level simulation with the kit's SRAM model:
       no read path takes a macro's output after an unselected edge, so that
       simulation could not tell gated from ungated macros. The test models
       in ``tests/sram_x`` make the output unknown on an unselected edge and
       count such edges.
     - ``make lockstep``, seen to fail on
       ``tests/faults/lag_gate_late.patch`` (the sign-off fault
       ``lane_lag_gate_late``); ``make sram-x-bench``
     - ``make lockstep`` passes 4 seeds and fails on the fault. Release 2.1's
       macros see no unselected edge in the workload and allmatch runs, and
       release 2.0's see them at all 26 macros (600,652 in the workload).

The clock stages changed for the gates (``flow/cts_gated.tcl`` and
``flow/1200_lp/``) were read once more, against P1, P2 and P5 and the release
2.0 stages that they replace, in a reading independent of their writing. The
reading took place after the partitions' first layouts and during the top's
first, so it came after the first full layout rather than before it. It gave
16 findings, 7 risks and 9 remarks, and no error. Each finding proposed a
change to the stages, listed below with what was done. The test-enable check
of finding 5 first failed on a false alarm through a pair of inverters, and
was mended to trace through buffers and inverter pairs.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - No.
     - Change proposed
     - Result
   * - 1
     - a check that each bank leads its earliest input register, and a
       listing of short leads
     - Partly done. The stage fails on a bank behind its inputs at SS and
       lists the leads short of 40 ps. The lead at FF is finding 3.
   * - 2
     - the gate's delay measured again after legalizing
     - Not done.
   * - 3
     - the bank's lead enforced at FF
     - Not done. Hold repair makes up the shortfall (a bank 2.7 ps behind
       its inputs at FF in run power-01), and sign-off hold passes.
   * - 4
     - the tap's distance taken by bounding box
     - Not done.
   * - 5
     - checks that fail the stage instead of printing
     - Done: an untimed or negative enable, a test enable not on ``scan_en``
       (traced through buffers and inverter pairs), a late partition SRAM pin
       at the tree stage and at finish, and a bank behind its inputs at SS.
   * - 6
     - the spare flops in the late-register move
     - Not done.
   * - 7
     - the spare flops' arrivals reported
     - Not done.
   * - 8
     - early SRAM pins flagged
     - Not done. One of the lane's SRAM pins lies 13.3 ps ahead of its
       registers' mean in run power-01, because a delay stage is coarser
       than the 10 ps tolerance.
   * - 9
     - the gate checks run before the database is saved
     - Done.
   * - 10
     - plain extraction in the finish stage, instead of an option that only
       the layout tool has
     - Done.
   * - 11
     - the phase register taken out of the registers' mean
     - Not done.
   * - 12
     - ``flow/1200/eco_scenes.tcl`` in release 2.1's stage hash
     - Not done.
   * - 13
     - the level chosen otherwise than by a file's presence
     - Not done.
   * - 14
     - the gates found otherwise than by a sweep by name
     - Not done.
   * - 15
     - each gate's clock source traced to ``core_clk``
     - Not done.
   * - 16
     - a message when no leaf is found
     - Not done.
