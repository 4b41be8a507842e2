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
frame N has ended, frame N's record has left the ingest, and frame N's
region-sum SRAM has been read out and cleared (interface specification, Flow
control). One complete frame can then wait beside the current one, and two
region-sum SRAMs and 34 directory entries are always enough. When the
correlation of frame N ends, frame N-32 is released, because no later job reads
it.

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
incoming frame must write a ring word that a retained frame holds (a word is
written when its second event is accepted, or at the frame's end for a last
half word), ``ev_tready`` falls. The ingest then waits until no correlation
runs and no complete frame waits for its job, and if the frame still does not
fit, it evicts the oldest retained frames one at a time. So no frame that a job
reads or will read is evicted, and the result does not depend on when the input
arrives. A frame of at most 4,096 events takes at most 2,048 words and always
fits beside its lag 1 frame, so the ring cannot deadlock. A lag whose frame is
absent is skipped and its pair count is not incremented.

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
record has left the ingest, and frame N+3 waits until frame N+1's correlation
has ended after the readout.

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
as synchronous paths and need no synchronizer. The register takes a blocking
assignment in the RTL, which synthesizes to the same flop, so that in
simulation ``lite_clk`` rises in the same step as ``core_clk``, before the
core registers of that edge update. A register read then takes ``STATUS`` and
the counters from before the shared edge, as the timed design does, whose
hold is closed on those paths. The engine bench (``make engine-bench``) holds every read made
at an edge at which the value changes to the value from before that edge.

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
while the reset is asserted (interface specification, Clocks and resets),
because a stopped ``lite_clk`` would not move the reset through its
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

Each unit's assertions are armed after eight cycles of its reset, so that a
random power-up state cannot fire them. A shift leaves the same kind of state
with the reset held off, so ``scan_en`` disarms them until the reset that must
follow scan has run eight cycles at the unit. Capture cycles always follow a
shift. The disarm register stands with the checks outside synthesis, and no
netlist changes with it. The engine bench (``make engine-bench``) shifts
random data for 2,000 cycles with the assertions on, then applies both resets
and traffic, on every release's RTL.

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

==================================================================  ===========  =============
Path class                                                          1.1, 941 ps  Estimate, 833
==================================================================  ===========  =============
lane, band accumulator add to its write register                    +31.2 ps     about -77 ps
lane, product select to the region sum registers                    +40.8 ps     about -67 ps
ingest, output ports                                                +61.7 ps     about -46 ps
top, ``res_tready`` to the result data registers                    +49.1 ps     about -59 ps
top, ``lite_phase`` to the phase register                           +94.5 ps     about -14 ps
top, between partitions (a lane's ``band_valid`` to ``band_data``)  +92.6 ps     about -15 ps
flat, functional mode                                               +30.9 ps     about -77 ps
``lite_clk`` to ``lite_clk``                                        +407.7 ps    about +190 ps
==================================================================  ===========  =============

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

Power recovery at 1.2 GHz
-------------------------

Release 2.1 is release 2.0 with its power recovered. It keeps the grade
(``core_clk`` 833 ps, ``lite_clk`` 1,666 ps), the outlines, the pins and
their order, and the cycle behaviour of every port, and it must show a lower
sign-off power on the same workload. Release 2.0 stays as it is and must
rebuild unchanged. The levels are signed off as ``pewter_lane_1200_lp``,
``pewter_ingest_1200_lp`` and ``pewter_ttc_1200_lp``, whose limits are release
2.0's with goals on the power check's figures. The power is recovered by these
means, in order:

1. Every SRAM wrapper gates its macro's clock.
2. Free-running register groups whose data stands still are gated at their
   existing enables, where the added gate pays for itself in the power listing.
3. The clock tree and the repair buffers are recovered where timing allows.
   Release 2.1 met its goals without this step, and it was not taken.
4. The spare flops join the clock tree before it is built, so that the tree
   balances them. In release 2.0 a spare flop hung on the finished tree
   (``spare_7_8``) is the latest clock pin, at 576.0 ps, and sets the flat skew
   at 91.9 ps. In release 2.1 the latest clock pin is a functional register at
   every level.

Everything else is release 2.0's: 833 ps at every level and flat in both modes
at SS and FF with the neighbours at the cap, insertion within 595 ps and skew
within 100 ps, SLVT at most 28%, the IR shares, layers, channels, full scan and
7 cycles of ring latency for every bank.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The power check simulates the top-level testbench's sustained workload
(``+test=workload``, seed 1, 36,298 ``core_clk`` cycles) on each level's final
netlist and computes the power at TT with extracted parasitics. It reports the
SRAMs and partitions (``macro_power_mw``), the registers
(``sequential_power_mw``), every cell on the clock network, clock gates and
SRAM clock buffers included (``clock_power_mw``), and the other logic
(``combinational_power_mw``). The SRAM figure holds the fixed allowance of the
limits (``macro_mw``, the requirements' full-rate powers scaled to 1.2 GHz)
besides the kit's own view of each macro, and at the top it also holds the
partitions' own runs. Release 2.0 gives these figures, in mW, from the sign-off
outputs of run release-2.0 (commit 141102f), made by
``scripts/power_split.py``:

==================  ========  ======================  ==========  =========  =====  ===========
Level               power_mw  SRAMs: allowance + kit  Partitions  Registers  Clock  Other logic
==================  ========  ======================  ==========  =========  =====  ===========
pewter_lane_1200    19.75     6.78 + 6.74                         3.02       1.85   1.36
pewter_ingest_1200  12.45     2.26 + 6.73                         2.20       1.04   0.21
pewter_ttc_1200     247.39    90.40 + 53.91           91.44       3.64       4.51   3.49
==================  ========  ======================  ==========  =========  =====  ===========

Of the engine's 247.4 mW, 119.8 mW is the fixed allowance, 87.6 mW the kit's
view of the 26 SRAMs and 40.0 mW the design's own logic (6.23 mW a lane,
3.45 mW in the ingest and 11.64 mW at the top). The top's clock figure counts
the 16 banks' own clock buffers (0.35 mW) and the root delay stages with the
tree. The tree's own buffers and the clock gates alone take 4.10 mW.

The run's instance listing gives the power of every instance, without the
fixed allowance. Synthesis flattens the hierarchy, so the script groups
registers, clock gates and SRAMs into units by the prefix of their names, and
gives a gate without a unit in its name to the unit whose registers it feeds
(the first named cells found forward from its output). The repair buffers
(``rebuffer``, ``hold``, ``load_slew``, ``max_length``, ``remap``) form a row
of their own. The clock tree holds the tree's buffers and the SRAM clock delay
stages, and each SRAM row holds its macros' own clock buffers. The script
classes each instance as the power check does, and its column sums equal the
check's registers, clock and other logic at every level. In mW:

==========================  =================  =========  =====  =====  =====
Unit (lane)                 SRAMs, partitions  Registers  Clock  Logic  Total
==========================  =================  =========  =====  =====  =====
band SRAMs                  6.74                          0.04   0.02   6.80
clock tree                                                1.64          1.64
accumulate                                     0.87       0.11   0.49   1.47
stream                                         0.69       0.05   0.15   0.88
merge                                          0.52              0.18   0.70
repair buffers                                                   0.47   0.47
port registers and buffers                     0.41              0.03   0.44
control                                        0.33                     0.33
band                                           0.19              0.02   0.22
spare cells                                    0.01                     0.01
total, allowance left out                                               12.97
==========================  =================  =========  =====  =====  =====

==========================  =================  =========  =====  =====  =====
Unit (ingest)               SRAMs, partitions  Registers  Clock  Logic  Total
==========================  =================  =========  =====  =====  =====
frame-sum SRAMs             6.73                          0.04   0.02   6.79
clock tree                                                0.97          0.97
packer                                         0.82              0.01   0.83
receive                                        0.61              0.05   0.66
port registers and buffers                     0.26              0.02   0.28
directory                                      0.23       0.03   0.01   0.26
sequencer                                      0.21                     0.21
repair buffers                                                   0.09   0.09
region sums                                    0.04              0.02   0.05
registers                                      0.03                     0.03
spare cells                                    0.01                     0.01
total, allowance left out                                               10.19
==========================  =================  =========  =====  =====  =====

==========================  =================  =========  =====  =====  ======
Unit (top)                  SRAMs, partitions  Registers  Clock  Logic  Total
==========================  =================  =========  =====  =====  ======
partitions                  91.44                                0.06   91.50
ring bank SRAMs             53.91                         0.35   0.02   54.28
clock tree                                                3.76          3.76
crossbar                                       2.39       0.28   0.80   3.47
repair buffers                                                   2.34   2.34
bank interfaces                                1.18       0.12   0.26   1.56
result stage                                   0.04       0.01          0.04
clocks and resets                              0.02                     0.02
port registers and buffers                                       0.01   0.01
spare cells                                    0.01                     0.01
band bus                                                                0.00
total, allowance left out                                               156.99
==========================  =================  =========  =====  =====  ======

At every level the kit's view of the SRAMs is the largest item: half of what
a lane lists, two thirds of the ingest's and 54 of the top's 65.5 mW. The
clock tree comes next, then the registers of the accumulate unit in a lane and
of the packer in the ingest. At the top the repair buffers take 2.34 mW, more
than the crossbar's own logic.

SRAM clock gates
~~~~~~~~~~~~~~~~

The kit's views of the three macros (``fakeram_256x64``, ``fakeram7_256x32``
and ``fakeram7_64x28``, the Liberty files of the ASAP7 platform's NLDM
library) charge 1.345 pJ for every rise and every fall at the clock pin, with
no condition on ``ce_in``, and 128.9 uW of leakage. At 833 ps a macro's clock
therefore costs

    2 x 1.345 pJ / 0.833 ns = 3.23 mW

whether the macro is selected or not. The listings agree: each of the 26
macros has 3.235 to 3.236 mW of internal power, 3.229 mW from its clock and
about 6 uW from its input pins (0.013 pJ a transition). In release 2.0 none of
the 26 SRAM clocks is gated.

Each SRAM wrapper clocks its macro through ``pewter_clock_gate``, with the test
enable on ``scan_en``, so that a macro sees an edge only in a cycle in which
it is selected or may be. The macro's output then holds between accesses, as
the project's SRAM models already give, and nothing reads it after a
deselected edge. The gate's enable is the macro's select where that comes from
registers alone, and a registered superset of it where it does not:

======================  ======  ==========================================================
Memories                Level   Gate enable
======================  ======  ==========================================================
ring banks              top     the macro's select, the bank's ``select_q`` register
band memories           lane    the macro's select, an OR of the band unit's registers
                                (``memory_select``, one net for both memories)
frame-sum memories      ingest  the select without its pixel order check: the receive
                                unit's issue phase and frame bank, ``write_pending``, the
                                readout terms and the sweep; ``ce_in`` keeps the exact
                                select
======================  ======  ==========================================================

The frame-sum select passes a 21-bit pixel compare, and the gate is clocked
about 90 ps ahead of the macro (below), so an enable taken from the exact
select would have about 100 ps less than ``ce_in`` has in release 2.0.

A gated macro saves its clock power in every cycle in which it is not
selected, 3.23 mW times the share of such cycles. The shares are the duty of
each macro's ``ce_in`` in run release-2.0's workload activity, and the savings
follow from them (``scripts/power_split.py``):

==================  ===============  =====  =============  =============  ==========
Level               Macro            Count  Clock pin, mW  Selected       Saving, mW
==================  ===============  =====  =============  =============  ==========
pewter_lane_1200    fakeram7_256x32  2      3.23           40.3%          3.86
pewter_ingest_1200  fakeram7_64x28   2      3.23           31.7 to 33.2%  4.36
pewter_ttc_1200     fakeram_256x64   16     3.23           35.9 to 36.0%  33.10
==================  ===============  =====  =============  =============  ==========

Across the engine that is 33.10 + 4 x 3.86 + 4.36 = 52.9 mW. The ingest's
figure uses the exact select. The superset's own share is not in release 2.0's
activity, which holds each net's duty but not how the terms overlap. In the
workload every beat carries two events and none is dropped, so the superset
opens the gate beyond the exact select only while an issued event waits for
ring space, and the ingest's goal allows 10% of the saving for that. In run
power-01's workload the frame-sum macros' clock pins see exactly their
selects' duty (31.7 and 33.2% of the cycles), so the superset added no edge
there. The SRAMs' clock buffers behind the gates (0.35 mW at the top, 0.04 mW
in each partition) switch only when their gate opens, and each gate costs
about 1 to 2 uW. Neither is counted in the goals.

The saving is a charge of the kit's view, which is typical-only, bills a
deselected edge exactly as a selected one, and comes on top of the fixed
allowance. A compiled SRAM charges a deselected edge far less, so on silicon
the saving would be smaller. Every SRAM power saving in this plan is therefore
an estimate.

SRAM clock timing
~~~~~~~~~~~~~~~~~

The gate adds a stage in front of each SRAM clock pin, about 43 ps for the gate
and 48 ps for the SRAM's clock buffer behind it at SS. Both clock stages that
place SRAM clocks take it in:

- At the top, the bank clock stage of release 2.0 feeds each bank's clock
  buffer from the ungated tree net that clocks the bank 40 ps ahead of the
  earliest register driving its inputs, because the bank needs 55 ps of hold
  at its inputs. With the gate in the wrapper that buffer sits behind the
  gate. The stage therefore taps the gate's clock input, from a net about
  130 ps ahead of the bank's earliest input register at SS (the 40 ps lead,
  the gate and the buffer), so that the bank keeps its lead. Tapping the
  buffer as before would leave all 16 gates driving nothing.
- In the partitions the tree builder takes a gate as a sink like a register
  clock pin, and the SRAM pin would land about 90 ps after its registers at SS
  (about 40 ps at FF): past the 595 ps cap, with a skew of about 127 ps and
  SRAM input hold about 13 to 21 ps short at FF. Each partition gate is
  therefore fed from a net about 90 ps ahead of its registers' mean arrival,
  so that the SRAM pin lands with its registers, and the stage stops with an
  error on an SRAM pin that lands late.

The gate's enable must meet its setup at SS with the gate clocked that early.

The tree stage (``flow/cts_gated.tcl``, with the grade's procedures in
``flow/1200_lp/``) takes each partition gate's clock pin off the tree before
the tree is built. Afterwards it moves the gate beside its macro's clock pin,
puts a ``BUFx12f`` behind it at the pin, and feeds it from the tree net that
lands the pin nearest the registers' mean, with delay cells in front of the
gate where the pin would still be early. At the
top each bank's gate is tapped at its clock input from a tree net about
130 ps ahead of the bank's earliest input register at SS. The spare flops
join the ``core_clk`` root before the tree is built (21 of them in the lane).
A gate report in every layout run lists each gate's fanout, its enable's
setup at SS and hold at FF, and each SRAM clock pin's arrival against its
registers in both corners. It stops the stage on any of these:

- a gate that drives nothing, a gate that reaches more than its macro's
  clock pin through one buffer, or a macro clocked around its gate
- an untimed or negative enable slack
- a test enable that does not come from ``scan_en`` through buffers or
  inverter pairs
- a partition SRAM pin that lands late, at the tree stage and at finish
- a bank clocked behind its earliest input register at SS

It also lists every bank whose lead is short of 40 ps. Run power-01 gave
these figures at finish, at SS:

======  ==================  ===============  =================
Level   SRAM clock pins     Registers' mean  Gate enable setup
======  ==================  ===============  =================
lane    218.8 and 229.1 ps  232.1 ps         +160.6 ps
ingest  183.5 and 178.6 ps  177.9 ps         +84.9 to +87.8 ps
top     banks, below                         +219 to +452 ps
======  ==================  ===============  =================

One of the lane's pins lies 13.3 ps early, because a delay stage is coarser
than the stage's tolerance of 10 ps. After repair the banks lead their
earliest input register by 11 to 50 ps at SS and by -2.7 to about 30 ps at
FF. The lead at FF is not held by the stage, and hold repair makes up what is
short, so that sign-off hold passes.

Ingest clock pins at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gated ingest's own tree is about 26 ps longer than release 2.0's, and the
top's tree clocks the ingest's pins about 40 ps earlier than in release 2.0 to
balance it. Without a correction a layout of the top missed sign-off setup by
10.2 ps (``res_tready`` to ``u_result.show[4]``, and ``res_tdata[21]`` by
7.2 ps), and the flat ``core_clk`` skew reached 104.6 ps, with the ingest's
packer registers the earliest pins at 458.8 ps. Both of the ingest's clock
pins (``core_clk`` and ``lite_clk``) are therefore delayed behind the top's
tree by whole delay stages (``flow/1200_lp/pewter_ttc.tcl``), the same on
both, so that the ingest's two clocks keep their relation. Two stages (56 ps,
run power-01) gave sign-off setup +20.9 ps but put the ingest's latest
register at 598.0 ps, past the 595 ps cap, and the skew from the ring's
earliest SRAM pin at 117.3 ps. Run power-02 uses one stage (about 28 ps).

Register gating
~~~~~~~~~~~~~~~

In release 2.0, 1,105 registers of a lane are clocked every cycle, and 1,438
on ``core_clk`` and 98 on ``lite_clk`` in the ingest (the spare flops left
out). A quiet group is a register of 8 or more such flops whose outputs change
on under 2% of the cycles of their clock, averaged over the group. The
workload's activity finds 460 flops and 0.65 mW of quiet groups in a lane, and
898 flops and 1.29 mW on ``core_clk`` in the ingest, with 64 flops and
0.05 mW on ``lite_clk`` besides. The top's 421 free-running registers change
more often or stand in groups of fewer than 8 flops.

The candidates are below. The flops, the activity (the group's mean, and its
busiest bit in parentheses) and the group's power are measured in run
release-2.0. The saving is an estimate and a bound: the group's power less one
clock gate (about 0.9 uW), as if the gate never opened. The groups to be gated
are chosen with the RTL, and their measured savings come from release 2.1's
runs (``scripts/power_split.py``):

===============================  ======  =====  ===================================  ===============
Group                            Level   Flops  Changes a cycle, mean (highest bit)  Saving, at most
===============================  ======  =====  ===================================  ===============
u_control.lag_count[*]           lane    104    0.00% (0.00%)                        0.148
u_control.lag_base[*]            lane    96     0.02% (0.11%)                        0.130
band_data[*]                     lane    64     0.00% (0.00%)                        0.092
u_lag_stream.entry_single[*]     lane    20     0.00% (0.00%)                        0.028
u_cur_stream.entry_single[*]     lane    20     0.00% (0.00%)                        0.028
u_lag_stream.entry_last[*]       lane    20     0.06% (1.23%)                        0.028
u_cur_stream.entry_last[*]       lane    20     0.06% (1.23%)                        0.028
12 groups of 8 to 19 flops       lane    116    under 2%                             0.152
u_packer.queue_data[*][*]        ingest  256    0.00% (0.00%)                        0.371
band_data_q[*]                   ingest  64     0.00% (0.00%)                        0.092
u_packer.res_tdata[*]            ingest  64     0.45% (2.03%)                        0.091
u_directory.evictions[*]         ingest  32     0.00% (0.00%)                        0.046
u_receive.drops[*]               ingest  32     0.00% (0.00%)                        0.046
u_packer.windows[*]              ingest  32     0.00% (0.00%)                        0.046
u_directory.entry_present[*]     ingest  34     0.00% (0.01%)                        0.045
u_packer.last_frame[*]           ingest  32     0.01% (0.12%)                        0.045
u_packer.record_frame[*]         ingest  32     0.01% (0.12%)                        0.045
u_receive.frames[*]              ingest  32     0.01% (0.12%)                        0.045
u_packer.staging_even[*]         ingest  28     0.49% (1.98%)                        0.039
u_packer.staging_odd[*]          ingest  28     0.47% (1.96%)                        0.039
csr_wdata_q[*] (lite_clk)        ingest  32     0.00% (0.00%)                        0.023
u_registers.rdata[*] (lite_clk)  ingest  32     0.00% (0.02%)                        0.022
20 groups of 8 to 19 flops       ingest  232    under 2%                             0.313
===============================  ======  =====  ===================================  ===============

Some of these registers have no enable in the netlist and would need one in
the RTL: the port registers ``band_data`` and ``job_count_q``, ``job_base_q``
and ``band_rd_index_q`` and the band's read and clear addresses in the lane,
and ``band_data_q``, ``ev_tkeep_q``, ``csr_wdata_q`` and the directory's
return and read registers in the ingest. Together they hold 0.17 mW of a
lane's quiet groups and 0.20 mW of the ingest's.

Release 2.1 gates the groups below (``power1200/02_register_gating.patch``),
each at its existing load condition. The packer's queue data is gated in four
parts and the lane's lag bases and counts in eight. The data activity (the
share of cycles in which the group's outputs change) and the power are those
of run release-2.0, and the enable's duty is that of release 2.1's workload.
The saving is an estimate, the group's power times the share of cycles in
which its gate stays closed. Powers are in mW.

===========================================================  ======  =====  ========  ======  =====  ======
Group                                                        Level   Flops  Activity  Enable  Power  Saving
===========================================================  ======  =====  ========  ======  =====  ======
``u_packer.queue_data``                                      ingest  256    0.00%     0.0%    0.372  0.372
``u_packer.res_tdata``, ``res_tlast``                        ingest  65     0.45%     3.9%    0.093  0.089
``u_packer.staging_even``, ``staging_odd``                   ingest  56     0.48%     3.8%    0.080  0.076
``u_packer.record_frame``, ``last_frame``                    ingest  64     0.01%     0.2%    0.091  0.091
``u_packer.windows``                                         ingest  32     0.00%     0.1%    0.046  0.046
``u_receive.spare_data``, ``keep``, ``last``                 ingest  73     2.91%     14.2%   0.106  0.091
``u_receive.last_pixel``, ``half_data``                      ingest  53     4.46%     28.4%   0.079  0.056
``u_receive.frames``, ``complete_base``, ``complete_count``  ingest  57     0.01%     14.3%   0.081  0.069
``u_receive.drops``                                          ingest  32     0.00%     28.5%   0.046  0.033
``u_directory.evictions``                                    ingest  32     0.00%     0.1%    0.046  0.046
``u_control.lag_base``, ``lag_count``                        lane    200    0.01%     0.1%    0.280  0.280
``u_control.current_base``, ``current_count``                lane    25     0.02%     0.1%    0.035  0.035
``u_accumulate.fold_address``, ``fold_even``, ``fold_odd``   lane    52     4.50%     18.7%   0.078  0.063
``band_data`` (output)                                       lane    64     0.00%     0.1%    0.093  0.093
===========================================================  ======  =====  ========  ======  =====  ======

Two groups of the candidates stay free-running. The ingest's ``band_data_q``
has no enable, and gating it on ``band_valid`` would change its contents in
cycles where ``band_data`` moves without ``band_valid``, as the lane model of
the ingest's unit testbench drives it. The lane's ``entry_last`` and
``entry_single`` registers would need a gate for every two flops, which does
not pay. The estimates leave 1.23 mW of register power in the ingest and
2.55 mW in a lane, and run power-01 measured 1.251 and 2.586 mW.

Goals
~~~~~

Each level's goals are release 2.0's figures less the savings above. The SRAM
gates are credited with 95% of their saving in the lane and the ring and 90% in
the ingest, whose gate opens on a superset. The register gating is credited
with about half of the quiet groups' power in the lane and 40% in the ingest.
The top's goal is release 2.0's less 95% of the ring's saving and less what the
partitions' goals take from their own runs, which the top's figure counts. The
goals, as locked in the limits:

=======================  ======  ===========  ======================================  ==========  ======
Figure                   Level   Release 2.0  Less                                    Computed    Goal
=======================  ======  ===========  ======================================  ==========  ======
``macro_power_mw``       lane    13.52        0.95 x 3.86 = 3.67                      9.85        9.9
``sequential_power_mw``  lane    3.02         0.5 x 0.65 = 0.33                       2.69        2.7
``power_mw``             lane    19.75        3.67 + 0.33                             15.75       15.8
``macro_power_mw``       ingest  8.99         0.9 x 4.36 = 3.92                       5.07        5.1
``sequential_power_mw``  ingest  2.20         0.4 x 1.67 = 0.67                       1.53        1.5
``power_mw``             ingest  12.45        3.92 + 0.67                             7.86        7.9
``power_mw``             top     247.39       0.95 x 33.10 = 31.45, lanes 4 x 3.95,   195.59      196
                                              ingest 4.55
=======================  ======  ===========  ======================================  ==========  ======

All figures are in mW, and the goals are maxima. Other logic and the clock tree
have no goal of their own and may not grow by more than their run-to-run
noise. The ingest's register goal takes the quiet groups at 1.67 mW, a figure
that counts output changes against both clock edges. Counted against the
cycles, as above, they hold 1.29 mW, so the goal of 1.5 mW asks for 0.70 mW,
about 55% of them rather than 40%.

The figures measured in run release-2.0 are the power by class and by unit,
the SRAMs' clock power and select shares, and the registers' activity and
power. The SRAM and register savings and the goals derived from them are
estimates.

Verification
~~~~~~~~~~~~

The locked top-level testbench passes unchanged with release 2.0's frame
cycles. A lockstep bench (``make lockstep``) runs release 2.0's engine and
release 2.1's side by side, one set of modules renamed, on the testbench's
workloads, random traffic and resets, and compares every port in every cycle.
With the project's SRAM models the gates change nothing at RTL, so the bench
proves the enables' wiring only, and a gate enabled a cycle late
(``tests/faults/lag_gate_late.patch``) makes it fail.

That the gates really stop the macros' clocks is shown by the layout (each
gate's fanout and each SRAM clock pin's arrival in every layout run, and the
``macro_power_mw`` figure) and by a count of unselected edges. A gate-level
simulation with the kit's SRAM model was planned for this, but no read path
of the engine takes a macro's output after an unselected edge, so that
simulation could not tell gated macros from ungated ones. The count replaces
it: the test models in ``tests/sram_x`` make a macro's output unknown on an
edge without select and count such edges, and ``make sram-x-bench`` runs the
top-level testbench with them on both releases. Release 2.1 passes with no
such edge at any macro in the throughput runs (``workload`` and
``allmatch``), where every beat carries two ordered events. In the ``csr``
and ``core_reset`` runs the frame-sum macros see some, in issue cycles without
a read, which their gate's superset of the select allows, and the other 24
macros none. Release 2.0 must show such edges at every macro in every run.

Scan shifts through every chain with the gates forced open by ``scan_en``,
and the four-state reset run finds no unknown control output.

Results of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The release run ``release-2.1`` (``runs/release-2.1.rst``, commit 82898f1)
built all four releases from an empty build folder and gave SIGNOFF PASS for
each of release 2.1's levels, goals included, beside releases 1.0, 1.1 and
2.0. The goals, in mW, against run release-2.0:

=======================  ======  ===========  ===========  ====
Figure                   Level   release-2.0  release-2.1  Goal
=======================  ======  ===========  ===========  ====
``power_mw``             lane    19.750       15.376       15.8
``macro_power_mw``       lane    13.519       9.659        9.9
``sequential_power_mw``  lane    3.018        2.586        2.7
``power_mw``             ingest  12.446       6.826        7.9
``macro_power_mw``       ingest  8.989        4.627        5.1
``sequential_power_mw``  ingest  2.204        1.251        1.5
``power_mw``             top     247.391      190.487      196
=======================  ======  ===========  ===========  ====

Every goal is met, and the engine takes 23% less than release 2.0. The SRAM
figures fell by 3.86 mW in a lane, 4.36 mW in the ingest and 33.09 mW in the
ring, as estimated above. The clock power fell at every level, and the other
logic moved by 0.13 mW or less. ``scripts/power_split.py --before _1200
--grade _1200_lp`` compares the two releases by figure, by unit and by SRAM
clock (runs power-01 and power-02, whose figures the release run repeats).

On release 2.1's sources the top-level testbench passed 12 of 12 with release
2.0's frame cycles (1,122, 1,116 and 2,064), ``make lockstep`` passed 4 seeds
(it fails on ``tests/faults/lag_gate_late.patch``, runs power-01 and
power-02), ``make sram-x-bench`` passed, the
ring read 7 cycles for every bank, the four-state reset run passed, the scan
flush passed at all three levels and the floorplan checks passed. Flat
``core_clk`` insertion is 573.0 ps and skew 92.8 ps, and the SLVT share is
4.1% in the lane, 1.0% in the ingest and 7.6% at the top. Flat timing passes
in both modes at SS and FF: functional SS +9.8 / +12.2 ps, FF +153.9 /
+5.9 ps. Run power-02 had missed functional setup at SS by 14.2 ps on three
result outputs, because hold repair, which keeps setup only in the timing
mode of the corner whose hold it mends, padded the outputs' select paths at
TT. Run power-03 takes the hold cells off the slow corner's setup paths into
those outputs and repairs hold on the other branches (``runs/power-01.rst``).

Not done in release 2.1:

- recovery of the clock tree and the repair buffers beyond what the gates
  gave (the goals were met without it)
- a gate-level simulation with the kit's SRAM model, replaced by the count of
  unselected edges above
