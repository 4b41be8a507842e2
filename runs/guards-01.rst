Guard checks and the WINDOW write at a window start (run guards-01)
===================================================================

Three guard checks of the testbench's ingest cases had never been seen to fail (run mutants-01), and a
``WINDOW`` write stored at the edge where a window starts was untested. Run ``guards-01`` covers both at
commit e4ce2ce. Every top-level run in it uses release 1.1's sources, which ``make eco-sources`` puts in
``build/eco/src`` (``rtl/`` and ``tb/`` with the ECO's patches), and the altered copies are made from
them in ``build/guards``. The unit bench runs on ``rtl/``, on release 1.1's RTL and on an altered copy
of the latter.

Guard checks
------------

``make guard-checks`` runs the core_reset and evict runs of release 1.1's bench unchanged, then each
case of ``tests/guards`` on its own copy. An unchanged run must pass. An altered run must end through
the bench's own failure with exactly one error, the guard's::

    guard-checks release core_reset: pass in 3.0 s
    guard-checks release evict: pass in 4.1 s
    guard-checks input_waits_for_jobs: core_reset fails as it should in 3.5 s: ERROR: cycle 27369:
      37 frames were taken by the end of the band readout, expected 38
    guard-checks ring_frame_fits: evict fails as it should in 3.5 s: ERROR: cycle 34036: the frame
      that filled the ring evicted no frame
    guard-checks ring_fill_when_empty: evict fails as it should in 3.6 s: ERROR: cycle 316: 4096 free
      ring words are more than one frame can fill

========================  ==========  ===============================================  ===============
Case                      Run         Altered                                          Guard
========================  ==========  ===============================================  ===============
input_waits_for_jobs      core_reset  RTL: the ingest takes no event beat while a      frames taken by
                                      correlation runs or waits or a band record is    the band
                                      read out                                         readout
ring_frame_fits           evict       bench: the ring-filling frame has no lone last   no eviction by
                                      event, so it fits the free words exactly         the filling
                                                                                       frame
ring_fill_when_empty      evict       bench: the ring is filled once before the first  free ring words
                                      frame, with all 4,096 words free
========================  ==========  ===============================================  ===============

The full-directory guard watches timing, so an RTL change is its natural bad input. A first copy that
held the input only while a job ran or a band record was read out still passed: frame 37 was taken in
the cycles between frame 35's frame record and the band header, and the job of frame 36 read lag 32
with ``RETAINED`` at 34, so the case was still covered and the guard was right to pass. The kept copy
also holds the input while a complete frame waits for its job. Frame 37 is then taken after the job of
frame 36 has ended, and that job reads frame 4 with ``RETAINED`` at 33. Both readings come from a
display module added to a scratch copy of the bench, which was not kept.

The two ring guards read only the bench's reference model (its evictions and retained words), so they
hold the case to its own construction and only an altered case can trip them. An ingest that evicts
nothing, run by hand on a copy with the directory's eviction start tied to 0, does not reach them: the
evict run stopped on the bench's watchdog (``ERROR: cycle 300001: watchdog: no end after 300000
cycles``, 10.1 s). That copy is caught, but by the watchdog, not by either guard.

WINDOW write at a window start
------------------------------

The interface specification takes a window's length from ``WINDOW`` when the correlation of its first
frame starts, and a write stored at that edge or later applies from the next window. The
``window_start`` run of the ingest unit bench takes the start as the ``core_clk`` edge at which
``BUSY`` rises, read from the ingest's status signal, and the store as the ``lite_clk`` edge at which
``csr_awready`` rises. In each trial the core is reset with ``WINDOW`` at 1 (two frames), frame 0 of
two full beats is offered 320 cycles after its release and a write of 2 (three frames) is placed near
the start. Six frames follow, and the lengths in the first two band records are compared with the
specification's outcome. ``lite_clk`` edges fall on every other ``core_clk`` edge, so a store one
cycle from the start needs the start between ``lite_clk`` edges, and a store at the start needs it on
one. The reset is therefore released on a ``lite_clk`` edge and one cycle later. A first trial in each
phase stores the write well after the start, which finds the start (cycle 333 after the release in
both phases) and the write's delay, and the later trials are placed from those.

======  =====  ====================  ==========  ================  ===============
Store   Phase  First window, spec    ``rtl/``    Release 1.1 RTL   Late copy
======  =====  ====================  ==========  ================  ===============
-2      1      3 frames (this one)   3           3                 3
-1      0      3 frames (this one)   3           3                 2 (error)
0       1      2 frames (next one)   2           2                 2
+1      0      2 frames (next one)   2           2                 2
+2      1      2 frames (next one)   2           2                 2
+55     0      2 frames (next one)   2           2                 2
+56     1      2 frames (next one)   2           2                 2
======  =====  ====================  ==========  ================  ===============

Store is the store edge less the start edge, in ``core_clk`` cycles. The second window is three frames
in every trial. The late copy (``tests/faults/window_setting_late.patch``) passes ``WINDOW`` through
one more ``core_clk`` register before the sequencer latches it, and fails only at -1::

    ingest-window-start rtl: pass in 0.7 s
    ingest-window-start release-1.1: pass in 0.4 s
    ingest-window-start faulty: fails as it should in 0.8 s: WINDOW stored -1 cycles from the window
      start: windows of 2 and 3 frames, expected 3 and 3

The late copy also printed the bench's general band-record errors for that trial (a window of 2 frames
from frame 0, and then one of 3 frames from frame 2 that the bench no longer expected). The run is part
of ``make ingest-test`` (eight runs in 3.3 s), and ``make ingest-window-start`` repeats it on all three
sources in 2.0 s.

Commands and what was not covered
---------------------------------

At e4ce2ce: ``make eco-sources``, ``make guard-checks`` (18.0 s), ``make ingest-test`` (3.3 s) and
``make ingest-window-start`` (2.0 s), all at seed 1 in the four-state simulator. Each target was also
seen to fail on its own when told to expect the wrong run or error. Not covered:

- ``make ci`` runs no unit bench, so neither ``make ingest-test`` nor ``make guard-checks`` runs in CI.
- The window start comes from the ingest's internal ``BUSY`` source. The specification ties the start
  to no port edge, and the top-level testbench does not place a write at a window start.
- Only the first window after a core reset was placed. A window that starts after a band readout uses
  the same latch but was not tested, and only seed 1 was run.
- The top-level runs were made on release 1.1's sources alone. Release 1.0's bench was not altered.
