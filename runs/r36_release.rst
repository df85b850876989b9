Run R36: release 1.5
====================

Release 1.4 (run R35) passed sign-off, yet its GDS broke the antenna rule on
one net into an SRAM. A read of R35's GDS by a stricter copy of the kit's deck
gave u_phase.u_ram0.u_macro/A_ADDR[1] a cumulative ratio of 230 on Metal4,
against the limit of 200. Neither sign-off's antenna check nor the router's
check_antennas sees the wire and the gate inside a macro, and the kit's own
deck counts a diode or driver that only a higher metal joins. A one-line
fault of the spectrum engine's ramp count also passed every test. Release 1.5
mends the layout and adds a check for each. The RTL is unchanged.

Antennas at the SRAMs
---------------------

Detailed placement now puts an sg13g2_antennanp in the first row in front of
each SRAM input pin and beside each gate that an SRAM output drives, before
legalization (9792dc2). Clock pins, whose leaf buffer stands in front of the
pin, and pins held by a tie cell get none. On R36 that is 599 diodes at SRAM
inputs and 444 at gates driven by SRAMs, each within 25 um of its pin. They
cost little at placement: legalization moved cells by 14,254 um in all,
against 10,166 um without the diodes, and placed setup read +0.269 ns against
+0.253 ns.

check-antenna-strict makes the stricter deck from the kit's at run time, runs
it on the final GDS and reads each item's cumulative ratio. A ratio above 220
fails, and ratios from 200 to 220 are listed. On R36's GDS it passes, in
16 min beside the sign-off's DRC and in 12 min alone, with one listed net
away from every macro::

    NOTE antenna_strict: _70553_/B (net net23202) at (1160.92, 936.48): ratio 200.9 on Metal2, within 220
    PASS antenna_strict: no input pin over a ratio of 220, 1 between 200 and 220, no item of another rule

That net's three diodes and its driver join it only from Metal3 up, so its
Metal2 share counts in full. Its bad input, an inverter on a 1 mm Metal2 wire
whose driver joins only on Metal3, fails at a ratio of 1241.9, and the same
layout with a diode beside the gate passes. The kit's own deck passes the
bad input.

Ramp selection
--------------

With rtl/rla_spectrum.sv's count of complete ramps run down instead of up
(``skip_q - 4'd1``), the count reaches its end after 5 residual passes
instead of 11. No bench let the engine go free before the 12th ramp after a
selection, so the engine's busy state hid the count and every test passed.
check-spectrum-select feeds 37 ramps of 1,024 samples through the full RTL:
13 back to back, 12 with gaps of 776 cycles, where the engine is free from
the 7th ramp after a selection, and 12 with gaps of 306, free from the 10th.
It checks every log entry's selected bit against the rule of the interface
specification (section Spectrum engine), the selected ramps 0, 12, 24 and
36, each spectrum read-out's arrival and the final status counts. It passes
on the RTL in 22 s and fails on the mutant::

    FAIL spectrum_select: ramp 19 (gap 776) was selected after only 6 complete ramps since ramp 12, the engine surely free
    FAIL spectrum_select: ramp 27 (gap 306) was selected after only 7 complete ramps since ramp 19, the engine surely free

Six other faults of the selection were tried once on scratch copies of the
RTL and not kept. The check caught all six. Two of them, a threshold of 10 or
more and a count of cycles in place of ramps, passed every run of the
top-level testbench (built with Verilator, not through sign-off). The other
four, a count reset to 0, thresholds of exactly 10 and 12, and res_start
dropped from the selection, failed runs of the testbench too.

Layout run
----------

R36 is ``make signoff THREADS=7`` in a clean clone of 9792dc2 with an empty
build folder. The commits after it change only the project's checks,
documents and run records, so every flow stage hashes the same inputs.
Figures are sign-off's, on its extraction of the routed database, at slow in
func unless named otherwise.

The routed database met setup and hold before any repair round (+0.0822 and
+0.0328 ns). The first round repaired setup to +0.1789 ns, and the rounds
after it found nothing to repair, so one round changed anything. The worst
setup path is again the fitter solver's (u_fitter.u_solver.chunk_data_q[3]
to high_q[29]) and the worst hold path a scan connection in the host input
FIFO (u_host.u_fifo_in.g_entry[9].word_q[9] into g_entry[1].word_q[7]/SCD,
+0.0386 ns at fast). The router and the route stage's antenna repair left no
violation, and sign-off's antenna check passes.

::

    SIGNOFF PASS cleobury_rla: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: period_ns=8.474 setup_slack_ns=0.48844 hold_slack_ns=0.057461 ...   (revision 0.1.3, --only timing)
    PASS clock: core_clk insertion, register skew and sram leads within their limits
    PASS em: every strap and via below its limit, and the drop within 2%
    PASS antenna_strict: no input pin over a ratio of 220, 1 between 200 and 220, no item of another rule
    PASS spectrum_select: every ramp's selected bit followed the count of complete ramps and the engine's state

.. list-table:: R35 against R36, slow corner in func unless named
   :header-rows: 1

   * - Figure
     - R35 (eaeb415)
     - R36 (9792dc2)
   * - Setup before the first repair round
     - +0.0999 ns
     - +0.0822 ns
   * - Setup, final
     - +0.1963 ns on 0.1.4, +0.5596 ns on 0.1.3
     - +0.1789 ns on 0.1.4, +0.4884 ns on 0.1.3
   * - Setup in shift
     - +3.194 ns
     - +3.031 ns
   * - Hold, worst (fast)
     - +0.0480 ns on 0.1.4, +0.0647 ns on 0.1.3
     - +0.0386 ns on 0.1.4, +0.0575 ns on 0.1.3
   * - core_clk insertion and skew, slow
     - 2.113 to 2.739 ns, 0.626 ns
     - 2.053 to 2.730 ns, 0.677 ns
   * - core_clk insertion and skew, typical
     - 1.339 to 1.752 ns, 0.413 ns
     - 1.302 to 1.748 ns, 0.446 ns
   * - core_clk insertion and skew, fast
     - 0.791 to 1.049 ns, 0.258 ns
     - 0.775 to 1.048 ns, 0.273 ns
   * - host_clk insertion and skew, slow
     - 1.029 to 1.532 ns, 0.504 ns
     - 1.028 to 1.565 ns, 0.538 ns
   * - SRAM leads, slow
     - 0.536 to 0.861 ns
     - 0.542 to 0.837 ns
   * - Peak-window power
     - 63.93 mW
     - 63.91 mW
   * - Worst rail stacks at 1.25 times that power, share of 70% of the LEF
       limit
     - 86.7% VDD, 83.4% VSS
     - 84.8% VDD, 90.8% VSS
   * - Static drop at 1.25 times
     - 0.40% VDD, 0.39% VSS
     - 0.40% VDD, 0.39% VSS
   * - Cell area, core used
     - 853,474 um2, 64.5%
     - 858,710 um2, 64.7%
   * - Antenna, strict reading of the final GDS
     - u_phase.u_ram0.u_macro/A_ADDR[1] at 230 on Metal4 (not run here; the
       reading of release 1.4's GDS)
     - none above 220, one net at 200.9 on Metal2
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

`signoff run --release` on R36's database at the record commit da6d558
ended SIGNOFF PASS with 30 checks passing, record among them (18 of 18
items), in 17 min.

The diodes add 5,236 um2 of cell area. The worst VSS rail stack rose from
83.4% to 90.8% of its share and stays below its limit. The setup margin at
the end is 17 ps less than R35's and above the design plan's +0.10 ns.

What was not run or failed
--------------------------

- The strict antenna reading of release 1.4's GDS was not repeated here, and
  R35's database was not rebuilt. Its figure is the one stated above.
- check-antenna-strict lists one net at 200.9 on Metal2, _70553_/B (net
  net23202), whose three diodes and driver join it only from Metal3 up. It
  is within the 220 that the check allows and above the technology LEF's
  200. It lies away from every macro.
- SRAM clock pins and pins held by a tie cell have no diode. The strict
  reading shows none of their nets over 200 on R36.
- check-antenna-strict takes 12 to 16 minutes on the final GDS, so CI runs
  only its bad inputs, which take seconds.
- In check-spectrum-select the engine's busy state never decides a ramp at
  which the count is reached, and the memory clear and the twiddle table
  are always ready before ramps start. Only N = 1,024 and one reset are
  covered. The top-level testbench covers those terms.
- R36 was run once. The pair R33 and R34 shows the flow repeating at an
  earlier commit.
- The mutants that survive the top-level testbench are those of R35 (26 of
  30 and 18 of 20, runs/r31_r35_release.rst).
