.. ============================================================================
.. lanes-throughput.rst: workload cycles by stage at 8 and 10 lanes
.. ============================================================================

======================================
Workload throughput at 8 and 10 lanes
======================================

1 Result
========

The bank reads of the sampling lanes limit the workload at both lane
counts. The site generator deals a round only when every lane has room,
and the fit takes a round only when every lane has a sample, so the
lanes move in step and rounds go at the pace of the lane that loses most
often at the arbiter. Every bank goes to the lowest requesting lane, so
that is always one of the highest lanes. At 8 lanes lane 7 lost 506
cycles to conflicts and was the full lane in 463 of the 512 cycles in
which the deal was held. At 10 lanes lanes 8 and 9 lost 681 and 647
cycles.

The workload clip has 144 edges, 882 sites and 14,112 samples. Every
cycle of the bench's count falls into one row of the table below.

====================================  ==========  ==========
Cycles                                8 lanes     10 lanes
====================================  ==========  ==========
Rounds dealt                          1,764       1,412
No round, a lane queue full           512         715
No round, site credits used up        0           112
First descriptor to first round       11          11
Last round to last record             25          27
Workload cycles                       2,312       2,277
====================================  ==========  ==========

Two more lanes remove 352 rounds. The added requests on the same eight
banks raise the lane cycles lost to conflicts from 1,219 to 3,307 and
the cycles with any conflict from 25% to 48% of the run, and the held
deal takes back 203 of the 352 cycles. At 10 lanes the site credits run
out as well. A site holds its credit from issue until its record leaves
the result FIFO, which took 29 cycles at 8 lanes and 30 at 10 for the
first site of the clip, so the 16 credits carry at most about 0.54 sites
(8.6 samples) a cycle. That is more than eight lanes take and less than
ten. The deal had no round to offer in 112 cycles, each within two
cycles of the credits running out, and this takes back 112 more. The
clip ends 35 cycles sooner, and the lanes deliver 6.10 samples a cycle at
8 lanes against 6.20 at 10.

The other stages do not limit the run:

* The tile is loaded before the list is sent, and no pixel beat falls
  in the counted cycles.
* All 144 descriptors are taken within the first 151 cycles.
  ``edge_tready`` was low for 6 single cycles (7 at 10 lanes), and the
  site generator waited for a descriptor in one cycle.
* ``res_tready`` was never low, and no record ever waited behind the
  head of the result FIFO.
* The fit has no stall of its own. It waited for the lanes in 526
  cycles (843 at 10 lanes). Lanes 0 to 2 at 8 lanes found their output
  FIFO full in 126 cycles each because the fit waited for the highest
  lanes.
* The banks are not saturated. They read 4.6 words a cycle on average at
  8 lanes and 5.3 at 10, and all eight were busy in 194 and 372 cycles.
  The losses are address conflicts, two lanes needing different words of
  one bank.

2 Eight-lane engine
===================

The eight-lane engine of release 2.0 takes 2,312 cycles on the clip,
1.5% more than ten lanes, and reaches 76.30% of its own peak against
the target of 55%. At 8 lanes the credits never starve the deal, so its
throughput is set by the conflicts of the highest lanes, lane 7 above
all. Throughput beyond
about 6.2 samples a cycle on this clip would need fewer conflicts at
the highest lanes and more than 16 site credits, not more lanes. No
such change was tried.

3 Counts
========

The counts are taken by a probe bound into the top, over the cycles
that the bench counts, from the first descriptor accepted to the last
record accepted. Lane states are counted per lane and cycle and cover
every lane in every cycle, in the order granted, conflict, null passed,
output FIFO full and empty head. The counts of both runs are listed in
the table below.

=========================  ==========  ==========
COUNT                      8 lanes     10 lanes
=========================  ==========  ==========
``cycles``                 2312        2277
``tile_beats``             0           0
``descriptors``            144         144
``edge_held``              6           7
``sites_issued``           882         882
``issue_no_descriptor``    1           1
``issue_no_credit``        526         742
``issue_deal_full``        852         598
``credits_held``           32927       33197
``rounds_dealt``           1764        1412
``deal_lanes_full``        512         715
``deal_none_offered``      1           113
``deal_none_no_credit``    0           112
``lane_granted``           14112       14112
``lane_conflict``          1219        3307
``lane_null``              0           8
``lane_output_full``       735         509
``lane_empty``             2430        4834
``conflict_cycles``        572         1089
``bank_reads``             10675       12084
``bank_reads_wasted``      698         1575
``banks_all_busy``         194         372
``words_granted``          31766       31766
``rounds_to_fit``          1764        1412
``fit_wait_some_lanes``    514         771
``fit_wait_all_lanes``     12          72
``fit_no_site``            22          22
``records_written``        882         882
``result_held``            0           0
``result_queued``          0           0
``first_issue``            9           9
``last_issue``             2268        2230
``first_round``            11          11
``last_round``             2286        2249
``first_record``           36          37
``last_descriptor``        149         150
``result_queue_peak``      0           0
=========================  ==========  ==========

``credits_held`` and ``result_queued`` are sums over the cycles, so 14.2
and 14.6 of the 16 credits were held on average. The one
``deal_none_offered`` cycle that ``deal_none_no_credit`` leaves out
follows the last round, before the list drains.

The lost cycles of each lane are listed in the table below (conflict,
and deal held by the lane's full queue).

=====  ==========  ==========  ==========  ==========
Lane   Conflict    Conflict    Holds deal  Holds deal
       8 lanes     10 lanes    8 lanes     10 lanes
=====  ==========  ==========  ==========  ==========
0      0           0           0           0
1      0           0           0           0
2      0           140         0           18
3      61          175         22          13
4      131         298         56          60
5      187         327         74          57
6      334         473         221         141
7      506         566         463         274
8      \-          681         \-          461
9      \-          647         \-          321
=====  ==========  ==========  ==========  ==========

More than one lane can hold the deal in one cycle, so a column of held
cycles adds up to more than ``deal_lanes_full``.

4 Runs
======

The release 1.1 sources of the engineering change were copied with the
top's ``LANES`` default set to 8 and to 10, built with the probe and
run on the workload, with the commands below::

  scripts/lanes_profile.sh 8
  scripts/lanes_profile.sh 10

The lines below are from the 10-lane run::

  workload: 144 edges, 882 records, lanes 10
  FIGURE cycles 2277
  FIGURE sustained_pct 61.98
  COUNT rounds_dealt 1412
  COUNT deal_lanes_full 715
  COUNT deal_none_no_credit 112
  PASS: profile at LANES = 10

Both runs reproduce the cycle figures of the sizing runs (2,312 and
2,277), and the script checks that the probe counts the bench's cycles.
It was seen to fail on a lane count out of range and on a probe that
names a signal the design lacks::

  $ scripts/lanes_profile.sh 3
  usage: scripts/lanes_profile.sh LANES (4 to 10)
  $ PROFILE_PROBE=build/lanes_profile/probe_wrong_name.sv scripts/lanes_profile.sh 8
  %Error: build/lanes_profile/probe_wrong_name.sv:122:51: Can't find definition of
    'room_ready_q' in dotted variable/method: 'g_lane__BRA__??__KET__.u_lane.room_ready_q'
  FAIL: build (see build/lanes_profile/L8/logs/build.log)

The first exits with 2 and the second with 1.

5 Not checked
=============

Each lane count was run once, on the one clip and seed of the workload.
Lane counts 4 to 7 and 9 were not profiled. The empty-head lane cycles
were not split by cause. A deal gap is put down to the credits when they
ran out in that cycle or one of the two before, and no finer test was
made. No change to the arbiter, the deal or the credits was tried.
