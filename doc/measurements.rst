Measurements
============

The ring crossbar returns every read a fixed number of cycles after the lane
issues it, whichever bank holds the word, and each lane correlates a frame
against its eight lags within the frame budget of 2,200 cycles. Both are
measured in simulation, the bank read latency by the ring testbench
(``tests/ring/pewter_ring_tb.sv``) at the ports of ``pewter_ring``, and the
frame cycles by the engine's testbench (``tb/pewter_ttc_tb.sv``) at the
engine's ports. ``make measure`` repeats every run below and writes a summary
to ``build/measure/summary.txt``. ``make ring-measure`` writes the ring
testbench's tables to ``build/ring/measure.txt``.

The figures below were measured with ``RETURN_DEPTH`` at 20 at commit
ae73958, the release 1.0 commit, by ``make measure`` in the work tree of the
release run (``runs/release-1.0.rst``), whose build folder started empty; its
summary (``build/measure/summary.txt``) gave every figure on this page, and
equals line for line the summary of ``make measure`` at 19f7a85 (run
``build-02``). The RTL at both commits is the frozen RTL of 78b8634.

Runs
----

==========  ===========================  =======================================================  ====  ==========
Run         Make target                  Plusargs                                                 Seed  Commit
==========  ===========================  =======================================================  ====  ==========
ring        ``make ring-measure``        none (100,000 cycles of mixed contention)                1     ae73958
workload    ``make measure-workload``    ``+test=workload +seed=1 +period_ns=0.941``              1     ae73958
allmatch    ``make measure-allmatch``    ``+test=allmatch +seed=1 +period_ns=0.941``              1     ae73958
window_end  ``make measure-window_end``  ``+test=workload +window=20 +seed=1 +period_ns=0.941``   1     ae73958
==========  ===========================  =======================================================  ====  ==========

``make measure`` runs all four. The seeds are set by ``RING_SEED`` and
``MEASURE_SEED``, and the window of the last run by ``MEASURE_WINDOW``.

Bank read latency
-----------------

The ring testbench stands in for the four lanes and the ingest. It writes
every ring word, then reads one word of each bank from each of the eight read
streams, one read at a time in an otherwise idle ring. The request is driven
as the output of the lane's request register, and the latency is the number of
``core_clk`` rising edges from the edge that loads the lane's request register
to the edge at which the lane's return register would take the data (cycles 0
and 7 of the pipeline in the plan). A return counts only with the word that
was written to that address. Columns s0 to s7 are read streams 0 to 7, where
stream 2j is lane j's ``cur`` stream and 2j+1 its ``lag`` stream.

====  ==  ==  ==  ==  ==  ==  ==  ==
Bank  s0  s1  s2  s3  s4  s5  s6  s7
====  ==  ==  ==  ==  ==  ==  ==  ==
0     7   7   7   7   7   7   7   7
1     7   7   7   7   7   7   7   7
2     7   7   7   7   7   7   7   7
3     7   7   7   7   7   7   7   7
4     7   7   7   7   7   7   7   7
5     7   7   7   7   7   7   7   7
6     7   7   7   7   7   7   7   7
7     7   7   7   7   7   7   7   7
8     7   7   7   7   7   7   7   7
9     7   7   7   7   7   7   7   7
10    7   7   7   7   7   7   7   7
11    7   7   7   7   7   7   7   7
12    7   7   7   7   7   7   7   7
13    7   7   7   7   7   7   7   7
14    7   7   7   7   7   7   7   7
15    7   7   7   7   7   7   7   7
====  ==  ==  ==  ==  ==  ==  ==  ==

The run fails when any entry differs from the others ("latency differs between
banks or streams"), exceeds 8 cycles, or never returns. The planted fault
``tests/faults/ring_bank_extra_stage.patch``, which adds one register on bank
0's return path, makes bank 0 read in 8 cycles from every stream, and
``make ring-latency`` then fails with that message.

Latency under contention
------------------------

In the contention loads every stream issues whenever it holds a free return
slot, as a lane does, so each stream has up to ``RETURN_DEPTH`` reads in
flight. The lanes take every return in the cycle it arrives, except in the
mixed load. Every return is checked against a reference copy of the ring,
writes included. Latency is counted between the same edges as above.

==========  ====================================================================  =======
Load        Requests                                                              Cycles
==========  ====================================================================  =======
pass        the four ``cur`` streams read one frame in step from one base, as     20,000
            the lanes do in a job, and each ``lag`` stream reads its own
            consecutive words from a base of its own
pass_write  as pass, with the ingest writing consecutive words at one word a      20,000
            cycle, its full input rate
random      every stream reads words at random                                    20,000
one_bank    every stream reads consecutive rows of one bank                       20,000
mixed       random phases of 500 to 3,000 cycles mixing the patterns above and    100,000
            reads of 32 words, writes on 0% to 100% of cycles, and lanes that
            issue on 30% to 100% and take returns on 40% to 100% of cycles
==========  ====================================================================  =======

==========  =======  ===  ======  ===
Load        Returns  Min  Mean    Max
==========  =======  ===  ======  ===
pass        160,000  7    7.75    10
pass_write  160,000  7    8.75    11
random      126,704  7    25.24   40
one_bank    20,153   7    159.34  160
mixed       351,151  7    20.57   150
==========  =======  ===  ======  ===

Mean latency of each stream, with its largest in parentheses, in cycles:

==========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Load        s0           s1           s2           s3           s4           s5           s6           s7
==========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
pass        7.0 (7)      7.0 (7)      8.0 (8)      7.0 (7)      9.0 (9)      7.0 (7)      10.0 (10)    7.0 (7)
pass_write  7.0 (7)      7.0 (7)      8.0 (8)      7.0 (7)      9.0 (9)      10.0 (10)    11.0 (11)    11.0 (11)
random      25.3 (39)    25.3 (36)    25.3 (40)    25.2 (38)    25.2 (37)    25.2 (37)    25.1 (37)    25.3 (36)
one_bank    159.4 (160)  159.3 (160)  159.3 (160)  159.3 (160)  159.3 (160)  159.3 (160)  159.3 (160)  159.4 (160)
mixed       20.5 (121)   20.6 (131)   20.6 (129)   20.5 (136)   20.4 (150)   20.5 (132)   20.7 (132)   20.7 (135)
==========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Returns of each load by latency in cycles, all streams together:

==========  =======  ======  ======  ======  =======  ======  ======  ======
Load        7        8       9-10    11-16   17-32    33-64   65-128  129+
==========  =======  ======  ======  ======  =======  ======  ======  ======
pass        100,000  20,000  40,000  0       0        0       0       0
pass_write  60,001   20,000  40,000  39,999  0        0       0       0
random      44       45      39      150     125,295  1,131   0       0
one_bank    1        1       2       7       18       37      73      20,014
mixed       151,671  47,661  33,527  25,981  27,890   24,404  39,964  53
==========  =======  ======  ======  ======  =======  ======  ======  ======

In the pass loads every stream received one word a cycle (20,000 returns in
20,000 cycles). The four ``cur`` streams meet at one bank on their first
reads, and the round robin then leaves them one cycle apart, at 7, 8, 9 and
10 cycles, where they stay because consecutive words lie in consecutive banks.
A write always wins its bank, so the ingest's writes delay the reads that meet
them by one cycle more. When the streams keep meeting, each stream's reads
queue at the crossbar until all its return slots are in flight, and the
latency is then the slots in flight over the words a cycle that the stream
receives. With one bank for all, that is 8 streams of 20 slots served at one
word a cycle, 160 cycles. No return was lost, reordered or corrupted in any
load.

Frame cycles
------------

The engine's testbench queues every frame of a run at its start and offers
the beats at the full input rate, and ``res_tready`` is held high, so the
engine alone sets the pace. Every frame has 240 events and is correlated
against all 32 lags. A frame's cycles are the ``core_clk`` rising edges from
the edge at which the result port takes the header beat of frame N-1's frame
record to the edge at which it takes that of frame N. Frame N counts when every
one of its lags holds a frame of the same segment of the run (from the 34th
frame of the segment on) and frame N-1 did not end a window. The testbench
fails a run in which a counted frame takes more than 2,200 cycles or fewer
than 8 frames count, prints the largest as ``FIGURE frame_cycles``
(``FIGURE allmatch_frame_cycles`` for the all-match segment), and prints every
interval as a ``frame record`` line. ``make measure`` takes the minimum, mean
and maximum of the counted frames from those lines and fails when its maximum
differs from the printed figure.

=========================  ==============  ==================================================
Frames                     Run             Events
=========================  ==============  ==================================================
workload, half match       workload        even slots at pixels that every frame has, odd
                                           slots at pixels of the frame alone, so half the
                                           events match in every lag
all match                  allmatch        frames 0 to 42, every frame at the same pixels,
                                           regions alternating 0 and 2, one window
interleaved, no match      allmatch        frames 43 to 85, whose events interleave pair by
                                           pair with those of each of the 63 frames before
                                           without a match, so the merge retires two events
                                           a cycle, its slowest rate
=========================  ==============  ==================================================

Since run ``mutants-01`` the allmatch run ends with frames 86 to 88, whose pixels lie above those of every
earlier frame, so that each pass takes one list after the other. The run holds the last two to the
2,200-cycle budget. They come after the run's FIGURE lines, were added after the figures below were measured,
and are not counted in them.

=====================  ========  ======  =====  =======  =====  ================
Frames                 Counted   Number  Min    Mean     Max    Frames/s at max
=====================  ========  ======  =====  =======  =====  ================
workload, half match   33 to 42  10      1,112  1,121.0  1,122  946,970
all match              33 to 42  10      1,104  1,114.8  1,116  952,061
interleaved, no match  76 to 85  10      2,064  2,064.0  2,064  514,777
=====================  ========  ======  =====  =======  =====  ================

The worst case, the interleaved frames, takes 2,064 cycles against the budget
of 2,200, which at 1.0625 GHz is 514,777 frames/s against the target of
480,000 frames/s (the budget itself gives 482,955 frames/s).

Window-end frames
~~~~~~~~~~~~~~~~~

With ``+window=20`` the workload run ends a window at frames 19 and 39. The
interval from frame 39's record to frame 40's holds frame 39's band record and
frame 40's correlation, which waits for the band readout. This interval, 3,526
cycles (301,333 frames/s for that frame), is the cost of a window-end frame.
The window end thus adds 2,404 cycles to the 1,122 of a workload frame, about
2.3 cycles a frame over the default window of 1,024 frames. It was measured
only with a workload frame after it. The window end at frame 19 is not
counted, because frame 20 has only 20 of its lags. In the allmatch run the
interval after frame 42, which ends the all-match window, is no window-end cost
either, because the testbench waits for the band record to end before it
queues the interleaved frames.

Frames of 4,096 events
~~~~~~~~~~~~~~~~~~~~~~

The saturation run (``make saturation``, run ``saturate-01``, commit 7097fe3,
``runs/saturate-01.rst``) queues frames of 4,096 events, of which only lag 1
is present because two of them fill the ring. From the cycle at which frame
64 was queued to that of frame 128 the engine took 10,378 cycles a frame. The
ingest takes an event every two cycles, because each event is added into the
region-sum memory by a read and a write, so the input alone takes 8,192
cycles, and the next frame's first beat waits for the ring space that the
current frame's correlation releases. The same run's two-event frames with 32
lags took 584 cycles a frame. Neither figure is part of the frame budget,
which is stated for 240-event frames.

Release 1.1 and the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make measure-1.1`` repeats the runs above on release 1.1's patched sources
and bench, and ``make grade-1200 TARGET=measure`` on the grade's sources at
``+period_ns=0.833``. Both were run at commit 141102f, the release 2.0 commit,
in the work tree of the release run after it ended (``runs/release-2.0.rst``).
Both gave every frame-cycle and latency figure on this page unchanged, as the
grade changes no cycle behaviour:

==============  ==========  ===============  ===============  ==========================
Release         Clock       Worst frame      Frames/s         Window-end frame
==============  ==========  ===============  ===============  ==========================
1.1             1.0625 GHz  2,064 cycles     514,777          3,526 cycles (301,333/s)
2.0 (grade)     1.2 GHz     2,064 cycles     581,395          3,526 cycles (340,329/s)
==============  ==========  ===============  ===============  ==========================

Against the target of 480,000 frames/s, the grade leaves 21% of margin at
its worst frame; the budget of 2,200 cycles gives 545,455 frames/s at
1.2 GHz.

Release 2.1
~~~~~~~~~~~

Release 2.1 gates the SRAM clocks and some register groups and changes no
cycle behaviour. ``make measure-power-1200`` runs ``make measure`` in release
2.1's make on its sources at ``+period_ns=0.833``. It was run in the work tree
at commit ee4623f, whose release 2.1 RTL is that of d23b0d4, and gave every
frame-cycle and latency figure on this page unchanged:

==============  ==========  ===============  ===============  ==========================
Release         Clock       Worst frame      Frames/s         Window-end frame
==============  ==========  ===============  ===============  ==========================
2.1 (power)     1.2 GHz     2,064 cycles     581,395          3,526 cycles (340,329/s)
==============  ==========  ===============  ===============  ==========================

Bank read latency is 7 cycles from every stream, and the contention loads
gave the same returns and latencies as above. The top-level testbench on
release 2.1's sources also repeats release 2.0's frame cycles
(``make power-1200-bench``).
