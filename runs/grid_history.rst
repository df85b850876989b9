Power grid variants
===================

The grid as built is described in the Cleobury-RLA power grid description.
This record keeps the variants that led to it, with the figures that decided
each step. Currents are read at 1.25 times the workload power against 70% of
the technology LEF's DCCURRENTDENSITY, cut layers per um2 of cut area, by
scripts/check_em.py.

Plan
----

The plan sized the grid for a die of 2,245 x 1,403 um, before the first
synthesis fixed the outline. The feed points were then centred at 374.2,
1,122.5 and 1,870.8 um on the north edge and 748.3 and 1,496.7 um on the
south edge. On the frozen die of 2,273.36 um they are at 378.9, 1,136.7,
1,894.5, 757.8 and 1,515.6 um. At the planned 85 mA per net the even share of
a feed point is 17 mA. A collector of 10 um (105 mA at the 70% limit) and a
strap of 5 um (52.5 mA) carry it with room to spare. A strap fed at one end
that draws 2.3 mA evenly over the core height drops about 6.6 mV, and a
collector that hands out 17 mA over 368 um drops about 6.6 mV, so a cell at
the far end of a strap was expected to see about 13 mV against 24 mV.

The SRAM straps were first planned at a pitch of 10 um, which gave a 512x64
macro about 31,000 Via4 cuts and 1,200 TopVia1 cuts per net. An SRAM draws
about 10 mA at 1.25 times its peak power and needs about 1,000 Via4 cuts and
60 TopVia1 cuts at the 70% limit, so the flow took a pitch of 20 um, which
still gives about half of the first count.

Probes
------

On a probe route of the placed database of run R1 (35.7 mW) the Via1 to Via4
stacks between TopMetal1 and the Metal1 rails reached 231% (VDD) and 171%
(VSS) of the 70% limit, and a TopVia1 array near a north feed point 117%.

The worst stacks carry the local load of clock repeaters, which the clock-tree
stage lines up in the first row beside the SRAM pin edges (80 of them, drawing
1.62 mA, along one rail pair at y = 915 to 919 um). A probe of the clock-tree
database, routed globally and with one detailed-route pass, at 64.5 mW from
the whole workload run, gave these figures:

.. list-table:: Grid variants on the probe
   :header-rows: 1

   * - Variant
     - Via1 to Via4 stacks, VDD / VSS
     - TopVia1, VDD / VSS
     - Metal2 resources, global-route overflow
   * - six cuts a level, 2 um SRAM straps
     - 524% / 401%
     - 182% / 191%
     - 179,433, none
   * - twelve cuts a level, 3 um SRAM straps
     - 289% / 224%
     - 86% / 96%
     - 163,318, overflow 14
   * - as above, with 2.1 um Metal5 straps at 60.48 um over the logic
     - 305% / 231%
     - 84% / 94%
     - 163,318, overflow 6

Denser Metal5 straps lowered the current that the stacks west of x = 377 um
pass between the unfed VSS straps and the rails by only 13%. A TopMetal1 pitch
of 30 um took 28% of the Metal2 tracks and did not finish global routing. The
flow took the 3 um SRAM straps, which bring TopVia1 under the limit, and kept
six cuts a level, because twelve left global-route overflow on the probe. The
repeater rows would need about five times the cuts of the twelve-cut stacks.

Sign-off runs
-------------

Run R5 (scripts of commit b364cd5) was the first full sign-off with this grid.
Its power check averaged the whole workload run, with the configuration, the
twiddle load and the tail after the last ramp. The power check now runs over
the peak window of the Cleobury-RLA design plan (section Power grid), and
check-em writes a report per rail. R5's layout was judged again that way with
`signoff run signoff/cleobury_rla.toml -D flow=build/r5 --only power,ir -j 2`
and `make check-em`. The window raises the power by 10%, and the currents
with it::

    em: 70.15 mW, activity is counted from 16304 to 119890 ns of the run's 258593
    FAIL em: VDD Via1 worst via 6 cuts, 0.2513 mA, 0.04188 mA per cut, 414.3% of 0.0101, via1_2_5000_440_1_6_410_410 at (725.16, 918.54)
    FAIL em: VSS TopVia1 worst via 15 cuts, 2.8065 mA, 0.18710 mA per cut, 108.2% of 0.1729, via5_6_5000_3000_3_5_840_840 at (395.16, 1390.26)
    ir: VSS drop 0.705% at the workload power, 0.881% at 1.25 times it (limit 2%)

Both reports of that check-em run are kept in r5_peak_em.txt beside this
record.

.. list-table:: R5's layout, whole run against the peak window
   :header-rows: 1

   * - Figure
     - Whole run (R5 sign-off)
     - Peak window (R5 layout)
   * - power at typical, SRAMs in it
     - 63.93 mW, 24.62 mW
     - 70.15 mW, 27.90 mW
   * - drop at the workload power, VDD / VSS
     - 0.52% / 0.64%
     - 0.56% / 0.71%
   * - drop at 1.25 times it, VDD / VSS
     - 0.66% / 0.80%
     - 0.70% / 0.88%
   * - Via1 to Via4 rail stacks, VDD / VSS
     - 411% / 334%
     - 414% / 336%
   * - Metal1 rail, VDD / VSS
     - 103% / 67%
     - 102% / 73%
   * - TopVia1, VDD / VSS
     - 86% / 97%
     - 95% / 108%
   * - TopMetal1 strap, VDD / VSS
     - 17% / 20%
     - 19% / 22%
   * - largest feed pin current, VDD / VSS
     - 12.9 / 17.6 mA
     - 14.2 / 19.7 mA

The rail stacks hardly move, because the clock repeaters above them draw
nearly the same current in every window. The SRAMs and the datapath draw more,
and the TopVia1 arrays that carry the SRAM straps' current into TopMetal1 rise
with them. The SRAM figures rest on the macros' Liberty power and LEF
abstracts.

What is open
------------

The rail via stacks beside the SRAM pin edges stay over the limit, and the
Metal1 rail segment there too. At the peak power the VSS TopVia1 array at
(395.16, 1,390.26), on the first VSS strap under the north-west VSS collector,
is over the limit as well. The probes point to local remedies: more cuts where
the clock repeaters stand rather than denser straps over the whole core, and a
collector or more TopVia1 cuts for the VSS straps in the west column.

Every strap fed at both ends (run R16)
--------------------------------------

R5, R7 and R9 added cuts round the straps that no collector joined; none of
them joined a strap to a feed. The current split of R14's worst items
(runs/r14_em_split.txt, written by scripts/em_split.py) named the cause. Of the
39 VSS stacks over their share, 1.85 of 2.29 mA was current passing sideways
along the rails from unfed or one-end-fed straps, and only 0.26 mA was clock
cells. The worst VDD stack, in the vertical channel, was all local load, half
of it three clock buffers. The north-west VSS TopVia1 array took about 40% of
its current along its Metal5 strap from the unfed straps to the west.

The fourth grid gives each edge a TopMetal1 lane of each net along its full
width, so that every strap is joined to a feed of its own net at both ends.
The outer net's straps pass under the inner lane on Metal5 jumpers, and the
outer lane passes under the inner net's feed pins on Metal5. The feed pins
keep their x positions. The Cleobury-RLA power grid description gives the
geometry.

It was first tried on R14's final layout: the grid of R14 was stripped and
flow/scripts/grid.tcl built again on the placed cells, and the flow's
analyze_power_grid ran with the kit's sheet resistances and the per-instance
power of R14's sign-off at the peak window, followed by scripts/check_em.py.
These probes share R14's placement and power, so they compare grids, not
runs.

.. list-table:: Grid probes on R14's layout at R14's peak-window power
   :header-rows: 1

   * - Probe
     - Drop, VDD / VSS
     - Stacks over their share, VDD / VSS
     - Worst stack, VDD / VSS
     - VSS TopVia1 at (395.16, 1,390.26)
   * - R14 as built (sign-off)
     - 0.42% / 0.67%
     - 7 / 39
     - 109.7% / 151.5%
     - 107.4%
   * - T5: both ends fed, every stack six cuts
     - 0.33% / 0.34%
     - 10 / 3
     - 110.0% / 114.0%
     - 50.4%
   * - T6: T5 with R14's clock and hot-stack widening
     - 0.33% / 0.34%
     - 4 / 1
     - 109.7% / 105.8%
     - 50.3%
   * - T7: T5 with the stacks widened where the tree-stage analysis of
       R14's tree loads them above 60% of the six-cut share
     - 0.33% / 0.34%
     - 4 / 0
     - 109.7% / 92.8%
     - 50.4%

With every strap fed, no stack carries current for unfed straps, and what is
left over its share is local load. T7's four VDD stacks stand at x = 1,205.16
in the vertical channel, where the single VDD stack of each rail carries up
to three clock buffers (0.045 to 0.053 mA at the workload power against the
0.0485 mA of six cuts), and where wider stacks overflowed global routing
(R13a to R13c). The tree stage therefore spreads its cells on the channel
rails that its grid analysis loads above 60%, to one clock cell across the
channel. A first try spread every channel rail that way: the tree's cells
moved so far that hold repair put delay cells on gated setup paths and the
tree stage ended at -3.89 ns (probe C1 on R16's placement, against -0.11 ns with R14's rule). Spreading
only the flagged rails (probe C2, 37 rails, 368 cells moved) ended the tree at
-0.118 ns with hold +0.040 ns, no channel stack above its share in the
analysis, and global routing without overflow.
