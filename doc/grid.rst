Cleobury-RLA power grid
=======================

The grid carries VDD and VSS from five feed points per net, three on the north
edge and two on the south, to every standard cell and SRAM macro of the frozen
die (2,273.36 x 1,420.85 um, core from (20.16, 22.68) to (2,253.12,
1,398.60) um). It uses Metal1, Metal5 and TopMetal1 only. TopMetal2 carries
no shape of the block and is left to the chip, whose TopMetal2 straps land on
the feed pins. Every TopMetal1 strap is joined to a feed of its own net at its
north end and at its south end. The grid is built by flow/scripts/grid.tcl
(from flow/scripts/pdn.tcl), and its local reinforcement after the clock tree
by flow/scripts/cts.tcl. The tables give it as built in the layout of run
R20, with coordinates in um from the die's south-west corner.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Direction
     - Width
     - Pitch of one net
     - Offset
   * - Metal1
     - follow-pin rails on every row
     - horizontal
     - 0.44 um
     - 7.56 um (rows 3.78 um high)
     - VSS on the core's south edge (y = 22.68), VDD one row above
   * - Metal5
     - straps over the logic
     - horizontal
     - 1.0 um
     - 120.96 um (32 rows)
     - VSS centred at y = 61.87, VDD 60.48 um above it, between the
       outermost TopMetal1 straps of their net and broken at the SRAMs
   * - Metal5
     - straps over each SRAM
     - horizontal
     - 7.0 um
     - 20 um
     - VSS centred 2 um above the macro's lower edge, VDD 10 um above it
   * - TopMetal1
     - straps over logic and macros
     - vertical
     - 5.0 um
     - 60 um
     - VSS centred at x = 35.16, VDD at x = 65.16, 37 straps per net over
       the full core height
   * - TopMetal1
     - edge lanes, one per net and edge
     - horizontal
     - 8.5 um (inner), 9.22 um (outer, north), 9.65 um (outer, south)
     -
     - from x = 20.16 to 2,253.12 in the margins outside the core (next
       table)
   * - Metal5
     - jumpers at the outer net's strap ends and under the inner net's
       feed pins
     - vertical
     - 15 um at a strap, 29.4 um under a pin
     -
     - next section
   * - TopMetal1
     - feed pins
     - vertical
     - 10 um
     -
     - from the die edge into the lane of their net

Over an SRAM, the straps are dense and reach the macro's Metal4 supply pins
(VDD!, VDDARRAY! and VSS!). Both VDD! and VDDARRAY! are joined to VDD. The
SRAM straps are 7 um wide, so that each Via4 array at a supply pin has 14 x 6
cuts. With 5 um straps (10 x 6 cuts), run R19's Via4 array between the
twiddle table's Metal4 VDD pin at x = 728.67 and its strap, beside the south
VDD feed, carried 104.9% of its share. A probe on R19's final database,
regridded with 7 um straps and analysed with R19's workload power per cell,
put that array at 79.9%; 8 um gave 84.8%, since the wider straps draw more
of the current. The straps cover 70% of Metal5 over a macro. Metal5 there is
almost unused by signals: R19's final database has 1,704 um of signal wire on
Metal5 over the SRAMs, of 559,766 um on Metal5 in all. The straps are centred
2 um above the macro's lower edge, where the 5 um straps were centred 3 um
above it. With the 7 um straps at 3 um, the top strap of each north macro
overlapped the VDD edge jumpers; at 2 um it keeps 0.84 um from them, as
before. Over the logic, Metal5 also carries signals, so its straps are sparse.

Edge lanes
----------

Each edge margin holds two TopMetal1 lanes, 1.7 um apart and 1.7 um clear of
the other net's strap ends (TopMetal1 spacing is 1.64 um). The inner lane's
net carries its straps straight into its lane. The outer lane's net ends its
straps 0.63 um outside the core edge, like the straps of the net whose rail
lies on that edge, and takes each strap end down to a Metal5 jumper 15 um
wide that passes under the inner lane and rises to the outer lane. Where an
inner feed pin crosses the outer lane, the outer lane is broken 1.7 um either
side of the pin and its current passes under the pin on a Metal5 jumper that
spans both lanes' height. A strap's jumper either overlaps such a lane-break
jumper or keeps 1 um from it: both are wider than 10 um and run side by side
over the lanes' 19.4 um, where the kit's design rules ask 0.6 um (M5.f). The
north VDD strap at x 1,925 um is the one jumper trimmed for this, to 14.5 um,
1 um from the jumper under the VSS pin at 5/6 of the die width. The north edge has VSS inside, because the
north-west VSS feed carried the most current of any pin on R14, and the south
edge has VDD inside, so that each net has one edge without jumpers.

.. list-table:: Lanes and feed pins
   :header-rows: 1

   * - Edge
     - Inner lane
     - Outer lane
     - Inner net's pins
     - Outer net's pins
   * - north
     - VSS, y = 1,400.93 to 1,409.43
     - VDD, y = 1,411.13 to 1,420.35
     - VSS, y = 1,402.60 to the die edge
     - VDD, y = 1,411.13 to the die edge
   * - south
     - VDD, y = 11.85 to 20.35
     - VSS, y = 0.50 to 10.15
     - VDD, from the die edge to y = 18.68
     - VSS, from the die edge to y = 10.15

The feed pins keep the x positions of every earlier run: VDD from 365.895,
1,123.680 and 1,881.465 um (north) and 744.785 and 1,502.575 um (south), each
10 um wide, with its VSS pin 6 um to the east. The inner net's pins reach as
far into the block as before. The outer net's pins end at their lane, 9.72 um
(north) and 10.15 um (south) from the die edge, so that they stay clear of the
inner lane.

Sizes of the lanes and arrays
-----------------------------

The sizes follow from the currents at 1.25 times the peak-workload power and
70% of the technology LEF's DCCURRENTDENSITY: 10.5 mA per um of TopMetal1,
1.4 mA per um of Metal5, 0.173 mA per TopVia1 cut (0.42 x 0.42 um) and
0.0101 mA per Via1 to Via4 cut (0.19 x 0.19 um). A feed pin carried at most
27.0 mA on R14 and 20.9 mA on run R20. A lane carries at most the current
of the pins on its edge that reach it, and at any point less than its largest
pin, because each pin's current divides both ways.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Current at 70%
     - Sized for
   * - inner lane
     - TopMetal1, 8.5 um
     - 89 mA
     - a whole pin, with room; the margin of 22.25 um (north) holds both
       lanes, two spacings and the 0.63 um strap overshoot
   * - outer lane
     - TopMetal1, 9.22 or 9.65 um
     - 97 mA
     - the same
   * - outer lane under an inner pin
     - Metal5, 19.4 um high, 29.4 um long
     - 27.2 mA
     - the largest pin current of R14, although it carries only the part of
       the lane current that passes the pin
   * - TopVia1 at each end of that jumper
     - 10 x 9 cuts
     - 15.6 mA
     - twice the lane current that passed a pin on R14's layout
       (7.5 mA in probe T5)
   * - outer strap end, jumper
     - Metal5, 15 um wide (14.5 um beside a lane break)
     - 21 mA
     - a strap end carries 2 to 4 mA; the width keeps the jumper's
       resistance to 0.19 ohm, where 5 um (0.55 ohm) raised the drop
   * - outer strap end, TopVia1 at the strap and at the lane
     - 6 x 17 and 10 x 17 cuts
     - 17.6 and 29.4 mA
     - the same
   * - rail stack
     - Via1 to Via4 arrays of 1 x 6 cuts, TopVia1 1 x 5
     - 0.061 mA
     - the load of one rail span of about 60 um; more cuts where the
       tree-stage analysis finds more (below)

Vias
----

.. list-table:: Via arrays of run R20, counted by scripts/grid_counts.py
   :header-rows: 1

   * - Array
     - VDD
     - VSS
   * - rail stack, Via1 to Via4 arrays of 1 x 6 cuts, TopVia1 array of 1 x 5
     - 3,397
     - 3,502
   * - rail stack widened where the tree-stage analysis loads it above 60%,
       Via1 to Via4 arrays of 1 x 12 cuts
     - 380
     - 396
   * - the same within 50 um of a macro, and every VDD stack in a channel
       between macros, 1 x 9 cuts
     - 300
     - 236
   * - Metal5 logic strap and TopMetal1 strap, TopVia1 array of 1 x 5
     - 247
     - 276
   * - Metal5 SRAM strap and TopMetal1 strap, TopVia1 array of 7 x 5
     - 888
     - 935
   * - SRAM Metal4 pin and Metal5 strap, Via4 array of 14 x 6, or fewer
       rows where a strap passes a pin's end (11 x 6, 10 x 6, 6 x 6)
     - 4,608
     - 4,956
   * - outer strap end, TopVia1 array of 6 x 17 at the strap
     - 37
     - 37
   * - outer strap end, TopVia1 array of 10 x 17 at the outer lane, or
       narrower beside a lane break (10 x 15 and 10 x 16 at two VDD straps)
     - 36
     - 36
   * - outer lane under an inner feed pin, TopVia1 arrays of 10 x 9
     - 6
     - 4

The wider rail stacks are the grid's only local reinforcement. Once the clock
tree is placed, the flow runs its own grid analysis (analyze_power_grid at the
slow corner, with the kit's sheet resistances, a nominal activity of 0.2 and
placement parasitics). That activity reads about 1.5 times the power of the
peak workload, and its ranking differs from the workload's. On R14's tree, the
stacks it loaded above 60% of the six-cut share at 1.25 times the power took
in 41 of the 43 stacks that sign-off's workload put above 85%. Every stack
above 60% gets 12 cuts a level, or 9 within 50 um of a macro. Stacks in a
channel between two macros are left to the next two rules, since wider stacks
there overflowed global routing at the channel's mouths (runs R9a, R10 and
R13's first tries, with every stack beside a clock cell widened). There the tree instead spreads its cells: on each channel rail whose stack the
analysis loads above 60%, only one clock cell stands across the whole channel,
because in the channel between the middle strip's macro columns each VDD rail
has a single stack. On R20 the analysis flagged 21 such rails, 366 clock cells
moved, and it then found none of the 262 channel stacks above its share (the
most loaded at 87%). The analysis misjudged those stacks all the same: on run
R18 three six-cut VDD stacks of that channel stood at 107.7% to 118.6% at the
peak workload, each under three clock buffers of the trunk. So every VDD stack
in a channel between macros now has nine cuts (96 stacks); a global-route
probe on R18's tree with them routed without overflow, and runs R19 and R20
did too. A probe on R19's tree with lower activities (0.1 and 0.05) ranked
the stacks that the workload loads most no better than 0.2 did, so the
activity stays.

Drop and electromigration
-------------------------

Static IR drop must stay at or below 2% per net, and every strap and via below
70% of the technology LEF's DCCURRENTDENSITY, both at 1.25 times the
peak-workload power. Cut layers are read per um2 of cut area. The power is
taken over the peak window of the Cleobury-RLA design plan (section Power
grid): 72.75 mW at the typical corner on run R20, 60.6 mA per net. A share is
the fraction of the 70% limit that is used, so a share above 100% fails.

.. list-table:: Drop and worst item of each layer at the peak window, run R14 against run R20
   :header-rows: 1

   * - Figure
     - VDD, R14
     - VDD, R20
     - VSS, R14
     - VSS, R20
   * - drop at 1.25 times the power, limit 2%
     - 0.52%
     - 0.41%
     - 0.84%
     - 0.46%
   * - Metal1 rail
     - 42.8%
     - 32.1%
     - 68.1%
     - 33.6%
   * - Via1 to Via4 rail stack
     - 109.7%, 6 cuts, (1,205.16, 910.98)
     - 81.6%, 6 cuts, (65.16, 1,024.38)
     - 151.5%, 6 cuts, (815.16, 22.68)
     - 85.3%, 9 cuts, (755.16, 491.40)
   * - rail stacks over their share
     - 7
     - 0
     - 39
     - 0
   * - Via4 array at an SRAM's Metal4 pin (10 x 6 cuts on R14, 14 x 6 on R20)
     - under the rail stack's 109.7%, not read
     - 84.3% at (728.67, 54.68), twiddle table
     - under the rail stack's 151.5%, not read
     - below 85.3%, the worst VSS Via4 item (a rail stack)
   * - Metal4 at an SRAM's Via4 array
     - 25.4%
     - 26.9%
     - 10.6%
     - 7.8%
   * - Metal5 (SRAM straps, edge jumpers)
     - 42.7%
     - 42.3%, SRAM strap
     - 45.0%
     - 56.7%, edge jumper
   * - TopVia1 array
     - 76.6%
     - 46.3%, edge jumper
     - 107.4%, north-west feed
     - 59.5%, edge jumper
   * - TopMetal1 strap or lane
     - 19.7%
     - 20.1%
     - 25.8%
     - 13.7%
   * - largest feed pin current, at 1.25 times the power
     - 18.2 mA (north, 1/6)
     - 19.1 mA (south, 1/3)
     - 27.0 mA (north, 1/6)
     - 20.9 mA (north, 1/6)

The figures come from scripts/check_em.py on each run's sign-off results
(runs/r14_peak_em.txt, runs/r20_peak_em.txt); the counts of stacks over their
share from the same currents. With every strap fed at both ends, no stack
carries current for straps that lack a feed, and the north-west VSS feed
carries 28% of its net where it carried 36%. Every rail stack, strap, lane,
jumper, TopVia1 array and SRAM Via4 array is within its share. The most
loaded SRAM item is the Via4 array between the twiddle table's Metal4 VDD pin
at x = 728.67 and its Metal5 strap, beside the south VDD feed at 744.79, at
0.716 mA (84.3%). With 5 um straps (run R19) that array carried 0.636 mA
through 60 cuts (104.9%). Its current comes from the macro's abstract, which
the analysis joins across all of the macro's pins, so current that reaches the
pins nearest the feed can cross the macro to its other pins. Figures over an SRAM rest on the macros' abstract models: their
power comes from the kit's Liberty at the typical corner and reaches the grid
at the Metal4 pins of their LEF abstracts, so the Via4 arrays and the straps
over a macro are estimates and the drop inside a macro is not seen. The grid
variants that led to this grid are recorded in runs/, in the power grid
variants record and its closure records.
