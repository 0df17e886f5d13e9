# Rhodora-ADJ

Rhodora-ADJ is the adjacency prefetch resolver of one router forwarding slice,
built in ASAP7 for a 1.41 GHz core clock. It takes an early 64-bit lookup key
for each packet, fetches the key's 128-bit adjacency from one of four serial
memory channels, merges keys that are already in flight, and returns the
adjacencies in packet order once the main pipeline has confirmed each packet.
The design has two levels: the channel partition `adj_channel`, hardened once
and placed four times, and the top `rhodora_adj` with the packet-order logic
and 16 SRAMs.

![rhodora_adj, routed](runs/pictures/rhodora_adj_routed.png)

![adj_channel, routed](runs/pictures/adj_channel_routed.png)

The top (719.3 x 336.0 um) holds the four partitions in a row 12 um above the
south edge, each channel's staging and waiter SRAMs above its partition, and
the order-buffer banks at the middle of the north edge. The partition is
168.4 x 168.4 um, the outline fixed at RTL freeze. The pictures are the routed
layouts of the release run R21 of 1.3, drawn by `scripts/layout_picture.tcl`
and scaled down.

## Release 1.3

Release 1.3 is commit 6e3440c. Its release run, R21, is `make signoff` on a
clean checkout of that commit with an empty home folder: both levels built
again from synthesis to GDS with their views, the project's own checks and
hand-off reports, and the sign-off command on each level with `--record`
(`runs/records/r21_rtl_faults_release.rst`). No ECO was made, and no ECO
script or patch stands in the tree.

| Level | Verdict | Checks |
|---|---|---|
| `adj_channel` | SIGNOFF PASS | 26 passed (`runs/excerpts/adj_channel_signoff_r21.txt`) |
| `rhodora_adj` | SIGNOFF OPEN, not signed off | 24 passed; open only on the constraint audit's four checks (sdc, exceptions, constrained, clocks), whose sessions were stopped at the 120-minute time-out, all `tool:` rows of `signoff/pending`. The goals, the response interval among them (2.668 against 3.0), pass (`runs/excerpts/rhodora_adj_signoff_r21.txt`) |

The lock check was not applicable in the release checkout, which had no
locked limits beside it. Run alone on the same limits files, it passed at both
levels.

1.3 differs from 1.2 in three faults of the partition's RTL, each with a
check in the testbench that fails on the RTL of 1.2 and passes on 1.3:

- A received block with invalid sync bits takes the kind that its payload
  shows (interface, Link formats). In 1.2 an idle or a skip with a flipped
  sync bit became a stream word and moved the frame grid until the next
  marker, so at the interface's marker interval every fetch of the channel
  failed. Check: the last part of the bench run `deskew`.
- A read of `LANE_CONTROL<L>` returns the core's copy (interface, Register
  map). In 1.2 it sampled the lane register in the core, and a lane reset
  7 to 9 cycles after the read's transfer made it return 0. The partition's
  crossing exceptions and its qualified-crossing entry now name only the
  acknowledge toggle and the held write data. Check: the last part of the
  bench run `config`.
- A partition built with `PENDING_ENTRIES` below 128 counts
  `PENDING_ENTRIES + 8` queue places (specification, Queue, credits and
  nodes). In 1.2 it counted 136 at any size. Check: run `places` of
  `make bench_channel40`.

Release 1.2 is commit 6004414, whose release run R19 gave the partition
SIGNOFF PASS and the top SIGNOFF OPEN on the audit's four checks
(`runs/records/r18_r19_clock_mux_release.rst`). Release 1.1 is commit
a975497 (release run R16, `runs/records/r16_release.rst`), and release 1.0
is commit 08b4a7b (release run R10, `runs/records/r10_release.rst`).

## Main after 1.3

The testbench has grown since 1.3, without any change to the design, so the
layouts of 1.3 stand. The sign-off command's function checks on main (commit
d87d31a) judge it:
on the top, bench 36 of 36, mutants 27 of 30 and 16 of 20 in control logic,
coverage 99.754% of lines and 99.416% of branches; on the partition, bench 21
of 21, mutants 29 of 30 and 18 of 20 in control logic, coverage 99.764% and
99.148%.

- The far end sends its alignment markers every 4,096 block times, as the
  interface sets them, in every run but `deskew`, which needs many markers
  for its skips. Every recovery that waits for a marker now waits as long as
  on the link.
- `transmit_reset_traffic` resets channel 0's transmit side twice and one of
  its lanes once, each alone in mid-traffic, and checks the transmit words,
  `LINK_STATUS`, the first marker, the absence of requests until the link is
  back and one timer reissue for each lost request. It kills the partition's
  mutant of the second transmit-reset synchronizer stage stuck at 1, which
  survived in R9, R10, R16, R17, R19 and R21.
- `entries` makes every entry of channel 0 fail after two timer reissues and
  counts the requests exactly, which kills the mutant `scan_select[119]`
  stuck at 0 that survived in R17, R19 and R21.
- `make bench_channel40` tests a partition built with 40 entries, alone: its
  queue places, and its response interval against a bound just above the
  7.750 cycles that it measures (Targets).

## Targets and measured results

Figures of release 1.2 are from its release run R19 of commit 6004414, and
those of release 1.3 from its release run R21 of commit 6e3440c (`runs/runs.rst`,
the run records of R18 and R19 and of R21, the sign-off excerpts of R19 and
R21, and `runs/excerpts/r19_targets.txt` and `runs/excerpts/r21_targets.txt`).
The response intervals over ten seeds are bench runs of the workload on
commit d87d31a, and the 40-entry figures come from `make bench_channel40` on
the same commit.
Timing is at SS (0.63 V, 100 C) with 5% on-chip variation and the
constraints' uncertainty on extracted wires and built clock trees, and hold
also at FF. The SRAM views are typical only and are derated by 10%.

| Target | Limit | 1.2 (R19) | 1.3 (R21) |
|---|---|---|---|
| core clock, partition alone | 709 ps | +20.5 ps, hold +30.6 SS / +15.3 FF in the flow's report; sign-off setup +23.5 ps, hold +11.1 ps over all modes and corners | +19.8 ps, hold +38.9 SS / +15.5 FF in the flow's report; sign-off setup +24.7 ps, hold +13.2 ps |
| core clock, top with partition views | 709 ps | +21.2 ps, hold +34.3 SS / +16.0 FF in the flow's report; sign-off setup +25.5 ps, hold +7.1 ps over all modes and corners | +14.2 ps, hold +36.5 SS / +16.9 FF in the flow's report; sign-off setup +19.7 ps, hold +9.2 ps over all modes and corners |
| flat timing, top with four routed partitions | 0 ps | SS setup -4.3 ps at 6 endpoints (open), FF hold +14.2 ps | SS setup -5.1 ps at 2 endpoints (open), FF hold +10.9 ps |
| partition port budgets against the top's side | top's side within each budget | all 27 met, +0.1 ps | all 27 met, +5.6 ps |
| core_clk insertion, pin to every flop and macro | at most 640 ps | 555.0 ps SS, 368.5 ps FF | 540.9 ps SS, 361.9 ps FF |
| core_clk skew, hierarchy / partition | at most 120 / 60 ps | 74.9 / 41.6 ps SS, 50.3 / 23.4 ps FF | 79.8 / 42.7 ps SS, 56.3 / 26.9 ps FF |
| lane and transmit insertion / skew | at most 380 / 60 ps | 301.9 / 17.1 ps SS, 206.6 ps FF | 324.1 / 17.8 ps SS, 219.7 ps FF |
| Gray-bus bit delay / spread, all 64 buses | at most 500 / 100 ps | 318.0 / 83.7 ps SS, 146.8 / 31.4 ps FF | 299.3 / 85.9 ps SS, 138.4 / 32.8 ps FF |
| registers on the top's port paths, offset from the mean clock arrival; clock-pin slew at TT | 35.5 ps (5% of the period); 60 ps | 12.7 ps; 45.3 ps | 16.7 ps; 45.2 ps |
| SLVT share | at most 25% of cells | 9.6% top, 15.4% partition, 14.0% whole | 9.2%, 14.5%, 13.2% |
| receive latency | at most 24 core cycles | 23.11 | 23.11 |
| utilization | 68% partition, 62% top | 74.2%, 64.2% | 73.2%, 64.1% |
| response interval, worst channel | at most 3.0 core cycles | 2.668 at seed 1; 2.598 to 2.746 over seeds 1 to 10; at most 2.488 alone | 2.668 at seed 1; 2.598 to 2.746 over seeds 1 to 10; at most 2.488 alone |
| response interval, a partition with 40 entries alone | about 6 core cycles (6.35 for 40 entries over the 254-cycle round trip) | not measured | 7.750 in the workload's window, 7.303 over whole turns of the entries, seeds 1 to 3 (missed: the link's transmit and receive paths hold each entry 41 cycles beyond the round trip; specification, Pending entries) |
| result interval | at most 1.0 core cycle | 1.000 | 1.000 |
| deskew, 0 to 12 words at +/-200 ppm | nothing lost or reordered | passes | passes |
| global-route overflow, router violations | none | 0, 0 at both levels | 0, 0 at both levels |
| static IR drop | at most 1.5% at the top, 1.0% in the partition | top 1.34% VDD, 1.46% VSS; partition at most 0.53% | top 1.34% VDD, 1.46% VSS; partition 0.38% VDD, 0.39% VSS |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF OPEN (24 passed; the audit's four checks have no verdict) | partition SIGNOFF PASS; top SIGNOFF OPEN (24 passed; the audit's four checks have no verdict) |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, resets
  and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers, link formats and the outcome where
  requests meet.
- `doc/design_review.rst`: the review table, each finding with its test or run.
- `doc/integration.rst`: outline, pins, layers, power, clocks, port budgets,
  resets, scan chains, views and open items, for placing the block in the chip.
- `model/README.rst`: the protocol models (`make model`).
- `runs/runs.rst`: the table of flow runs, with records of the runs that
  decided something in `runs/records/` and sign-off excerpts in
  `runs/excerpts/`.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools,
  their versions and which one runs each step.
- `scripts/verify/README.rst`: the scan-shift and reset simulations.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the function checks of the sign-off command on the RTL (lock, design,
bench, mutants and coverage), the testbench's own fault run, the testbench
of the partition alone with 40 entries (`make bench_channel40`: its queue
places, and its response interval against a bound), the flow of both
levels at full size through detailed routing, fill and GDS, the gate on each
routed layout (unconstrained endpoints, constraints that match nothing,
macros, supplies, unrouted nets, router violations and slack not listed in
`signoff/pending`), the floorplan and scan check, the scan-shift and reset
simulations, the target scripts and flat timing, the equivalence of each
routed netlist with its RTL, and the sign-off command's early checks on each
placed layout. Each check of the project's own is run once more on a bad
input, which it must reject. The command ends with a line `N passed, N failed`.
On a clean clone of commit 08b4a7b (release 1.0) with an empty home folder,
`.ci/run` took 61 minutes on this machine, beside the release run, and ended
`19 passed, 0 failed`; on commit 004046c, with the hold trim and the
`port_registers` targets, it took 51 minutes and ended the same; on commit
4a24dfb, with the budget stage, it took 44 minutes and ended the same, and
built the layouts of trial R15 with the same figures. On a new machine, on
commit a975497 (release 1.1) beside its release run, it took 58 minutes, and
on commit 5861a5b (128 pending entries and the changes after it) 47 minutes,
each ending `19 passed, 0 failed`; the second built the layouts of trial R17
with the same figures, and its targets step reported the flat SS miss as
listed in `signoff/pending`. On commit fd6721c (release 1.2 with the two new
bench runs), beside the release run R19, it took 59 minutes and ended
`19 passed, 0 failed`. On commit d87d31a (release 1.3 with the checks added
after it), beside the release run R21, it took 76 minutes and ended
`20 passed, 0 failed`. On commit f0d20a5, with the machine to itself, it took
69 minutes, ended `20 passed, 0 failed` and built the layouts of R21 bit for
bit (equal `final.def` at both levels). The bench runs now take about 200 s in all at each
level in the sign-off command's bench check, against the 40 s above which it
notes that gatesim and mutants slow down; the top's function checks took 20
minutes of that CI run.

Other targets: `make signoff` (both levels to GDS with their views, the own checks and hand-off reports, then the sign-off command on each level with `--record`, the partition first; some four hours), `make route` (both levels to GDS), `make views` (the hand-off
views in `build/views`: routed netlists, SPEF, GDS, LEF and SS, TT and FF
Liberty of both levels, and the constraints of both modes with every delay
resolved on the routed layout), `make handoff_reports` (the Gray-bus and clock
reports at SS and FF, and `make handoff_sdc_check`, which requires the written
constraints to give the committed ones' worst setup and hold slack in every
path group of both modes at SS), `make targets`,
`make gate`, `make equivalence`, `make model` (the protocol models, outside
CI; needs the `rumur` package, which the target installs). The target
scripts, the hand-off views and the netlist simulations read the layouts from
`TARGET_INPUT`, which is the build folder unless given, so that
`make handoff_reports BUILD=<folder> TARGET_INPUT=<routed build>` reports on a
layout built elsewhere without running the flow.

The flow needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), Verilator, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. The full sign-off run of a level is
`signoff run signoff/<level>.toml --record`. In the release run R21 it took
71 minutes for the partition and 154 minutes for the top with `-j 8`, most of
the top's in the constraint audit, which was stopped at its time-out (see
Status), and `make signoff` took 4 h 15 min in all; in R6 the top's run took up to 41 GB, and on all 15 cores it ran out
of the machine's 47 GB. The partition's run and the top's slack check side by
side ran out of memory too (trial R17). It stays
outside CI and runs one level at a time, the partition first, since the top's
run reads the partition's. `build/` holds every result and is not committed.

## Status

RTL freeze was declared at commit a9ad509. Four RTL changes followed it,
each for a reason that a run or a review gave: the transmit path without
standing idles and 112 pending entries (commit 15a98f8 and those after it),
because the response-interval goal failed at 3.263; the transmit start after
a reset (commit c00eca7), because an independent review of the first change
found that fetches fail after a transmit or core reset (review table, row
20); 128 pending entries (commit 5ac44c6), because the goal still failed at
two of ten seeds; and the three faults of the partition mended in 1.3 (commit
6e3440c), each shown at the partition's ports. The third change was reviewed
the same way (review rows 23 to 28). The specification gives the first three,
with their figures, and the interface the behaviour that 1.3 mends. Both
levels are built on the outline fixed at RTL freeze from run R7 on.

The partition `adj_channel` of release 1.3 is signed off: its sign-off run in
the release run R21 says SIGNOFF PASS (26 checks passed, among them bench,
coverage, mutants, gatesim, equiv, rtl, crossings, drc, lvs, routing, power,
ir, electrical, slack at every mode and corner, clocks, sdc, constrained,
exceptions and goals; lock was not applicable in that checkout).

The top `rhodora_adj` is not signed off. Its sign-off run in R21 says
SIGNOFF OPEN: 24 checks pass, among them bench (36 of 36), coverage, mutants,
gatesim, equiv, rtl, crossings, drc, lvs, routing, power, ir, electrical,
slack, macros, levels and goals, with setup +19.7 ps and hold +9.2 ps over
both modes and all three corners, a static drop of 1.34% on VDD and 1.46% on
VSS, and the response interval at 2.668 cycles. The only open checks are the
constraint audit's four, which stand in `signoff/pending` as `tool:` rows.

Closed as well: the specification, interface, integration notes and review
table; both protocol models (rerun on commit ac32b49: six runs pass, seven
fault variants caught), which model three entries and need no rerun for the
entry count; the testbench with the sustained workload, a far end that locks
strictly, a far end that answers in arrival order, markers at the link's
interval and 36 bench items passing on main; scan shift through all 16 chains
of the partition and 82 of the top and the reset simulation of each of the 6
and 21 resets alone (R21); the equivalence of both routed netlists with their
RTL (EQUIVALENT, R21); the clock targets; the static drop of both levels.

Open, each in `signoff/pending` with its figures:

- The top's constraint audit behind sdc, exceptions, constrained and clocks
  gives no verdict (rows starting with `tool:`). In the release run R21 both
  of its sessions were stopped at the 120-minute time-out, the functional one
  after 1,071 and the shift one after 71 of the 1,495 port bits of the first
  of two passes, on a machine shared with a CI run (R16 of 1.1, with the
  machine light: 1,446 and 294 of 1,491), so a verdict would take some 4 hours
  in functional mode and 20 hours in shift mode. Standing in: the early runs
  of the sign-off command in CI, which judge sdc, exceptions and constrained
  on the placed top; the gate on the routed top, which fails on an
  unconstrained endpoint or a constraint that matches nothing; for clocks,
  `make port_registers` (16.7 ps worst against 35.5 ps in R21) and the
  hand-off reports.
- Flat setup at SS: -5.1 ps at 2 endpoints, `u_confirm_port.check_offset`
  from `confirm_data` and `confirm_valid` (R21; -4.3 ps at 6 endpoints in
  R19). The partitions' registers put the block's mean clock arrival some
  25 ps after the top's own, which the top's repair allows for, but hold
  buffers stay on these paths because shift-mode hold at FF keeps only some
  16 ps through them. That hold comes from the functional inputs, timed from
  0 ps after the scan clock's mean arrival, and from the 34 ps between the
  early and late edge of the scan clock at the top's mux (run record of R18
  and R19).

Missed and listed in the targets and the specification: a partition built
with 40 entries gives one response per 7.750 cycles (7.303 over whole turns
of its entries), against the requirements' one per six (6.35 for 40 entries
over the round trip). The link's transmit and receive paths hold each entry
41 cycles beyond the round trip (specification, Pending entries).

Listed weaknesses, not in `signoff/pending`:

- The budget stage counts from a partition insertion of 334.9 ps, where the
  target script reads 329.9 to 330.9 ps in R21 (340.6 to 341.5 ps in R19).
  The partition budgets are met with 5.6 ps to spare (`req_key`). The setting
  must be measured again whenever the partition or the top's tree changes.
- The partition's utilization is 73.2%, above the 68% from which the outline
  was derived.
- Nothing checks that `PENDING_ENTRIES` fits the tag's entry field (review
  row 25); a stale response can delay a timeout by one scan of the table
  (row 27); the specification does not say where the drain after a core reset
  judges a frame as received (row 29); the `errors` run fails against a far
  end that answers in arrival order, because its model expects overtaking
  responses (row 30).
- `timeout_edge` never meets its race in channel 0 at seeds 1 to 3. The
  partition's mutant `entry_live[122]` inverted in the match of the pending
  table survives without a reason worked out (partition sign-off of R17, R19
  and R21, and main); it sits on one entry of 128, which the runs may never
  match at the right moment.
- The check of received sync headers covers sync bits 00 only, not 11, and no
  block with the descrambler bypassed. On the RTL of 1.2 its marker case hides
  its skip case, which fails alone only with `+header_case=skip`, outside the
  listed runs.
- In `transmit_reset_traffic`, channel 0's keys pause from the burst before
  each transmit reset until 300 cycles after the marker, so keys taken during
  that hold are tested only on other channels. Its checks that a lane reset
  leaves `LANE_ERRORS` unchanged and that the first marker after a transmit
  reset comes 1,690 to 1,760 cycles after the release were not seen to fail
  on a bad input. The far end's marker phase does not depend on the seed, so
  the hold lengths barely vary between seeds.
- `make bench_channel40` gives the same figures at seeds 1 to 3, since its
  traffic does not depend on the seed. It models the top's return of places
  (4 cycles after each fill) and returns no waiter node, which holds only for
  distinct keys. It drives the partition's inputs on the falling clock edge,
  because driven on its own rising edge the partition's "one access at a
  time" assertion fired at a time that is no clock edge in the simulator,
  which points at a race with the partition's clock mux in the testbench
  that was not pinned down. The far end answers a stray tag as if the
  partition had 128 entries.

Mutants that survive the testbench and the reason that no test at the ports
can see them (the sign-off command's mutant check in R21 and on main, commit
d87d31a; record `runs/records/mutant_tests.rst`):

| Level | Mutant | Reason |
|---|---|---|
| adj_channel | lane 0 receive clock mux inverted | moves the lane domain by half a lane cycle, and both edges fall inside the valid window of `rx_data` |
| adj_channel, top | receive lane `full` stuck at 0 | the read side realigns before a buffer fills, so `full` is never reached within 12 words of skew (assertion `overflow_check`) |
| adj_channel | `entry_live[122]` inverted in the match | no reason worked out (listed above) |
| top | deskew `output_free` without `!stream_valid` | delays a deskew read by one core cycle after a block time that completed two frames, and the elastic buffers absorb it |
| top | clock gate test enable stuck at 0 | acts only in shift mode, and the scan-shift simulation of the netlist covers it |
| top | first stage of a transmit reset synchronizer stuck at 1 | releases the reset one core cycle earlier, within the uncertainty of an asynchronous release |
| top | reset of the retry timer's reissue counts lost | every allocation clears the count before it is read |
| top | bit 12 of a lane error counter stuck at 0 | needs 4,096 losses of lock on one lane |
| top | lane register copy written while held off under the inverted condition | a write to a lane in reset reaches the copy one cycle later, before the next access can read it, and otherwise the copy takes the value that it already holds |

In the partition's sign-off of R21, whose testbench is that of 1.3, the
second transmit-reset synchronizer stage stuck at 1 and the retry timer's
`scan_select[119]` stuck at 0 survive as well; the runs
`transmit_reset_traffic` and `entries` catch them on main.

Release run R21 of 1.3: sign-off excerpts in `runs/excerpts/`, rows in
`runs/signoff.csv` written by its `--record` runs, record
`runs/records/r21_rtl_faults_release.rst`. The release runs R10 of 1.0, R16
of 1.1 and R19 of 1.2, the closure runs of the layout of 1.0 (R7 to R9) and
the trials after it (R11 to R15, R17, R18 and R20) have records of their own
in `runs/records/`.
