Response interval over ten seeds
================================

The sign-off workload measures each channel pair at a key every cycle over
3,100 cycles after 700 cycles of warm-up, and its figure is the worst
channel's interval. The same channel is then measured alone. The
requirement is 3.0 cycles per response. The sign-off run uses seed 1 alone,
and the Rhodora-ADJ specification gives seeds 1 to 3 (section Pending
entries). Here the workload was run at seeds 1 to 10
on two RTL versions with 112 entries:

* commit 104cb89, whose RTL is that of 4a1a859 (before the fix of the
  transmit start after a reset)
* the RTL of commit cbcf250, which sends 512 idle block times before the first
  marker after a reset, with the testbench of 104cb89

Every run was ``+test=workload +seed=N +period_ns=0.709`` in the simulator of
the sign-off command, and every run ended with ``BENCH PASS``. The workload
does not judge the figure against the goal.

Results
-------

.. list-table::
   :header-rows: 1

   * - Seed
     - 4a1a859, worst channel
     - With its pair
     - Alone
     - cbcf250, worst channel
     - With its pair
     - Alone
   * - 1
     - 2
     - 2.876
     - 2.612
     - 2
     - 3.027
     - 2.609
   * - 2
     - 3
     - 2.936
     - 2.641
     - 3
     - 2.889
     - 2.636
   * - 3
     - 1
     - 2.841
     - 2.647
     - 2
     - 2.955
     - 2.638
   * - 4
     - 0
     - 2.944
     - 2.652
     - 0
     - 2.969
     - 2.650
   * - 5
     - 2
     - 2.892
     - 2.594
     - 3
     - 2.938
     - 2.638
   * - 6
     - 2
     - 3.048
     - 2.636
     - 0
     - 2.900
     - 2.650
   * - 7
     - 0
     - 2.916
     - 2.645
     - 1
     - 2.903
     - 2.652
   * - 8
     - 0
     - 2.905
     - 2.650
     - 3
     - 3.036
     - 2.647
   * - 9
     - 0
     - 3.036
     - 2.650
     - 1
     - 2.936
     - 2.620
   * - 10
     - 3
     - 2.992
     - 2.638
     - 0
     - 2.952
     - 2.650

Seeds 1 to 3 on 4a1a859 repeat the figures of the specification. Over ten
seeds the worst channel with its pair ranges from 2.841 to 3.048 on 4a1a859
and from 2.889 to 3.036 on cbcf250. Two seeds of each version miss the goal
of 3.0 (seeds 6 and 9 on 4a1a859, seeds 1 and 8 on cbcf250), so the margin
of 2.1% at seeds 1 to 3 does not hold. The channel alone stays between 2.594
and 2.652 at every seed.

The worst run on cbcf250 is seed 8::

   channel 0: 1107 responses in 3100 cycles, 2.800 cycles each, round trip 180137 to 213685 ps
   channel 1: 1079 responses in 3100 cycles, 2.873 cycles each, round trip 179137 to 208685 ps
   channel 2: 1091 responses in 3100 cycles, 2.841 cycles each, round trip 179411 to 218685 ps
   channel 3: 1021 responses in 3100 cycles, 3.036 cycles each, round trip 179411 to 216685 ps
   FIGURE response_interval_cycles 3.036
   channel 3 response interval 3.036 cycles with its pair, 2.647 alone

On cbcf250 the link comes up at cycle 1,762 instead of 1,094, so the traffic
of a seed meets the far end at another phase and the two columns differ seed
by seed. The spread is similar in both, and these runs do not show that the
fix changes the throughput.

Not checked
-----------

The idle entries at 112 were not measured, and no seed beyond 10 was run. The
runs are at the typical period of 0.709 ns only.
