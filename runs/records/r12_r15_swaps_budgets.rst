Trials R12a, R13 and R15: threshold swaps after routing, and the partition's budgets
=====================================================================================

The three trials start from the layouts of R11 (the release run R10 with the
hold trim). The partition of R12a and R15 is that of R10, and the top's
routed database ahead of the post-route stages is byte for byte that of R10.
R13 built both levels again in a separate checkout and was not kept. Of the
sign-off command only its slack check and the constraint audit's four checks
have been run on R15.

R12a: flavour swaps in the hold trim
------------------------------------

The last flat miss of R11 was ``result_ready`` into
``u_result_output.out_read[0]``, -0.3 ps at SS. Its two hold buffers
(``hold49420``, BUFx2 RVT, and ``hold51927``, BUFx4 RVT, 69 ps together)
also serve a short path from another register, with 26.1 ps of shift-mode
hold slack, so the trim could not take either of them out.

The trim now has a second step (commit 0c44e78). Hold buffers that stay on an
input port's path under the 30 ps setup target change to the SLVT cell of the
same size, which has the same outline, pins and wires, so nothing is routed
again. The swaps are made one at a time from the worst endpoint on, and each
stays only where hold at its output, and at the output of every swap kept
before it, still keeps the margin of 10 ps and 3 ps more in both modes. The
shift-mode loss is taken as the larger of the functional loss and half the SS
gain. On the R11 layout, 34 of 167 candidates were swapped, among them both
buffers ahead of ``out_read[0]`` (8.9 and 11.7 ps of SS gain), and 0 router
violations were left.

R13: budgets derived again, not kept
------------------------------------

The partition's core-side budgets were set from the top's sides of R11 plus
25 ps, rounded up to 5 ps, for each port that was over its budget or within
10 ps of it, and capped by the partition's own setup slack at the port less
10 ps (``req_ready`` 545 to 555 ps, ``join_hit`` 450 to 495, ``free_valid``
190 to 290, ``fill_valid`` 340 to 415, and seven more). The partition closed
on them at +12.9 ps SS setup (R10: +17.2 ps), hold +32.2 ps SS and +15.1 ps
FF, with 109,808 cells. The top, built again on the partition's new views,
missed SS setup before and after its post-route stages:

::

  route_detail   ss setup  -12.3 ps, -52.7 ps total, 22 endpoints
  trim_hold      ss setup  -12.3 ps, -33.3 ps total, 14 endpoints
  final          ss setup  -12.7 ps, -39.7 ps total, 18 endpoints

The worst path runs from ``result_ready`` into the enable of the output clock
gate ``u_result_output.u_cg_output``. Its clock arrives at 317.6 ps in the new
tree against 342.0 ps in R12a, and the path from the pin is 20 ps longer, so
20 ps of slack in R12a became a miss. Nothing in the budgets touches that
path. Any change of the partition rebuilds the top, and the top's own closure
then moves by some 20 ps, which the budget change could not be allowed to
put at risk, so R13 was dropped.

R15: the top held to the budgets after routing
----------------------------------------------

The top's side of a boundary path is invisible to the top's own timing,
because the partition registers its core-side ports and the top sees the
whole cycle less the partition's short internal path. For ``free_valid`` the
top's timing showed 142 ps of slack, and the flow had left the path in slow
buffers (two LVT and one RVT BUFx2, 157 ps) behind an RVT scan flop.

A stage after the hold trim (``flow/budget_swap.tcl``) works out each side as
the ``partition_budgets`` target does, from the mean clock arrival at the
partition's registers, which it takes as the arrival at the instance's clock
pin plus the partition's own mean insertion (319.0 ps at SS, from the flat
timing of R12a). Where a side is within 10 ps of its budget or over it, the
cells on that bit's worst path become faster, largest delay first, until the
side keeps the margin: first the SLVT or LVT cell of the same size, which
has the same outline, pins and wires, then the next drive strength. A change
stays only where it shortens the side and hold at the cell's output keeps its
margin in both modes, by the rule of the trim. The shift-mode slack of every
cell now comes from the shift-mode session ahead of the trim. Resized cells
are fitted in by the detailed placement, and the nets of every resized or
moved cell are routed again.

The stage's own estimate of the sides came within 2.8 ps of the target's
flat figures. The groups with changes, from ``budget_swap.txt``
(``runs/excerpts/r15_targets.txt``):

::

  port        dir  budget  before   after  changes
  free_valid  in      190   260.4   175.4      4
  free_place  in      175   210.3   164.7      3
  cfg_write   in      340   338.7   337.2      1
  req_ready   out     545   547.5   543.7      3
  join_hit    out     450   468.8   431.8      2
  join_valid  out     320   348.2   309.5      2
  join_length out     335   326.1   305.9      1
  fill_valid  out     340   384.1   336.0      6
  fill_first  out     350   347.4   339.4      1
  fill_length out     390   388.8   366.9      1
  cfg_done    out     485   478.9   457.7      1
  25 cells changed, 6 of them to a larger drive; flavours now: SL 25
  router violations left: 0

With flavour swaps alone, a first version of the stage left ``fill_valid``
12.1 ps and ``req_ready`` 1.0 ps over their budgets. Their worst paths are
long wires in SLVT buffers: ``fill_valid`` from ``u_channel3`` through seven
buffers and an AND gate into the top's ``fill_valid[3]`` register, and
``req_ready`` from ``u_channel0`` through six BUFx12f buffers and eleven
further cells into ``u_config_regs.state[0]``. The next drive strength on six
cells of these paths closed both, but with little to spare: 1.0 ps on
``req_ready`` and 1.8 ps on ``fill_valid`` in the target, against the
stage's aim of 10 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12a
     - R15
     - Source
   * - top SS setup / hold, flow's final report
     - +14.8 / +16.9 ps
     - +17.7 / +16.9 ps
     - +18.4 / +17.6 ps
     - ``final_ss``
   * - top FF hold, flow's final report
     - +9.0 ps
     - +9.0 ps
     - +9.0 ps
     - ``final_ff``
   * - flat SS setup
     - -0.3 ps at 1 endpoint
     - +2.7 ps
     - +2.7 ps
     - ``flat_timing_ss``
   * - flat FF hold
     - +12.9 ps
     - +12.9 ps
     - +14.8 ps
     - ``flat_timing_ff``
   * - partition budgets
     - 7 of 27 exceeded, by up to 71.5 ps
     - the same
     - all 27 met, worst margin +1.0 ps (``req_ready``)
     - ``partition_budgets``
   * - SLVT share, worst level
     - 14.4%
     - 14.4%
     - 14.4%
     - ``slvt_share``
   * - port registers from the mean arrival
     - 15.3 ps
     - 15.3 ps
     - 15.3 ps
     - ``port_registers``

The flat SS worst path of R12a and R15 is ``confirm_data[31]`` into
``u_confirm_port.data_q[31]``. Flat timing of R13 was not run.

The sign-off command's slack check on the R15 top (``--only slack``,
``runs/excerpts/rhodora_adj_signoff_r15_slack.txt``) passes 42 of 42 items:
setup +21.7 ps at SS, at ``confirm_data[31]`` (R11: +17.2 ps, R10: +14.0 ps),
and hold +3.7 ps in shift mode at SS, as in R10 and R11. The gate on the
routed R15 top reads 26 passed, 0 failed, and its routed netlist is
EQUIVALENT to the RTL. The scan-shift and reset simulations, the hand-off
views and the other sign-off checks were not run on it here; the local run
of ``.ci/run`` on commit 4a24dfb builds the same layout and runs the
simulations and the gate.
