Release run R21: three faults of the partition mended
======================================================

Causes
------

Three faults of the partition's RTL were seen at its ports, each with a case
that the testbench did not reach.

- The receive lane chose a block's kind from its sync bits alone. An idle or a
  skip whose sync bits were 00 or 11 became a stream word, so its lane's
  stream gained a word and the frame grid slipped until the next marker. At
  the interface's marker interval of 4,096 block times (13,557 cycles) that
  outlasts a fetch's retry budget at the defaults (5,120 cycles), and every
  fetch failed. A marker with invalid sync bits became a data word too, and
  the descrambler advanced over it. The testbench's far end sent a marker
  every 128 block times, where a slipped grid cost a few frames that the
  retry timer recovered.
- A read of ``LANE_CONTROL<L>`` completed once the acknowledge toggle equalled
  the request toggle and then sampled the lane register in the core. A lane
  reset clears that register and the acknowledge at a lane clock edge, before
  the core's hold-off arrives through the reset synchronizer, so a read met by
  a lane reset 7 to 9 cycles after its transfer at the top's port returned 0
  (or a bit sampled with no timing relation to its launch).
- The pending table loaded its count of queue places from the package's
  constant (128 + 8), not from its own ``PENDING_ENTRIES``, so a partition
  built with 40 entries took 136 keys against 48 places.

Fix
---

Commit 6e3440c changes the RTL once for all three:

- A block with invalid sync bits takes the kind that its payload shows: a
  marker or a skip by its raw payload, an idle by its payload after the
  descrambler, and data otherwise.
- A lane register read is answered from the core's copy, which holds the value
  last written and which the lane register takes after every write and every
  reset. The core no longer samples the lane register, so the crossing
  exceptions and the qualified-crossing entry of the partition name only the
  acknowledge toggle and the held write data.
- The pending table counts ``PENDING_ENTRIES + 8`` places.

Each fault has a check in the project's testbench that fails on the RTL of
1929c66 and passes on 6e3440c (seed 1):

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 1929c66
     - RTL of 6e3440c
   * - run ``deskew``, its last part (``sync_headers``): a marker, a skip
       and an idle with sync bits 00, far from the next marker at 4,096
       block times
     - ``BENCH FAIL marker with sync bits 00 on lane 2, skip after it with
       sync bits 00 on lane 1 ... LINK_STATUS 0af then 03f``; alone, the
       idle case fails 20 of 20 fetches (``CRC_ERRORS`` 100, ``TIMEOUTS``
       80) and the skip case 8 of 20
     - ``BENCH PASS``
   * - run ``config``, its last part (``lane_control_read``): a lane reset
       0 to 40 cycles after a read of ``LANE_CONTROL0``
     - ``BENCH FAIL LANE_CONTROL0 read 0 after a write of 2, lane reset 7
       cycles after the read's transfer``
     - ``BENCH PASS``
   * - ``make bench_channel40``, run ``places``: a 40-entry partition with
       no place returned and two alternating keys
     - 136 of 300 keys taken, against 48 places
     - 48 of 300 keys taken, then ``req_ready`` 0 for 5,000 cycles

Run
---

R21 is ``make signoff`` on a clean checkout of 6e3440c with an empty home
folder. It built both levels again from synthesis; no ECO was made, and no
ECO script or patch stands in the tree.

The flow of both levels, the views, the project's own checks and the
hand-off reports took 29 minutes. The gate passed 26 of 26 items at each
level, both routed netlists are EQUIVALENT to their RTL, the scan shift passed
through all 16 and 82 chains, and the reset simulations passed 6 of 6 and 21
of 21 resets. Every target passes but flat SS setup, which is listed.

The partition's sign-off run took 71 minutes and ended
``SIGNOFF PASS adj_channel: 26 passed`` (``runs/excerpts/adj_channel_signoff_r21.txt``).
The top's took 2 h 34 min and ended SIGNOFF OPEN, open only on the constraint
audit's four checks, which are ``tool:`` rows of ``signoff/pending``
(``runs/excerpts/rhodora_adj_signoff_r21.txt``)::

  SIGNOFF PASS adj_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rhodora_adj (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (1.2)
     - R21 (1.3)
   * - partition: flow's final SS setup, hold SS / FF
     - +20.5, +30.6 / +15.3 ps
     - +19.8, +38.9 / +15.5 ps
   * - partition: sign-off setup / hold, all modes and corners
     - +23.5 / +11.1 ps
     - +24.7 / +13.2 ps
   * - partition: static drop, power at TT
     - at most 0.53%, 37.6 mW
     - 0.38% VDD, 0.39% VSS, 37.5 mW
   * - top: flow's final SS setup, hold SS / FF
     - +21.2, +34.3 / +16.0 ps
     - +14.2, +36.5 / +16.9 ps
   * - top: sign-off setup / hold, all modes and corners
     - +25.5 / +7.1 ps
     - +19.7 / +9.2 ps (setup from ``confirm_data[0]``, hold at FF in
       shift mode)
   * - top: static drop VDD / VSS, power at TT
     - 1.34% / 1.46%, 322.1 mW
     - 1.34% / 1.46%, 320.6 mW
   * - flat SS setup / FF hold
     - -4.3 ps at 6 endpoints / +14.2 ps
     - -5.1 ps at 2 endpoints / +10.9 ps
   * - partition budgets, worst margin
     - +0.1 ps (``req_ready``)
     - +5.6 ps (``req_key``)
   * - partition insertion read by the budget target, set in the budget
       stage
     - 340.6 to 341.5 ps, 334.9 ps
     - 329.9 to 330.9 ps, 334.9 ps
   * - ``core_clk`` insertion SS / FF, skew across the hierarchy SS
     - 555.0 / 368.5 ps, 74.9 ps
     - 540.9 / 361.9 ps, 79.8 ps
   * - standard cells of the top
     - 151,465
     - 149,408
   * - response interval at seed 1 (goal)
     - 2.668
     - 2.668

The audit's sessions were stopped at the 120-minute time-out again, the
functional one after 1,071 and the shift one after 71 of the 1,495 port bits
of the first pass (``before-port`` rows of the audit's table). The machine was
shared with a local run of ``.ci/run`` on commit d87d31a (20 passed, 0
failed, 76 minutes) and with the partition's function checks on the new
testbench. The whole release run took 4 h 15 min.

In the top's sign-off the mutant check caught 27 of 30 and 16 of 20 in
control logic, as on main with the new checks. The survivor in the lane
register (``pending_q`` inverted as the condition of the copy's write while
the lane is held off) writes a write's data into the copy one cycle later,
before the next access can read it, and otherwise writes the value that the
copy already holds. In the partition's sign-off 27 of 30 and 18 of 20 in
control logic were caught (29 of 30 and 18 of 20 on main); the survivors of the transmit-reset synchronizer and of ``scan_select[119]`` are
caught on main (``transmit_reset_traffic`` and ``entries``, run record of the
mutant tests).

What failed or was not checked
------------------------------

- Flat setup at SS reads -5.1 ps at 2 endpoints
  (``u_confirm_port.check_offset[19]`` and ``[22]``, from ``confirm_data``
  and ``confirm_valid``), against -4.3 ps at 6 in R19, and stays in
  ``signoff/pending`` (``flat_timing_ss``).
- The sign-off run's bench is the one of 6e3440c. The checks above joined
  the testbench afterwards, with the channel-0 reset checks and far-end
  markers every 4,096 block times; the function checks of main judge them
  (README, Main after 1.3).
- The sync-header check covers sync bits 00 only, not 11, and no block with
  the descrambler bypassed. On the old RTL the marker case hides the skip
  case, which fails alone only with ``+header_case=skip``, outside the
  listed runs.
