Partition mutant survivors (run mutants-01)
===========================================

Release 1.0's mutant draws of the two partitions passed their bars but left survivors: four of the lane's
(5, 10, 22 and control 98) and five of the ingest's (2, 13, 19, 23 and control 90). The testbench had no frame
that carried a band accumulator across bit 22 or a region's pass sum across bit 19, no pass in which one list
lies wholly below the other, no frame that ends while the ring is full, no 4,096-event frame in directory entry
16 and no window end that meets a full directory. The bench gained those cases within its twelve runs. The RTL
and the draw are unchanged, and each mutant keeps its number.

Each mutation was also applied by hand to a copy of the RTL and the bench built on it as the sign-off bench
check builds it. The table gives the run and the first failure that each printed.

=========  ====================================================  ============  ============================================
Mutant     Change                                                Run           Failure
=========  ====================================================  ============  ============================================
lane 5     carry constant of ``u_saturate_odd`` inverted         window        band beat 9 of frame 21 (lag 1, regions 0
                                                                               and 1): 0x0041b9db0041bf4e expected,
                                                                               0x0001b9db0041bf4e seen
lane 22    the same in ``u_saturate_even``                       window        the same beat, 0x0041b9db0001bf4e seen
lane 10    ``sum_read`` bit 19 stuck at 0                        window        band beats 9 and 41 (lags 1 and 2) in both
                                                                               regions
lane 98    ``a_valid[1]`` stuck at 0 in ``retire_a1``            allmatch      frame 87 took 3,024 cycles, above the
                                                                               2,200-cycle budget
ingest 2   ``frame_complete`` stuck at 1 in entry 4's gate       core_reset    band beat 1005 (lag 32): 0x26d expected,
                                                                               0 seen
ingest 13  ``g_entry[16].count[12]`` stuck at 0                  drops         frame 16's record: 4,096 events expected,
                                                                               0 seen
ingest 23  ``~has_space`` inverted in the flush's space wait     evict         the outputs stopped with 33 result beats
                                                                               expected
ingest 90  ``~head_last`` stuck at 1 in ``head_done``            evict         unexpected result beat 0x0000000b00000001
ingest 19  ``job_base[4]`` stuck at 0 between job beats          none          equivalent at the ports, see below
=========  ====================================================  ============  ============================================

The new cases:

- The window run has a carry window of nine frames of 1,120 events at the same pixels, every count 31, even
  slots in region 0 and odd slots in region 1. Each pass adds 560 x 961 = 538,160 to each region, past 2^19,
  and eight lag 1 folds take both band memories' accumulators past 2^22 before the band record is compared.
  The run fails if the bench's reference does not see both lag 1 accumulators past 2^22, and was seen to fail
  so with eight frames.
- The all-match run ends with three 240-event frames whose pixels lie above every earlier frame's, with all 32
  lags present. Each pass then takes one list after the other, which the merge must do at two events a cycle,
  and the last two frames are held to the 2,200-cycle budget. These frames come after the run's FIGURE lines.
- The evict run sends a frame sized from the reference to fill the ring's free words exactly and end on a
  lone event (569 events at seed 1), so that the flush of the last half word waits for space.
- The drops run puts its frame of over 4,096 events at frame 16, after nine empty frames.
- The core_reset run, after a core reset, runs a 36-frame window and sends frame 37 during the band readout,
  so that frame 36 reads frame 4 as lag 32 while all 34 directory entries are in use.

Mutant 98 changes cycles, not function. With ``retire_a1`` held at 0 the second current head is never retired
in the cycle that compares it, and becomes the first head in the next cycle. Its match is still recorded, and
no event is skipped, so every record is unchanged and comes later. Frames that match retire two events a cycle
either way, which is why the old bench missed it. When one list lies below the other, the merge retires one
event a cycle, below the plan's two.

Mutant 19 is equivalent at every port in every mode the bench can drive. ``job_base`` goes only to the four
lanes' job input registers, and a lane loads them only on a job beat, one cycle after ``job_valid``. That
``job_valid`` is ``beat_valid`` delayed by one cycle, and ``job_base`` is loaded from the unchanged path on
that same edge, so the mutant changes ``job_base[4]`` only between job beats, when no lane reads it. The RTL
has no scan chain, so scan capture cannot show it either. The sign-off proof takes the ingest alone, where
``job_base`` is an output that does change, so it cannot replace this mutant. With the mutation applied every
run passes. It stays a listed survivor.

Results
-------

``signoff run signoff/pewter_lane.toml --only mutants -j 2`` and the same for ``pewter_ingest.toml``, each on
the new bench (lane at 78c9e92, ingest at 726278f, each with the other partition's tests not yet merged)::

    pewter_lane    all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    pewter_lane    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    pewter_ingest  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    pewter_ingest  control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

=====================  ============  ============
Draw                   Release 1.0   mutants-01
=====================  ============  ============
Lane, all              27 of 30      30 of 30
Lane, control          19 of 20      20 of 20
Ingest, all            26 of 30      29 of 30
Ingest, control        19 of 20      20 of 20
=====================  ============  ============

The changed runs took these cycles at seed 1: window 25,384 to 60,468, allmatch 131,244 to 138,090, evict
32,364 to 34,586, drops 28,332 to 31,666 and core_reset 16,740 to 25,752. The workload run and its figures
(1,122 and 1,116 frame cycles) are unchanged. The sign-off bench check's twelve runs took 31.7 s together with
the lane's tests and 25.3 s with the ingest's. The merged bench is judged in release 1.1's run.

Three guard checks of the ingest's new cases were not seen to fail on a bad input: that the frames were
taken by the end of the band readout, that the frame that filled the ring evicted no frame, and that the free
ring words are more than one frame can fill. At seed 1 the ring-filling frame's last event arrives while the
previous job still runs. Had it arrived after that job ended, mutant 23 would show as one extra eviction,
which the counter check compares, and that case was reasoned through, not run. The ascending frames rest on
the interleaved frames' pixels lying below 2^14, as the bench's comment says.
