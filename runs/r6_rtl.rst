Runs P2 and P3: setup paths shortened in the RTL under the freeze
=================================================================

Run R5's sign-off missed setup at the slow corner in func after two post-route
repair rounds, which only resize cells and gained 6 ps on the second round::

    fail setup/func/slow_1p08V_125C: -0.1341 ns (at least 0),
        u_spec.halved_q[0]$_DFFE_PN0P_/Q to u_spec.u_power.accumulator_q[58]$_DFF_P_/D;
        6 of 13789 endpoints miss, by 0.609 ns in all

The six endpoints are the spectrum engine's power accumulator and the residual
pass's saturation flag. Both are carry chains that resizing cannot shorten:
the stage-halving count selects the power shift, which feeds the 60-bit add
into accumulator_q, and the 26-bit subtraction of the fit from the phase feeds
the clamp compare ahead of res_value and stat_saturated. This reason from a
report allows an RTL change under the freeze, which keeps the outline.

Change
------

- rla_spec_power registers the shifted power (scaled_q) ahead of the add. The
  spectrum engine reads the bin one cycle later (valid_q[4]), adds at valid_q[6]
  and writes at valid_q[7], which is still the free cycle between two reads of
  the accumulator SRAM.
- rla_fit_residual registers the residual before the clamp, so the clamp, the
  saturation flag and res_value take a cycle of their own and the residual
  stream leaves the fitter one cycle later.
- rla_fit_residual registers the segment's c coefficient ahead of its second
  difference, and read_segment moves to the next segment three cycles ahead of
  its first sample instead of two. The baseline placement of this run showed
  that path at +0.18 ns once the first two were shortened.

Every result is unchanged to the bit, and no latency at the ports changes. The
spectrum engine ends its power accumulation one cycle later, and the log entry
leaves one cycle later, well within the 64 cycles that the plan allows it.
`signoff run --only lock,design,bench,coverage,mutants` passes: 12 bench items,
V = 943, and the three known survivors of run R1 (two in the solve-matrix
generator, one synchronizer stage without reset).

Placed timing
-------------

Both placements ran `make place` with 4 threads, the RTL of c49375d (run P2)
and the changed RTL (run P3), with the outline fixed at
2,273.36 x 1,420.85 um. Slack is read after detailed placement at the slow
corner in func, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2, RTL of c49375d
     - P3, changed RTL
   * - WNS
     - +0.135 ns
     - +0.194 ns
   * - TNS
     - 0
     - 0
   * - worst accumulator_q endpoint
     - +0.39 ns
     - +0.89 ns
   * - worst residual endpoint (res_value, stat_saturated)
     - +0.21 ns
     - +1.40 ns (residual_wide_q)
   * - worst second_q endpoint
     - not among the worst 40
     - +2.50 ns
   * - logic cells after buffer removal
     - 36,701
     - 36,412
   * - cells at synthesis, with buffers
     - 45,746
     - 45,514
   * - standard-cell area at floorplan
     - 598,710 um2
     - 602,232 um2
   * - starting utilization
     - 56.21%
     - 56.32%

The worst endpoints before the change were the butterfly's 16 by 16 products
(product_c_q, product_s_q, +0.14 to +0.28 ns), res_value and stat_saturated
(+0.21 to +0.29 ns), one status counter in the packetizer (+0.28 ns) and the
solver's low_q (+0.29 ns). After the change they are the fitter's capture
offset_q, launched from length_q (+0.19 to +0.23 ns), the solver's 73-bit
acc_q (+0.22 to +0.29 ns) and the averager's square_q (+0.29 ns). The two
classes of run R5 are gone from the top of the report.

What followed
-------------

P2 and P3 placed with the flow's setup repair stopping at zero. The flow then
gained a setup margin of 0.3 ns at placement, and run R6 placed the changed
RTL at +0.364 ns (runs/r6_r7_closure.rst). The paths at the top change from one
placement to the next: the butterfly products stood at +0.14 ns in P2 and at
+0.59 ns in a placement of an intermediate version of this change. The
offset_q path of P3 is a 7-bit compare against length_q - 1 whose cells were
placed far apart; it is not a carry chain.

Moving read_segment a cycle earlier reads the last segment's coefficients a
cycle sooner, which leaves the solver one cycle less to finish segment 7
before it is read. Only the bench checks that margin, and it passes in every
run, the length runs included.
