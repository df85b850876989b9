Runs R6 and R7: closure of the frozen design
============================================

Run R6 is `make signoff` at commit 2f547e4 with the RTL change of runs P2
and P3 (runs/r6_rtl.rst). Its stages up to detailed routing were built in its
folder while the clock, grid and global-route scripts changed, and
`make signoff` took them over because their inputs hashed the same as at
2f547e4; it then ran two repair rounds, fill, GDS, the hand-off views and the
full sign-off. Run R7 is `make signoff` at commit d0c350e (flow scripts of
45eec82), which adds a third repair round: it took R6's folder through the
second round, whose inputs hash the same, and ran the third round, fill, GDS,
hand-off views, the full sign-off with --record (runs/signoff.csv) and the
project's own checks. Neither was started from an empty folder. A first try
of R6 in another folder (R6a, below) was stopped after its first repair round.

Run B6 rebuilt R5's scripts (commit 2caac23) in an empty folder up to
detailed routing. It reproduced R5's placement, tree report and routed
sign-off setup (-0.609 ns) exactly, and its placed and routed databases
served the clock experiment E1 and the grid probes below.

Clock distribution
------------------

R5's tree, read on its routed layout with sign-off's parasitics
(flow/scripts/clock_report.tcl), was worse than the placement estimates that
the tree stage had reported: core_clk insertion from 2.792 to 3.991 ns at slow
(1.200 ns of skew, against 0.797 ns estimated), and three SRAM clocks less
than 0.5 ns ahead of their read registers (u_avg.u_ram_even 0.347 ns,
u_avg.u_ram_odd 0.417 ns, u_spec.u_ram_xf0 0.388 ns). The slowest clock
paths of B6 showed the causes:

- The tree builder treats the 120 clock gates of core_clk as macros and
  clusters them with its default diameter::

      [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.

  so a gate could hang on a buffer 1.8 mm away, behind six repeaters, and
  its registers were clocked 0.7 ns after the registers whose paths they
  capture.
- Tips of the H-tree that fell on a macro strip were moved off it, and their
  leaves stayed on them across the strip.
- Repeaters on the straight line from driver to load fell on macro strips;
  the one legalized above the middle strip drove 0.29 pF through the detour
  around it (the 266 ps clock pin of R5).
- Eight of the tree builder's delay buffers and most of the 301 repeaters
  stood in single rows, one of them along the rail pair at y = 915 to 919 um
  beside the middle strip, which is where R5's rail stacks failed.

The tree stage now clusters the gates within 100 um, moves each leaf buffer
to the tip of its own tree and level that clocks it earliest by the path
through the channels (counting 0.55 ns a millimetre), puts repeaters every
300 um along a path through the logic bands, the west and east columns and
the vertical channel on a 20 um grid, and places every repeater and macro
clock buffer on a legal site outside the macro halos. Every clock cell is
then moved, where needed, so that each 30 um stretch of rail (half the pitch
of a net's TopMetal1 straps) feeds at most one clock cell.

A first try of R6 also gave twelve cuts to every rail stack within 35 um of
a clock cell (3,309 stacks); global routing then overflowed by 5 at the
mouths of the vertical channel, and the repair's incremental route stopped
with GRT-0183. R6 gives nine cuts only to the stacks with a clock cell within
30 um on each side (1,229 stacks), and clears the tree's non-default rules
before global routing.

Grid
----

The grid probes kept B6's routed layout and ran sign-off's power and drop at
the peak window, then scripts/check_em.py, at 1.25 times the power. The
first three rows are B6's placement with the tree of experiment E1 (the tree
changes above, with at most two clock cells a stretch and R5's grid).

.. list-table::
   :header-rows: 1

   * - Layout
     - Via1 to Via4 rail stack, VDD / VSS
     - Metal1 rail, VDD / VSS
     - TopVia1 over an SRAM, VDD / VSS
   * - R5 (runs/r5_peak_em.txt)
     - 414% / 336%
     - 102% / 73%
     - 95% / 108%
   * - E1
     - 158% at (1,205.16, 510.30) / 198% at (335.16, 967.68)
     - 45% / 74%
     - 93% / 107%
   * - E1, 12 cuts on every stack within 40 um of an SRAM pin edge
     - 158% / 192%
     - 45% / 81%
     - 93% / 107%
   * - E1, 12 cuts on every stack within 35 um of a clock cell
     - 97% / 172% at (335.16, 1,149.12)
     - 53% / 77%
     - 93% / 107%

Widening the stacks beside the pin edges did not touch the worst ones, which
lay under clock cells elsewhere. Widening the stacks under the clock cells
brought VDD under its limit, and left the worst VSS stacks on the strap at
x = 335.16, the unfed VSS strap next to the first fed one, which passes the
current of the six unfed straps west of it. On the last probe the Via4 arrays
of the twiddle table's supply pins, next to the south-west VDD feed, came out
at 131% (36 cuts). So R6 takes 5 um SRAM straps (five TopVia1 rows and ten
Via4 rows where there were three and six), twelve cuts on the rail stacks of
the two unfed straps next to a fed one (416 stacks), and nine cuts on the
stacks with a clock cell on each side.

Timing
------

Placement of R6 repairs setup to a margin of 0.3 ns (placed WNS +0.364 ns
with ideal clocks at slow). After the tree the flow's estimate was -0.371 ns,
and at global routing -0.917 ns. The global-route repair strung rebuffer
chains on two carry paths (34 and 46 cells), which the stage now removes
before routing the whole design again. On R6a the repair that followed read
the stale routes of the nets that the chains had driven, and routed sign-off
setup came out at -3.38 ns; R6 repairs them on placement estimates first and
came out at -2.75 ns:

    fail setup/func/slow_1p08V_125C: -2.7509 ns (at least 0),
        u_fitter.length_q[0]$_DFF_P_/Q to u_fitter.u_residual.rd_last_index_q[8]$_DFFE_PN0P_/D;
        27 of 14040 endpoints miss, by 21.79 ns in all

The path is a handful of gates whose nets run from one logic band to the
other round the middle macro strip (a nand2_1 driving 0.33 pF), which the
placement estimates read as short wires over the strip. The repair rounds on
sign-off's parasitics then took it as follows.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at slow, func
     - Hold
     - Slew and capacitance pins
   * - R6, routed
     - -2.751 ns, 27 endpoints
     - -0.013 ns at fast (SRAM data pin)
     - 55 (the flow's count)
   * - R6, first round
     - -0.183 ns, 8 endpoints
     - -0.104 ns at fast (a scan path)
     - 
   * - R6, second round (R6's sign-off)
     - -0.274 ns, 8 endpoints
     - passes
     - 11 slew at slow, 2 capacitance
   * - R7, third round (R7's sign-off)
     - -0.199 ns, 5 endpoints
     - passes
     - 10 slew at slow, 1 capacitance

The last misses all sit on nets that cross a macro strip. The worst
capacitance pin is a buffer that the resizer put in for a long wire
(wire21265, a buf_1 at (778.1, 922.3) driving 458 fF at slow): its loads are
in the lower band, 350 to 700 um away beyond the middle strip, and the
resizer's buffer positions on the straight Steiner tree fall on the strip and
are legalized back beside the driver; eight of the ten slew pins are on the
same net. The other two are SRAM data pins driven by small cells over long
wires (u_spec.u_ram_power A_DIN[4] at 0.677 ns, u_phase.u_ram0 A_DIN[12] at
0.654 ns, against 0.595 ns). The hold delay cells that broke R5's SRAM pins
now drive them through a buffer, and none of them is among the misses. Buffering such nets along a path through the channels, as the clock
repeaters now are, is the fix that follows; it is not in R7. The setup misses
are the residual pass's 16 by 16 squaring, a path of 40 cells, launched from
res_value at 3.45 ns of clock insertion and captured at 2.75 ns: the two
registers hang on different branches of the tree, 0.7 ns apart. R7's tree
has more skew than R5's (below), so this path, which R5 met, now misses.

Clock figures on the routed layouts, with sign-off's parasitics
(flow/scripts/clock_report.tcl, one corner a session):

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R7
   * - core_clk insertion at slow, latest arrivals
     - 2.792 to 3.991 ns, skew 1.200 ns
     - 2.599 to 4.135 ns, skew 1.536 ns
   * - core_clk insertion at fast, earliest arrivals
     - 1.037 to 1.524 ns, skew 0.487 ns
     - 0.965 to 1.574 ns, skew 0.609 ns
   * - host_clk insertion at slow
     - 1.048 to 1.179 ns
     - 1.117 to 1.368 ns
   * - SRAM clock ahead of its read registers, slow
     - 0.347 to 0.914 ns, three under 0.5 ns
     - 0.428 to 0.802 ns, one under 0.5 ns (u_phase.u_ram0)
   * - sign-off clocks check
     - one clock pin at 266 ps against 150 ps
     - passes
   * - clock network power at typical over the peak window
     - 18.9 mW of 70.15 mW
     - 19.2 mW of 70.73 mW

The new tree meets every clock item of sign-off and keeps ten of the eleven
SRAM clocks in their window, but its skew at slow grew by 0.34 ns: leaves now
hang on tips by the real path round the strips and gates cluster locally,
which the tree builder does not balance against. Its 380 repeaters, against
301, cost 0.3 mW of clock power.

Sign-off of R7
--------------

R7's sign-off run judged every check in both modes at the slow, typical and
fast corners (SIGNOFF FAIL: 26 checks pass, slack and electrical open, rtl failed). The table gives the checks that are not plain
passes, and R6's figure where it differs.

.. list-table::
   :header-rows: 1

   * - Check
     - R7
     - R6
   * - slack
     - setup -0.199 ns at slow in func, 5 endpoints; hold passes
     - setup -0.274 ns, 8 endpoints
   * - electrical
     - 10 slew pins at slow (worst u_fitter.u_solver.hold_a_q[20]/D, 2.946 ns
       against 2.507 ns) and one capacitance pin (wire21265/X, 458 fF
       against 300 fF); fanout passes
     - 11 slew pins, 2 capacitance pins
   * - clocks
     - passes
     - passes
   * - rtl
     - fails: register pairing around the residual pass's segment registers
     - fails alike
   * - power
     - passes, 70.73 mW at typical over the peak window (clock 19.2 mW, SRAMs 27.9 mW)
     - 70.73 mW
   * - ir
     - passes, 0.68% (8.18 mV) against 1.6%
     -
   * - drc
     - passes, no violation
     - passes

The rtl check compares the final netlist with the RTL register by register.
On R7 and R6 the registers u_fitter.segment_q, read_segment and p_segment_q
stand unpaired on both sides under the same names, res_start has no partner
(synthesis merges it with out_first_q), and the registers and macro inputs
behind them are then reported unproved; one register is reported as
differing (u_fitter.p_segment_q). The check fails the same way on the placed
netlist of P3 (there the differing points are u_spec.control_1_q[0..1] and
eight twiddle-table address pins), before any tree or repair, so the failure
comes with the RTL change and synthesis and not with the layout. Equivalence
of the synthesized and final netlists passes, and so does the bench on the
final netlist with cell models. The cause is not found; the checker's own
advice is to keep the flip-flops' names through synthesis.

The project's own checks on R7 (`make checks` and `make handoff-readback` in
`make signoff`): 

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - check-xsim
     - pass
     - no control output unknown after reset (15,655 core and 13,267 host
       cycles)
   * - check-scan
     - pass
     - every chain shifts a 923-bit pattern in exactly its length (858 or 859
       flops on chains 0 to 6, 645 on chain 7)
   * - check-tm2
     - pass
     - no TopMetal2 shape
   * - check-em, drop
     - pass
     - 0.56% (VDD) and 0.85% (VSS) at 1.25 times 70.73 mW, against 2%
   * - check-em, currents
     - fail
     - see below
   * - handoff-readback
     - pass
     - every view read without warning, every net with loads annotated

Electromigration
----------------

runs/r7_peak_em.txt holds check-em's report per rail. At 1.25 times the
peak-window power, against 70% of the LEF limit:

.. list-table::
   :header-rows: 1

   * - Item
     - R5 (peak window)
     - R7
   * - Via1 to Via4 rail stack, VDD
     - 414%
     - 135.7% at (1,205.16, 797.58)
   * - Via1 to Via4 rail stack, VSS
     - 336%
     - 159.8% at (815.16, 22.68)
   * - Metal1 rail, VDD / VSS
     - 102% / 73%
     - 47% / 85%
   * - TopVia1 over an SRAM, VDD / VSS
     - 95% / 108%
     - 75% / 100.5%

The clock rows are gone from the hot spots. The worst VSS stack now sits on
the core's south rail at the first strap of the south VSS collector at a third of the width,
and the worst TopVia1 array under the north-west VSS feed pin, which takes
4.3 mA into the u_phase.u_ram0 straps; both are points where a feed hands
its current to the grid. The SRAM figures rest on the macros' Liberty power
at their LEF pins.

What is open
------------

Setup, slew and capacitance, the rtl check and electromigration stand open, each in
signoff/pending with its figure, and the README lists them with their causes. Both
remedies for the first two are in view: buffers along a path through the
channels for nets that cross a macro strip, and a tree whose gated branches
are balanced against the channels' longer paths. Three attempts at the setup
class (R5's RTL carry chains, then R6 and R7 with two and three repair
rounds) have missed it for different reasons.

A global-placement process of an aborted first start of R7 kept running and
rewrote R7's copy of the placed database and the chain report with the same
content (make found their hashes unchanged and did not rerun the stages after
them).
