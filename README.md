# Rhodora-ADJ

Rhodora-ADJ is the adjacency prefetch resolver of one router forwarding slice,
built in ASAP7 for a 1.41 GHz core clock. It takes an early 64-bit lookup key
for each packet, fetches the key's 128-bit adjacency from one of four serial
memory channels, merges keys that are already in flight, and returns the
adjacencies in packet order once the main pipeline has confirmed each packet.
The design has two levels: the channel partition `adj_channel`, hardened once
and placed four times, and the top `rhodora_adj` with the packet-order logic
and 16 SRAMs.

![rhodora_adj after placement](runs/pictures/rhodora_adj_placed.png)

The four partitions stand in a row on the south edge; each channel's staging
and waiter SRAMs sit above its partition, and the order-buffer banks at the
middle of the north edge (placed layout of run R4; the partition alone is in
`runs/pictures/adj_channel_placed.png`).

## Targets and measured results

Timing figures are at SS with 5% on-chip variation and the constraints'
uncertainty, after placement with ideal clocks and estimated wires, so they
are estimates. The SRAM views are typical only (derated by 10%). Nothing has
been routed or signed off yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, partition | 709 ps | WNS -13.9 ps after placement | R4, commit b3bfa15 |
| core clock, top | 709 ps | WNS +14.6 ps after placement | R4, commit b3bfa15 |
| lane and transmit clocks | 1137.5 ps | WNS +86.5 / +146.9 ps (partition) | R3 |
| response interval, worst channel | at most 3.0 core cycles | 3.158, open | bench workload, commit 74284f8 |
| result interval | at most 1.0 core cycle | 1.002, open | bench workload, commit 74284f8 |
| deskew, 0 to 12 words at +/-200 ppm | nothing lost or reordered | passes | bench deskew, commit 74284f8 |
| SLVT share | at most 25% of cells | 7.8% partition, 14.2% top | R3 |
| cells, partition | about 65,000 (110,000 sign-off fit) | 97,933 | R2, commit b728b2b |
| cells, top | about 35,000 (size check 105,000) | 81,446 | R4, commit b3bfa15 |
| receive latency | at most 24 core cycles | 19 planned, not yet measured by a script | specification |
| Gray-bus delay and spread | 500 ps, 100 ps | bounded by the constraints; no report yet | not run |
| core insertion and skew | 640 ps, 120 / 60 ps | no clock tree yet | not run |
| lane and transmit insertion and skew | 380 ps, 60 ps | no clock tree yet | not run |
| static IR drop | 1.0% partition, 1.5% top | not run | not run |
| sign-off | SIGNOFF PASS at both levels | lock, design and bench pass; the rest needs routing | see Status |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, resets
  and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers, link formats and the outcome where
  requests meet.
- `doc/design_review.rst`: the review table, each finding with its test or run.
- `model/README.rst`: the protocol models (`make model`).
- `runs/runs.rst`: the table of flow runs and a record of each run that decided
  something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools,
  their versions and which one runs each step.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the function checks of the sign-off command on the RTL, the flow of
both levels at full size as far as it goes, the floorplan and scan check, the
equivalence check of the last netlist against the RTL, and the sign-off
command's early checks on each placed layout, and ends with a line
`N passed, N failed`.

Other targets: `make place` (both levels through placement), `make
floorplan_check`, `make model` (the protocol models, outside CI; needs the
`rumur` package, which the target installs).

The flow needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), Verilator, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. `build/` holds every result and is not
committed.

## Status

Closed: the specification, interface and review table; both protocol models
(`make model`, six runs and ten fault variants); the whole RTL at full size
with `PENDING_ENTRIES` = 104; the top-level testbench, whose seven runs pass
under the sign-off command; both levels synthesized, floorplanned, given a
power grid, scan-swapped, placed and scan-stitched at full size, with the
floorplan check passing; placed timing within 5% of the period at both
levels (run R4); both placed netlists proved equal to their RTL, and both early sign-off runs pass every judged check.

Open:

- The workload measures 3.158 core cycles per response (limit 3.0) and 1.002
  per result (limit 1.0). Both stand in `signoff/pending`.
- The testbench catches too few mutants: 23 of 30 (bar 85%) and 12 of 20 in
  control logic (bar 70%), in the mutant run at commit 74284f8. Survivors need
  better tests.
- The equivalence proofs of both placed netlists treat an x of the RTL as
  don't-care and cover functional mode only (tools/README.rst).
- The seven runs take about 60 s together in the simulator, above the 40 s
  that the sign-off command asks for, because every distinct clock edge of
  the 21 clocks and about 2,500 clock gates re-evaluates the design.
- Clock trees, routing, GDS, the hand-off views after routing, the full
  sign-off run in both modes, flat timing across the hierarchy and the
  project's own target scripts (insertion, skew, Gray buses, latency) have not
  been run. RTL freeze has not been declared.
- The partition is 50% and the top 130% above the size estimates; the
  specification gives the reasons.
