Accumulator saturation at the top (run saturate-01)
===================================================

The top-level testbench had not reached a saturated band accumulator or a window of 4,096 frames,
because a run that does so is far longer than the sign-off bench allows. Only the lane's unit run
reached saturation, and it does so by preloading the band memories. Run ``saturate-01`` reaches both
at the engine's ports with ordinary traffic, at commit 7097fe3, by ``make saturation`` (RTL of the
freeze, 78b8634).

The run sets a window of 4,096 frames. Frames 0 to 1,119 hold 4,096 events each at pixels 0 to
4,095, all with count 31, events 0 to 3,999 in region 0 and the rest in regions 1 to 63. Only lag 1 of
such a frame is present, since two of them fill the ring, so each adds 4,000 x 961 = 3,844,000 to the
lag-1 accumulator of region 0, which passes 2\ :sup:`32`-1 at its 1,118th pair (frame 1,118). Frames
1,120 to 4,095 hold two events each, with every lag present once 32 of them have arrived. During them
the window register is set to two frames, so a two-frame window follows, whose band record must show
neither the flag nor any residue. Every result beat is compared with the testbench's model of the
interface specification, which holds the accumulators in 64 bits and saturates them at 2\ :sup:`32`-1.

The same run on a copy of the RTL patched so that a fold past 2\ :sup:`32`-1 wraps the accumulator
(``tests/faults/band_wraps.patch``, flag still set) must fail, and did::

    saturation: pass
    saturation: fails as it should with wrapping accumulators: ERROR: cycle 13416259: band record
      ending at frame 4095 beat 9 (lag 1, regions 0 and 1): expected 0x002130beffffffff last 0,
      seen 0x002130be00631a9e last 0

============================================  ==============================================
Figure                                        saturate-01
============================================  ==============================================
Cycles to the first window's band beat 9      13,416,259 (from the wrapping copy's error line)
Cycles a frame, 4,096 events, lag 1 only      10,378 (frames 64 to 128 queued, 664,192 cycles)
Cycles a frame, two events, 32 lags           584 (frames 3,968 to 4,032)
Wall time, both simulations side by side      15 min 20 s (one thread each)
============================================  ==============================================

The 4,096-event frames are bound by the ingest's input, which takes an event every two cycles since
each event is added into the region-sum memory by a read and a write (8,192 cycles for the frame), and
the next frame's first beat waits for the ring space that the current frame's correlation releases.

Not covered: the pair counts, which the interface specification gives 16 bits and which cannot pass
4,095 in a window, and the wrap of the 32-bit ``FRAMES`` and ``WINDOWS`` counters and the saturation
of ``DROPS`` and ``EVICTIONS``, which need billions of frames or events. The run stands outside CI and
the sign-off bench, and is repeated only by ``make saturation``.
