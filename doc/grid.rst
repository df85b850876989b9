Cleobury-RLA power grid
=======================

The grid carries VDD and VSS from five feed points per net, three on the north
edge and two on the south, to every standard cell and SRAM macro of the frozen
die (2,273.36 x 1,420.85 um, core from (20.16, 22.68) to (2,253.12,
1,398.60) um). It uses Metal1, Metal5 and TopMetal1 only. TopMetal2 carries
no shape of the block and is left to the chip, whose TopMetal2 straps land on
the feed pins. The grid is built by flow/scripts/pdn.tcl and, for the local
reinforcement after the clock tree, by flow/scripts/cts.tcl. The tables give it
as built in the layout of run R14 (the crossing counts are R9's, not read
again on R14), with coordinates in um from the die's south-west corner.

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
     - VSS centred at y = 61.87 (39.19 um above the core edge), VDD
       60.48 um above it, between the outermost TopMetal1 straps of their
       net and broken at the SRAMs
   * - Metal5
     - straps over each SRAM
     - horizontal
     - 5.0 um
     - 20 um
     - VSS centred 3 um above the macro's lower edge, VDD 10 um above it,
       across the macro
   * - TopMetal1
     - straps over logic and macros
     - vertical
     - 5.0 um
     - 60 um
     - VSS centred at x = 35.16 (15 um east of the core edge), VDD at
       x = 65.16, 37 straps per net over the full core height
   * - TopMetal1
     - edge collectors
     - horizontal
     - 10 um
     -
     - y = 1,402.60 to 1,412.60 (north) and 8.68 to 18.68 (south), 4 um
       outside the core
   * - TopMetal1
     - feed pins
     - vertical
     - 10 um
     -
     - from the collector to the die edge

Over an SRAM, Metal5 is the only free signal layer, so the straps there are
dense and reach the macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!).
Both VDD! and VDDARRAY! are joined to VDD. Over the logic, Metal5 also carries
signals, so its straps are sparse.

Vias
----

.. list-table::
   :header-rows: 1

   * - Crossing
     - Array at each crossing
     - Crossings, VDD / VSS (run R9)
   * - Metal1 rail and TopMetal1 strap
     - stacked Via1 to Via4 arrays of 1 x 6 cuts, TopVia1 array of 1 x 5
     - 3,189 / 3,158
   * - the same, where a clock cell stands within 30 um on each side of the
       stack, or a hot stack within 50 um of a macro (below)
     - Via1 to Via4 arrays of 1 x 9 cuts
     - 591 / 533
   * - the same, on the second unfed strap from a joined one and on that
       joined strap (VDD x = 1,985.16 and 1,865.16, VSS x = 275.16 and
       395.16), and at the hottest stacks of the flow's own grid estimate
       after the tree
     - Via1 to Via4 arrays of 1 x 12 cuts
     - 223 / 358
   * - the same, on the unfed strap next to a joined one (VDD x = 1,925.16,
       VSS x = 335.16)
     - Via1 to Via4 arrays of 1 x 18 cuts, reaching past the 5 um strap on
       Metal2 to Metal5
     - 74 / 85
   * - Metal5 logic strap and TopMetal1 strap
     - TopVia1 array of 1 x 5
     - 247 / 276
   * - Metal5 SRAM strap and TopMetal1 strap
     - TopVia1 array of 5 x 5
     - 888 / 982
   * - SRAM Metal4 pin and Metal5 strap
     - Via4 array of 10 x 6, 6 x 6 where the strap overhangs the pin end
     - 4,608 / 5,096

The wider arrays are the grid's local reinforcement, placed by query: the
grid stage widens those of the unfed straps from the positions of the
collectors; the clock-tree stage widens the stacks beside its own cells once
they are placed, then runs the flow's grid analysis (analyze_power_grid at the
slow corner, a nominal activity of 0.2, placement parasitics) and widens the
150 stacks of each net that carry the most current in it, to 12 cuts, or to 9
within 50 um of a macro. The estimate ranks stacks and does not judge them.
Stacks in a channel between two macros (a macro within 100 um on each side)
keep the grid's six cuts in both widenings: twelve cuts at every stack near a
clock cell, or nine at the hot stacks and clock stacks in the vertical
channel, left global routing with overflow at the channel's mouths (runs R9a,
R10 and R13's first tries).

Feed points
-----------

Each feed point is a pair of TopMetal1 pins 10 um wide, VDD to the west and
VSS to the east, 6 um apart, and the chip's TopMetal2 strap of each net lands
on its own pin. The pins run from y = 1,402.60 to the die edge on the north
side and from the die edge to y = 18.68 on the south side. A collector runs
from each pin along the edge, west for VDD and east for VSS, and every
TopMetal1 strap of the same net that lies under it is carried out to it. A
collector reaches over a strap of its net that straddles or nearly meets its
end, within the 6 um gap of a feed pair, where no collector of the other net
on that edge comes within 3 um.

.. list-table:: Feed points on the frozen die
   :header-rows: 1

   * - Edge, centre
     - VDD pin, x
     - VDD collector, x, and straps joined
     - VSS pin, x
     - VSS collector, x, and straps joined
   * - north, 1/6 (378.89)
     - 365.90 to 375.90
     - 20.00 to 375.90, 6 straps from 65.16 to 365.16
     - 381.90 to 391.90
     - 381.89 to 757.66, 7 straps from 395.16 to 755.16
   * - north, 1/2 (1,136.68)
     - 1,123.68 to 1,133.68
     - 760.79 to 1,133.68, 6 straps from 785.16 to 1,085.16
     - 1,139.68 to 1,149.68
     - 1,139.68 to 1,512.58, 6 straps from 1,175.16 to 1,475.16
   * - north, 5/6 (1,894.47)
     - 1,881.47 to 1,891.47
     - 1,518.58 to 1,891.47, 6 straps from 1,565.16 to 1,865.16
     - 1,897.47 to 1,907.47
     - 1,897.47 to 2,253.36, 5 straps from 1,955.16 to 2,195.16
   * - south, 1/3 (757.79)
     - 744.79 to 754.79
     - 381.90 to 754.79, 6 straps from 425.16 to 725.16
     - 760.79 to 770.79
     - 760.79 to 1,133.68, 6 straps from 815.16 to 1,115.16
   * - south, 2/3 (1,515.57)
     - 1,502.58 to 1,512.58
     - 1,139.68 to 1,512.58, 7 straps from 1,145.16 to 1,505.16
     - 1,518.58 to 1,528.58
     - 1,518.57 to 1,897.66, 7 straps from 1,535.16 to 1,895.16

The collectors of one net alternate between the north and south edges, so a
joined strap is fed at one end. Six VDD straps east of x = 1,891.47 and six
VSS straps west of x = 381.89 are fed through the Metal5 straps and the rails.
On run R7 the VSS straps at x = 755.16 and 1,895.16, which fall in the 6 um
gaps between two collectors, were joined to neither; they now are.

Drop and electromigration
-------------------------

Static IR drop must stay at or below 2% per net, and every strap and via below
70% of the technology LEF's DCCURRENTDENSITY, both at 1.25 times the
peak-workload power. Cut layers are read per um2 of cut area. The power is
taken over the peak window of the Cleobury-RLA design plan (section Power
grid): 72.27 mW at the typical corner on run R14, 60.2 mA per net. A share is
the fraction of the 70% limit that is used, so a share above 100% fails.

.. list-table:: Drop and worst item of each layer, run R14 at the peak window
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - drop at the workload power
     - 0.42% (4.99 mV)
     - 0.67% (8.09 mV)
   * - drop at 1.25 times it, limit 2%
     - 0.52%
     - 0.84%
   * - worst node
     - delaybuf_90_core_clk at (1,164.44, 706.41)
     - hold21416 at (195.08, 854.49)
   * - Metal1 rail
     - 43% at (1,264.6, 230.6)
     - 68% at (327.3, 1,186.9)
   * - Via1 to Via4 rail stack
     - 109.7% at (1,205.16, 910.98), 6 cuts a level
     - 151.5% at (815.16, 22.68), 6 cuts a level
   * - Metal5 strap, over an SRAM
     - 43%
     - 45%
   * - TopVia1 array of 25 cuts, over an SRAM
     - 76.6% at (365.16, 1,380.26)
     - 107.4% at (395.16, 1,390.26)
   * - TopMetal1 strap
     - 20%
     - 26%
   * - largest feed pin current, at 1.25 times the power
     - 18.2 mA (north, 1/6)
     - 27.0 mA (north, 1/6)

The drop meets its limit with more than half to spare. Electromigration does
not (run R14's figures; on R9, 1 VDD and 36 VSS rail stacks were over their
share, and R7 had 3 and 76; the count was not read on R14). The worst VSS
stack stands on the strap at x = 815.16 near the south edge, beside the south
VSS feed at a third of the width (on R9 the strap at 755.16 was among the
worst too): the strap at 755.16 is joined to the north collector, but at the
south its nearest collector end belongs to VDD, so the current of the cells
round the south feed reaches it through the rails and the stacks of the joined
strap at 815.16. The worst VDD stack is a 6-cut stack in the vertical channel,
where wider stacks overflowed global routing (R9 had 112.2% there at nine
cuts). The north-west VSS feed pin carries 36% of its net's current, because
the six VSS straps west of it lie under no collector of their net, and the
TopVia1 array under it, which takes 4.6 mA into the straps of u_phase.u_ram0,
is over its share. Figures over an SRAM rest on the macros' abstract models:
their power comes from the kit's Liberty at the typical corner and reaches the
grid at the Metal4 pins of their LEF abstracts, so the Via4 arrays and the
straps over a macro are estimates and the drop inside a macro is not seen. The
grid variants that led to this grid are recorded in runs/, in the power grid
variants record and the closure records of runs R6 and R7, of runs R8 and R9
and of runs R12 and R13.
