Plan
====

Pewter-TTC is the two-time correlation engine for one detector module of the
XPCS reducer. It receives sorted photon events frame by frame, holds the last
34 frames in a banked ring buffer, multiplies the counts of every pixel that
appears in both the current frame and each of the 32 frames before it, and adds
the products into a band of 64 regions by 32 lags. Per-frame region sums go to
the DMA with every frame, and the band goes out at the end of every window. The
engine is built in ASAP7 at 1.0625 GHz as a top level with two hardened
partition types.

The ports, record formats, registers and the protocols between the partitions
are specified in the interface specification (``interface.rst``), which this
plan does not repeat. This plan gives the structure, the budgets and the
physical design. Figures are planned unless a run is named with them.

Levels and units
----------------

=====================  =============  =========  ================  ================================
Level                  Module         Copies     Own cells, plan   SRAMs
=====================  =============  =========  ================  ================================
top                    pewter_ttc     1          15,000            16 ``fakeram_256x64`` (ring)
lane partition         pewter_lane    4          20,000            2 ``fakeram7_256x32`` (band)
ingest partition       pewter_ingest  1          18,000            2 ``fakeram7_64x28`` (region sums)
=====================  =============  =========  ================  ================================

The engine holds about 113,000 cells and 26 SRAMs. Every SRAM, clock gate,
clock-generating register, clock mux and reset synchronizer is instantiated
through a wrapper (``pewter_sram_*``, ``pewter_clock_gate``,
``pewter_clock_phase``, ``pewter_clock_mux``, ``pewter_reset_sync``). The
project carries its own simulation models of the three SRAMs, because the kit's
``fakeram`` models OR the written data into the old word and the kit ships no
model of ``fakeram7_64x28``.

=====================  ==========  =========================================================
Unit                   Level       Function
=====================  ==========  =========================================================
receive                ingest      AXI4-Stream input, order check, drops
directory              ingest      34 frame entries, release and eviction, ring write port
region sums            ingest      per-frame sums in two 64x28 SRAMs used in turn
sequencer              ingest      frame jobs, pair counts, window position
packer                 ingest      frame and band records onto the result port
registers              ingest      AXI4-Lite slave on ``lite_clk``
stream                 lane        ``cur`` and ``lag`` read streams, credits, return buffers
merge                  lane        two-wide merge of two sorted lists
accumulate             lane        per-pass region sums in registers, two sets
band                   lane        fold into the band SRAMs, readout and clear
control                lane        eight passes per job, ``job_busy``
ring                   top         crossbar of nine requesters on 16 banks
result stage           top         8-beat queue at the east edge
clocks and resets      top         ``lite_clk`` phase register, test mux, synchronizers
=====================  ==========  =========================================================

Data flow
---------

The ingest checks each event against the one before it in the frame, adds its
count into the region-sum SRAM of the frame, and writes the events into the
ring two to a word. A frame starts on a word boundary and its words follow on
from those of the frame before it, around the ring. The directory keeps the
base word, event count and presence of each retained frame.

An accepted event is added into its frame's region-sum SRAM by a read in one
cycle and a write in the next, and the next event is read in the cycle after
that write at the earliest, so events of one region in a row need no bypass.
For the frame record the packer reads the other SRAM and writes zero into each
word in the same access, which returns the old word. An update and a readout
never share an SRAM, because frame N+2, which uses frame N's SRAM, is admitted
only after frame N's readout, and an assertion in ``pewter_ingest_sums``
checks it. The reset sweep clears both SRAMs before ``ev_tready`` first rises.

When a frame is complete and the correlation of the frame before it has ended,
the sequencer sends one job to all four lanes. Lane j works on lags j+1, j+5
and so on up to j+29, one pass per lag. In a pass the lane streams the current
frame on ``cur`` and the lag frame on ``lag`` through the ring, and the merge
walks both lists. When the job ends, the ingest sends the frame record with the
region sums, and at a window end it reads the band out of the lanes and sends
the band record.

The sequencer keeps the 32 pair counts of the window in a shift register. Each
lag beat of a job moves it on by one lag and adds the beat's presence to the
count that leaves, and each pair beat of the band record shifts out four lags
and clears them. The next job waits for the band record, so the two never meet,
and an assertion checks it. A job that ends in the same cycle as the packer
finishes a frame record leaves the count of pending records unchanged.

The ring holds 4,096 words of two events. Bank is word address [3:0] and row
is [11:4], so a stream that reads consecutive words visits the banks in turn.
Sixteen 256x64 banks hold 8,192 events, enough for 34 frames of 240 events
(34 x 120 = 4,080 words) with 16 words to spare.

Merge and accumulate
--------------------

The merge holds the first two events of each list. In each cycle it retires
every head event whose pixel index is not above the smaller of the two second
events, so it retires at least two and at most four events. A retired pair
with equal pixel index is a match, and the product of the two 5-bit counts is
added into the region sum of the current event's region. Within a frame the
pixel indices rise strictly, so one event matches at most one event of the
other list.

The per-pass region sums are 64 registers of 22 bits, which hold 4,096 matches
of 31 x 31 (3,936,256, below 2\ :sup:`22`). Two matches into one region in the
same cycle are added together before the register is written. There are two
sets. While a pass fills one set, the set of the pass before is folded into
the band SRAMs: word {pass[2:0], region[5:1]} of SRAM region[0], one
read-modify-write of two cycles per word, 32 words on each SRAM in 64 cycles.
Each word is touched once per pass, so the fold has no read-after-write hazard
however the matches fall, and the band SRAMs never see two updates of one word
in flight. The band accumulators are 32 bits and saturate.

Folds start on one phase of a two-cycle count only, so fold reads of the band
SRAMs fall on every other cycle and their writes, three cycles later, on the
cycles between. The window-end dump reads each word once and writes zero into
it in the next cycle. It never meets a fold, because the ingest reads the band
only while no job runs and a lane keeps ``job_busy`` at 1 until its last fold
has been written, and the clearing sweep after reset ends before ``job_busy``
first falls. Assertions in ``pewter_lane_band`` check that a fold read never
meets a write and that band reads and clears never meet a fold or the sweep.

A pass may start only when the fold of the pass two before it has finished,
because both use the same set. A pass is therefore never shorter than 64
cycles.

Ring crossbar
-------------

The requesters are the ingest's write port and eight read streams (stream 2j
is lane j's ``cur``, 2j+1 its ``lag``). Each bank takes one access a cycle. The
write always wins, and the reads share the remaining slots round robin. A
refused read waits at the head of its stream's queue at the crossbar. A lane
issues a request only while it holds a free slot in its return buffer, so the
queues cannot overflow.

=======  ==================================================  ==============
Cycle    Stage                                               Placed
=======  ==================================================  ==============
0        request register                                    lane, at port
1        request register                                    crossbar
2        arbitration, bank input register                    beside bank
3        SRAM read                                           bank
4        bank output register                                beside bank
5        return select, first half (eight banks)             crossbar
6        return select, second half, register                lane edge
7        return register                                     lane, at port
=======  ==================================================  ==============

The latency from the lane's request register to its return register is seven
cycles for every bank and stream, one below the limit of eight. No bank gets a
shorter path: the stages are placed for the farthest bank and lane, and the
nearer ones wait in the same registers. The ring testbench
(``make ring-latency``) measures every bank from every stream, and assertions
in the crossbar check the fixed latency in every top-level run.

Return buffer depth
-------------------

A return slot is held for about nine cycles: seven of latency, one to consume
the word and one to issue the next request. A stream with ``RETURN_DEPTH``
slots therefore delivers at most ``RETURN_DEPTH``/9 words a cycle, and a pass
in which the merge takes both its events from one list needs one word a cycle
from that stream. Depth 8 gives 0.89 words a cycle, which stretches such a pass
from 240 to 270 cycles and the frame past the budget. A depth of about 12 or
more is needed once bank conflicts are added.

Each step of depth costs 128 flops per lane (two streams of 64 bits), so the
depth moves the lane's size more than any other setting. It may lie between 8
and 32, and is set to the depth that brings the lane nearest 20,000 cells among
the depths at which the sustained workload (``+test=workload``) and the
all-match workload (``+test=allmatch``) still meet 2,200 cycles a frame.

==============  ===========  ======================================
Depth           Lane cells   Frame cycles (workload, all match)
==============  ===========  ======================================
8               17,293
12              18,196
16              18,912       1,122, 1,116 (2,064 interleaved)
20              19,746       1,122, 1,116 (2,064 interleaved)
24              20,380
==============  ===========  ======================================

``RETURN_DEPTH`` is therefore 20. The frame cycles are the same at 16 and 20,
because at 16 a stream already keeps its bank busy (``make measure``).

Flow control and eviction
-------------------------

The ingest takes the first beat of frame N+2 only after the correlation of
frame N has ended, frame N's record has been sent, and frame N's region-sum
SRAM has been read out and cleared. One complete frame can then wait beside the
current one, and two region-sum SRAMs and 34 directory entries are always
enough. When the correlation of frame N ends, frame N-32 is released, because
no later job reads it.

A frame's directory entry is written when the frame completes and cleared when
the frame is released or evicted, and a job reads 33 entries, one a cycle. The
three never meet on one entry. Job N reads frames N to N-32, frame N+1
completes into the entry that frame N-33 left when the correlation of N-1
ended, releases follow the end of a job, and evictions wait until no job runs
or waits. A read in the same cycle as an update would return the entry as it
stood before it. A completion and a release in the same cycle work on
different entries and leave the count of retained frames unchanged, and an
assertion checks that every release and eviction takes the oldest frame.

Frames are written only into words that no retained frame holds. When the
incoming frame reaches a held word, ``ev_tready`` falls. The ingest then waits
until no correlation runs and no complete frame waits for its job, and if the
frame still does not fit, it evicts the oldest retained frames one at a time.
So no frame that a job reads or will read is evicted, and the result does not
depend on when the input arrives. A frame of at most 4,096 events takes at most
2,048 words and always fits beside its lag 1 frame, so the ring cannot
deadlock. A lag whose frame is absent is skipped and its pair count is not
incremented.

With 240-event frames at the full input rate nothing is evicted. After frame
N's correlation ends and N-32 is released, the ring holds frames N-31 to N+1
(33 frames, 3,960 words), and frame N+2 has 136 free words for its 120.

Frame budget
------------

The budget is 2,200 cycles per 240-event frame against all 32 lags, window-end
frames aside. Each lane runs eight passes per frame, and the four lanes run in
parallel, so the budget is that of one lane.

================================================  ===========  ======================================
Item                                              Cycles       Basis
================================================  ===========  ======================================
eight passes, merge                               1,920        8 x 240, at least two events a cycle
pass turnaround                                   64           8 x about 8, the ring latency
last fold                                         64           32 read-modify-writes per SRAM
job and completion                                40           33 job beats, ``job_busy`` handshake
total                                             2,088        against 2,200
================================================  ===========  ======================================

The merge takes its longest, 240 cycles a pass, when it retires only two events
a cycle. That happens when the two lists interleave with no match, or when one
list lies wholly below the other. When every event matches (the lists are
equal) it retires four events a cycle, so a pass takes 120 cycles and the frame
about 1,130. In that case two matches arrive every cycle, and the old scheme,
which added each match into the band SRAM directly, took two cycles per match
into one SRAM when the regions alternate 0, 2, 0, 2: 480 cycles a pass and
8 x 480 + 64 + 40 = 3,944 cycles a frame. The per-pass region sums remove that
case for any match fraction and any regions.

Frames of a few events take at least 64 cycles a pass because of the fold, so
about 8 x 64 + 64 + 40 = 616 cycles.

At a window end the band record follows the last frame record. The lanes
return a band word every two cycles, because each read is followed by a write
of zero into the same word, so the 1,024 accumulator beats take about 2,048
cycles and the record about 2,070. The next correlation waits for the readout,
so a window-end frame costs about 4,160 cycles, and with a window of one frame
every frame does. When frame N ends a window, frame N+2 is taken once frame N's
record has been sent, and frame N+3 waits until frame N+1's correlation has
ended after the readout.

The sustained workload (``+test=workload``) and the all-match workload
(``+test=allmatch``) print the frame cycles and hold them to 2,200, and
``+test=dump_arrival`` offers frames during a band readout.
In the all-match run (``+test=allmatch``) the frames that match throughout took
at most 1,116 cycles, and the frames that follow them, which interleave pair by
pair with every earlier frame without a match, took at most 2,064 cycles, the
worst case measured.

Clocks
------

``core_clk`` has a period of 941 ps and enters on the west edge in the channel
north of the ingest. ``lite_clk`` is the output of ``pewter_clock_phase``, a
register of ``lite_phase`` without reset placed beside the clock pin, so it has
half the frequency of ``core_clk`` and the phase that the AXI4-Lite master
sets. It runs through both resets. The register's output feeds the ingest's
``lite_clk`` pin and nothing else. Transfers between the two clocks are timed
as synchronous paths and need no synchronizer.

=======  =================================  ==========================================
Mode     Clocks                             Case analysis
=======  =================================  ==========================================
func     core_clk 941 ps, lite_clk 1,882    ``scan_mode`` 0, ``scan_en`` 0
shift    core_clk 10 ns                     ``scan_mode`` 1, ``scan_en`` 1
=======  =================================  ==========================================

In shift mode ``pewter_clock_mux`` selects ``core_clk`` for the lite domain,
so every scan flop shifts on one clock. Uncertainty is 28 ps for setup and 8 ps
for hold in both modes.

Resets
------

Both resets are asserted low and asynchronous at the pins. Each passes through
a two-stage ``pewter_reset_sync`` on its own clock, then through one register
stage at the top for each partition, and each partition registers it once more.
Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. A clock gate in front of registers with a reset takes that
reset into its enable, so a gated register is reset too. Flops without a reset
hold data only and are qualified by a valid bit that has one.

The minimum lengths in the interface specification (16 ``core_clk`` cycles for
``core_rst_n``, 8 ``lite_clk`` cycles for ``lite_rst_n``) follow from this
structure:

- the first synchronizer stage samples the pin one or two edges after it
  falls, so every partition flop takes the reset within 6 cycles of the pin
  (two synchronizer stages, the top stage, the partition stage, the flop), and
  the top's own flops one cycle sooner;
- a pulse of L cycles at the pin arrives as at least L-1 cycles at every flop;
- a gated register takes the reset one cycle after an ungated one, because the
  gate latches its enable;
- the top leaves and enters reset one cycle ahead of the partitions, so a
  transfer sent by a partition in its last cycle before reset meets a ring or
  result stage that is already in reset and is dropped with it.

The core reset therefore needs at least 1 + 1 + 1 + 1 = 4 cycles at the pin for
every flop, gated or not, to be held in reset at the same time as its
neighbours. The specified 16 leave 12 cycles of margin. After release the lanes
and the ingest clear their SRAMs in 256 cycles (the band SRAMs have 256 words),
with ``job_busy`` high and ``ev_tready`` low, so no transfer starts on memory
that has not been cleared.

The lite reset follows the same chain on ``lite_clk`` and needs 4 ``lite_clk``
cycles by the same count. The specified 8 leave 4. ``lite_phase`` must toggle
throughout, because a stopped ``lite_clk`` would not move the reset through its
synchronizer. Because the outputs are registered, ``ev_tready``,
``res_tvalid`` and the AXI4-Lite ready and valid outputs fall up to 6 cycles of
their own clock after the reset is asserted at the pin. The reset testbench
runs (``+test=core_reset``, ``+test=lite_reset``, ``+test=both_resets``) check
them from that cycle on.

Scan
----

Every flop is a scan flop. Flops are swapped after the floorplan and the
chains are stitched by location after the first global placement. Each
partition's chain stays inside it and has its own engine ports:

=======  =================  ================================================
Chain    Level              Flops (first synthesis, before scan)
=======  =================  ================================================
0        top                6,398
1        ``u_ingest``       2,927
2 to 5   ``u_lane0`` to 3   5,984 each
=======  =================  ================================================

The chains shift at 100 MHz in the ``shift`` mode. During shift nearly every
flop toggles in every cycle, where functional operation toggles a small part,
and test power and heat can exceed those of normal operation enough to damage
the die (Thermal-safe Test Scheduling for 3D-Stacked SOC, section I). A shift
clock of under a tenth of ``core_clk`` keeps shift power below functional power
as long as the functional toggle rate is at least a tenth of the shift rate.
The same section notes that a power limit alone need not prevent overheating,
because package, cooling and layout matter too, so which of the reducer's four
engines shift together is left to the chip's test schedule. The longest chain
(the top's) takes about 64 us a pattern at 100 MHz.

The reset synchronizers are held inactive while ``scan_mode`` is 1, so that
every flop shifts. A chain must not end on a synchronizer's first stage.

Clock gating
------------

Clock gates (``pewter_clock_gate``, an ``ICGx1`` with its test enable on
``scan_en``) cover the return buffers, the crossbar pipeline, the accumulate
pipeline, the directory and the registers. Each gate in front of registers
with a reset has that reset in its enable. In shift mode ``scan_en`` opens
every gate.

Floorplan
---------

Utilization at each level is the area of that level's own standard cells and
SRAMs over its core area less its child partitions. It starts at 54% in the
partitions and 52% at the top, measured on the synthesized netlist before scan
and the clock tree by ``scripts/utilization.py``.

The planned outline used 0.13 um\ :sup:`2` a cell and the SRAM sizes from the
kit's LEF: ``fakeram_256x64`` 16.72 x 42 um (702.2 um\ :sup:`2`),
``fakeram7_256x32`` 8.36 x 42 um (351.1 um\ :sup:`2`) and ``fakeram7_64x28``
14.63 x 6 um (87.8 um\ :sup:`2`).

=========  =======  ==========  ===========  ========  ============  ============
Level      Cells    Cells um2   SRAMs um2    Util.     Area um2      Outline um
=========  =======  ==========  ===========  ========  ============  ============
lane       20,000   2,600       702          54%       6,115         104 x 59
ingest     18,000   2,340       176          54%       4,658         104 x 45
top        15,000   1,950       11,236       52%       25,357
engine                                                 54,581        295 x 185
=========  =======  ==========  ===========  ========  ============  ============

The engine's core is the top's own area plus four lanes and the ingest
(4 x 6,136 + 4,680 + 25,357 um\ :sup:`2`), and at 1.6:1 it comes to about
295 x 185 um. The west column (59 + 45 + 59 um) leaves two channels of about
8 um. A column of four banks is 168 um tall. The ring between the columns is
87 um wide, of which the four bank columns take 66.9 um, so the two crossbar
channels get about 10 um each, and the ring area has about 4,800 um\ :sup:`2`
free for the crossbar, the bank interface registers and the rows above and
below the banks.

The first synthesis (ingest and top of commit 44c1b51, lane RTL of the working
tree before commit 6cecdc8, ``make outline``) replaces these figures:

=========  =======  ===========  ==========  ============  =============
Level      Cells    Registers    Cells um2   Area um2      Outline um
=========  =======  ===========  ==========  ============  =============
lane       19,034   5,984        3,292       7,370         100.3 x 74.3
ingest     8,389    2,927        1,418       2,905         100.3 x 29.0
top        17,949   6,398        3,136       27,198
engine                                       59,902        309.6 x 193.5
=========  =======  ===========  ==========  ============  =============

The cells came out at about 0.17 um\ :sup:`2` each rather than 0.13, because a
third of the lane's cells are flops (0.29 um\ :sup:`2` for a ``DFFHQNx1``).
The ingest is under half its planned count and the top 20% over, before the
hold buffers at the bank inputs. The outline joins the limits at RTL freeze.

Final floorplan
~~~~~~~~~~~~~~~

With ``RETURN_DEPTH`` at 20 the outlines were sized again by the same rule
from the synthesized netlists of the release run (``runs/release-1.0.rst``).
The cell counts are synthesis's, before scan, the tree and repair; the
utilization is the floorplan check's (``make check-floorplan``).

=========  =======  ==========  ==================  ============================  ==========  ========
Level      Cells    Registers   Die, um             Core, um                      Die, um2    Util.
=========  =======  ==========  ==================  ============================  ==========  ========
lane       19,748   6,717       104.976 x 76.14     103.896 x 75.06               7,992.9     54.2%
ingest     8,545    2,941       100.44 x 30.51      99.36 x 29.43                 3,064.4     55.0%
top        19,242   6,804       317.628 x 200.88    315.468 x 198.72 (1.59:1)     63,805.1    52.7%
=========  =======  ==========  ==================  ============================  ==========  ========

The register counts are the scan chains' lengths in the stitched layouts. The
die areas meet the goals of 8,200, 3,150 and 65,500 um\ :sup:`2`.

- West column, from north to south: ``u_lane0`` (R0) at y 122.06 um,
  ``u_ingest`` (R0) at x 4.56, y 85.44 um behind the 5 um port strip, and
  ``u_lane1`` (MX) at y 1.12 um. The channel north of the ingest is 6.1 um
  and holds the clock pin's root delay and the reset registers; the channel
  south of it is a plain 8.2 um channel with the scan pins.
- Ring: 16 banks in four columns of four from x 112.97 to 206.15 um, with the
  crossbar channels between the column pairs. The west lanes' ring edge is
  6.9 um from the first bank column, and the last column is 5.3 um from the
  east lanes.
- East column: ``u_lane2`` (MY) at x 211.46 um, y 122.06 um, the result stage
  between the east lanes (a 44.8 um gap that holds it), and ``u_lane3`` (R180)
  at y 1.12 um.
- Pins: ``core_clk``, resets and ``lite_phase`` on the west edge at y 116.4 to
  117.2 um; ``ev_`` and ``csr_`` at y 87.3 to 113.9 um in front of the
  ingest; scan at y 77.8 to 84.8 um; ``res_`` on the east edge at y 77.8 to
  121.5 um; all on M4 and M6.
- Layers: signals on M2 to M7 at the top and M1 to M6 in the partitions; the
  clock on M4 to M7 with its wires estimated on M5; power on M8 and M9 straps
  of 1.6 um at 21.6 um, M7 at 10.8 um and M5 and M6 at 5.4 um.

Corrected planned sizes
~~~~~~~~~~~~~~~~~~~~~~~

The first plan's counts were estimates before any RTL. With the depth set by
the rule, the lane lies at its plan, and the other two levels stay off it for
reasons of their structure; nothing was added or removed to move a count.

=========  ========  =========  ============================================================
Level      Planned   Corrected  Reason
=========  ========  =========  ============================================================
lane       20,000    19,748     the depth rule's own target
ingest     18,000    8,545      the frame's region sums are kept in the two 64x28 SRAMs and
                                the packer reads them from there, and the directory has 34
                                entries, so the ingest needs 2,941 registers
top        15,000    19,242     6,804 registers: the 16 bank interfaces (2,384), the eight
                                streams' request queues (2,048) and return registers
                                (1,560) at depth 20, and the result stage (533)
=========  ========  =========  ============================================================

Placement
~~~~~~~~~

The top has only M7 above a partition, and M7 runs north and south, so every
east-west top wire runs in a channel or over the banks, which block M1 to M4
only. The floorplan follows the data:

- The west column holds ``u_lane0``, ``u_ingest`` and ``u_lane1`` from north
  to south. The ingest sits behind a strip at the west edge, where the event
  and register ports are buffered, and faces the ring on its east side.
- The ring holds four columns of four banks, oriented MY, R0, MY, R0 from west
  to east, so that each pair of columns turns its pin edge to one crossbar
  channel. The two middle columns stand back to back. Bank pins are on M4 on
  one vertical edge, so a bank is placed only in R0 or MY.
- The east column holds ``u_lane2``, the result stage and ``u_lane3``. The
  east lanes are mirrored so that their ring ports face west.
- Lane ring ports are on the edge facing the ring. Clock, reset, job, band and
  scan pins are on the edge facing the ingest or the result stage.

A lane's ring edge carries 156 signal pins (two streams of 1 + 12 request and
1 + 64 return bits). A 59 um edge has 1,229 M4 tracks and 921 M6 tracks, so
the pins fit on either layer at two tracks apart. Pins on M4 need a gap
between the lane and the first bank column, because the bank's M4 obstruction
leaves the top no other way onto them.

The ingest's ring write, job, band and result buses leave its east side and
cross the ring on M5 and M6. The west lanes' job and band buses (about 110 nets
each) run in the west channels between the lane's south or north edge and the
ring. An 8 um channel has 166 M4 and 125 M6 tracks running east and west, so
these nets, the clock trunk, the resets and scan use under half of it.

Plain channels between partitions are at most 12 um. Partitions route on M1 to
M6. The top routes signals on M1 to M7 and uses M8 and M9 for power alone.

Clock tree
----------

The insertion delay from the engine's clock pin to every flop and SRAM must be
at most 595 ps at the slow corner, and 714 ps through the ``lite_clk``
register, with a skew of at most 100 ps, measured flat.

The detector front end, the DMA and the AXI4-Lite master, and the chip's
divider that gives ``lite_phase``, are balanced to that cap. Their latency at
the other corners is the 595 ps scaled by the delay of the tree's
``BUFx12f_ASAP7_75t_R`` (20 ps input slew, 23.04 fF load, mean of rise and
fall) in the kit's views, not by the engine's own tree, which the root delay
below moves:

========  ======================  ========================
Corner    BUFx12f delay           Neighbours' latency
========  ======================  ========================
SS        56.25 ps                595.0 ps
TT        40.90 ps                432.6 ps
FF        30.85 ps                326.3 ps
========  ======================  ========================

An engine whose registers are clocked earlier than the neighbours' sees their
data launched later and must hold its outputs until their edge. The top's tree
is therefore delayed at its root: a chain of ``BUFx12f`` stages at the clock
pin, ahead of the ``lite_clk`` phase register and the tree, is lengthened one
stage at a time while the next stage keeps the mean arrival of the top's
registers at the slow corner, by the placement estimate, under 525 ps. The
latest flop or SRAM clock pin must stay at least 15 ps under the cap, so the
root delay is planned from the spread that the tree leaves above the mean:

==============================================  =================
Segment                                         Budget, SS
==============================================  =================
root delay at the clock pin                     about 100 ps
root delay to partition clock pins (top)        about 330 ps (lanes), 380 ps (ingest)
partition clock pin to flops and SRAMs          about 205 ps (lanes), 155 ps (ingest)
top's own sinks, from the clock pin             about 535 ps (mean)
latest sink above the mean                      about 35 ps
margin to the cap                               at least 15 ps
cap                                             595 ps (714 lite)
==============================================  =================

The trunk runs east from the clock pin along the channel north of the ingest
to the ring and the east column, with branches to the partition clock pins, the
bank columns and the crossbar. The partitions' insertion is read from their
timing models, and the top balances its own sinks to the same total. Inside the
partitions the SRAM clock pins are balanced with the registers that feed them.
A ring bank's 55 ps of hold exceeds the clock-to-output of the registers beside
it, so a bank clocked with them takes delay cells on most of its 74 inputs. Each
bank is therefore clocked ahead of the earliest register that drives its inputs,
by 19 to 51 ps at the slow corner in run top-30, from a tap on the ungated tree
within 15 um of the bank. The bank's read path to its output register gains the
same time. The flat skew of that run, banks included, is 65.6 ps.

The ``lite_clk`` sinks are balanced to the ``core_clk`` sinks of the ingest,
not to the 714 ps cap, because 137 status and counter bits pass from
``core_clk`` registers to the AXI4-Lite read path. A lite tree clocked much
later than the core tree would need that much extra data delay on each bit for
hold. The path to the phase register is short, so the lite tree has room to
match.

Measured flat at SS on the release run's layouts (``make clock-insertion``):

==========  ======  ====================  ==========  ==================  =========
Clock       Pins    Latest                Mean        Earliest            Skew
==========  ======  ====================  ==========  ==================  =========
core_clk    36,498  564.5 ps (cap 595)    516.6 ps    487.4 ps (bank 1)   77.2 ps
lite_clk    144     535.9 ps (cap 714)    529.8 ps    526.7 ps            9.2 ps
==========  ======  ====================  ==========  ==================  =========

The latest ``core_clk`` pin is a return register of stream 7 in the ring,
30.5 ps under the cap, against the 15 ps that the budget above keeps. The
tree stage put five root stages in, which took the top's mean register arrival
by the placement estimate from 420.5 to 512.9 ps, and the neighbours' lead in
the top's layout session was then 80.6 ps for setup at SS.

Power grid
----------

The top's grid runs on M8 and M9, fed at bump sites along its M9 straps, and
reaches the partitions through their M6 straps, which are their supply pins.
The static IR drop limit of 3% per rail is shared as 2.5% for the top's grid and
0.5% inside each partition, because the drops add.

===================  ======  ============  ============
SRAM                 Count   Each, mW      Total, mW
===================  ======  ============  ============
fakeram_256x64       16      5             80
fakeram7_256x32      8       3             24
fakeram7_64x28       2       1             2
engine                                     106
===================  ======  ============  ============

The ring's banks draw 80 mW in about 0.015 mm\ :sup:`2` (the ring area
including the crossbar channels), about 5.5 W/mm\ :sup:`2`. Drop in a grid fed
from a square array of points scales with the power density and with the square
of the pitch. Against an ASAP7 grid that drops 1.3% at 1.6 W/mm\ :sup:`2` with
sources along the straps every 50 um, and 2.7% with one source per bump, the
ring drops about 1.6% with sources along the straps at a 30 um pitch, and 3.3%
with one source per bump. The top is therefore fed along its straps at about
30 um per rail over the ring and 50 um elsewhere. These figures are estimates,
scaled from the ASAP7 grid figures in the sign-off command's notes
(``signoff help closing``), not from a run of this design. The pitch is settled by the first IR run
(signoff's ir check at each level) and stated in the integration notes.

Port budgets
------------

The engine's ports have the budgets of the specification: 376 ps in and out on
``ev_`` (the detector is adjacent), 470 ps on ``res_`` (the DMA is across the
die) and 850 ps each way on ``csr_``, against ``lite_clk``. The budgets count
from the mean clock arrival at the engine's registers, and the neighbours'
clock comes later by a lead. At a level whose clock pin is reached at P, whose
registers are clocked at a mean M after the pin, with the neighbours' latency
N, all at one corner,

    lead = N - P - M

Inputs are launched later by the lead and outputs must hold until the
neighbours' edge, so each port delay takes the lead on the side where it binds
and keeps the budget on the other side, which errs on the safe side:

===========  ===============================  ===========================
Port         ``-max``                         ``-min``
===========  ===============================  ===========================
input        budget + max(0, lead)            min(0, lead)
output       budget + max(0, -lead)           min(0, -lead)
===========  ===============================  ===========================

M differs by corner and by layout, so the constraints compute the lead in every
session and corner from the session's own mean arrival
(``constraints/neighbours.tcl``, ``mean_clock_arrival``). A flat session uses
the flat mean. With both corners loaded, as in the layout flow, setup takes the
slow corner's lead and each hold check the corner's lead that binds it. Before
the tree is built, M is the planned mean. At the top P is zero; for the ingest
it is the top's planned arrival at the ingest's pins, 380 ps at SS, scaled to
the corner like N.

``res_tready`` reaches only the result stage's output register and its skid
entry, at the east pins, so the queue and its clock gates see a registered
ready. The ingest's ``ev_tready`` register stands in a 5 um strip at the
ingest's west pins.

``lite_phase`` comes from the chip's divider, launched at N. The phase register
beside the clock pin is clocked behind the root delay, about 140 ps after the
pin, and captures one period later, at about 1,081 ps. The budget outside the
engine is 376 ps, as for the event ports, which leaves about 110 ps for the pin
wire, setup and uncertainty.

Every partition input and output is registered inside the partition, so a
partition's part of a port path is one clock-to-output, or one setup, plus the
wire between the register and the pin. The partition keeps a fixed part of the
period for that and gives the rest, most of the period, to the top, which
spends it on the wire between the partitions and the ring stages. The figures
stand in each partition's constraints and count from the mean clock arrival at
the partition's registers:

=============  ==================================  ============  ==============
Level          Ports                               Budget        Lead
=============  ==================================  ============  ==============
ingest         ``ev_`` in and out                  456 ps        as above
ingest         ``csr_`` in and out (``lite_clk``)  930 ps        as above
ingest         ring, job, band, result, reset      661 ps        none
ingest         ``lite_rst_n`` (``lite_clk``)       1,602 ps      none
lane           every port                          661 ps        none
=============  ==================================  ============  ==============

The ingest's engine-facing budgets are the engine's plus 80 ps for the top's
port buffer and wire. The other ports meet a top register or another
partition, both clocked at the same flat mean, so they take no lead.

Two loops between the levels have no spare stage. The result stage's "at least
four beats free" reaches the ingest through the top's register and the
ingest's input register, and a beat returns through the ingest's output
register, so at most four beats are in flight and the 8-beat queue is exactly
full when the DMA stops. The job handshake gives the ingest one cycle of margin
between the last job beat and the first ``job_busy`` it must see. A register
added on either path for timing needs the threshold, the queue depth or the
4-cycle wait changed with it.

Thresholds, corners and variation
---------------------------------

SLVT cells are at most 28% of the cells at every level, and LVT is
unrestricted. The first synthesis used 1.6% SLVT in the lane, 0.2% in the
ingest and 0.1% at the top.

==========  ==============  =================================
Corner      Conditions      Checks
==========  ==============  =================================
SS          0.63 V, 100 C   setup and hold, both modes
TT          0.7 V, 25 C     reported
FF          0.77 V, 0 C     hold, both modes
==========  ==============  =================================

Cells and nets carry a 5% derate, early and late. The SRAMs have a typical
timing view only, so they carry 10% (the banks' 50 ps hold becomes 55 ps), and
every figure that rests on an SRAM's timing is an estimate. Setup and hold are
closed flat in both modes, with extracted parasitics across both levels.

Speed grade 1.2 GHz
-------------------

Release 2.0 is the engine at ``core_clk`` 833 ps and ``lite_clk`` 1,666 ps,
with release 1.1's RTL, outlines, pins and pin order, so that it fits the
1.0625 GHz grade's slot. Every other figure of this plan holds unchanged: the
uncertainty, the port budgets in picoseconds, the neighbours at the 595 ps cap,
the insertion and skew caps, the SLVT share, the bank latency, the frame budget
in cycles, the IR shares, the layers and the channels. Only synthesis,
placement, the clock trees and the wiring are new, and the grade's settings,
constraints and build folder (``build/1200``) stand apart from release 1.x's,
which must rebuild unchanged.

Budgets
~~~~~~~

Every path class loses 108 ps against release 1.1. At the slow corner a
register-to-register path has 805 ps for clock-to-output, logic, setup and
skew, after the 28 ps of setup uncertainty.

==============================================================  ============  ==============
Path class                                                      1.1, 941 ps   Estimate, 833
==============================================================  ============  ==============
lane, band accumulator add to its write register                +31.2 ps      about -77 ps
lane, product select to the region sum registers                +40.8 ps      about -67 ps
ingest, output ports                                            +61.7 ps      about -46 ps
top, ``res_tready`` to the result data registers                +49.1 ps      about -59 ps
top, ``lite_phase`` to the phase register                       +94.5 ps      about -14 ps
top, between partitions (a lane's ``band_valid`` to ``band_data``)  +92.6 ps  about -15 ps
flat, functional mode                                           +30.9 ps      about -77 ps
``lite_clk`` to ``lite_clk``                                    +407.7 ps     about +190 ps
==============================================================  ============  ==============

About 8 to 10% of each register-to-register path must go. The means, in order
of preference, are synthesis at the new period with delay-driven mapping and a
parallel-prefix adder where a carry chain binds, SLVT cells on the critical
cones, sizing and placement, and useful skew where the insertion cap and the
port registers leave room. The band accumulator's 22-bit add with its 10-bit
carry-select step is a ripple of full-adder and majority cells of about 570 ps
in release 1.1. Synthesis builds the adders to the clock, so at 833 ps it
builds that add with a wider carry network, and the lane's cell area grew by
0.25% (4,209.6 to 4,220.0 um2 by its estimate, with the grade's port budgets).

Ports
~~~~~

The neighbours are clocked at the cap, 595 ps at SS, and their clock carries
the 5% derate, so they launch as late as 624.8 ps and capture as early as
565.3 ps after their edge. In release 1.x the port delays count from a register
of the engine at its mean arrival, and a timer that follows that reference into
the engine's own tree credits clock reconvergence for the part of the tree that
the launching register shares with it, though the detector and the DMA share
none of it. The grade's constraints therefore clock the port delays from
virtual clocks, ``neighbour_core_clk`` and ``neighbour_lite_clk`` (for
``csr_``), with the cap's latency at the corner as source latency, 565.3 ps
early and 624.8 ps late at SS and scaled like the neighbours at TT and FF, so
that no credit is taken and no register is chosen. At the ingest the latency
is taken less the top's clock arrival at its pins (380 ps at SS), with the
derates crossed. A virtual clock has one latency in a session, so the layout
flow, which times SS and FF together, counts the ports from the mean arrival
with the same derated leads, the early lead for outputs and the late one for
inputs, and sign-off and the flat run, one corner at a time, use the virtual
clocks. The budgets stay as the specification gives them (376 ps on ``ev_``,
470 ps on ``res_``, 850 ps on ``csr_``).

``res_tready`` is launched at 624.8 ps and reaches the pin at 1,094.8 ps. The
result registers, clocked at about 455 ps with the early derate, capture at
about 1,288 ps, so the pin has about 134 ps to a D pin after setup and
uncertainty. Release 1.1 spends 198 ps from the pin to the result data
registers on cells that are already SLVT, because the ready enables the load
of 65 data registers. The same registers drive ``res_tdata``, and clocking
them about 70 ps later for the ready would take them to about 585 ps against
the 595 ps cap. The result stage is therefore restructured (below).

``lite_phase`` comes from the chip's divider at the neighbours' edge and has
no logic to trim. Against data at 624.8 + 376 ps the phase register, clocked
behind the tree, missed by about 25 ps in the first layout at 833 ps (+53.2 ps
with 78 ps of delay on its clock). Its clock is delayed by a further 40 ps at
least, in whole buffer stages, and its input buffer is a fast one. The ``lite_clk`` insertion then rises to about
575 to 600 ps against the 714 ps cap, and the fast corner's 90 ps of hold on
that pin gives the delay. The 137 status and counter bits that pass from
``core_clk`` to the ``lite_clk`` read path and the lite-to-core transfers are
timed again with the later lite tree: ``lite_clk`` reaches the ingest's pin
about 160 ps after ``core_clk`` at SS and 79 ps at FF, against about 88 ps at
SS in release 1.0, and the ingest's constraints carry that offset so that its
own repair sees those paths.

In shift mode the tester drives and samples the ports, with 4 ns each way as
in release 1.1, counted from a virtual clock at the registers' mean arrival,
so that shift mode takes no credit from the engine's tree either.

The result outputs' window at SS runs from the DMA's late edge plus the hold
uncertainty (632.8 ps) to 335 ps after the registers' mean arrival (the
period less the budget and the setup uncertainty), about 180 to 220 ps wide
with the mean at 480 to 520 ps. A path's own spread between its early and
late timing, from the 5% derate on its clock and data, takes most of that, so
every result output's arrival must sit near the middle. The result entries,
behind their clock gates, are clocked one buffer stage later than the tree
gives them, next to the select copies, and no further, because sign-off holds
a port register within 5% of the period (41.7 ps) of the mean arrival. The
layout's last round repairs the top's setup at SS alone to 20 ps, with the
registers that launch the worst result outputs on their SLVT twins.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps 280 ps of the period for its own port register and the
wire to its pin, as in release 1.1, and the top takes the rest. The budgets
are 553 ps on ``core_clk`` and 1,386 ps on ``lite_clk`` (``lite_rst_n``), so
the 108 ps falls on the top's paths between the partitions. The ingest's
engine-facing budgets keep the engine's plus 80 ps (456 ps on ``ev_``, 930 ps
on ``csr_``).

Result stage
~~~~~~~~~~~~

The output register and the skid entry of release 1.1 become a two-entry
buffer, ``E0`` and ``E1``, each holding ``{tlast, tdata}``. A select register
``show`` names the entry on the ports, so ``res_tdata`` and ``res_tlast`` are
a multiplexer of the two entries, and ``out_tvalid`` and ``skid_valid`` keep
their meaning. A beat is handed on exactly as before, whenever the skid entry
is empty, either popped from the queue or passing an empty queue straight
from the input, and is written into ``E[show]`` when ``out_tvalid`` is low and
into the other entry when it is high. The entries' write enables therefore
come from registers and the queue alone. ``show`` toggles when a beat is taken
(``out_tvalid`` and ``out_tready``) and another is ready, either in the other
entry or handed on in that cycle. After the last beat is taken, ``show``
stays, so the ports keep the taken beat's data, as release 1.1's output
register does.

``res_tready`` then reaches ``out_tvalid``, ``skid_valid`` and the copies of
``show``, five registers of 13 bits each, written as distinct registers kept
by name so that synthesis cannot merge them. The entries sit behind clock
gates whose enable takes the reset as well as the write, so a reset clears
the shown entry and the ports read zero during and after reset, as release
1.1's output register does. The queue, its count and ``in_tready`` are
unchanged, so every port of the stage keeps release 1.1's value in every
cycle. The output multiplexer adds about 84 ps from the select copies to
``res_tdata`` by synthesis's estimate, which the outputs' 470 ps budget
leaves room for.

Hold, power and area
~~~~~~~~~~~~~~~~~~~~

More SLVT shortens the fast corner's data paths, and release 1.1's flat FF
hold is +10.2 ps, so hold is repaired at every level with the neighbours at
the cap. The SRAM powers scale with the clock (5.65 mW per 256x64, 3.39 mW per
256x32 and 1.13 mW per 64x28, about 120 mW), and release 1.1's IR figures
scaled by 1.13 give about 2.1% at the top against 2.5%, 0.29% in the lane and
0.47% in the ingest against 0.5%. Release 1.1 uses 0.7 to 3.2% SLVT against the
28% allowed.

The outlines stay, so a synthesis that grows the cell area raises the starting
utilization, which the floorplan check holds within 2 points of 54% and 52%.
That leaves the ingest about 2% of its cell area, the lane about 4% and the top
about 1.3 points, so prefix adders and upsizing are kept to the cones that
bind. A level that still leaves the window is listed with its figure.

Spare cells
~~~~~~~~~~~

Release 2.0 is a new base layer set, so it carries spare cells for later
metal-only fixes: about 1% of each level's cells in groups of about ten, spread
over the core, of inverters, buffers, two-input NAND and NOR, AOI and OAI, XOR
and scan flops, with their inputs tied low. They are created after global
placement and legalized with the logic. The integration notes list them by
type and level.
