Cleobury-RLA runs
=================

Each row is one run of the flow from a clean build folder, at the commit named,
unless the row says otherwise.
Slack figures are at the slow corner (slow_1p08V_125C, 5% OCV derates and the
specification's uncertainty), in the func mode. Hold before the clock tree is
read with ideal clocks and is repaired after the tree. Area is the standard-cell
area without the macros (1,128,218 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S0
     - dacd188
     - synthesis, CORDIC_STAGES = 12
     -
     -
     -
     -
     -
     -
     - s0_p1_size.rst
   * - P1
     - 3db58cc
     - detailed placement
     - 0.000 (worst +0.053)
     - 0.000
     - -0.631 (ideal clocks)
     - not run
     - not run
     - 626,202 at floorplan
     - s0_p1_size.rst
   * - R1
     - f17f431 (RTL of 3db58cc)
     - routed, filled, GDS
     - -0.975 (sign-off, func slow)
     - -9.13
     - -0.120 func, -0.517 shift
     - 0
     - 0 (router)
     - 889,366 with tree, repair and decap
     - r1_route.rst, r1_signoff.rst
   * - R2
     - 104bbab (RTL of f17f431)
     - routed, filled, GDS (no post-route repair)
     - -0.900 (sign-off, func slow)
     - -10.06
     - -0.167 func and shift
     - 0
     - 0 (router)
     - 862,657 with tree, repair and decap
     - r2_route.rst
   * - R3
     - ac72aea to bb91f7d (RTL of f17f431)
     - routed, post-route repair, filled; stages called one at a time while the
       scripts changed, so not a clean build
     - -0.621 (sign-off, func slow)
     - -2.90
     - +0.031
     - 0
     - 0 (router)
     -
     - r3_repair.rst
   * - R4
     - bb91f7d (RTL of c49375d)
     - `make signoff` from an empty folder: routed, one repair round, GDS,
       full sign-off
     - -0.140 (sign-off, func slow)
     - -0.71
     - passes in both modes
     - 0
     - 0 (sign-off)
     - 860,006 with tree, repair and decap
     - r4_r5_signoff.rst
   * - R5
     - b364cd5 (RTL of c49375d)
     - R4's first repair round, then a second round, GDS, full sign-off
       recorded in signoff.csv
     - -0.134 (sign-off, func slow)
     - -0.61
     - passes in both modes
     - 0
     - 0 (sign-off)
     - 860,586 with tree, repair and decap
     - r4_r5_signoff.rst

signoff.csv holds the figures that `signoff run --record` wrote for run R5.
r5_clock_tree.txt is the clock-tree report that flow/scripts/cts.tcl writes
after the tree is built (placement estimates), copied from R5's build folder.
The layout pictures come from flow/scripts/layout_image.py at the end of the
GDS stage.
