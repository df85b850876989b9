Run R3: post-route repair on sign-off parasitics
===============================================

Run R3 tried the third-pass stages on the RTL of commit f17f431 in
build/flow. Its stages were called one at a time while the scripts of commit
ac72aea took shape, so it is an experiment and not a clean build. It routed
with no global-route overflow and no router violation, and it served to try the
post-route repair stage.

Cause and fix
-------------

On run R2 the flow's own extraction read setup at -0.527 ns where sign-off
read -0.900 ns. Sign-off extracts with the technology LEF's via resistance of
20 ohm a cut, where the platform's RC file gives 2 ohm, and with its own rule
file. The repair stage now reads the parasitics of a sign-off timing run on the
routed database, which read -0.888 ns on R2's layout, and the flow's own stages
use the LEF's via resistances.

Removing rebuffer chains inside an incremental global route crashed the router,
and destroying their wires before one stopped it with GRT-0703, so chains are
removed only ahead of global routing. An incremental detailed route after the
repair left thousands of violations around the new cells and stopped at an SRAM
pin without access point (DRT-1231), so the repair stage clears every signal
wire and routes again on the kept guides, which took 20 minutes at 8 threads.
With scan_en free, the repair read up to 27 ns of negative slack at the
scan-enable pins on the extracted parasitics, so the functional repair holds
scan_en at 0, as sign-off does, and shift hold is repaired after it.

.. list-table:: Sign-off timing of R3 (slack, clocks and electrical only)
   :header-rows: 1

   * - Item
     - Routed, before repair
     - After repair and reroute
   * - setup, func, slow
     - -1.241 ns, 24 endpoints
     - -0.621 ns, 13 endpoints
   * - hold, every mode and corner
     - -0.023 ns, 11 endpoints at SRAM data inputs
     - +0.031 ns
   * - clocks
     - not run
     - passed
   * - slew and capacitance pins over
     - not run
     - 2 slew (SRAM data pins behind hold delay cells), 18 capacitance

The remaining setup misses were two 40-bit carry chains in series in the
residual pass (-0.621 ns, from the segment select into diff_q) and the solve
generator's 37-bit add and select (-0.381 ns). The first is removed in the RTL
of commit c49375d, which registers the second difference a cycle ahead. The
repair now uses 30% slew and capacitance margins and repairs slew again after
the macro hold cells.

Three launch paths behind a clock gate that the tree stage had clocked three
buffers later missed by 1.24 ns before repair, so a gate is now delayed only
where its registers keep 1 ns of launch slack.
