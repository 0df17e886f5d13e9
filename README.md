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

The top (713.2 x 322.9 um) holds the four partitions in a row on the south
edge, each channel's staging and waiter SRAMs above its partition, and the
order-buffer banks at the middle of the north edge. The partition is
166.8 x 166.9 um. Both pictures are the routed layouts of run R5 (commit
9c4b9e6), drawn by `scripts/layout_picture.tcl` and scaled down.

## Targets and measured results

Figures are from run R5, the flow of commit 9c4b9e6 on the RTL of commit
a9ad509 (`runs/runs.rst` and `runs/records/r5_first_routing.rst`). Timing is
at SS (0.63 V, 100 C) with 5% on-chip variation and the constraints'
uncertainty on extracted wires and built clock trees, and hold also at FF.
The SRAM views are typical only and are derated by 10%.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, partition alone | 709 ps | setup WNS -0.5 ps (2 endpoints), hold +18.7 SS / +2.4 FF | R5, flow's final report |
| core clock, top with partition views | 709 ps | setup WNS +3.5 ps, hold +24.6 SS / +9.3 FF | R5, flow's final report |
| flat timing, top with four routed partitions | 0 ps | SS setup -22.4 ps (core reset into a partition), core_clk -9.7 ps; FF hold +15.1 ps | R5, `make targets` |
| core_clk insertion, pin to every flop and macro | at most 640 ps | 586.0 ps | R5, `make targets` |
| core_clk skew, hierarchy / partition | at most 120 / 60 ps | 103.9 / 29.0 ps | R5, `make targets` |
| lane and transmit insertion / skew | at most 380 / 60 ps | 261.7 / 15.9 ps | R5, `make targets` |
| Gray-bus bit delay / spread, all 64 buses | at most 500 / 100 ps | 167.7 / 56.8 ps at SS, 78.2 ps delay at FF | R5, `make targets` |
| SLVT share | at most 25% of cells | 13.6% top, 11.3% partition, 11.9% whole | R5, `make targets` |
| receive latency | at most 24 core cycles | 23.20 (channel 3) | R5, `make targets` |
| utilization | 68% partition, 62% top | 69.3%, 65.9% | R5, `make targets` |
| response interval, worst channel | at most 3.0 core cycles | 3.158 two channels sharing the port (open); 2.970 one channel alone | bench workload, commit 33a95a8 |
| result interval | at most 1.0 core cycle | 1.000 | bench workload, commit 33a95a8 |
| deskew, 0 to 12 words at +/-200 ppm | nothing lost or reordered | passes | bench deskew, commit 33a95a8 |
| global-route overflow, router violations | none | 0, 0 at both levels | R5 |
| sign-off | SIGNOFF PASS at both levels | not yet: misses listed in `signoff/pending` (see Status) | R5 sign-off runs |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, resets
  and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers, link formats and the outcome where
  requests meet.
- `doc/design_review.rst`: the review table, each finding with its test or run.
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

Other targets: `make route` (both levels to GDS), `make views` (the hand-off
views in `build/views`: routed netlists, SPEF, GDS, LEF and SS, TT and FF
Liberty of both levels, and the constraints of both modes), `make targets`,
`make gate`, `make equivalence`, `make model` (the protocol models, outside
CI; needs the `rumur` package, which the target installs).

The flow needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), Verilator, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. The full sign-off run of a level is
`signoff run signoff/<level>.toml --record`, about 40 minutes for the
partition and over an hour for the top, with 10 to 30 GB, so it stays outside
CI and runs one level at a time. `build/` holds every result and is not
committed.

## Status

RTL freeze is declared at commit a9ad509. Later RTL changes need a reason from
a report, a review or a failing test. The outline recomputed from the routed
partition and the top's placed area is 168.4 x 168.4 um for the partition
(68%) and 719.3 x 336.0 um for the top (62%, 2.14:1); the specification
(Floorplan) gives the derivation. R5 was built on the outline sized after the
clock tree (166.8 x 166.9 um and 713.2 x 322.9 um), and the recomputed
outline has not been built yet.

Closed: the specification, interface and review table; both protocol models;
the whole RTL at full size with `PENDING_ENTRIES` = 104; the testbench, with
27 of 30 mutants caught (16 of 20 in control logic) and 99.8% of lines and
99.4% of branches covered in the top's sign-off run of R5; both levels through clock trees, routing, fill and
GDS with no overflow and no router violation (R5); the routed netlists proved
equal to their RTL; scan shift through all 16 chains of the partition and 80
of the top; the reset simulation of every reset alone; the target scripts,
each seen to fail on a bad input.

Open, each in `signoff/pending` with its figures:

- The response interval with two channels sharing the in-order lookup port,
  3.158 core cycles against 3.0. A channel alone gives 2.970. The
  specification (Sizes and margins, Pending entries) gives the cause.
- Shift-mode hold on paths that cross clock domains in functional mode, which
  scan_clk times as one clock. A repair in the shift session alone cost far
  more functional setup than it saved (run record R5).
- Flat setup at SS: the core reset's path into a partition's reset
  synchronizer (-22.4 ps) and 67 core_clk endpoints (-9.7 ps at worst).
- The partition's SS setup of -0.5 ps at two endpoints.
- The SRAM clock pins arrive up to 104 ps after the earliest flops of the top,
  which cost 16,408 hold buffers.

Sign-off runs of R5 (`signoff run signoff/<level>.toml --record`, excerpts in
`runs/excerpts/`):

- `rhodora_adj`: lock, size, structure, design, bench, crossings, equiv,
  coverage, grid, gatesim, parasitics, corners, rtl, lvs, macros, mutants,
  power, routing and drc pass. Slack misses setup at SS by 10.9 ps on three
  paths from `confirm_data` and shift-mode hold at the confirm inputs; ir
  reads 3.75% on VDD and 2.86% on VSS against 1.5% at the north middle, above
  the last VDD bump row; electrical counts 1,145 pass-through lane and scan
  ports with no buffer at the top. The constraint audit behind sdc,
  exceptions, clocks and constrained had not finished after 60 minutes and was
  stopped, so those four checks have no verdict (the configuration now sets
  `patience = 3`), and levels fails because the partition's own run recorded
  no GDS. The verdict is SIGNOFF FAIL, with the response-interval goal open.
- `adj_channel`: lock, placement, size, structure, design, bench, grid,
  equiv, coverage, crossings, lvs, parasitics, corners, rtl, drc, routing,
  gatesim, power and ir pass, and functional setup and hold are met at SS, TT
  and FF. It misses shift-mode hold across clock domains (-88 ps at SS), the
  slew of `scan_en` into the pending table's clock gates (359 ps against
  320 ps at 52 pins), and the mutant bar (24 of 30 of its mutants caught
  through the top's bench, 80% against 85%). The run was ended by the
  machine's out-of-memory killer after its ir check, so it wrote no record
  row, and a rerun of its audit checks alone was stopped unfinished, so sdc,
  constrained, exceptions and clocks were last judged (and passed) on the
  layout before the slew margin of global routing.
