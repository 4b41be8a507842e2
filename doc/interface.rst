Interface
=========

Pewter-TTC is one two-time correlation engine. It takes frame-delimited photon
events on an AXI4-Stream input, keeps the last 34 frames in a ring buffer,
correlates every frame with each of the 32 frames before it, and sends
per-frame region sums and, at the end of every window, a 64-region by 32-lag
band on an AXI4-Stream output. An AXI4-Lite slave holds the control and status
registers. This page gives what is seen at the engine's ports and registers,
then the ports and protocols between its partitions.

Ports
-----

All ports except the resets are synchronous to ``core_clk``. The ``csr_``
ports are timed against ``lite_clk``, which is ``core_clk`` divided by two and
aligned to ``lite_phase`` (see Clocks and resets).

=================  =====  =====  ===================================================
Port               Dir    Width  Description
=================  =====  =====  ===================================================
``core_clk``       in     1      core clock, 1.0625 GHz
``core_rst_n``     in     1      core reset, asserted low, asynchronous
``lite_rst_n``     in     1      AXI4-Lite reset, asserted low, asynchronous
``lite_phase``     in     1      AXI4-Lite clock phase, the inverse of the master's clock
``ev_tdata``       in     64     two events, first in [31:0]
``ev_tkeep``       in     8      byte qualifiers
``ev_tlast``       in     1      last beat of a frame
``ev_tvalid``      in     1
``ev_tready``      out    1
``res_tdata``      out    64     result records
``res_tlast``      out    1      last beat of a record
``res_tvalid``     out    1
``res_tready``     in     1
``csr_awaddr``     in     8      byte address
``csr_awvalid``    in     1
``csr_awready``    out    1
``csr_wdata``      in     32
``csr_wstrb``      in     4
``csr_wvalid``     in     1
``csr_wready``     out    1
``csr_bresp``      out    2
``csr_bvalid``     out    1
``csr_bready``     in     1
``csr_araddr``     in     8      byte address
``csr_arvalid``    in     1
``csr_arready``    out    1
``csr_rdata``      out    32
``csr_rresp``      out    2
``csr_rvalid``     out    1
``csr_rready``     in     1
``scan_en``        in     1      scan shift enable, 0 in functional mode
``scan_mode``      in     1      scan test mode, 0 in functional mode
``scan_in``        in     6      chain inputs
``scan_out``       out    6      chain outputs
=================  =====  =====  ===================================================

The AXI4-Lite protection signals are not implemented. Every result beat
carries eight valid bytes, so the output has no ``res_tkeep``.

Events
------

An event is 32 bits.

=======  ========  ====================================
Bits     Field     Description
=======  ========  ====================================
[20:0]   pixel     pixel index, rising within a frame
[25:21]  count     photon count, 0 to 31
[31:26]  region    region id, 0 to 63
=======  ========  ====================================

A beat carries up to two events. The event in ``ev_tdata[31:0]`` is present
when ``ev_tkeep[3:0]`` is ``4'hF`` and comes first. The event in
``ev_tdata[63:32]`` is present when ``ev_tkeep[7:4]`` is ``4'hF``. A nibble
of zero means no event. A nibble with some but not all bits set drops that
event, which is counted in ``DROPS``. ``ev_tlast`` ends the frame with
that beat. A frame with no events is a single beat with ``ev_tlast`` and
``ev_tkeep`` of zero. A beat with ``ev_tkeep`` of zero and without
``ev_tlast`` carries nothing and is taken without effect.

Within a frame the pixel index of every accepted event must be greater than
that of the event accepted before it. An event whose pixel index is not
greater is dropped and counted. The first 4,096 events of a frame that are in
order are accepted, and the rest are dropped and counted. An event with a
count of zero is accepted and contributes nothing.

Frames are numbered from 0 after the end of a core reset, modulo 2\ :sup:`32`.

``ev_tready`` is low during a core reset and until the band and sum memories
have been cleared after it (``STATUS.READY``). It also falls while the input
waits for a free region-sum memory, a directory entry or ring space, as
described under Flow control. While the input is free, ``ev_tready`` is high
in every other cycle. The input holds two beats and spends four cycles on each,
because every event is added into a single-port region-sum memory by a read and
a write. Two beats are taken at least two cycles apart, and the first and last
of any n beats in a row at least 4n - 6 cycles apart. Within that bound the
cycle at which a beat is taken is free.

Correlation
-----------

For frame N and lag L (1 to 32), frame N-L is present when it was received
after the last core reset and has not been evicted. For each present lag, each
pair of an accepted event e of frame N and an accepted event f of frame N-L
with equal pixel index adds e.count times f.count into the band accumulator
for lag L and region e.region, and the pair count of lag L is incremented once
for the frame. A lag that is absent adds nothing, and its pair count is
unchanged.

A window is W frames, where W is ``WINDOW.LENGTH`` plus one, latched when the
window starts. The first window starts with frame 0 after a core reset, and
each later window with the frame after the end of the one before. When the
correlation of the last frame of a window has ended, its frame record is sent,
then the band record, and the accumulators and pair counts are cleared.

Band accumulators are 32 bits and saturate at 2\ :sup:`32`-1. Pair counts are
16 bits and cannot overflow, because a window holds at most 4,096 frames.
Region sums are 28 bits and cannot overflow.

Results
-------

Records are sent on ``res_`` with ``res_tlast`` on their last beat. Records are
never interleaved. The frame record of frame N is sent after the correlation of
frame N has ended, in frame order. The band record of a window follows the
frame record of its last frame.

Frame record, 33 beats:

=======  ========  ==============================================================
Beat     Bits      Content
=======  ========  ==============================================================
0        [7:0]     8'h01, record type
0        [15:8]    0
0        [28:16]   accepted events of the frame, 0 to 4,096
0        [31:29]   0
0        [63:32]   frame number
k        [27:0]    region sum of region 2(k-1), for k = 1 to 32
k        [59:32]   region sum of region 2(k-1)+1
k        others    0
=======  ========  ==============================================================

A region sum is the sum of the counts of the frame's accepted events in that
region.

Band record, 1,033 beats:

============  ========  ==============================================================
Beat          Bits      Content
============  ========  ==============================================================
0             [7:0]     8'h02, record type
0             [8]       1 if a fold's sum passed 2\ :sup:`32`-1 in any accumulator of the
                        window (a sum of exactly 2\ :sup:`32`-1 does not set it)
0             [15:9]    0
0             [28:16]   window length W, 1 to 4,096
0             [31:29]   0
0             [63:32]   frame number of the last frame of the window
1 to 8        [63:0]    pair counts, beat 1+i holding lags 4i+1 to 4i+4, lowest lag in [15:0]
9 to 1,032    [31:0]    accumulator of lag L, region 2k, at beat 9+32(L-1)+k, k = 0 to 31
9 to 1,032    [63:32]   accumulator of lag L, region 2k+1
============  ========  ==============================================================

Registers
---------

The registers sit on ``lite_clk`` and answer AXI4-Lite requests. A write
needs ``csr_awvalid`` and ``csr_wvalid`` together, and ``csr_awready`` and
``csr_wready`` are then asserted together for one cycle. ``csr_arready`` is
asserted for one cycle in answer to ``csr_arvalid``. ``csr_awready`` and
``csr_wready`` rise at the second ``lite_clk`` edge after ``csr_awvalid`` and
``csr_wvalid`` are both presented, and ``csr_arready`` at the second after
``csr_arvalid``, but not before the edge after the previous response of the
same kind has been taken. ``csr_bvalid`` and ``csr_rvalid`` rise at the edge of
the request's handshake. One write and one read can be outstanding at once.
Address bits [1:0] are ignored. A read or write of an address outside the map
returns SLVERR (2'b10) and a read of it returns 0. A write to a read-only
register is ignored and returns OKAY. ``csr_wstrb`` selects the bytes written.

A write is stored at the ``lite_clk`` edge at which ``csr_awready`` and
``csr_wready`` rise, one cycle before its handshake. A read takes its value at
the edge at which ``csr_arready`` rises, from the registers as they stand
before that edge. A read of ``WINDOW`` or ``SCRATCH`` therefore returns the
written value only when its ``csr_arready`` rises at a later edge than the
write's ready signals. When both rise at the same edge, or the read's rises
first, the read returns the value from before the write, whatever the byte
strobes. A write to a read-only register changes nothing, so a read of ``ID``,
``STATUS`` or a counter returns the same value with or without a write beside
it. ``STATUS`` and the counters are read from the core domain as they stand in
the ``core_clk`` cycle that ends at that edge, so a change made at the edge
itself is not included. No read changes a register, and no field is cleared or
set by writing a one. A window's length is taken from ``WINDOW`` as it stands
in the ``core_clk`` cycle that ends at the edge at which ``BUSY`` rises for the
window's first frame. A write stored at that edge or later applies from the
next window, and the band record gives the length that was taken.

=======  ==============  =====  ===========  =====================================================
Offset   Name            Type   Reset        Fields
=======  ==============  =====  ===========  =====================================================
0x00     ``ID``          RO     0x5054_5443  constant
0x04     ``WINDOW``      RW     0x0000_03FF  [11:0] LENGTH, window length minus one; [31:12] read 0
0x08     ``STATUS``      RO     0            [0] READY, [1] BUSY, [2] DUMP, [8:3] RETAINED;
                                             [31:9] read 0
0x0C     ``FRAMES``      RO     0            frames received, modulo 2\ :sup:`32`
0x10     ``DROPS``       RO     0            events dropped, saturating
0x14     ``EVICTIONS``   RO     0            frames evicted, saturating
0x18     ``WINDOWS``     RO     0            windows completed, modulo 2\ :sup:`32`
0x1C     ``SCRATCH``     RW     0            free for software
=======  ==============  =====  ===========  =====================================================

``STATUS.READY`` is 1 once the memories have been cleared after a core reset.
``BUSY`` is 1 while a frame's correlation runs, ``DUMP`` while a band record is
being read out, and ``RETAINED`` counts the frames held in the ring, the
incoming one included. The read-only counters and ``STATUS`` are held in the
core domain and return to 0 on a core reset. ``WINDOW`` and ``SCRATCH`` return
to their reset values on a lite reset. A write to ``WINDOW`` takes effect when
the next window starts.

The incoming frame is counted in ``RETAINED`` from its first accepted event,
and a frame with no accepted event is counted when its last beat has been
taken. ``RETAINED`` falls when a frame is released or evicted. A beat that
carries no accepted event and comes before the first accepted event of its
frame changes the registers as the table gives. Its ``ev_tkeep`` nibbles are
either all zero, or each zero or malformed with at least one malformed (such as
0x03, 0x30 or 0x33).

===================  ============  ============  ================================  ============
``ev_tkeep``         ``ev_tlast``  ``RETAINED``  ``DROPS``                         ``FRAMES``
===================  ============  ============  ================================  ============
all zero             0             unchanged     unchanged                         unchanged
zero or malformed    0             unchanged     plus 1 for each malformed nibble  unchanged
all zero             1             plus 1        unchanged                         plus 1
zero or malformed    1             plus 1        plus 1 for each malformed nibble  plus 1
===================  ============  ============  ================================  ============

In a frame that already has an accepted event, such a beat leaves
``RETAINED`` unchanged and counts its malformed nibbles in ``DROPS``, and with
``ev_tlast`` it adds 1 to ``FRAMES``.

These rules hold from release 1.1. Release 1.0 counts the incoming frame from
its first beat, so after a beat without an accepted event at the start of a
frame its ``RETAINED`` reads one higher than the rule gives, until the frame's
first accepted event or its end.

A counter or ``STATUS`` field changes at a ``core_clk`` edge no later than the
table gives, counted from the edge of the port event behind it: a handshake,
or the edge from which ``res_tvalid`` presents a result beat. A read includes
the change when its ``csr_arready`` rises at a later edge. While the input
waits for ring space, the beats that it has taken (at most two) wait with it,
and the figures counted from an input handshake grow by the wait.

=============  ====================================  ====================================================
Field          Change                                At the latest
=============  ====================================  ====================================================
``DROPS``      an event dropped                      6 cycles after the handshake of its beat
``FRAMES``     a frame received                      7 cycles after the handshake of its last beat
``RETAINED``   the incoming frame counted            6 cycles after the handshake of the beat with its
                                                     first accepted event, or 8 after its last beat if
                                                     it has none
``RETAINED``   frame N-32 released at the end of     before the header of frame N's record is presented
               frame N's correlation
``RETAINED``   a frame evicted                       at the same edge as ``EVICTIONS``
``EVICTIONS``  a frame evicted                       8 cycles after the handshake of the beat whose
                                                     event completes the word, or of the frame's last
                                                     beat for a half word, or 2 cycles after the header
                                                     of the record of the correlation that the eviction
                                                     waits for is presented, whichever is later, and 4
                                                     cycles after the eviction before it
``BUSY``       rises for frame N                     9 cycles after the handshake of frame N's last
                                                     beat, when the header of frame N-1's record is
                                                     presented, and after a window end 1 cycle after
                                                     the band record's last beat is presented,
                                                     whichever is latest
``BUSY``       falls at the end of frame N's         before the header of frame N's record is presented
               correlation
``DUMP``       rises                                 before the band record's header is presented
``DUMP``       falls                                 before the band record's last beat is presented
``WINDOWS``    a window counted                      before the band record's last beat is presented
``READY``      rises after a core reset              1 cycle before ``ev_tready`` first rises
=============  ====================================  ====================================================

Between two correlations ``BUSY`` can be 0 for a single cycle, so a read need
not see it fall.

Flow control
------------

The ingest keeps a directory of 34 frames: the incoming frame, the current
frame and 32 earlier frames. A frame starts on a ring word boundary and takes
ceil(events/2) words. The ingest takes the first beat of frame N+2 only after
the correlation of frame N has ended, the frame record of frame N has left the
ingest (its last beats may still wait in the result stage's 8-beat queue) and
the region-sum memory of frame N has been read out and cleared. Until then
``ev_tready`` is low.

When the correlation of frame N has ended, frame N-32 is released, because no
later job reads it. A frame is written only into ring words that no retained
frame holds. When the incoming frame must write a ring word that a retained
frame holds (a word is written when its second event is accepted, or at the
frame's end for a last half word), ``ev_tready`` falls, and the ingest waits
until no correlation runs and no complete frame waits for its job. If the
incoming frame still does not fit, the oldest retained frames are evicted one
at a time and counted in ``EVICTIONS``. No job runs or waits while frames are
evicted, so no frame that a job reads is evicted. The correlation of frame N
starts when frame N is complete and that of frame N-1 has ended, and, after a
window end, when the band record has been read out.

The output waits on ``res_tready`` in the usual AXI4-Stream way.
``res_tvalid``, ``res_tdata`` and ``res_tlast`` are held until accepted.

Clocks and resets
-----------------

``lite_clk`` is ``lite_phase`` registered on ``core_clk`` beside the clock pin,
so it rises at the ``core_clk`` edge that samples ``lite_phase`` high. The
register has no reset and runs through both resets. ``lite_phase`` must be high
during the ``core_clk`` cycle that ends at each rising edge of the AXI4-Lite
master's clock, which puts the rising edges of ``lite_clk`` on those of the
master. ``lite_phase`` therefore leads the master's clock by one ``core_clk``
cycle and is its inverse. A plain copy of the master's clock gives ``lite_clk``
the opposite phase, and every ``csr_`` path then keeps 63 ps inside the engine
instead of 1,004 ps. ``lite_phase`` must toggle on every ``core_clk`` cycle
while an AXI4-Lite request is in progress or ``lite_rst_n`` is asserted. The
core does not need ``lite_clk``.

Both resets are asserted low and asynchronous at the pins, and each is
synchronized on its own clock inside the engine. After power-up, as after scan,
a core reset and a lite reset must be applied before their domain is used. The
core may run before the first lite reset, and a window that starts before it
may have any length from 1 to 4,096.

=================  ==================================  ===================================================
Reset              Minimum length                      Effect
=================  ==================================  ===================================================
``core_rst_n``     16 ``core_clk`` cycles              clears the ingest, the lanes, the ring control and
                                                        the result stage; frame numbering restarts at 0;
                                                        the memories are then cleared in 256 cycles, with
                                                        ``ev_tready`` low and ``res_tvalid`` low
``lite_rst_n``     8 ``lite_clk`` cycles (16 core)     returns ``WINDOW`` and ``SCRATCH`` to their reset
                                                        values and abandons a request in progress; the core
                                                        keeps running
=================  ==================================  ===================================================

During a core reset, ``ev_tready`` and ``res_tvalid`` are 0 and a result
record in progress is lost. ``res_tdata`` and ``res_tlast`` are also 0 during a
core reset, and they stay 0 after it until the first result beat is presented.
During a lite reset, ``csr_awready``, ``csr_wready``, ``csr_arready``,
``csr_bvalid`` and ``csr_rvalid`` are 0. Both resets may be asserted together,
in any order and at any cycle. A core reset leaves the registers' AXI4-Lite
side untouched, so a register access in progress completes. A read of a
core-domain register that takes its value 7 or more ``core_clk`` cycles after
``core_rst_n`` falls, until the reset ends, returns 0, and an earlier one may
return the value from before the reset. Every frame taken
before a core reset, complete or not, is discarded without a record. A
register request whose response has not been accepted when a lite reset begins
gets no response, and ``WINDOW`` and ``SCRATCH`` then hold their reset values
whether or not its write was stored. A request presented during a reset or in
the first cycle after it waits with its ready low and is then taken normally.
For the registers the ready rises at most 6 ``lite_clk`` edges after
``lite_rst_n`` rises, and ``ev_tready`` rises once the memories have been
cleared, at most 273 ``core_clk`` cycles after ``core_rst_n`` rises.

Scan
----

In scan shift mode ``scan_mode`` and ``scan_en`` are 1, ``core_clk`` runs at
100 MHz and clocks the ``lite_clk`` domain through a test multiplexer. The
reset synchronizers are bypassed with the reset inactive while ``scan_mode`` is
1. The chains are:

=======  ==========================
Chain    Flops in
=======  ==========================
0        top level
1        ``u_ingest``
2 to 5   ``u_lane0`` to ``u_lane3``
=======  ==========================

Every chain shifts from ``scan_in[i]`` to ``scan_out[i]``. Shifting leaves the
flops in any state, so a core reset and a lite reset, each of at least its
minimum length, must follow scan before functional use.

Partition ports
---------------

Every partition input and output is registered inside the partition. The top
adds the pipeline stages named below.

Lane (``pewter_lane``), four copies:

=========================  =====  =====  ===============================================
Port                       Dir    Width  Description
=========================  =====  =====  ===============================================
``core_clk``               in     1
``rst_n``                  in     1      synchronous reset, asserted low
``lane_index``             in     2      tied at the top, 0 to 3
``scan_en``                in     1
``scan_in``                in     1
``scan_out``               out    1
``ring_cur_req_valid``     out    1      read request, current frame stream
``ring_cur_req_addr``      out    12     ring word address
``ring_cur_rsp_valid``     in     1      read data, in request order
``ring_cur_rsp_data``      in     64
``ring_lag_req_valid``     out    1      read request, lag frame stream
``ring_lag_req_addr``      out    12
``ring_lag_rsp_valid``     in     1
``ring_lag_rsp_data``      in     64
``job_valid``              in     1      one beat of a job
``job_lag``                in     6      0 for the current frame, else the lag
``job_base``               in     12     first ring word of the frame
``job_count``              in     13     accepted events of the frame
``job_present``            in     1      the frame is present
``job_busy``               out    1      the lane is working or clearing
``band_rd_valid``          in     1      band word read and clear
``band_rd_index``          in     10     {lag-1, region pair}
``band_valid``             out    1      band word returned
``band_data``              out    64     {odd region, even region}
``band_saturated``         out    1      a fold saturated since the last band read
=========================  =====  =====  ===============================================

Ingest (``pewter_ingest``), one copy: ``core_clk``, ``rst_n``, ``lite_clk``,
``lite_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, the engine's ``ev_``
and ``csr_`` ports, and:

=========================  =====  =====  ===============================================
Port                       Dir    Width  Description
=========================  =====  =====  ===============================================
``res_tdata``              out    64     result beat
``res_tlast``              out    1
``res_tvalid``             out    1
``res_tready``             in     1      permission to send, from the result stage
``ring_wr_valid``          out    1      ring write, always taken
``ring_wr_addr``           out    12
``ring_wr_data``           out    64
``job_valid``              out    1      job beats, to all lanes
``job_lag``                out    6
``job_base``               out    12
``job_count``              out    13
``job_present``            out    1
``job_busy``               in     4      one bit per lane
``band_rd_valid``          out    1      band reads, to all lanes
``band_rd_index``          out    10
``band_valid``             in     1      band words, the four lanes combined
``band_data``              in     64
``band_saturated``         in     4      one bit per lane
=========================  =====  =====  ===============================================

Ring requests. Stream 2j is lane j's ``cur`` stream and stream 2j+1 its
``lag`` stream. A stream sends at most one request a cycle, and has at most
``RETURN_DEPTH`` (20) requests whose data it has not yet consumed. Bank is
word address [3:0] and row is [11:4]. The ring returns the data of each
request in the order of the requests. Without contention a request on the
lane's port in cycle t returns on the lane's port in cycle t+6, so the bank
read latency from the lane's request register to its return register is 7
cycles, equal for every bank and stream. Each bank takes one access a cycle.
The ingest's write wins, and the read streams share the rest round robin. A
refused request waits at the head of its stream's queue in the ring, and the
stream's later requests wait behind it. A write reaches the bank arbiters in
the same cycle as a read request sent in the same cycle, and wins its bank, so
a read of a word sent in the same cycle as a write to that word, or later,
returns the written data. A read sent earlier returns the old data if its bank
grants it before the write arrives and the written data if contention holds it
back until then, so the order of such a pair is free. The engine never depends
on it, because the ingest writes only words that no retained frame holds (Flow
control). Reads of one word from several streams all return that word,
whichever is granted first.

Jobs. A job is 33 beats on ``job_valid``, in the order lag 0 (the current
frame, ``job_present`` 1), then lags 1 to 32. Beats need not be on consecutive
cycles. Lane j takes lags j+1, j+5 and so on up to j+29, one pass each, and
starts on the beat of lag 32. ``job_busy`` is 1 from reset until the lane has
cleared its band memories, and from at most 3 cycles after the beat of lag 32
until the lane's last fold has been written. The ingest sends a job only when
every lane's ``job_busy`` has been 0 for at least 4 cycles since the last beat
of the job before.

Band reads. ``band_rd_index`` is {lag-1 [4:0], pair [4:0]}. The lane with
``lane_index`` equal to (lag-1) mod 4 reads word {(lag-1) div 4, pair} of both
band memories, returns them on ``band_data`` ({region 2·pair+1, region 2·pair})
with ``band_valid`` exactly 4 cycles after the read on its port, and writes zero
into the word on the cycle after the read. The other lanes ignore the read.
``band_saturated`` rises when a fold's sum passes 2\ :sup:`32`-1 and falls at
the lane's next band read, so the ingest samples it for the band record's
header before the first read of a dump.
The ingest sends band reads only while no job runs, and at most one every
two cycles to one lane. The top ORs the four lanes' ``band_valid`` and
``band_data``, registers the result once and passes it to the ingest.
Because ``job_busy`` stays 1 until the last fold of a job has been written, a
band read never meets a fold and returns the accumulator after the window's
last fold.

Results between the ingest and the top. The top's result stage holds an
8-beat queue beside the east edge and drives the engine's ``res_`` ports from
it. It drives the ingest's ``res_tready`` with a registered "at least four
beats free". The ingest sends a beat in a cycle only if its registered copy of
``res_tready`` is 1, and the result stage takes every beat with ``res_tvalid``.

Resets between levels. The top's reset synchronizers feed one register stage
for each partition, and each partition registers ``rst_n`` (and ``lite_rst_n``)
once more before use. ``core_rst_n`` reaches every core flop within 6 cycles
of its assertion at the pin.
