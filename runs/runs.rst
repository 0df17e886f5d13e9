Runs
====

Each row is one run of the flow at full size. Timing is at SS (0.63 V,
100 C) with 5% on-chip variation and the constraints' uncertainty, and hold
also at FF. Up to placement, clocks are ideal and wires are estimated from
placement, so those figures are estimates, and the top rests on the
partition's placed SS timing view. From R5 on, the figures are the flow's own
final report on extracted wires with the built clock trees, and the top reads
the routed partition's views. The SRAM views are typical only and are derated
by 10%. Records of the runs that decided something are in ``runs/records/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Core WNS (ps)
     - Core TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - R1
     - dcb25f6
     - adj_channel
     - synthesis
     - -1738
     - -4,201,757
     - not run
     - not run
     - not run
     - 97,094
     - 15,221 um2 (cells)
   * - R2
     - b728b2b
     - adj_channel
     - synthesis
     - -476
     - not recorded
     - not run
     - not run
     - not run
     - 97,933
     - 15,427 um2 (cells)
   * - R3
     - b0e107e
     - adj_channel
     - detailed placement
     - -12.9
     - -18.8
     - not run
     - not run
     - not run
     - 97,933 at synthesis
     - 162.0 x 162.0 um, 70.2% placed
   * - R3
     - b0e107e
     - rhodora_adj
     - detailed placement
     - -126.7
     - -13,877
     - not run
     - not run
     - not run
     - 73,710 at synthesis
     - 694.7 x 317.0 um, 63.2% placed
   * - R4
     - b3bfa15
     - adj_channel
     - detailed placement
     - -13.9
     - -15.6
     - not run
     - not run
     - not run
     - 97,933 at synthesis
     - 162.0 x 162.0 um, 69.9% placed
   * - R4
     - b3bfa15
     - rhodora_adj
     - detailed placement
     - +14.6
     - 0
     - not run
     - not run
     - not run
     - 81,446 at synthesis
     - 694.7 x 317.0 um, 64.1% placed
   * - R5
     - 9c4b9e6
     - adj_channel
     - GDS, sign-off run
     - -0.5
     - -0.8
     - +18.7 SS, +2.4 FF
     - 0
     - 0
     - 111,263 placed and routed
     - 166.8 x 166.9 um, 69.3%
   * - R5
     - 9c4b9e6
     - rhodora_adj
     - GDS, sign-off run
     - +3.5
     - 0
     - +24.6 SS, +9.3 FF
     - 0
     - 0
     - 150,995 placed and routed
     - 713.2 x 322.9 um, 65.9%
   * - R6 trial
     - b646547 but partitions 4 um inside, 20 ps setup margin
     - rhodora_adj
     - global route, failed
     - not reached
     - not reached
     - not reached
     - 10,258 gcells
     - not reached
     - not recorded
     - 713.2 x 322.9 um
   * - R6 trial 2
     - b646547 but 20 ps setup margin at global routing
     - rhodora_adj
     - GDS
     - +2.7
     - 0
     - +51.5 SS, +15.2 FF
     - 0
     - 0
     - 151,039 placed and routed
     - 713.2 x 322.9 um
   * - R6
     - b646547
     - adj_channel
     - GDS, sign-off run (same layout as R5)
     - -0.5
     - -0.8
     - +18.7 SS, +2.4 FF
     - 0
     - 0
     - 111,263 placed and routed
     - 166.8 x 166.9 um, 69.3%
   * - R6
     - b646547
     - rhodora_adj
     - GDS, sign-off run
     - +2.0
     - 0
     - +28.7 SS, +9.7 FF
     - 0
     - 0
     - 151,001 placed and routed
     - 713.2 x 322.9 um, 65.8%
   * - R7
     - 4a1a859
     - adj_channel
     - GDS
     - +3.0
     - 0
     - +11.6 SS, +2.2 FF
     - 0
     - 0
     - 110,247 placed and routed
     - 168.4 x 168.4 um
   * - R7
     - 4a1a859
     - rhodora_adj
     - GDS, sign-off of slack, ir and electrical
     - -82.0
     - -6641.5
     - +30.2 SS, +5.4 FF
     - 0
     - 384 (M8 spacing between 2 um straps)
     - 133,758 placed and routed
     - 719.3 x 336.0 um
   * - R8 trials
     - eaa1b55 at 0.67 density, with 15%, 12% and 10% of tracks kept
     - adj_channel
     - global route, failed
     - not reached
     - not reached
     - not reached
     - 1 gcell
     - not reached
     - not recorded
     - 168.4 x 168.4 um
   * - R8
     - eaa1b55
     - adj_channel
     - GDS, sign-off run
     - -5.7
     - -7.2
     - +15.1 SS, +2.3 FF
     - 0
     - 0
     - 106,552 placed and routed
     - 168.4 x 168.4 um, 67.0%
   * - R8
     - eaa1b55, M8/M9 of 1b32aaa
     - rhodora_adj
     - GDS, sign-off of all but the constraint audit
     - +6.0
     - 0
     - +22.5 SS, +5.7 FF
     - 0
     - 0
     - 148,630 placed and routed
     - 719.3 x 336.0 um, 63.7%
   * - R9a to R9c
     - 9bcae4f and trials of the budgets
     - both
     - GDS; trials (run record R9)
     - -18.5 at R9b
     - -336.1 at R9b
     - not recorded
     - 0
     - 0
     - not recorded
     - 168.4 x 168.4 um
   * - R9
     - 9bcae4f, constraints of c842c4d
     - adj_channel
     - GDS, sign-off run
     - +17.2
     - 0
     - +36.1 SS, +15.1 FF
     - 0
     - 0
     - 108,256 placed and routed
     - 168.4 x 168.4 um, 67.7%
   * - R9
     - 9bcae4f, constraints of c842c4d
     - rhodora_adj
     - GDS, sign-off run
     - +7.8
     - 0
     - +14.4 SS, +9.0 FF
     - 0
     - 0
     - 147,963 placed and routed
     - 719.3 x 336.0 um, 63.7%
   * - R10
     - 08b4a7b, release 1.0
     - adj_channel
     - GDS, sign-off run (release run)
     - +17.2
     - 0
     - +36.1 SS, +15.1 FF
     - 0
     - 0
     - 108,256 placed and routed
     - 168.4 x 168.4 um, 67.7%
   * - R10
     - 08b4a7b, release 1.0
     - rhodora_adj
     - GDS, sign-off run (release run)
     - +7.8
     - 0
     - +14.4 SS, +9.0 FF
     - 0
     - 0
     - 147,963 placed and routed
     - 719.3 x 336.0 um, 63.7%
   * - R11
     - 1402f20 (hold trim, run record R11)
     - rhodora_adj
     - GDS, sign-off slack check
     - +14.8
     - 0
     - +16.9 SS, +9.0 FF
     - 0
     - 0
     - 147,920 placed and routed
     - 719.3 x 336.0 um, 63.7%
   * - R11b
     - 1402f20 with a setup margin of 25 ps
     - rhodora_adj
     - GDS; trial, not kept
     - -0.5
     - -0.5
     - +23.1 SS, +9.1 FF
     - not recorded
     - not recorded
     - 149,490 placed and routed
     - 719.3 x 336.0 um
   * - R12a
     - 0c44e78 (hold trim with flavour swaps, run record R12a, R13 and R15)
     - rhodora_adj
     - GDS, targets
     - +17.7
     - 0
     - +16.9 SS, +9.0 FF
     - 0
     - 0
     - 147,920 placed and routed
     - 719.3 x 336.0 um, 63.7%
   * - R13
     - 0c44e78 with the partition's budgets derived again
     - adj_channel
     - GDS; trial, not kept
     - +12.9
     - 0
     - +32.2 SS, +15.1 FF
     - not recorded
     - 0
     - 109,808 placed and routed
     - 168.4 x 168.4 um
   * - R13
     - 0c44e78 with the partition's budgets derived again
     - rhodora_adj
     - GDS; trial, not kept
     - -12.7
     - -39.7
     - +35.5 SS, +9.8 FF
     - not recorded
     - 0
     - 151,428 placed and routed
     - 719.3 x 336.0 um
   * - R14
     - 44d8e75, release attempt
     - adj_channel
     - GDS, own checks; sign-off stopped
     - +17.2
     - 0
     - +36.1 SS, +15.1 FF
     - 0
     - 0
     - 108,256 placed and routed
     - 168.4 x 168.4 um, 67.7%
   * - R14
     - 44d8e75, release attempt
     - rhodora_adj
     - GDS, own checks
     - +17.7
     - 0
     - +16.9 SS, +9.0 FF
     - 0
     - 0
     - 147,920 placed and routed
     - 719.3 x 336.0 um, 63.7%
   * - R15
     - 4a24dfb (budget stage, run record R12a, R13 and R15)
     - rhodora_adj
     - GDS, targets, sign-off slack check
     - +18.4
     - 0
     - +17.6 SS, +9.0 FF
     - 0
     - 0
     - 147,920 placed and routed
     - 719.3 x 336.0 um, 63.7%
   * - R16
     - a975497, release 1.1 (run record R16)
     - adj_channel
     - GDS, own checks, sign-off: SIGNOFF PASS
     - +17.2
     - 0
     - +36.1 SS, +15.1 FF
     - 0
     - 0
     - 108,256 placed and routed
     - 168.4 x 168.4 um, 67.7%
   * - R16
     - a975497, release 1.1 (run record R16)
     - rhodora_adj
     - GDS, own checks, sign-off: SIGNOFF OPEN
     - +18.4
     - 0
     - +17.6 SS, +9.0 FF
     - 0
     - 0
     - 147,920 placed and routed
     - 719.3 x 336.0 um, 63.7%
   * - R17
     - 5ac44c6 to 211c752, 128 entries (run record R17)
     - adj_channel
     - GDS, own checks, targets, sign-off: 26 checks pass, record fails on the figures recorded for 1.1
     - +20.5
     - 0
     - +30.6 SS, +15.3 FF
     - 0
     - 0
     - 120,660 placed and routed
     - 168.4 x 168.4 um, 74.2%
   * - R17
     - 5ac44c6 to 211c752, 128 entries (run record R17)
     - rhodora_adj
     - GDS, own checks, targets, sign-off ir and slack checks pass
     - +11.4
     - 0
     - +28.8 SS, +8.8 FF
     - 0
     - 0
     - 161,210 placed and routed
     - 719.3 x 336.0 um, 64.5%
   * - R18
     - 6004414, top's clock mux on one leaf (run record R18 and R19)
     - rhodora_adj
     - GDS, own checks, targets
     - +21.2
     - 0
     - +34.3 SS, +16.0 FF
     - 0
     - 0
     - 151,465 placed and routed
     - 719.3 x 336.0 um, 64.2%
   * - R19
     - 6004414, release 1.2 (run record R18 and R19)
     - adj_channel
     - GDS, own checks, sign-off: SIGNOFF PASS
     - +20.5
     - 0
     - +30.6 SS, +15.3 FF
     - 0
     - 0
     - 120,660 placed and routed
     - 168.4 x 168.4 um, 74.2%
   * - R19
     - 6004414, release 1.2 (run record R18 and R19)
     - rhodora_adj
     - GDS, own checks, sign-off: SIGNOFF OPEN on the audit's four tool rows
     - +21.2
     - 0
     - +34.3 SS, +16.0 FF
     - 0
     - 0
     - 151,465 placed and routed
     - 719.3 x 336.0 um, 64.2%
   * - R20
     - 6004414 with the partition insertion set to 341.0 ps, not committed (run record R18 and R19)
     - rhodora_adj
     - GDS, targets: as R19
     - +21.2
     - 0
     - +34.3 SS, +16.0 FF
     - 0
     - 0
     - 151,465 placed and routed
     - 719.3 x 336.0 um, 64.2%
   * - R21
     - 6e3440c, release 1.3 (run record R21)
     - adj_channel
     - GDS, own checks, sign-off: SIGNOFF PASS
     - +19.8
     - 0
     - +38.9 SS, +15.5 FF
     - 0
     - 0
     - 117,300 standard cells and 3,076 taps, placed and routed
     - 168.4 x 168.4 um, 73.2%
   * - R21
     - 6e3440c, release 1.3 (run record R21)
     - rhodora_adj
     - GDS, own checks, sign-off: SIGNOFF OPEN on the audit's four tool rows
     - +14.2
     - 0
     - +36.5 SS, +16.9 FF
     - 0
     - 0
     - 149,408 standard cells, placed and routed
     - 719.3 x 336.0 um, 64.1%

Synthesis slack (R1, R2) is the synthesis tool's estimate with ideal clocks and
fan-out wire loads, before any buffering, so unbuffered high-fanout nets read
far worse there than after placement.
