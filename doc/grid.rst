Cleobury-RLA power grid
=======================

The grid carries VDD and VSS from five feed points per net, three on the north
edge and two on the south, to every standard cell and SRAM macro. It uses
Metal1, Metal5 and TopMetal1 only. TopMetal2 carries no shape of the block and
is left to the chip, whose TopMetal2 straps land on the feed points. Figures
that depend on the die width are given for the planned die of 2,245 x
1,403 um and are marked planned. The die follows from the first synthesis.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Direction
     - Width
     - Pitch of one net
     - Placement
   * - Metal1
     - follow-pin rails on every row
     - horizontal
     - 0.44 um
     - 7.56 um
     - on the row boundaries (rows 3.78 um high), VDD and VSS alternating
   * - Metal5
     - straps over the logic
     - horizontal
     - 1.0 um
     - 120.96 um (32 rows)
     - VSS centred 39.19 um above the core's south edge, between two rails,
       and VDD 60.48 um above it
   * - Metal5
     - straps over each SRAM
     - horizontal
     - 3.0 um
     - 20 um
     - centred 3 um above the macro's south edge, VDD and VSS alternating, across
       the macro
   * - TopMetal1
     - straps over logic and macros
     - vertical
     - 5.0 um
     - 60 um
     - VSS centred 15 um from the core's west edge and VDD 30 um east of it,
       over the full core height
   * - TopMetal1
     - edge collectors
     - horizontal
     - 10 um
     -
     - in the 20 um die margin, 4 um outside the core edge
   * - TopMetal1
     - feed pins
     - vertical
     - 10 um
     -
     - from the collector to the die edge

The Metal5 straps over the logic are kept sparse because Metal5 also carries
signals there, and they stand between two rails to keep clear of the via
landings of both nets. Over an SRAM, Metal5 is the only free signal layer and
the straps are dense, because they reach the macro's Metal4 supply pins
(VDD!, VDDARRAY! and VSS!). Both VDD! and VDDARRAY! are joined to VDD.

Vias
----

.. list-table::
   :header-rows: 1

   * - Connection
     - Cuts at each crossing
   * - Metal1 rail to TopMetal1 strap (too few cuts, see Budgets)
     - stacked Via1 to Via4 arrays of 1 x 6, TopVia1 array of 1 x 5
   * - Metal5 strap over the logic to TopMetal1 strap
     - TopVia1 array of 1 x 5
   * - Metal5 strap over an SRAM to TopMetal1 strap
     - TopVia1 array of 3 x 5
   * - SRAM Metal4 pin to Metal5 strap
     - Via4 arrays of 6 x 6

With the 10 um strap pitch that was first planned, a 512x64 macro got about
31,000 Via4 cuts and 1,200 TopVia1 cuts per net; the 20 um pitch of the flow
gives about half of that, still far above the need below. An SRAM
draws about 10 mA at 1.25 times its peak power, which needs about 1,000 Via4
cuts and 60 TopVia1 cuts at 70% of the per-um2 limit.

Feed points
-----------

Each feed point is a pair of TopMetal1 pins 10 um wide, VDD to the west and
VSS to the east, 6 um apart, and the chip's TopMetal2 strap of each net lands
on its own pin. A
collector runs from each pin along the edge, west for VDD and east for VSS,
over one sixth of the die width less 6 um (about 368 um, planned). Every
TopMetal1 strap of the same net that ends under a collector is carried out to
it, about six straps per collector.

.. list-table:: Feed points (planned, for a die 2,245 um wide)
   :header-rows: 1

   * - Edge
     - Centre
     - VDD pin, x
     - VSS pin, x
     - VDD collector, x
     - VSS collector, x
   * - north
     - 1/6 of the width, 374.2 um
     - 361.2 to 371.2
     - 377.2 to 387.2
     - 20.0 to 371.2
     - 377.2 to 745.3
   * - north
     - 1/2, 1,122.5 um
     - 1,109.5 to 1,119.5
     - 1,125.5 to 1,135.5
     - 751.3 to 1,119.5
     - 1,125.5 to 1,493.7
   * - north
     - 5/6, 1,870.8 um
     - 1,857.8 to 1,867.8
     - 1,873.8 to 1,883.8
     - 1,499.7 to 1,867.8
     - 1,873.8 to 2,225.0
   * - south
     - 1/3, 748.3 um
     - 735.3 to 745.3
     - 751.3 to 761.3
     - 377.2 to 745.3
     - 751.3 to 1,119.5
   * - south
     - 2/3, 1,496.7 um
     - 1,483.7 to 1,493.7
     - 1,499.7 to 1,509.7
     - 1,125.5 to 1,493.7
     - 1,499.7 to 1,867.8

The collectors of one net alternate between the north and south edges, so
each TopMetal1 strap is joined to a feed at one end. The VSS straps west of
x = 377 um and the VDD straps east of x = 1,868 um lie under no collector of
their net and are fed through the Metal5 straps and the rails.

Budgets
-------

Static IR drop must stay at or below 2% per net at 1.25 times the
peak-workload power (24 mV of 1.20 V), and every strap and via below 70% of
the technology LEF's DCCURRENTDENSITY at that power, with cut layers read per
um2 of cut area. At the planned 85 mA per net the even share of a feed point is
17 mA. A collector of 10 um (105 mA at 70%) and a strap of 5 um (52.5 mA)
carry it with room to spare. A strap fed at one end that draws its share of
2.3 mA evenly over the core height drops about 6.6 mV, and a collector that
hands out 17 mA over 368 um drops about 6.6 mV, so a cell at the far end of a
strap sees about 13 mV (planned), against 24 mV. Sign-off measured 0.52% (VDD)
and 0.64% (VSS) at 63.9 mW on run R5, 0.80% at 1.25 times that power.

The via stacks below the straps do not meet the current limit. The worst
stacks carry the local load of clock repeaters, which the clock-tree stage
lines up in the first row beside the SRAM pin edges (80 of them, drawing
1.62 mA, along one rail pair at y = 915 to 919 um). A probe of the clock-tree
database routed globally and with one detailed-route pass, at 64.5 mW from
the workload, gave these figures against 70% of the limit at 1.25 times the
power:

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
flow takes the 3 um SRAM straps, which bring TopVia1 under the limit, and keeps
six cuts a level, because twelve left global-route overflow on the probe. The
repeater rows would need about five times the cuts of the twelve-cut stacks,
so the remedy lies in the clock tree, by spreading the repeaters over several
rows, and it is not yet in the flow. On run R5's sign-off the check reads the
stacks at 411% (VDD) and 334% (VSS), one VDD rail segment in a repeater row at
103%, and TopVia1 at 86% (VDD) and 97% (VSS).
