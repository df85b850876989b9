Runs R4 and R5: the frozen RTL through full sign-off
====================================================

Run R4 is `make signoff FLOW_BUILD=build/r4` from an empty build folder at
commit bb91f7d, with the RTL frozen at c49375d. It synthesized, placed, built
the clock trees, routed, ran one post-route repair round on sign-off's
parasitics, filled, wrote the GDS and the hand-off views, and went through one
full sign-off run in both modes at every corner. Run R5 took R4's folder after
its first repair round and ran the second repair round of commit b364cd5, then
fill, GDS, hand-off views and a second full sign-off run,
`signoff run signoff/cleobury_rla.toml -D flow=build/r5 -j 8 --record`, whose
figures are in runs/signoff.csv. R5's first round is therefore the one of
commit bb91f7d (one antenna round without margin), and a clean build at
b364cd5 would differ there.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time at 8 threads
     - Result
   * - synthesis
     - 1 min
     - 598,710 um2 of cells without the ABC buffers
   * - floorplan, grid, placement
     - 4 min
     - die 2,273.36 x 1,420.85 um, starting utilization 56.21%
   * - clock trees and repair
     - 5 min
     - core_clk 5,885 registers at 2.98 to 3.77 ns (slow), host_clk 645 at
       1.09 to 1.22 ns; every SRAM clock 0.51 to 0.91 ns ahead of its read
       registers (runs/r5_clock_tree.txt, placement estimates)
   * - global route and repair
     - 4 min
     - no overflow; Metal2 47.6%, Metal3 45.2%, Metal4 14.1%, Metal5 15.2% used
   * - detailed route
     - 15 min
     - no violation
   * - repair round 1 (R4 and R5), with its sign-off timing run
     - 20 min
     - sign-off setup -0.609 ns before, -0.140 ns after; hold repaired
   * - repair round 2 (R5), with its sign-off timing run
     - 20 min
     - sign-off setup -0.134 ns after; antennas repaired in two rounds
   * - fill, GDS, hand-off views
     - 5 min
     - no TopMetal2 shape

Scan is stitched into eight chains of 840, 841, 841, 840, 841, 841, 841
(core_clk) and 645 (host_clk) flops.

Sign-off
--------

Both runs judged every check in both modes at the slow, typical and fast
corners. The table gives R5's results, with R4's where they differ.

.. list-table::
   :header-rows: 1

   * - Check
     - R5
     - Figure or cause
   * - lock, design, size, structure, equiv, rtl, crossings, placement, grid
     - pass
     - 45,735 cells at synthesis, 36,699 without buffers; 6,530 registers
   * - bench, coverage, mutants
     - pass
     - V = 943; 98.9% of lines and 98.3% of branches; the three survivors of runs/r1_signoff.rst
   * - gatesim
     - pass
     - the bench on the final netlist, with cell models
   * - parasitics, corners, constrained, sdc, exceptions, macros, routing
     - pass
     - no router violation, 2.73 m of wire
   * - antenna
     - pass
     - R4: one net at a ratio of 298 against 200, repaired in R5's second round
   * - power
     - pass
     - 63.9 mW at typical over the sustained workload (18.3 mW of it in the clock network, 24.6 mW in the SRAMs)
   * - ir
     - pass
     - 0.52% on VDD and 0.64% on VSS against 1.6%
   * - lvs
     - pass
     - the SRAMs are the kit's black boxes
   * - drc
     - pass
     - no violation; the SRAMs are the kit's black boxes and density was not checked (R4: no violation either)
   * - slack
     - open
     - setup -0.134 ns at slow in func on 6 endpoints (R4: -0.140 ns on 8);
       hold passes in both modes, worst +0.025 ns at fast
   * - clocks
     - open
     - one register clock pin at 266 ps against 150 ps at typical; latency
       3.04 ns and port skew 0.77 ns at slow
   * - electrical
     - open
     - 6 slew pins at slow, 2 capacitance pins in shift; fanout passes

The worst setup path runs from the spectrum engine's stage-halving flags
(u_spec.halved_q) through the power shift into the 60-bit power accumulator::

    fail setup/func/slow_1p08V_125C: -0.1341 ns (at least 0),
        u_spec.halved_q[0]$_DFFE_PN0P_/Q to u_spec.u_power.accumulator_q[58]$_DFF_P_/D;
        6 of 13789 endpoints miss, by 0.609 ns in all

The project's own checks on R5 (`make check-xsim check-scan check-tm2 check-em`
with FLOW_BUILD and EM_SIGNOFF set to R5's folders), each also run on its bad
input, where it failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - check-xsim
     - pass
     - no control output unknown after reset in a four-state Icarus run
   * - check-scan
     - pass
     - every chain of the final database shifts a 905-bit pattern in exactly
       its length
   * - check-tm2
     - pass
     - no TopMetal2 shape among 10,778 TopMetal1 shapes
   * - check-em, drop
     - pass
     - 0.66% (VDD) and 0.80% (VSS) at 1.25 times the power, against 2%
   * - check-em, currents
     - fail
     - Via1 to Via4 rail stacks at 411% (VDD) and 334% (VSS) of 70% of the
       limit at 1.25 times the power, one VDD rail segment at 103%, TopVia1
       at 86% (VDD) and 97% (VSS)


What is open
------------

The setup misses, the slew and capacitance pins, the clock pin and the
electromigration of the rail via stacks stand in signoff/pending. Each repair
round only resizes cells on the failing setup paths; a second round gained
6 ps on the first. The hold delay cells that the repair puts at SRAM data pins
drive them slowly, and the repair reads their new nets with wire-load
estimates until the next round. The clock repeater behind the slow clock pin
stands above the middle macro strip because its straight-line position fell
on the strip, and the same rows of repeaters beside the SRAM pin edges carry
the rail via stacks' worst currents (doc/grid.rst). The layout of the next
run should keep clock repeaters off macro strips and spread them over rows.
