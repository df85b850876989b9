Runs R16 to R19: every grid strap fed at both ends
==================================================

Release 1.0 (runs R14 and R15) ended SIGNOFF PASS, but electromigration of the
grid at 1.25 times the peak-workload power failed: a VSS rail stack at 151.5%
of its share, a six-cut VDD stack in the vertical channel at 109.7% and the
VSS TopVia1 array under the north-west feed at 107.4% (runs/r14_peak_em.txt).
These runs build the fourth grid, in which every TopMetal1 strap is joined to
a feed of its own net at both ends, and bring the incremental repair round
into the flow. Figures are at slow in func unless named otherwise, and shares
at 1.25 times the workload power against 70% of the technology LEF's
DCCURRENTDENSITY.

Cause
-----

scripts/em_split.py splits the current of R14's worst items into the load of
the cells on their own rail span and the current that passes through them
sideways (runs/r14_em_split.txt). Of the 39 VSS stacks over their share,
1.85 of 2.29 mA was sideways flow and 0.26 mA clock cells. The three worst
VSS stacks, on the south rows beside the south VSS feed at a third of the
width, had no local load at all: 0.065 to 0.071 mA ran down the north-fed
strap at x = 755.16, east along the rails and up the strap at 815.16 to the
south collector. The worst VDD stack, in the vertical channel, was all local
load, half of it three clock buffers. The north-west VSS feed pin carried 36%
of its net, and the TopVia1 array under it took about 40% of its current
along its Metal5 strap from the six unfed VSS straps to the west.

Fix
---

- flow/scripts/grid.tcl (sourced by pdn.tcl) gives each edge a TopMetal1 lane
  of each net along its full width. The outer net's straps pass under the
  inner lane on 15 um Metal5 jumpers, and the outer lane passes under each of
  the inner net's feed pins on Metal5. The feed pins keep their x positions.
  The unfed-strap widening (12 and 18 cuts) is gone.
- At the tree stage the flow's own grid analysis (kit sheet resistances,
  activity 0.2) widens every stack that it loads above 60% of the six-cut
  share, to 12 cuts or to 9 within 50 um of a macro. The rule-based clock
  widening and the 150 hottest stacks of each net are gone. On a channel rail
  whose stack the analysis loads above 60%, one clock cell stands across the
  channel.
- flow/scripts/eco.tcl routes again only the nets that a round touched, with
  a full reroute as the fallback, and delays single capturing registers.
- Clock and reset pins each drive a buffer beside the pin, and cells that
  drive nothing are removed after the tree and before each repair round.

The probes on R14's layout that chose the grid and the tree-stage rules are
in the power grid variants record (runs/grid_history.rst, section Every strap
fed at both ends).

Run R16 (commit 787476d)
------------------------

`make signoff THREADS=12` in a clean clone and an empty build folder. The
flow reached the routed layout in 24 min. At the tree the analysis flagged 37
channel rails, 368 clock cells moved off them, no channel stack was above its
share (the most loaded at 87%), and 731 stacks got 12 cuts and 385 got 9
(R14: 1,259 widened by the clock and hot-stack rules, and 600 by the unfed
rule). Global routing had no overflow, with 178,119 Metal2 and 440,178 Metal4
resources against R14's 177,343 and 437,724. The routed layout started the
repair at -0.295 ns.

The first repair round put one-drive buffers on long nets, which a round
reads without wires until the next round, and a clock gate's enable path
(u_frontend.fe_freq[1] to u_detect.u_gate_window) fell to -1.135 ns, where
repair_timing did not take the gating check:

::

    fanout21981/X (sg13g2_buf_1)   259.8 fF   slew 1.637   delay 1.295

Two more rounds left it at -0.975 and -0.916 ns. R16 was stopped in its
fourth round. The electrical repair of the rounds now leaves out buf_1 and
buf_2 (commit 61df317).

Run R17 (commit 61df317)
------------------------

The same command in a new clean clone. Placement, tree and routed layout
equal R16's. Its rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Start: setup / hold / electrical
     - Round
     - Time
   * - 1
     - -0.295 / -0.027 / 94
     - repair, 4 clock gates delayed, incremental route of 476 nets
     - 667 s
   * - 2
     - -2.455 / +0.001 / 2
     - repair, 2 gates and 8 registers delayed, 71 nets
     - 456 s
   * - 3
     - -0.545 / -0.029 / 0
     - repair, 8 registers delayed, 37 nets
     - 274 s
   * - 4, 5
     - +0.200 / +0.030 / 0
     - nothing to repair
     - 52 s each

With buf_1 and buf_2 left out, the first round's fanout repair took a delay
cell for a buffer:

::

    fanout21981/X (sg13g2_dlygate4sd3_1)   346.4 fF   slew 1.782   delay 2.004

Every route of the rounds was incremental and ended with no violation. The
flow reached the GDS in 57 min. Meanwhile, sign-off's DRC and LVS ran on a GDS
streamed from R16's third-round database (`signoff run --only drc,lvs`, 3
threads). LVS found VDD shorted to VSS, and DRC found 80 TopVia1 width (TV1.a)
and 60 spacing (TV1.b) markers; every other deck was clean:

::

    fail shorts: 1 shorts: VDD [place17671/VDD (1594.08, 1151.01)] with VSS [place17671/VSS (1594.08, 1151.01)]
    fail rule/TV1.a: 80 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 um' at (1151.95, 1417.00) ...
    fail rule/TV1.b: 60 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (761.60, 2.38) ...

The TopVia1 array that joins an outer strap's jumper to the outer lane stood
under the other net's feed pin at two straps (VDD at x = 1,145.16 under the
north VSS pin at 1,139.68, VSS at 755.16 under the south VDD pin at 744.79),
where its TopMetal1 met the pin, and beside a lane break its cuts overlapped
or crowded those of the break's own arrays. scripts/grid_overlap.py, written
for this, finds on R17's pdn database 2 overlapping VDD and VSS shapes and 140
TopVia1 cut pairs closer than 0.42 um. R17 has that grid, so it was stopped
before its hand-off views and sign-off. Its final database served only for
the power and drop reading below.

Power and drop on R17's final layout
------------------------------------

`signoff run --only power,ir` (2 threads) on R17's final database, then
scripts/check_em.py on its results. The shorted edge arrays do not enter
this reading, since the analysis takes one net at a time.

::

    ir: VDD drop 0.319% at the workload power, 0.398% at 1.25 times it (limit 2%)
    ir: VSS drop 0.333% at the workload power, 0.416% at 1.25 times it (limit 2%)
    Via1       6 cuts    via1_2_5000_440_1_6_410_410 at (1205.16, 820.26)   0.0748 mA   123.3%  above the limit
    Via1       9 cuts    via1_2_5000_440_1_9_410_410 at (755.16, 158.76)    0.0842 mA    92.5%
    FAIL em: 4 layers or rails over their limit

Every VSS item is within its share, the north-west TopVia1 array at 50.5%.
Four VDD rail stacks are over, all at x = 1,205.16 in the vertical channel
between the middle strip's macro columns: 123.3%, 108.8%, 108.2% and 104.1%,
each carrying three clock buffers (sg13g2_buf_8, 0.015 to 0.024 mA each at the
workload power). Each VDD rail of that channel has one stack, and the rails
that the tree-stage analysis had not flagged took the cells that the
spreading moved off the flagged ones; the analysis, with its nominal
activity, read at most 87% there. A global-route probe on R18's tree with all
96 channel VDD stacks at nine cuts, which takes 123% down to 82%, routed
without overflow (Metal2 to Metal5 at 48.8%, 46.7%, 14.5% and 15.5%, against
R13's overflowing tries with every channel stack beside a clock cell widened).

Run R18 (commit ea91942)
------------------------

The grid cuts the outer lane's arrays away from each lane break and its own
arrays; a jumper there joins the break's Metal5. An overlap probe on the new
pdn database finds no VDD and VSS shapes overlapping on any layer, and two on
R17's. The electrical repair of a round also leaves out the delay cells.

`make signoff THREADS=12` in a clean clone and an empty build folder, on an
otherwise idle machine (a second run started 23 min after it and shared the
machine from then on). Stage times, from the make log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, grid
     - 1 min 5 s, 4 s, 10 s
   * - global and detailed placement
     - 153 s, 26 s
   * - clock tree, with the grid analysis and widening
     - 487 s
   * - global route, detailed route
     - 273 s, 507 s
   * - repair rounds with their sign-off timing runs
     - 48 s + 438 s (round 1), then four rounds with nothing to repair,
       about 105 s each
   * - final database, GDS, hand-off views
     - 13 s, 16 s, 98 s
   * - sign-off (`signoff run --record`, 12 threads)
     - 54 min 48 s, DRC 3,287 s of it
   * - project checks, read-back, port wires
     - 3 min
   * - whole `make signoff`
     - 1 h 41 min

At the tree the analysis flagged 34 channel rails and 368 clock cells moved;
731 stacks got 12 cuts and 385 got 9 (734 and 385 as built). Global routing
had no overflow. The routed layout started the repair at -0.479 ns, hold
-0.039 ns and 84 electrical misses; the one repair round delayed three clock
gates and one register, routed 460 nets again incrementally with no
violation, and left setup +0.169 ns, hold +0.011 ns and no electrical miss.

Sign-off ends SIGNOFF PASS (29 checks; frozen, rebuilt, levels, faults and
record have nothing to judge):

.. list-table::
   :header-rows: 1

   * - Figure
     - R18
     - R14
   * - setup, func slow / shift slow
     - +0.1687 / +3.017 ns
     - +0.0588 / +2.960 ns
   * - hold, worst (fast)
     - +0.0107 ns
     - +0.0246 ns
   * - placed cells, cell area, utilization
     - 52,686, 872,289 um2, 65.1%
     - 52,827, 873,902 um2, 65.2%
   * - power over the peak window, clock network, SRAMs
     - 72.42 mW, 20.86 mW, 27.91 mW
     - 72.27 mW, 20.75 mW, 27.91 mW
   * - static drop, worst net (sign-off's ir check)
     - 0.340%
     - 0.674%
   * - core_clk skew / port skew / clock slew
     - 1.670 / 1.131 ns / 96 ps
     - 1.629 / 1.129 ns / 104 ps
   * - SRAM clock lead at slow (runs/r18_clock_tree.txt)
     - 0.554 to 0.863 ns
     - 0.518 to 0.871 ns
   * - DRC / LVS / routing / antenna
     - 0 / passes / passes / passes
     - 0 / passes / passes / passes

The project's checks (runs/r18_checks.txt): the four-state simulation, the
scan shift of all eight chains, the TopMetal2 check and the read-back of the
hand-off views pass. The read-back counts 36 nets without loads, the unread
SRAM data bits, where R14 had 37; the 37th was the output of the buffer that
the flow now removes. Electromigration fails on three VDD stacks in the
vertical channel, and the port-wire check fails on core_clk, whose buffer
stands 34.4 um from its pin against the check's 30 um.

.. list-table:: Electromigration at 1.25 times the peak-window power (runs/r18_peak_em.txt)
   :header-rows: 1

   * - Item
     - R14
     - R18
   * - rail stacks over their share, VDD / VSS
     - 7 / 39
     - 3 / 0
   * - worst VDD stack
     - 109.7% (1,205.16, 910.98), 6 cuts
     - 118.6% (1,205.16, 820.26), 6 cuts
   * - worst VSS stack
     - 151.5% (815.16, 22.68), 6 cuts
     - 92.9% (755.16, 158.76), 9 cuts
   * - VSS TopVia1 array at (395.16, 1,390.26)
     - 107.4%
     - 50.5%
   * - edge jumpers (Metal5) and their TopVia1 arrays, worst
     -
     - 53.6% and 57.0%
   * - feed pins, largest at 1.25 times, VDD / VSS
     - 18.2 / 27.0 mA
     - 18.4 / 19.9 mA
   * - north-west VSS feed's share of its net
     - 36%
     - 26%
   * - drop at 1.25 times, VDD / VSS
     - 0.52% / 0.84%
     - 0.40% / 0.43%

The report of check_em.py names the worst item of each layer only. Read
again after R19, the currents of R18 hold a second item over its share
behind the stacks: the Via4 array of 10 x 6 cuts between the twiddle table's
Metal4 VDD pin and its Metal5 strap at (728.67, 55.68), at the same 104.9% as
on R19 (below). The three stacks over their share each carry three sg13g2_buf_8 of the clock
trunk (0.015 to 0.023 mA each at the workload power) on the single VDD stack
of their channel rail. The electromigration target thus stays open after a
fourth grid: the remaining miss is local clock load in the channel, not the
feed topology, and the next step is the channel's VDD stacks at nine cuts
(the probe above routed without overflow).

What was not done: `signoff run --release` was not run on R18; the hand-off
views' timing was not compared with R14's beyond the read-back; the clock
insertion and scan tables of the integration notes stay R14's.


Run R19 (commit f587702)
------------------------

R18's commit with every VDD rail stack in a channel between macros at nine
cuts (96 stacks), after R18's three channel stacks and the global-route probe
above. `make signoff THREADS=8` in a clean clone and an empty build folder,
started 23 min after R18 at low priority and sharing the machine with it: the
flow to the GDS took 48 min, the sign-off 56 min, and the whole run 1 h 49 min.
Global routing had no overflow. The routed layout started the repair at
-0.776 ns; the one repair round (3 gates and 1 register delayed, 467 nets
routed again incrementally) left setup +0.197 ns, hold +0.016 ns and no
electrical miss.

Sign-off ends SIGNOFF PASS (29 checks): setup +0.1970 ns at slow in func and
+2.998 ns in shift, hold +0.0161 ns, 52,690 placed cells and 872,443 um2,
72.44 mW over the peak window, drop 0.340%, core_clk skew 1.637 ns and port
skew 1.133 ns, DRC 0, LVS, routing and antenna passing; every SRAM clock leads
its read registers by 0.539 to 0.840 ns at slow (runs/r19_clock_tree.txt).
The project's checks (runs/r19_checks.txt): the four-state simulation, the
scan shift, the TopMetal2 check and the read-back pass (36 nets without
loads); port-wires fails on core_clk at 34.4 um, as on R18.

Electromigration (runs/r19_peak_em.txt): no rail stack is over its share
(87.8% VDD and 93.0% VSS at worst, both nine-cut stacks), and the channel's
VDD stacks that R18 had at up to 118.6% are within it. Straps, lanes,
jumpers and TopVia1 arrays pass as on R18, and the drop is 0.39% and 0.43% at
1.25 times. One item fails:

::

    FAIL em: VDD Via4 worst via 60 cuts, 0.6364 mA, 0.01061 mA per cut, 104.9% of 0.0101, via4_5_2810_5000_10_6_480_480 at (728.67, 55.68)

It joins the twiddle table's Metal4 VDD pin at its east end to the Metal5
strap, beside the south VDD feed at x = 744.79. Its current rests on the
macro's abstract, which the analysis joins across all of the macro's pins,
so current can cross the macro between its pins. The electromigration target
thus stays open after the fourth grid with this one item at 104.9%; the next
step is more Via4 cuts at the pins of that macro beside the feed. R19 is the
run of release 1.1.
