Run R38: release 1.6
====================

Release 1.5 (run R36) passed sign-off, yet its GDS broke the kit's wide-metal
space rule on Metal5 at one place: rule M5.f of the SG13G2 design rules
(section 5.17 Metaln), 0.6 um beside a line wider than 10 um over a parallel
run of more than 10 um, at (1917.41, 1410.64) in the north edge margin.
Sign-off's DRC did not show it. Release 1.6 mends the power grid there and
adds a project check of the rule on the final GDS. The RTL is unchanged.

The gap
-------

The north edge has VSS in its inner TopMetal1 lane and VDD in its outer lane.
Under each VSS feed pin the VDD lane is broken, and its current passes under
the pin on a Metal5 jumper 29.4 um long that spans both lanes, 19.42 um high.
The end of each VDD strap drops to a Metal5 jumper 15 um wide, centred on the
strap, that passes under the inner lane. At the VSS pin at 5/6 of the die
width the lane-break jumper runs from x 1,887.765 to 1,917.165 um, and the
VDD strap at x 1,925.16 um put its jumper at 1,917.66 to 1,932.66 um: 0.495 um
apart over the lanes' full 19.42 um, both wider than 10 um. At the pin at 1/6
the strap jumper overlaps the lane-break jumper (372.195 against 372.66 um),
at 1/2 it lies inside it, and on the south edge each strap jumper lies inside
a lane-break jumper or at least 5.4 um from one. The flow inputs of release 1.5 were built again as run R37
(commit 56fb1db, stopped in its sign-off once the GDS was written), and
check-wide-metal-space (at commit e0ea553) on its GDS finds that one gap and
no other::

    PASS wide_metal_space: M1.f no gap under 0.6 um beside a line wider than 10 um
    PASS wide_metal_space: M2.f no gap under 0.6 um beside a line wider than 10 um
    PASS wide_metal_space: M3.f no gap under 0.6 um beside a line wider than 10 um
    PASS wide_metal_space: M4.f no gap under 0.6 um beside a line wider than 10 um
      at 1917.41 1410.47 on M5
    FAIL wide_metal_space: M5.f 1 gaps under 0.6 um beside a line wider than 10 um

The marker's centre is that of the gap's facing edges as the check pairs
them; the gap itself spans y 1,400.93 to 1,420.35 um.

The fix
-------

flow/scripts/grid.tcl (aa0a90a) lets a strap's jumper either overlap a
lane-break jumper or keep 1 um from it: a jumper that would stand closer
without overlapping is trimmed on that side, and the stage stops if a trimmed
jumper no longer spans its strap. On R38 the one jumper concerned runs from
1,918.165 to 1,932.66 um, 14.495 um wide, and its TopVia1 array at the strap
end has 6 x 16 cuts (96) where the others have 6 x 17 (102). The grid
description (section Edge lanes) says so.

The check
---------

check-wide-metal-space (scripts/check_wide_metal_space.sh with the KLayout
deck scripts/wide_metal_space.drc) reads Metal1 to Metal5 of the final GDS,
macros included, against rules M1.f and Mn.f (sections 5.16 Metal1 and 5.17
Metaln), which ask the same 0.6 um; TopMetal1 and TopMetal2 have no such
rule. For each metal it takes the space check at 0.6 um with a
parallel run of more than 10 um, turns each pair of facing edges into the gap
between them, and keeps the gaps that touch the part of a shape wider than
10 um. Any gap fails, and up to ten are listed per metal with their centres.
It takes about 4 minutes on the full GDS, 3 of them on Metal1. Its bad input
(tests/cases/wide_metal_gap.py) draws the lane-break jumper and the strap
jumper as R37 had them, 0.495 um apart, two Metal1 plates 12 um square
0.5 um apart, and two narrow Metal3 lines 0.3 um apart that the rule does
not cover: the check fails with one gap on Metal5, one on Metal1 and none on
Metal3. The same plates 1.0 um apart pass. CI runs both.

The kit's own deck was run on the bad input as
`run_drc.py --table=metaln`: it reported no violation. Its M5.f compares
Metal5 with the part of Metal5 wider than 10 um by a two-layer separation
check, and that check, run alone in KLayout on the bad input, returned no
marker where the one-layer space check at 0.6 um returned one.
check-wide-metal-space stands in for that rule in the project's checks.

R38
---

`make signoff THREADS=7` in a clean clone of aa0a90a and an empty build
folder: synthesis to the clock tree 12 min, the rest of the flow and the
hand-off views 44 min, sign-off 61 min (DRC 3,688 s), the timing run on
revision 0.1.3 2 min and the project checks 23 min (16 of them the strict
antenna check). R37 ran beside it until R37's GDS was written, and CI for
14 minutes of the sign-off.
check-wide-metal-space was run in the same clone at commit e0ea553, which
changes no flow input. Excerpts are in r38_checks.txt.

Every figure is that of R36 or within rounding of it, except where listed:

- Sign-off: SIGNOFF PASS, 29 checks. Setup +0.1788 ns at slow
  (u_fitter.u_solver.chunk_data_q[3] to high_q[29], R36 +0.1789), +0.0822 ns
  before the repair rounds; hold +0.0386 ns at fast
  (u_host.u_fifo_in.g_entry[9].word_q[9] to g_entry[1].word_q[7]'s scan
  input); shift setup +3.030 ns. Power 63.91 mW, 11.78 mW of it in the clock
  network and 27.92 mW in the SRAMs. Drop 0.318% VDD and 0.309% VSS.
- Revision 0.1.3: setup +0.4893 ns, hold +0.0575 ns, 8 timing checks pass.
- Clock check: core_clk 2.053 to 2.730 ns at slow, skew 0.677 ns; SRAM leads
  0.542 to 0.836 ns.
- Electromigration at 1.25 times the peak-workload power: the worst VDD rail
  stack, at (905.16, 495.18) as on R36, carries 88.0% of its share (R36
  84.8%); the worst VSS stack 90.8% as on R36; every TopVia1 array 49.4% or
  less. The change at the VDD stack was not traced to a layout difference.
- Strict antenna check: passes with no net between 200 and 220 (R36 listed
  one at 200.9).
- Wide-metal space: passes on Metal1 to Metal5 (260 s at 2 threads).
- Release: `signoff run --release` on R38's database at the record commit
  07241d9 ends SIGNOFF PASS with 30 checks, record among them (18 of 18
  items).

Open
----

- R38 was run once.
- Sign-off's DRC passed release 1.5's GDS with the gap, and the kit's deck
  passes the check's bad input, so the wide-metal space rule rests on the
  project's check alone.
