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
layouts of run R9 (flow of commit 9bcae4f), which the release run R10 built
again with the same figures in every report; `scripts/layout_picture.tcl`
drew them, and they are scaled down.

## Release 1.0

Release 1.0 is commit 08b4a7b. Its release run, R10, is `make signoff` on a
clean checkout of that commit: both levels built to GDS with their views, the
project's own checks and hand-off reports, and the sign-off command on each
level with `--record`, which took 230 minutes on this machine.

| Level | Verdict | Checks |
|---|---|---|
| `adj_channel` | SIGNOFF PASS | 27 passed (`runs/excerpts/adj_channel_signoff_r10.txt`) |
| `rhodora_adj` | SIGNOFF OPEN, not signed off | 24 passed; open only on items of `signoff/pending`: the constraint audit's four checks (sdc, exceptions, constrained, clocks), whose sessions were stopped at the 120-minute time-out, and the response-interval goal (`runs/excerpts/rhodora_adj_signoff_r10.txt`) |

1.0 contains the RTL of commit c00eca7, the partition and the top routed to
GDS on the outline fixed at RTL freeze, the hand-off views of both levels
(`make views`: GDS, LEF, routed netlists, SPEF, Liberty at SS, TT and FF,
and the constraints of both modes with every delay resolved), the Gray-bus
and clock insertion reports (`make handoff_reports`,
`runs/excerpts/r10_handoff_reports.txt`), the integration notes
(`doc/integration.rst`) and the specification, interface and review
documents. What stays open in 1.0 is listed under Status.

Main has moved on since 1.0, and none of this is released:

- `make port_registers` measures the registers on the top's port paths
  against the mean clock arrival, in both modes at SS, TT and FF, and the
  clock-pin slew at TT, to the bars of the sign-off command's clocks check,
  which the audit leaves without a verdict. On the R10 layout the worst
  register lies 15.3 ps from the mean (limit 35.5 ps) and the worst clock-pin
  slew is 44.4 ps (limit 60 ps).
- Two stages after routing at the top. The hold trim (`flow/trim_hold.tcl`)
  takes surplus hold buffers off the input ports' paths and changes those it
  must keep to the SLVT flavour where hold allows. The budget stage
  (`flow/budget_swap.tcl`) makes the top's side of every boundary path fit
  the partition's budget, by faster flavours and then the next drive strength
  on each failing bit's worst path. Trial R15 on the 1.0 RTL and constraints
  (`runs/records/r12_r15_swaps_budgets.rst`): flat SS setup +2.7 ps (R10:
  -5.3 ps at five endpoints), every partition budget met with +1.0 ps to
  spare (R10: 7 of 27 exceeded, by up to 71.5 ps), top SS setup +18.4 ps in
  the flow's final report (R10: +7.8 ps). On the top of R15 only the sign-off
  command's slack check has been run.
- The testbench's `entries` run holds every entry of all four channels in
  flight and requires each to time out. The sign-off command's mutant check,
  in a local run of `.ci/run` on commit 4a24dfb, now catches the retry
  timer's scan-select mutant of entry 87 with it; the top's mutants there:
  27 of 30 caught, 16 of 20 in control logic (`runs/records/mutant_tests.rst`).
- A release attempt, R14 (`make signoff` on a clean checkout of 44d8e75,
  with the hold trim but not the budget stage), rebuilt the layouts of the
  trial with the same figures and passed the project's own checks, but the
  partition's sign-off run was ended when the machine ran out of memory
  (`runs/records/r14_release_attempt.rst`). It gives no verdict.

## Targets and measured results

Figures are from the release run R10 of commit 08b4a7b (`runs/runs.rst`,
`runs/records/r10_release.rst`, and the excerpts `runs/excerpts/r10_*.txt`
and the sign-off excerpts of R10). Timing is at
SS (0.63 V, 100 C) with 5% on-chip variation and the constraints' uncertainty
on extracted wires and built clock trees, and hold also at FF. The SRAM views
are typical only and are derated by 10%.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, partition alone | 709 ps | setup WNS +17.2 ps, hold +36.1 SS / +15.1 FF in the flow's report; sign-off setup +27.3 ps, hold +8.3 ps over all modes and corners | R10 |
| core clock, top with partition views | 709 ps | setup WNS +7.8 ps, hold +14.4 SS / +9.0 FF in the flow's report; sign-off setup +14.0 ps, hold +3.7 ps over all modes and corners; main after 1.0: +18.4 ps, hold +17.6 SS / +9.0 FF in the flow's report, sign-off slack check setup +21.7 ps, hold +3.7 ps | R10; trial R15 |
| flat timing, top with four routed partitions | 0 ps | SS setup -5.3 ps at 5 endpoints from the top's input ports confirm_data and result_ready, FF hold +14.4 ps; main after 1.0: SS setup +2.7 ps, FF hold +14.8 ps | R10, `make targets`; trial R15 |
| partition port budgets against the top's side | top's side within each budget | 7 of 27 port groups exceeded, by up to 71.5 ps; main after 1.0: all 27 met, worst margin +1.0 ps (`req_ready`) | R10, `make partition_budgets`; trial R15 |
| core_clk insertion, pin to every flop and macro | at most 640 ps | 538.0 ps SS, 359.5 ps FF | R10, `make handoff_reports` |
| core_clk skew, hierarchy / partition | at most 120 / 60 ps | 74.0 / 42.9 ps SS, 46.0 / 29.7 ps FF | R10, `make handoff_reports` |
| lane and transmit insertion / skew | at most 380 / 60 ps | 316.5 / 21.1 ps SS, 220.9 ps FF | R10, `make handoff_reports` |
| Gray-bus bit delay / spread, all 64 buses | at most 500 / 100 ps | 342.9 / 98.3 ps SS, 157.9 / 37.5 ps FF (the shift-mode delay stages, see Status) | R10, `make handoff_reports` |
| registers on the top's port paths, offset from the mean clock arrival; clock-pin slew at TT | 35.5 ps (5% of the period); 60 ps | 15.3 ps worst, both modes, SS, TT and FF; 44.4 ps | R10 layout, `make port_registers` (after 1.0) |
| SLVT share | at most 25% of cells | 7.9% top, 14.4% partition, 12.7% whole | R10, `make targets` |
| receive latency | at most 24 core cycles | 23.23 | R10, `make targets` |
| utilization | 68% partition, 62% top | 67.7%, 63.7% | R10, `make targets` |
| response interval, worst channel | at most 3.0 core cycles | 3.027 at seed 1 (open); 2.889 to 3.036 over seeds 1 to 10, two above 3.0; 2.609 to 2.652 for a channel alone | bench workload, 3,100-cycle window, commit c00eca7 |
| result interval | at most 1.0 core cycle | 1.000 | bench workload |
| deskew, 0 to 12 words at +/-200 ppm | nothing lost or reordered | passes | bench deskew |
| global-route overflow, router violations | none | 0, 0 at both levels | R10 |
| static IR drop | at most 1.5% at the top, 1.0% in the partition | top 1.30% VDD, 1.46% VSS; partition 0.50% VDD, 0.51% VSS | R10 sign-off runs |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF OPEN (24 passed; the audit's four checks have no verdict, and the response interval is open) | R10 sign-off runs |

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
bench, mutants and coverage), the testbench's own fault run, the flow of both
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
built the layouts of trial R15 with the same figures.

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
`signoff run signoff/<level>.toml --record`. In the release run R10 it took
56 minutes for the partition and 148 minutes for the top with `-j 8`, most of
the top's in the constraint audit, which was stopped at its time-out (see
Status); in R6 the top's run took up to 41 GB, and on all 15 cores it ran out
of the machine's 47 GB. It stays
outside CI and runs one level at a time, the partition first, since the top's
run reads the partition's. `build/` holds every result and is not committed.

## Status

RTL freeze was declared at commit a9ad509. Two RTL changes followed it, each
for a reason that a run or a review gave: the transmit path without standing
idles and 112 pending entries (commit 15a98f8 and those after it), because the
response-interval goal failed at 3.263, and the transmit start after a reset
(commit c00eca7), because an independent review of the first change found
that fetches fail after a transmit or core reset (review table, row 20). The
specification gives both, with their figures. Both levels are built on the
outline fixed at RTL freeze from run R7 on.

The partition `adj_channel` is signed off: its sign-off run in the release
run R10 says SIGNOFF PASS (27 checks passed, among them bench, coverage,
mutants, gatesim, equiv, rtl, crossings, drc, lvs, routing, power, ir,
electrical, slack at every mode and corner, clocks, sdc, constrained,
exceptions and goals). Run R9 closed its last open items: shift-mode hold on
the paths that cross between clock domains (specification, Synchronizers) and
its SS setup, with port budgets measured from the top's side of each boundary
path (specification, Partition port budgets).

The top `rhodora_adj` is not signed off. Its sign-off run in R10 says SIGNOFF
OPEN: 24 checks pass, among them bench (33 of 33), coverage, mutants,
gatesim, equiv, rtl, crossings, drc, lvs, routing, power, ir, electrical,
macros and levels, with setup +14.0 ps and hold +3.7 ps over both modes and
all three corners, and a static drop of 1.30% on VDD and 1.46% on VSS. What is
open is all in `signoff/pending`.

Closed as well: the specification, interface, integration notes and review
table; both protocol models (rerun on commit ac32b49: six runs pass, seven
fault variants caught); the testbench with the sustained workload, a far end
that locks strictly and 33 bench items passing; scan shift through all 16
chains of the partition and 80 of the top, and the reset simulation of each of
the 6 and 21 resets alone, on the R10 netlists; the equivalence of both routed
netlists with their RTL (EQUIVALENT); the clock targets (`core_clk` insertion
538.0 ps, skew 74.0 ps across the hierarchy at SS); the static drop of both
levels; the hand-off constraints, which give the committed ones' slacks in
both modes at both levels (`make handoff_sdc_check` in R10).

Flat setup at SS and the partition budgets were open in 1.0 (-5.3 ps at five
endpoints, and 7 of 27 budgets exceeded by up to 71.5 ps). Both are met on
main after 1.0 (trial R15, above) and are off the pending list, but no
release run has judged them yet.

Open, each in `signoff/pending` with its figures:

- The response interval: two of ten seeds give 3.027 and 3.036 against 3.0
  with two channels sharing the in-order lookup port; a channel alone gives
  at most 2.652. Three changes were measured against it (the sustained
  window, the transmit path without standing idles with 112 entries, and the
  transmit start after a reset); what limits it is the in-order lookup port,
  where a key for a full channel holds back the other channel's keys.
- The top's constraint audit behind sdc, exceptions, constrained and clocks
  gives no verdict (rows starting with `tool:`). In the release run both of
  its sessions were stopped at the 120-minute time-out, the functional one
  after 835 and the shift one after 244 of the 1,491 port bits of the first
  of two passes, so a verdict would take some 7 hours in functional mode and
  a day in shift mode. Standing in: the early runs of the sign-off command in
  CI, which judge sdc, exceptions and constrained on the placed top; the gate
  on the routed top, which fails on an unconstrained endpoint or a constraint
  that matches nothing; for clocks, `make port_registers` (after 1.0) and the
  hand-off reports.
- Listed weaknesses: the Gray-bus spread is 98.3 ps against 100 ps at SS since
  the shift-mode delay stages (R8: 49.4 ps); the link carries requests out of
  issue order, which the requirements do not ask of the far end (review row
  22, no test yet); on main, the budget stage met `req_ready` and
  `fill_valid` by 1.0 and 1.8 ps only, flat SS setup keeps 2.7 ps, and the
  stage counts from a partition clock insertion measured on the R10
  partition (319.0 ps), which must be measured again whenever the partition
  changes.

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

Release run R10: sign-off excerpts and the target and hand-off report
excerpts in `runs/excerpts/`, rows in `runs/signoff.csv`, record
`runs/records/r10_release.rst`. The closure runs of this layout are R7 to R9
(`runs/records/r7_r8_fixed_outline.rst`,
`runs/records/r9_crossing_hold_budgets.rst`), and R11 is the first trial
after 1.0 (`runs/records/r11_hold_trim.rst`).
