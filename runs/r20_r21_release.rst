Runs R20 and R21: release 1.1 signed off
========================================

Run R19 ended SIGNOFF PASS with two of the project's checks failing
(runs/r16_r18_release.rst). Electromigration failed on one Via4 array of
10 x 6 cuts between the twiddle table's Metal4 VDD pin and its 5 um Metal5
strap at (728.67, 55.68), beside the south VDD feed, at 104.9% of its share.
The port-wire check failed on core_clk, whose pin buffer stood at the core's
edge with its input 10.9 um further in, 34.4 um from the pin by wire. Figures
are at slow in func unless named otherwise, and shares at 1.25 times the
workload power against 70% of the technology LEF's DCCURRENTDENSITY.

Fix
---

A Via4 array at an SRAM supply pin has as many rows of cuts as its Metal5
strap allows, and six columns across the 2.81 um pin, so the straps over the
SRAMs are widened. Each variant was probed on R19's final database,
regridded by flow/scripts/grid.tcl, analysed with R19's workload power per
cell and the kit's sheet resistances, and read by the electromigration check's
own rules. The same analysis without regridding reproduced R19's sign-off
figures exactly (104.9% and 93.0%). scripts/grid_overlap.py judged each grid
for shapes of the two nets that overlap.

.. list-table:: SRAM strap variants on R19's final database
   :header-rows: 1

   * - Strap width, centre above the macro's lower edge
     - Twiddle table's Via4 array
     - Worst other SRAM Via4 array
     - Overlapping supply shapes
   * - 5 um at 3 um (R19)
     - 105.2%, 10 x 6 cuts
     - 85.5% (same pin, next strap)
     - 0
   * - 7 um at 3 um
     - 89.0%
     - 64.9%
     - 68, the north macros' top VSS strap on the VDD edge jumpers
   * - 8 um at 3 um
     - 84.8%
     - 56.0%
     - 133, the same
   * - 7 um at 2 um
     - 79.9%, 14 x 6 cuts
     - 63.0%
     - 0
   * - 7 um at 1 um
     - 70.3%
     - 117.3%, a north macro's top VDD strap cut short to 3.84 um
     - 0
   * - 8 um at 1 um
     - 71.4%
     - 105.2%, the same strap cut short to 4.34 um
     - 0

A wider strap draws more of the current (0.638 mA through the array at 5 um,
0.755 mA at 7 um, 0.874 mA at 8 um), so the gain per um falls. 7 um centred
2 um above each macro's lower edge is the choice: its top strap on a north
macro keeps 0.84 um from the edge jumpers, as the 5 um strap did. The straps
now cover 70% of Metal5 over a macro, which signals hardly use there (R19 had
1,704 um of signal wire on Metal5 over the SRAMs, of 559,766 um on Metal5).

After the tree and its last legalisation, flow/scripts/cts.tcl turns the one
cell that each clock and reset port drives so that its input faces the pin
(R0 to MY on a R0 row, MX to R180 on a flipped one, where that brings the
input closer), and fixes it in place for the later stages.

Both changes are in commit 0492b1f, and scripts/grid_counts.py names the
array sizes from the via names.

Run R20 (commit 0492b1f)
------------------------

`make signoff THREADS=8` in a clean clone and an empty build folder, with run
R21 started 6 min later beside it. The whole run took 2 h 2 min:

.. list-table:: Stage times of R20
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 55 s
   * - floorplan, grid, global and detailed placement
     - 2 min 19 s
   * - clock tree and its repair
     - 7 min 31 s
   * - global route
     - 3 min 19 s
   * - detailed route
     - 11 min 25 s
   * - five repair rounds with their sign-off timing runs
     - 34 min 38 s
   * - final database and GDS
     - 59 s
   * - hand-off views
     - 1 min 34 s
   * - sign-off (DRC 3,413 s of it)
     - 56 min 54 s
   * - project checks, read-back and port wires
     - 2 min 56 s

The grid changed, so R20's placement is a new one (global placement HPWL
1,931,076 um against R19's 1,928,161 um). At the tree, the flow's analysis
widened 776 rail stacks to 12 cuts and 440 within 50 um of a macro to 9, and
the 96 channel VDD stacks have 9 cuts as on R19. The routed layout started
the repair at -0.773 ns with 17 setup misses and 124 electrical misses. The
first round's incremental route stopped:

::

    [ERROR DRT-1231] Pin u_spec.u_ram_power.u_macro/A_ADDR[5] does not have access point
    route: full reroute after incremental failed: DRT-1231

so the fallback cleared every signal wire (51,721) and routed again, which
made the round take 21 min 28 s and left 2 router violations. The second
round repaired the last shift hold miss (-0.035 ns), routed its 36 nets
incrementally and ended with none; rounds three to five found nothing to
repair. This is the first run in which the fallback ran; R18 and R19 never
hit DRT-1231. Whether the wider straps, which reach 1.5 um past the lower
edge of the R0 macros beside their signal pins, made the pin's access harder
was not examined.

Sign-off ends SIGNOFF PASS (29 checks; frozen, rebuilt, levels, faults and
record have nothing to judge).

.. list-table:: R19 against R20
   :header-rows: 1

   * - Figure
     - R19
     - R20
   * - setup, func slow
     - +0.1970 ns
     - +0.1972 ns
   * - setup, shift slow
     - +2.998 ns
     - +1.844 ns
   * - hold, worst (fast)
     - +0.0161 ns
     - +0.0306 ns
   * - core_clk skew, port skew, clock slew (typ)
     - 1.637 ns, 1.133 ns, 99 ps
     - 1.525 ns, 1.055 ns, 131 ps
   * - placed cells, cell area
     - 52,690, 872,443 um2
     - 52,662, 872,102 um2
   * - power over the peak window, of it clock and SRAMs
     - 72.44 mW, 20.90 and 27.91 mW
     - 72.75 mW, 21.29 and 27.91 mW
   * - drop at 1.25 times, VDD and VSS
     - 0.39%, 0.43%
     - 0.41%, 0.46%
   * - twiddle table's Via4 array beside the south VDD feed
     - 104.9%, 10 x 6 cuts
     - 84.3%, 14 x 6 cuts
   * - worst rail stack, VDD and VSS
     - 87.8%, 93.0%
     - 81.6% (six cuts), 85.3% (nine cuts)
   * - worst TopVia1 array, VDD and VSS
     - 44.9%, 57.0%
     - 46.3%, 59.5%
   * - wire from core_clk, host_clk, core_rst_n, host_rst_n to their cell
     - 34.4, 21.9, 25.2, 25.0 um
     - 24.7, 21.9, 21.6, 28.0 um
   * - SRAM clock lead over its read registers, slow
     - 0.539 to 0.840 ns
     - 0.450 to 0.841 ns

Every project check passes (runs/r20_checks.txt): the four-state simulation,
the scan shift through all eight chains (857 or 858 flops on chains 0 to 6,
645 on chain 7), electromigration with the drop (runs/r20_peak_em.txt), the
TopMetal2 check, the read-back of the hand-off views (36 nets without loads,
the unread SRAM data bits) and the port wires. The last line of check-em:

::

    PASS em: every strap and via below its limit, and the drop within 2%

The twiddle table's array carries 0.716 mA through 84 cuts. The worst rail
stacks are a six-cut VDD stack at (65.16, 1,024.38), on the west edge, at
81.6% and a nine-cut VSS stack at (755.16, 491.40) at 85.3%. The figures over
an SRAM rest, as before, on the macros' abstracts.

`signoff run --release` ran on R20's database in R20's clone, moved to the
commit that records R20 (d778703: runs/signoff.csv and an empty pending
list), at 8 threads beside R21's sign-off. It took 16 min (DRC 823 s, without
the kit's extra rules, which the command leaves out for a release of over
10,000 cells) and ended:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cleobury_rla: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run R21 (commit 0492b1f)
------------------------

The same commit, `make signoff THREADS=7`, in its own clean clone beside R20.
Its sign-off timing after detailed routing gave R20's figures to the last
digit, so placement, the tree and routing came out the same at 7 threads as
at 8. The repair rounds differ: the first round's incremental route stopped at
DRT-1231 on u_spec.u_ram_power.u_macro/A_ADDR[5] as R20's did, and the second
at DRT-1231 on u_spec.u_ram_xf1.u_macro/A_BM[20], so both fell back to a full
reroute. The run took 2 h 17 min and ends SIGNOFF PASS (29 checks) with every
project check passing: setup +0.2020 ns, hold +0.0192 ns at fast, shift
setup +1.921 ns, 872,148 um2, 72.74 mW, DRC 0 (3,434 s). Electromigration
gives the same items as R20 (81.6% VDD stack, 84.8% VSS stack, 84.3% at the
twiddle table's Via4 array), the drop is R20's, and the port wires are R20's
to the tenth of a um. Its SRAM leads at slow are 0.460 to 0.845 ns, with
u_avg.u_ram_even (0.460 ns) and u_phase.u_ram2 (0.475 ns) below 0.5 ns. Two
builds of one commit at 8 and 7 threads thus give the same verdicts.

What was not done
-----------------

- The SRAM clock lead: three macros lead their read registers by less than
  the plan's 0.5 ns at slow on R20's routed layout (u_avg.u_ram_even 0.450 ns,
  u_phase.u_ram2 0.478 ns, u_phase.u_ram1 0.494 ns). The tree stage aims at
  0.75 ns and moves a tap only below 0.5 ns on placement estimates. Their
  read paths keep at least 0.921 ns of setup slack at slow in a check with
  the flow's views and R20's sign-off parasitics, without sign-off's 5% OCV
  derate, and sign-off's setup passes. Nothing in `make signoff` checks the
  lead.
- host_rst_n's first cell, a buffer from the port buffering that faced its
  pin already, stands 28.0 um from the pin, close to the port-wire check's
  30 um.
- The cause of DRT-1231 in the repair rounds was not found.
