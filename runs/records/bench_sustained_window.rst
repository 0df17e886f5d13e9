Sustained window of the response interval
=========================================

The workload run of the testbench measured the response interval over 600
core cycles after 300 cycles of warm-up. An entry is held about 301 cycles
from issue to fill, so that window spans two hold times, and its figure
depends on which channel of a pair fills first after the start. The run now
warms up for 700 cycles (2.3 hold times) and counts responses over 3,100
cycles (10.3 hold times), for each of the two channel pairs in turn. The
figure is the worst channel's interval. The same channel is then measured
alone over the same window, and that figure is printed on the line after the
figure::

   channel 0: 1005 responses in 3100 cycles, 3.085 cycles each, round trip 181411 to 215685 ps
   channel 1: 950 responses in 3100 cycles, 3.263 cycles each, round trip 179137 to 219685 ps
   channel 2: 984 responses in 3100 cycles, 3.150 cycles each, round trip 179137 to 206548 ps
   channel 3: 1009 responses in 3100 cycles, 3.072 cycles each, round trip 180274 to 217548 ps
   FIGURE response_interval_cycles 3.263
   channel 1 response interval 3.263 cycles with its pair, 2.936 alone

The seed is chosen with ``+seed=N`` and defaults to 1, which is the seed of
every sign-off run. The staging-credit check of channel 3 used to run inside
the last channel-alone window. It now starts from an idle link, and waits
for a pause of 700 cycles in the lookups, because the first 104 fetches leave
the port idle for a round trip. With the earlier pause of 150 cycles the
check failed after 104 fetches, which also showed that it reports lookups
that stop before the credits run out.

Both builds were run with the simulator of the sign-off command at the RTL of
commit 3a7a286, ``+test=workload +period_ns=0.709``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 600-cycle window, seed 1
     - Sustained window, seed 1
     - 600-cycle window, seed 2
     - Sustained window, seed 2
   * - worst channel with its pair
     - 3.158
     - 3.263 (channel 1)
     - 3.315
     - 3.193 (channel 2)
   * - channel alone
     - 2.970 (worst of four)
     - 2.936 (channel 1)
     - 2.927 (worst of four)
     - 2.914 (channel 2)
   * - workload cycles
     - 11,593
     - 19,663
     - 11,698
     - 19,591
   * - workload run time
     - 7.9 to 9.8 s
     - 13.5 to 16.5 s
     - not timed
     - 13.4 s

The run times are from several runs on the shared machine, one thread each.
The seven runs of the bench take about 56 s of simulation with the new
workload (merge 10.0 s, config 9.2 s, errors 8.0 s, link_resets 7.4 s,
deskew 4.4 s, core_reset 3.6 s), about 5 s more than before. The sign-off command's
bench check (``--only lock,design,bench``) passed all 31 items in 60 s with
four cores and read ``bench_response_interval_cycles=3.263``. The goal itself
was not judged in that run.

The two seeds now differ by 0.07 cycles in the sustained window against 0.16
in the old one. Both stay above the 3.0 of the specification, and a channel
alone stays below it. Not checked: seeds other than 1 and 2, and windows
longer than 3,100 cycles.
