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
layouts of the release run R19 of 1.2, drawn by `scripts/layout_picture.tcl`
and scaled down.

## Release 1.2

Release 1.2 is commit 6004414. Its release run, R19, is `make signoff` on a
clean checkout of that commit with an empty home folder: both levels built to
GDS with their views, the project's own checks and hand-off reports, and the
sign-off command on each level with `--record`
(`runs/records/r18_r19_clock_mux_release.rst`).

| Level | Verdict | Checks |
|---|---|---|
| `adj_channel` | SIGNOFF PASS | 26 passed (`runs/excerpts/adj_channel_signoff_r19.txt`) |
| `rhodora_adj` | SIGNOFF OPEN, not signed off | 24 passed; open only on the constraint audit's four checks (sdc, exceptions, constrained, clocks), whose sessions were stopped at the 120-minute time-out, all `tool:` rows of `signoff/pending`. The goals, the response interval among them (2.668 against 3.0), pass (`runs/excerpts/rhodora_adj_signoff_r19.txt`) |

The lock check was not applicable in the release checkout, which had no
locked limits beside it. Run alone on the same limits files, it passed at both
levels.

1.2 differs from 1.1 in these ways:

- Each channel has 128 pending entries instead of 112, an RTL change after
  the freeze made because the response-interval goal failed (specification,
  Pending entries at 128). The sign-off command's goal check reads 2.668
  cycles at seed 1 (1.1: 3.027), and the bench workload gives 2.598 to 2.746
  over seeds 1 to 10. The top's queues grow with it, so the top has 18 scan
  chains of its own and 82 scan ports.
- The top's setup repairs count the input budgets 25 ps later, where flat
  timing puts the block's mean clock arrival, and the budget stage counts from
  the new partition's insertion (334.9 ps) and routes again after every
  change.
- After the tree is built, the top's clock mux takes both of its `core_clk`
  inputs from one leaf (specification, Clocks, modes and resets). From trial
  R17 to trial R18 this raised the top's final setup margin from +11.4 to
  +21.2 ps and FF hold from +8.8 to +16.0 ps, brought flat SS setup from
  -9.3 to -4.3 ps, and took 9,745 cells out of the top.
- The bench run `timeout_edge` catches the retry timer's scan-stage mutant
  that survived at 128 entries.

Release 1.1 is commit a975497, whose release run R16 gave the partition
SIGNOFF PASS and the top SIGNOFF OPEN on the audit's four checks and the
response interval (`runs/records/r16_release.rst`). Release 1.0 is commit
08b4a7b, with release run R10 (`runs/records/r10_release.rst`).

## Main after 1.2

The testbench has two more runs, which the sign-off command's function checks
on main judge (bench 36 of 36 on the top, 21 of 21 on the partition; mutants
27 of 30 and 16 of 20 in control logic; coverage 99.877% of lines and 99.564%
of branches): `busy_resets` resets a lane, a transmit domain and the core
while every entry is in flight, and `ordered_far_end` runs a far end that
answers strictly in arrival order (review rows 22 and 26). Neither changes the
design, and the layouts of 1.2 stand.

## Targets and measured results

Figures of release 1.1 are from its release run R16 of commit a975497, and
those of release 1.2 from its release run R19 of commit 6004414 (`runs/runs.rst`,
the run records of R16 and of R18 and R19, the sign-off excerpts of R16 and
R19, and `runs/excerpts/r15_targets.txt` and `runs/excerpts/r19_targets.txt`).
Timing is at SS (0.63 V, 100 C) with 5% on-chip variation and the
constraints' uncertainty on extracted wires and built clock trees, and hold
also at FF. The SRAM views are typical only and are derated by 10%.

| Target | Limit | 1.1 (R16) | 1.2 (R19) |
|---|---|---|---|
| core clock, partition alone | 709 ps | setup WNS +17.2 ps, hold +36.1 SS / +15.1 FF in the flow's report; sign-off setup +27.3 ps, hold +8.3 ps over all modes and corners | +20.5 ps, hold +30.6 SS / +15.3 FF in the flow's report; sign-off setup +23.5 ps, hold +11.1 ps |
| core clock, top with partition views | 709 ps | setup WNS +18.4 ps, hold +17.6 SS / +9.0 FF in the flow's report; sign-off setup +21.7 ps, hold +3.7 ps over all modes and corners | +21.2 ps, hold +34.3 SS / +16.0 FF in the flow's report; sign-off setup +25.5 ps, hold +7.1 ps over all modes and corners |
| flat timing, top with four routed partitions | 0 ps | SS setup +2.7 ps, FF hold +14.8 ps | SS setup -4.3 ps at 6 endpoints (open), FF hold +14.2 ps |
| partition port budgets against the top's side | top's side within each budget | all 27 met, worst margin +1.0 ps | all 27 met, +0.1 ps |
| core_clk insertion, pin to every flop and macro | at most 640 ps | 538.0 ps SS, 359.5 ps FF | 555.0 ps SS, 368.5 ps FF |
| core_clk skew, hierarchy / partition | at most 120 / 60 ps | 74.0 / 42.9 ps SS, 46.0 / 29.7 ps FF | 74.9 / 41.6 ps SS, 50.3 / 23.4 ps FF |
| lane and transmit insertion / skew | at most 380 / 60 ps | 316.5 / 21.1 ps SS, 220.9 ps FF | 301.9 / 17.1 ps SS, 206.6 ps FF |
| Gray-bus bit delay / spread, all 64 buses | at most 500 / 100 ps | 342.9 / 98.3 ps SS, 157.9 / 37.5 ps FF | 318.0 / 83.7 ps SS, 146.8 / 31.4 ps FF |
| registers on the top's port paths, offset from the mean clock arrival; clock-pin slew at TT | 35.5 ps (5% of the period); 60 ps | 15.3 ps worst, both modes, SS, TT and FF; 44.4 ps | 12.7 ps; 45.3 ps |
| SLVT share | at most 25% of cells | 7.9% top, 14.4% partition, 12.7% whole | 9.6%, 15.4%, 14.0% |
| receive latency | at most 24 core cycles | 23.23 | 23.11 |
| utilization | 68% partition, 62% top | 67.7%, 63.7% | 74.2%, 64.2% |
| response interval, worst channel | at most 3.0 core cycles | 3.027 at seed 1 (open); 2.889 to 3.036 over seeds 1 to 10; at most 2.652 for a channel alone | 2.668 at seed 1; 2.598 to 2.746 over seeds 1 to 10; at most 2.488 alone |
| result interval | at most 1.0 core cycle | 1.000 | 1.000 |
| deskew, 0 to 12 words at +/-200 ppm | nothing lost or reordered | passes | passes |
| global-route overflow, router violations | none | 0, 0 at both levels | 0, 0 at both levels |
| static IR drop | at most 1.5% at the top, 1.0% in the partition | top 1.30% VDD, 1.46% VSS; partition 0.50% VDD, 0.51% VSS | top 1.34% VDD, 1.46% VSS; partition at most 0.53% |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF OPEN (23 passed; the audit's four checks have no verdict, and the response interval is open) | partition SIGNOFF PASS; top SIGNOFF OPEN (24 passed; the audit's four checks have no verdict) |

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
`19 passed, 0 failed`.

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
`signoff run signoff/<level>.toml --record`. In the release run R19 it took
55 minutes for the partition and 159 minutes for the top with `-j 8`, most of
the top's in the constraint audit, which was stopped at its time-out (see
Status), and `make signoff` took 3 h 55 min in all; in R6 the top's run took up to 41 GB, and on all 15 cores it ran out
of the machine's 47 GB. The partition's run and the top's slack check side by
side ran out of memory too (trial R17). It stays
outside CI and runs one level at a time, the partition first, since the top's
run reads the partition's. `build/` holds every result and is not committed.

## Status

RTL freeze was declared at commit a9ad509. Three RTL changes followed it,
each for a reason that a run or a review gave: the transmit path without
standing idles and 112 pending entries (commit 15a98f8 and those after it),
because the response-interval goal failed at 3.263; the transmit start after
a reset (commit c00eca7), because an independent review of the first change
found that fetches fail after a transmit or core reset (review table, row
20); and 128 pending entries (commit 5ac44c6), because the goal still failed
at two of ten seeds. The third change was reviewed the same way (review rows
23 to 28). The specification gives all three, with their figures. Both levels
are built on the outline fixed at RTL freeze from run R7 on.

The partition `adj_channel` of release 1.2 is signed off: its sign-off run in
the release run R19 says SIGNOFF PASS (26 checks passed, among them bench,
coverage, mutants, gatesim, equiv, rtl, crossings, drc, lvs, routing, power,
ir, electrical, slack at every mode and corner, clocks, sdc, constrained,
exceptions and goals; lock was not applicable in that checkout).

The top `rhodora_adj` is not signed off. Its sign-off run in R19 says
SIGNOFF OPEN: 24 checks pass, among them bench (34 of 34), coverage, mutants,
gatesim, equiv, rtl, crossings, drc, lvs, routing, power, ir, electrical,
slack, macros, levels and goals, with setup +25.5 ps and hold +7.1 ps over
both modes and all three corners, a static drop of 1.34% on VDD and 1.46% on
VSS, and the response interval at 2.668 cycles. The only open checks are the
constraint audit's four, which stand in `signoff/pending` as `tool:` rows.

Closed as well: the specification, interface, integration notes and review
table; both protocol models (rerun on commit ac32b49: six runs pass, seven
fault variants caught), which model three entries and need no rerun for the
entry count; the testbench with the sustained workload, a far end that locks
strictly, a far end that answers in arrival order and 36 bench items passing
on main; scan shift through all 16 chains of the partition and 82 of the top
and the reset simulation of each of the 6 and 21 resets alone (R19); the
equivalence of both routed netlists with their RTL (EQUIVALENT, R19); the
clock targets; the static drop of both levels.

Open, each in `signoff/pending` with its figures:

- The top's constraint audit behind sdc, exceptions, constrained and clocks
  gives no verdict (rows starting with `tool:`). In the release run R19 both of its sessions were stopped at the 120-minute time-out, the functional one after 1,110 and the shift one after 79 of the 1,495 port bits of the first of two passes, on a machine shared with a CI run (R16 of 1.1, with the machine light: 1,446 and 294 of 1,491), so a verdict would take some 4 hours in functional mode and 20 hours in shift mode. Standing in:
  the early runs of the sign-off command in CI, which judge sdc, exceptions
  and constrained on the placed top; the gate on the routed top, which fails
  on an unconstrained endpoint or a constraint that matches nothing; for
  clocks, `make port_registers` (12.7 ps worst against 35.5 ps in R19) and the
  hand-off reports.
- Flat setup at SS: -4.3 ps at 6 endpoints on paths from `result_ready`,
  `confirm_valid` and `confirm_data` (R19). The partitions' registers put the
  block's mean clock arrival some 25 ps after the top's own, which the top's
  repair allows for, but hold buffers stay on these paths because shift-mode
  hold at FF keeps only some 16 ps through them. That hold comes from the
  functional inputs, timed from 0 ps after the scan clock's mean arrival, and
  from the 34 ps between the early and late edge of the scan clock at the
  top's mux (run record of R18 and R19).

Listed weaknesses, not in `signoff/pending`:

- The partition budgets are met with 0.1 ps to spare (`req_ready`), and the
  budget stage counts from a partition insertion of 334.9 ps, where the target
  script reads 340.6 to 341.5 ps since the top's tree changed in 1.2. The
  setting must be measured again whenever the partition or the top's tree
  changes. Set to 341.0 ps in trial R20 (a build of the top with only that
  setting changed, not committed), the budget stage read `req_ready` at
  549.0 ps after its changes, and every figure of the final layout and the
  targets came out as in R19, the margin at +0.1 ps again, so the limit on
  that path is its own delay and not the setting.
- The partition's utilization is 74.2%, above the 68% from which the outline
  was derived.
- Nothing checks that `PENDING_ENTRIES` fits the tag's entry field (review
  row 25); a stale response can delay a timeout by one scan of the table
  (row 27); the specification does not say where the drain after a core reset
  judges a frame as received (row 29); the `errors` run fails against a far
  end that answers in arrival order, because its model expects overtaking
  responses (row 30).
- `timeout_edge` never meets its race in channel 0 at seeds 1 to 3, and
  `busy_resets` fills channels 1 and 2 for its lane and transmit resets, while
  the partition's mutants are placed in channel 0. Two mutants of the
  partition survive without a reason worked out: the retry timer's
  `scan_select[119]` stuck at 0 in the reissue selection, and
  `entry_live[122]` inverted in the match of the pending table (partition
  sign-off of R17 and R19). Both sit on one entry of 128, which the runs that
  reach channel 0 may never time out or match at the right moment. The
  partition's mutant check still passes, with 90% caught.

Mutants that survive the testbench and the reason that no test at the ports
can see them (runs of the sign-off command's mutant check, record
`runs/records/mutant_tests.rst`):

| Level | Mutant | Reason |
|---|---|---|
| adj_channel | lane 0 receive clock mux inverted | moves the lane domain by half a lane cycle, and both edges fall inside the valid window of `rx_data` |
| adj_channel, top | receive lane `full` stuck at 0 | the read side realigns before a buffer fills, so `full` is never reached within 12 words of skew (assertion `overflow_check`) |
| adj_channel | `tx_running` set at the marker block | the first request still reaches the lanes after the idle block, because the path from the core takes longer than two block times |
| top | deskew `output_free` without `!stream_valid` | delays a deskew read by one core cycle after a block time that completed two frames, and the elastic buffers absorb it |
| top | clock gate test enable stuck at 0 | acts only in shift mode, and the scan-shift simulation of the netlist covers it |
| top | first stage of a transmit reset synchronizer stuck at 1 | releases the reset one core cycle earlier, within the uncertainty of an asynchronous release |
| top | reset of the retry timer's reissue counts lost | every allocation clears the count before it is read |
| top | bit 12 of a lane error counter stuck at 0 | needs 4,096 losses of lock on one lane |
| top | lane register copy written under the inverted condition | the copy is written one cycle later, before the next register access can read it |

Release run R19 of 1.2: sign-off excerpts in `runs/excerpts/`, rows in
`runs/signoff.csv` written by its `--record` runs, record
`runs/records/r18_r19_clock_mux_release.rst`. The release runs R10 of 1.0 and
R16 of 1.1, the closure runs of the layout of 1.0 (R7 to R9) and the trials
after it (R11 to R15, R17 and R18) have records of their own in
`runs/records/`.
