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
layouts of run R8 (commit eaa1b55); `scripts/layout_picture.tcl` drew them,
and they are scaled down.

## Targets and measured results

Figures are from run R8, the flow of commit eaa1b55 (M8/M9 straps of commit
1b32aaa) on the RTL of commit c00eca7 (`runs/runs.rst`,
`runs/records/r7_r8_fixed_outline.rst`, and the excerpts
`runs/excerpts/r8_targets.txt` and the sign-off excerpts of R8). Timing is at
SS (0.63 V, 100 C) with 5% on-chip variation and the constraints' uncertainty
on extracted wires and built clock trees, and hold also at FF. The SRAM views
are typical only and are derated by 10%.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, partition alone | 709 ps | setup WNS -5.7 ps at 2 endpoints in the flow's report (open), +0.6 ps in sign-off; hold +15.1 SS / +2.3 FF | R8 |
| core clock, top with partition views | 709 ps | setup WNS +6.0 ps, hold +22.5 SS / +5.7 FF in the flow's report | R8 |
| flat timing, top with four routed partitions | 0 ps | SS setup -15.7 ps at 78 confirm-port endpoints (open), core reset into the partitions +147.4 ps; FF hold +12.0 ps | R8, `make targets` |
| core_clk insertion, pin to every flop and macro | at most 640 ps | 551.2 ps SS, 364.3 ps FF | R8, `make handoff_reports` |
| core_clk skew, hierarchy / partition | at most 120 / 60 ps | 78.5 / 38.0 ps SS, 48.8 / 27.5 ps FF | R8, `make handoff_reports` |
| lane and transmit insertion / skew | at most 380 / 60 ps | 337.3 / 12.6 ps SS, 217.7 ps FF | R8, `make handoff_reports` |
| Gray-bus bit delay / spread, all 64 buses | at most 500 / 100 ps | 160.1 / 49.4 ps SS, 74.9 ps FF | R8, `make handoff_reports` |
| SLVT share | at most 25% of cells | 8.8% top, 11.0% partition, 10.5% whole | R8, `make targets` |
| receive latency | at most 24 core cycles | 23.23 | R8, `make targets` |
| utilization | 68% partition, 62% top | 67.0%, 63.7% | R8, `make targets` |
| response interval, worst channel | at most 3.0 core cycles | 3.027 at seed 1 (open); 2.889 to 3.036 over seeds 1 to 10, two above 3.0; 2.609 to 2.652 for a channel alone | bench workload, 3,100-cycle window, commit c00eca7 |
| result interval | at most 1.0 core cycle | 1.000 | bench workload |
| deskew, 0 to 12 words at +/-200 ppm | nothing lost or reordered | passes | bench deskew |
| global-route overflow, router violations | none | 0, 0 at both levels | R8 |
| static IR drop | at most 1.5% at the top, 1.0% in the partition | partition 0.43% VDD, 0.52% VSS; top 1.28% VDD, 1.45% VSS (R6: 1.84%, 1.77%) | R8 sign-off runs |
| sign-off | SIGNOFF PASS at both levels | not yet (see Status) | R8 sign-off runs |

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
On a clean clone of commit 57d3a17 with an empty home folder, `.ci/run`
took 51 minutes on this machine and ended `19 passed, 0 failed`.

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
`signoff run signoff/<level>.toml --record`. In R6 it took 48 minutes for the
partition and 144 minutes for the top with `-j 8` (up to 41 GB; on all 15
cores the top's run ran out of the machine's 47 GB), so it stays outside CI
and runs one level at a time, the partition first, since the top's run reads
the partition's. `build/` holds every result and is not committed.

## Status

RTL freeze was declared at commit a9ad509. Two RTL changes followed it, each
for a reason that a run or a review gave: the transmit path without standing
idles and 112 pending entries (commit 15a98f8 and those after it), because the
response-interval goal failed at 3.263, and the transmit start after a reset
(commit c00eca7), because an independent review of the first change found
that fetches fail after a transmit or core reset (review table, row 20). The
specification gives both, with their figures. Both levels are built on the
outline fixed at RTL freeze from run R7 on.

Closed: the specification, interface, integration notes and review table;
both protocol models (rerun on commit ac32b49: six runs pass, seven fault
variants caught); the RTL at full size; the testbench with the sustained
workload, a far end that locks strictly, 33 bench items passing, and the
partition's mutant bar passing in its sign-off run of R8; both levels through
clock trees, routing, fill and GDS on the fixed outline with no overflow and
no router violation (R8); scan shift through all 16 chains of the partition
and 80 of the top, and the reset simulation of every reset alone, on the R8
netlists; the clock targets (core_clk insertion 551.2 ps, skew 78.5 ps across
the hierarchy), which the SRAMs now reach through the tree itself; shift-mode
hold at the top and the slew of `scan_en` in the partition, which the scan
clock branches and the repaired test-signal trees cleared; the core reset's
flat path into the partitions; the partition's static drop (0.43% and 0.52%).

Open, each in `signoff/pending` with its figures:

- The response interval: two of ten seeds give 3.027 and 3.036 against 3.0
  with two channels sharing the in-order lookup port; a channel alone gives
  at most 2.652.
- Shift-mode hold in the partition, on the Gray write pointers into their
  synchronizers: -14 ps at TT and -27 ps at FF (SS met), down from -88 ps.
- Flat setup at SS, -15.7 ps at 78 confirm-port endpoints, whose input delay
  counts from the mean arrival of the whole hierarchy.
- The partition's SS setup of -5.7 ps at two endpoints in the flow's final
  report (+0.6 ps in sign-off).
- Shift-mode hold at the top: -0.7 ps at FF on one endpoint from
  confirm_valid (R6: -43 ps at SS on 98).
- Levels: the partition's recorded run of R8 says FAIL, on its stale slew row
  alone.
- The top's constraint audit behind sdc, exceptions, constrained and clocks
  does not finish in the run's time-out (rows starting with `tool:`); it was
  not run on R8. Standing in: the early runs of the sign-off command in CI,
  which judge sdc, exceptions and constrained on the placed top, and the gate
  on the routed top, which fails on an unconstrained endpoint or a constraint
  that matches nothing; the clock trees' figures come from the hand-off
  reports.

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

Sign-off runs of R8 (excerpts in `runs/excerpts/`, rows in `runs/signoff.csv`):

- `adj_channel`, `signoff run signoff/adj_channel.toml --record`: SIGNOFF
  FAIL, 25 passed (among them bench, equiv, crossings, coverage, mutants, drc,
  lvs, gatesim, routing, power, ir, sdc, constrained, exceptions, clocks and
  goals); functional setup +0.6 ps and hold met at SS, TT and FF. It failed on
  electrical only because its pending row for the `scan_en` slew had no miss
  left under it; the row is removed, and electrical alone then passed
  (`--only electrical`, own `--out`). Slack is open on shift-mode hold as listed.
- `rhodora_adj`, every check but the function checks and the constraint
  audit (`--only`, own `--out`, `-j 8`, 54 minutes): placement, size,
  structure, grid, equiv, crossings, gatesim, routing, drc, lvs, power,
  electrical (a buffer at every port), corners, parasitics, macros and rtl
  pass; functional setup +11.4 ps at SS and hold met at SS, TT and FF. Open:
  shift-mode hold -0.7 ps at FF, levels. Goals lacked the bench figures,
  which that run did not make; the die-area goal passed. Its IR check found
  no strap under the bump feed points, which were moved onto the R8 straps;
  `--only ir` then read 1.28% on VDD and 1.45% on VSS, under the 1.5% limit.
  The function checks run in CI on the same RTL, and the partition's full run
  judged bench, coverage and mutants. A complete run of the top with
  `--record` on R8 has not been made.

The closure runs of this layout are R7 and R8 (`runs/records/r7_r8_fixed_outline.rst`).
Neither level is signed off: the hand-off reports and views are built by
`make handoff_reports` and `make views` from R8, and the release run
(`make signoff` from a clean checkout) has not been made, so there is no
release 1.0 yet.
