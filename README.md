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

The top (713.2 x 322.9 um) holds the four partitions in a row 12 um above the
south edge, each channel's staging and waiter SRAMs above its partition, and
the order-buffer banks at the middle of the north edge. The partition is
166.8 x 166.9 um. The pictures are the routed layouts of run R6 (commit
b646547) for the top and of run R5 (commit 9c4b9e6) for the partition, which
R6 rebuilds unchanged; `scripts/layout_picture.tcl` drew them, and they are
scaled down.

## Targets and measured results

Figures are from run R6, the flow of commit b646547 on the RTL of commit
a9ad509 (`runs/runs.rst`, `runs/records/r6_top_ports_power.rst`, and the
excerpts `runs/excerpts/r6_routed_reports.txt` and `r6_targets.txt`). The
partition of R6 is the same layout as in R5. Timing is at SS (0.63 V, 100 C)
with 5% on-chip variation and the constraints' uncertainty on extracted wires
and built clock trees, and hold also at FF. The SRAM views are typical only
and are derated by 10%.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, partition alone | 709 ps | setup WNS -0.5 ps (2 endpoints, open), hold +18.7 SS / +2.4 FF | R5 = R6, flow's final report |
| core clock, top with partition views | 709 ps | setup WNS +2.0 ps, hold +28.7 SS / +9.7 FF | R6, flow's final report |
| flat timing, top with four routed partitions | 0 ps | SS setup -27.1 ps (core reset into a partition, open), core_clk -16.1 ps at 112 endpoints (open); FF hold +15.1 ps | R6, `make targets` |
| core_clk insertion, pin to every flop and macro | at most 640 ps | 634.9 ps SS, 434.3 ps FF (both at the staging SRAM u_staging0_0) | R6, `make handoff_reports` |
| core_clk skew, hierarchy / partition | at most 120 / 60 ps | 124.3 (open) / 29.0 ps SS, 99.8 / 19.5 ps FF | R6, `make handoff_reports` |
| lane and transmit insertion / skew | at most 380 / 60 ps | 261.7 / 15.9 ps SS, 167.6 / 12.5 ps FF | R6, `make handoff_reports` |
| Gray-bus bit delay / spread, all 64 buses | at most 500 / 100 ps | 167.7 / 56.8 ps SS, 78.2 / 25.2 ps FF, worst on `u_rx_deskew.g_lane[3].u_sync_write_pointer` (bit `write_gray[3]`) in every instance | R6, `make handoff_reports` |
| SLVT share | at most 25% of cells | 8.7% top, 11.3% partition, 10.6% whole | R6, `make targets` |
| receive latency | at most 24 core cycles | 23.20 (channel 3) | R6, `make targets` |
| utilization | 68% partition, 62% top | 69.3%, 65.8% | R6, `make targets` |
| response interval, worst channel | at most 3.0 core cycles | 3.263 two channels sharing the port (open); 2.936 the same channel alone | bench workload, 3,100-cycle window, seed 1 |
| result interval | at most 1.0 core cycle | 1.000 | bench workload, commit 33a95a8 |
| deskew, 0 to 12 words at +/-200 ppm | nothing lost or reordered | passes | bench deskew, commit 33a95a8 |
| global-route overflow, router violations | none | 0, 0 at both levels | R6 |
| static IR drop at the top | at most 1.5% | 1.84% VDD, 1.77% VSS (open) | R6, sign-off run |
| sign-off | SIGNOFF PASS at both levels | not yet: SIGNOFF OPEN for the partition, SIGNOFF FAIL for the top on two items since listed or removed in `signoff/pending` (see Status) | R6 sign-off runs |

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

Other targets: `make route` (both levels to GDS), `make views` (the hand-off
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

RTL freeze is declared at commit a9ad509. Later RTL changes need a reason from
a report, a review or a failing test. The outline recomputed from the routed
partition and the top's placed area is 168.4 x 168.4 um for the partition
(68%) and 719.3 x 336.0 um for the top (62%, 2.14:1); the specification
(Floorplan) gives the derivation. R5 and R6 were built on the outline sized
after the clock tree (166.8 x 166.9 um and 713.2 x 322.9 um), and the
recomputed outline has not been built yet.

Closed: the specification, interface and review table; both protocol models;
the whole RTL at full size with `PENDING_ENTRIES` = 104; the testbench, with
27 of 30 mutants caught (16 of 20 in control logic) and 99.8% of lines and
99.4% of branches covered in the top's sign-off run of R6; both levels
through clock trees, routing, fill and GDS with no overflow and no router violation (R6);
the routed netlists proved equal to their RTL (R6); scan shift through all 16
chains of the partition and 80 of the top, and the reset simulation of every
reset alone, on the routed netlists of R6; the target scripts, each seen to
fail on a bad input; a buffer at every port of the top, so that electrical
passes there; the top's functional setup and hold at SS, TT and FF in
sign-off.

Open, each in `signoff/pending` with its figures:

- The response interval with two channels sharing the in-order lookup port,
  3.263 core cycles against 3.0 over a window of ten hold times. The same
  channel alone gives 2.936. The specification (Sizes and margins, Pending
  entries) gives the cause, and the run record of the sustained window the
  measurement.
- Shift-mode hold: in the partition on paths that cross clock domains in
  functional mode, which scan_clk times as one clock (-88 ps at SS), and at
  the top from the confirm and result-ready inputs (-43 ps at SS). A repair in
  the shift session alone cost far more functional setup than it saved (run
  record R5).
- The slew of `scan_en` into the pending table's clock gates in the partition
  (359 ps against 320 ps at 52 pins).
- Static IR drop at the top: 1.84% on VDD and 1.77% on VSS against 1.5%, over
  the partitions and the waiter SRAMs (R6 sign-off; R5 read 3.75% and 2.86%).
- Flat setup at SS: the core reset's path into the partitions' reset
  synchronizers (-27.1 ps) and 112 core_clk endpoints (-16.1 ps at worst).
- core_clk skew across the hierarchy, 124.3 ps against 120: the staging SRAM
  `u_staging0_0` hangs on a register-tree leaf 116 um away (634.9 ps), and
  the earliest top register is clocked at 510.6 ps.
- The partition's SS setup of -0.5 ps at two endpoints in the flow's final
  report (sign-off reads +0.4 ps).
- The top's constraint audit behind sdc, exceptions, constrained and clocks
  does not finish: it runs one timing search from each of the top's 1,491
  port bits, twice in each mode, at some 5 s a search on the routed top (own
  probe on the R5 layout), and stopped at its 120-minute time-out in R5 and
  R6. The rows start with `tool:`. Standing in for them: the early runs of
  the sign-off command in CI, which judge sdc, exceptions and constrained on
  the placed top and pass, and the gate on the routed top, which fails on an
  unconstrained endpoint or a constraint that matches nothing (26 passed in
  R6); the clock trees' figures come from the target scripts.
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

Sign-off runs of R6 (`signoff run signoff/<level>.toml --record`, excerpts in
`runs/excerpts/`, rows in `runs/signoff.csv`):

- `adj_channel`: SIGNOFF OPEN. Lock, placement, size, structure, design,
  bench, grid, equiv, crossings, coverage, parasitics, corners, lvs, rtl, drc,
  gatesim, routing, power, ir, exceptions, constrained, clocks and sdc pass;
  functional setup and hold are met at SS, TT and FF. Open: shift-mode hold,
  the slew of `scan_en` and the mutant bar, as listed above.
- `rhodora_adj`: SIGNOFF FAIL. Lock, size, structure, design, bench,
  placement, grid, crossings, equiv, coverage, rtl, electrical, parasitics,
  corners, lvs, gatesim, macros, power, routing, mutants and drc pass;
  functional setup (+6.3 ps at SS) and hold pass at SS, TT and FF. It failed
  on ir (1.84% and 1.77%, not yet listed when the run started) and on slack,
  whose pending row for R5's functional setup miss no longer had a miss under
  it; the ir row has been added and the setup row removed since, and a run
  of slack and ir alone then read both as open. Open as
  listed: shift-mode hold, the constraint audit (time-out), levels (the
  partition is OPEN) and the response-interval goal. Run record R6 gives the
  details.
