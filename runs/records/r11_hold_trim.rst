Trial R11: hold trim on the top's input ports
============================================

R11 is the flow of commit 1402f20 on the RTL and constraints of release 1.0
(run R10), and commit 8b7a84f rebuilds the same layout byte for byte. The
partition is unchanged from R10. The top is built again from its floorplan,
because its settings changed, and its routed database before the new stage
is byte for byte that of R10. R11 is a trial after the release. Of the
sign-off command only its slack check has been run on it.

Cause
-----

Flat timing at SS (``flat_timing_ss`` of R10) missed setup by 5.3 ps at five
endpoints, all on paths from the top's input ports ``confirm_data`` and
``result_ready``. Two things add up there:

- The flat session counts the ports' budgets from the register nearest the
  mean clock arrival of the whole hierarchy, which lies 13.1 ps after the
  top's own reference at SS: 506.6 ps at a register in ``u_channel0``
  against 493.5 ps at a register of the top, both late arrivals. The top's
  own timing of ``confirm_data[10]`` gave +7.8 ps, so the flat figure was
  -5.3 ps.
- The path from ``confirm_data[10]`` carries eight hold buffers, 165 ps of
  the 212 ps from the pin to the register at SS. Six of them were placed by the hold repair of the tree
  stage, on placement estimates, and the path still kept 37.1 ps of hold
  slack at FF on the routed layout against a margin of 10 ps. The setup
  repair after routing does not take hold buffers out.

Fix
---

A stage after detailed routing (``flow/trim_hold.tcl``) times the routed top
at SS and FF and takes hold buffers off the paths from the input ports whose
setup slack at SS is under 30 ps (the top's 15 ps margin and the 13.1 ps
above). A buffer goes only where the worst hold slack through it, in the
functional mode and in shift mode, less half its SS delay as an estimate of
its FF delay, still keeps the 10 ps margin and 3 ps more. The shift-mode
slack comes from a session of its own (``flow/hold_slack_shift.tcl``), since
the top's shift-mode hold at the input ports is not repaired anywhere else.
The nets on both sides of each buffer are routed again. Timing in both stages
reads the extraction through a parasitics file, because the layout tool's
extraction alone does not reach the timer.

::

  138 endpoints under the target, 43 hold buffers taken out
  router violations left: 0

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
     - Source
   * - top SS setup / hold, flow's final report
     - +7.8 / +14.4 ps
     - +14.8 / +16.9 ps
     - ``final_ss``
   * - top FF hold, flow's final report
     - +9.0 ps
     - +9.0 ps
     - ``final_ff``
   * - top cells (fill and taps left out)
     - 147,963
     - 147,920
     - stage reports
   * - flat SS setup
     - -5.3 ps at 5 endpoints
     - -0.3 ps at 1 endpoint
     - ``flat_timing_ss``
   * - flat FF hold
     - +14.4 ps
     - +12.9 ps
     - ``flat_timing_ff``
   * - partition budgets
     - 7 of 27 exceeded, by up to 71.5 ps
     - the same
     - ``partition_budgets``

The sign-off command's slack check on the R11 top (``--only slack``,
``runs/excerpts/rhodora_adj_signoff_r11_slack.txt``) passes 42 of 42 items:
setup +17.2 ps at SS (R10: +14.0 ps), at ``out_read[0]`` from
``result_ready``, and hold +3.7 ps as in R10, in shift mode at SS, so the
trim took nothing from the worst hold.

Every other target, the gate of both levels, the floorplan check, the
scan-shift simulation (16 and 80 chains), the reset simulation (6 and 21
resets), the equivalence of both routed netlists (EQUIVALENT) and the
hand-off constraint check pass on R11 as on R10.

What remains
------------

The last flat miss is ``result_ready`` into ``u_result_output.out_read[0]``,
-0.3 ps, 14.3 ps in the top's own timing. Its two hold buffers sit just ahead
of the register and serve a short path from another register as well; the
hold slack through them (26.1 ps in shift mode) leaves no room under the
rule above, so the hold delay would have to move onto the short path's own
branch. That has not been tried.

A further trial, R11b, raised the top's setup margin from 15 to 25 ps for
every repair stage. The final report then read -0.5 ps at SS with 1,570
more cells, so the margin stays at 15 ps.
