Cleobury-RLA design plan
========================

Cleobury-RLA is the measurement datapath of a radar signal-source analyzer. It
takes one I/Q sample per core clock from the adjacent ADC capture block,
converts it to unwrapped phase and instantaneous frequency, finds each FMCW
ramp and aligns it on its crossing sample, and fits eight quadratic segments to
the phase of every ramp. The residual of each ramp is logged, summed index by
index across ramps, and for one ramp in every twelve transformed into a
512-bin power spectrum. Configuration comes in and results go out over an
AXI4-Stream link on the host clock.

The block is implemented flat in IHP SG13G2 as the single level cleobury_rla,
with about 36,700 logic cells and 11 single-port SRAM macros. What is seen
at its ports is specified in the Cleobury-RLA interface specification. The
sections Arithmetic and Unit interfaces at the end of this document define
every result to the bit and every signal between units, and both the RTL and
the reference model in tb/ follow them.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Contents
   * - core_clk
     - 8.474 ns (118.01 MHz)
     - 0.25 ns
     - 0.05 ns
     - every unit and the core side of both link FIFOs
   * - host_clk
     - 10.000 ns (100 MHz)
     - 0.30 ns
     - 0.05 ns
     - the AXI4-Stream ports and the host side of both link FIFOs

The two clocks are asynchronous to each other. In scan shift each clock port
carries a 40 ns (25 MHz) test clock.

There are two timing modes. In func, test_mode and scan_en are held at 0 by
case analysis. In shift, test_mode is held at 1 and scan_en is left free, so
the scan-enable tree and the capture paths are both timed at 40 ns.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Use
   * - slow_1p08V_125C
     - setup and hold, with 5% OCV on cells and nets
   * - typ_1p20V_25C
     - power, static IR drop and electromigration
   * - fast_1p32V_m40C
     - hold, with 5% OCV on cells and nets

The SRAM macros have no view at 1.32 V and -40 C. Their 1.32 V, -55 C view
stands in at the fast corner.

Resets
~~~~~~

Each domain has its own active-low reset, core_rst_n and host_rst_n. A reset is
asserted asynchronously and released through a two-stage rla_reset_sync in its
own domain (u_rst_core, u_rst_host). Every control and valid flop clears
through its asynchronous reset, so a pipeline is empty as soon as its reset is
asserted. Pure data registers have no reset.

Both link FIFOs are held in reset while either reset is asserted, so a reset
of one domain alone empties the link in both directions. Each domain's link
reset comes from an rla_link_reset of its own (u_rst_link_core,
u_rst_link_host). Either reset clears its first stage at once, but only the
domain's own reset clears the second. A reset of the other domain therefore
reaches the link flops of a running domain (the FIFO pointers and their
synchronizers, link_up_q, and ready_q behind s_axis_tready) on the first edge
of that domain's clock after it is asserted, and every register that reads
them sees the whole change at one edge. The release takes two edges, as in
rla_reset_sync.

The other domain's reset clears its own FIFO pointer at once, a jump that is
no Gray step, so the synchronizer of that pointer can capture a mix of old and
new bits. The mix reaches the synchronizer's second stage at the second clock
edge after the reset at the earliest. The link reset clears that stage at the
first edge, or at the second if its own second stage resolves late, so no
register reads the mix.

The domain that stays out of reset then closes the packet it had open, as the
Cleobury-RLA interface specification states in section Resets. The host side
tracks packet boundaries on s_axis (a header opens a packet and tlast closes
it). A packet cut by a core reset is therefore discarded through its tlast, and
its remaining words are never decoded as a new packet.

After core_rst_n is released, the residual sums and the spectrum accumulator
are written with zeros, all three SRAMs at once over 512 core cycles, because
their contents are unknown at power-up and stale after a reset.

The minimum assertion of either reset is 24 host_clk cycles (240 ns).
Assertion needs no clock in the reset's own domain, and one edge of the other
domain's clock to reach that domain's link flops. The reset must still last until the sample
pipeline, whose data registers have no reset, has been flushed by the running
core clock, and until it has passed the two-stage synchronizers of both domains
and the link reset synchronizers. The table counts the sample pipeline at the
marker limit of 21 cycles, which bounds it at every allowed CORDIC_STAGES.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Part
     - Cycles
     - Time
   * - sample pipeline flushed
     - 21 core_clk
     - 177.95 ns
   * - core reset synchronizer
     - 2 core_clk
     - 16.95 ns
   * - host reset synchronizer
     - 2 host_clk
     - 20.00 ns
   * - link reset synchronizer release (two stages in the slower domain)
     - 2 host_clk
     - 20.00 ns
   * - sum
     -
     - 234.90 ns
   * - minimum assertion, rounded up to whole host cycles
     - 24 host_clk
     - 240.00 ns

Units and pipeline
------------------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Instance
     - Module
     - Work per core cycle
     - Memories
     - Planned cells
   * - Front end
     - u_frontend
     - rla_frontend
     - quadrant fold, CORDIC_STAGES vectoring stages, phase difference,
       unwrap
     - none
     - 5,000
   * - Ramp detector and aligner
     - u_detect
     - rla_ramp_detect
     - threshold compare, ramp start and end, marker, configuration
     - none
     - 1,000
   * - Phase buffer
     - u_phase
     - rla_phase_buffer
     - one capture write and one residual-pass read
     - ramp phase, 4 x 512x32
     - 800
   * - Segment fitter
     - u_fitter
     - rla_fitter
     - moment sums, solve-matrix generator, segment solver, residual pass
     - none
     - 9,000
   * - Cross-ramp averager
     - u_avg
     - rla_averager
     - one read-modify-write of the residual sums
     - residual sums, 2 x 512x64
     - 1,500
   * - Spectrum engine
     - u_spec
     - rla_spectrum
     - half a radix-2 butterfly, or half the power accumulation of a bin
     - transform 2 x 512x32, twiddle 256x32, spectrum 512x64
     - 8,000
   * - Result logger and host port
     - u_host
     - rla_host_port
     - packet decode and encode, link FIFOs
     - per-ramp log, 512x64
     - 4,500
   * - Clock, reset and test wrappers
     - u_rst_*, inside the units
     - rla_clock_gate, rla_sync, rla_reset_sync, rla_link_reset, rla_sram_*
     -
     -
     - 500
   * - Total
     -
     -
     -
     - 11 macros
     - 30,300

CORDIC_STAGES is the sizing parameter. It was planned at 12 and may be set from
10 to 14 after the first synthesis to bring the block nearest 31,000 cells,
the estimate that the table adds up. The first synthesis put the block above
that estimate at every allowed stage count, with 41,138 logic cells at 12
stages (run S0) and 39,998 at 10 (run P1), so the block is built with 10
stages, the nearest that the range allows. The planned size is corrected to
the measured figure of about 36,700 logic cells. The synthesis of the frozen
RTL, after the fitter and the averager were reworked for timing and size,
gives 36,699 logic cells and 45,735 with the buffers that the floorplan
removes (runs R4 and R5). Nothing is added to reach the estimate and no
function is cut. The
smallest CORDIC angle, and so the phase resolution, is then 20 phase LSB
(about 0.11 degree).

Front end
~~~~~~~~~

The sample registers capture smp_i, smp_q and smp_valid with no logic in front
of them. A quadrant fold and CORDIC_STAGES vectoring stages follow, one stage
per cycle, and the phase leaves as a 16-bit fraction of a turn. The wrapped
difference of consecutive phases, which is the frequency, is formed in the
stage before the unwrap, so the unwrap loop is a single 32-bit add that closes
in one cycle. A sample reaches fe_* CORDIC_STAGES + 4 cycles after it was on
the pins, and its marker leaves one cycle later. That is 15 to 19 cycles over
the allowed range of CORDIC_STAGES, against the limit of 21.

The 32-bit unwrapped phase wraps every 65,536 turns, which at a mean frequency
of 0.125 turn per sample is about once in 480 ramps. Ramp phase is therefore
stored and fitted relative to sample 0 of the ramp. A ramp spans at most 512
turns, so the relative phase never wraps.

Ramp detector and aligner
~~~~~~~~~~~~~~~~~~~~~~~~~

The detector holds the configuration registers and decides ramp starts and
ends by the rules of the interface specification (sections Ramp detection and
Configuration). It takes register writes only between ramps. At a ramp start
it assigns a free bank pair and latches the ramp's N, segment length, nominal
slope and solve coefficients into that pair's own copy, which the fitter,
averager and log of the ramp use until the ramp is finished. A new N is
prepared by the solve-matrix generator in a shadow set, and the detector
copies it to the active set (n_commit) only while both bank pairs are free.

Segment fitter
~~~~~~~~~~~~~~

The moment sums of each segment run at one sample per cycle during capture.
When N changes, the solve-matrix generator computes the three mantissa and
exponent pairs with one sequential divider, in at most 400 cycles. The segment
solver forms the fit coefficients of a segment with one pipelined wide
multiplier, five products per segment, so it keeps up with the shortest segment
of 8 samples. The residual pass reads the ramp back from the phase buffer at
one sample per cycle, evaluates the fit by forward differences, and produces
the residual stream, the ramp statistics and the rate error. The log entry
reaches the host port within 64 cycles of the end of the pass.

Cross-ramp averager
~~~~~~~~~~~~~~~~~~~

The residual sums are kept in two SRAMs, even sample indices in one and odd in
the other. The residual stream brings one index per cycle, so each SRAM serves
one index every two cycles, alternating a read slot and a write slot. Index n
is read in one cycle and its sum is in the wrapper's read register two cycles
later. The new sum is registered after the add, and the write goes out in the
next write slot of the same SRAM. No path runs from an SRAM output to an SRAM
input within one cycle. An index is read again only by a later ramp.

When a residual pass begins two cycles after the last residual of the pass
before it, the least gap that ramp detection allows (ramps start at least
N + 1 samples apart), the reads of indices 0 and 1 fall in the write slots of
indices N - 2 and N - 1 in the same SRAMs. Each of these two write-backs waits
one cycle in a held register (defer_q) and is written in the next cycle, when
its SRAM has no read. After a longer gap no write-back waits. The read-out
starts only once the held register is empty.

A ramp's residual is saturated to 16 bits, so over the largest window of 256
ramps the residual sum needs 24 bits and the squared sum 39 bits, which fit the
24-bit and 40-bit fields of the 64-bit word.

Spectrum engine
~~~~~~~~~~~~~~~

The residual of a selected ramp is written into the transform buffer during its
residual pass, in bit-reversed order and zero-padded to 1,024 points. Points
are banked by the parity of their index bits, so both points of every butterfly
lie in different SRAMs. One butterfly issues every two cycles. In the first
cycle it reads both banks and the twiddle table, and in the second it writes
both results back. The complex multiply is pipelined, and the pipeline drains
at every stage boundary because the decision to halve a stage needs every
output of the stage before it. Halving only the stages that need it (block
floating point) keeps the rounding noise of a small residual below the phase
noise being measured, where halving at every stage would bury it. The 256-entry
twiddle table holds the first quadrant, and the other twiddles follow by
symmetry.

After stage 9 the power of bins 0 to 511 is added to the spectrum accumulator,
one read-modify-write every two cycles. One bin adds at most 2^31 shifted left
by 2h with h at most 10, and a read-out comes after at most 256 transforms, so
a sum stays below 2^59 and the saturation at 2^64 - 1 is never reached. The
engine is busy from the selection of a ramp until its power has been
accumulated, including any wait for a spectrum read-out to finish. A twiddle
load waits at the head of the configuration path for as long as the engine is
busy.

Host port
~~~~~~~~~

Configuration words cross into the core domain, and result words into the host
domain, through two asynchronous FIFOs whose Gray-coded pointers pass through
rla_sync. The core-side decoder checks opcodes, packet lengths and register
ranges, and drives register writes and twiddle loads. The per-ramp log SRAM is
the result queue for up to 512 log entries. The packetizer sends whole packets
in the order of the interface specification.

The output registers behind m_axis_tdata, m_axis_tlast and m_axis_tvalid are
loaded through data muxes selected by m_axis_tready itself. A registered copy
of m_axis_tready would be one cycle late, and the registers would then move on
from a word that was not taken or hold one that was.

The host side counts the words of the open result packet from the length in
its header, and keeps the packet's last word but one in a held register until
the last word has been read from the link. A core reset that clears the link
before then drops the held word, so the abort word comes at the last position
but one at the latest and a cut packet never has the length of a whole one.
The held word costs one idle host cycle per packet.

Throughput
~~~~~~~~~~

Every complete ramp is fitted at one sample per cycle. With N = 1,024 and the
minimum gap of 64 cycles, a ramp starts every 1,088 core cycles. The capture of
a ramp writes one bank pair, and its residual pass reads that pair back while
the next ramp is captured into the other pair. The pair must be free again when
the ramp after next starts, 2 x 1,088 cycles after its own start, so the
residual pass of N cycles must begin within 2 x 64 = 128 cycles of the ramp's
last sample. That is the fitter's latency budget, and it holds for every N at
the same gap.

The spectrum engine must finish a selected ramp before the twelfth ramp after
it begins its residual pass, 12 x 1,088 = 13,056 cycles later. The residual is
written during the residual pass (1,024 cycles). The transform takes 10 stages
of 512 butterflies at two cycles each (10,240 cycles) plus the pipeline drain
at each stage boundary, about 10,400 cycles. The power accumulation of 512 bins
takes 1,024 cycles. The engine is therefore busy for about 12,450 cycles of
every 13,056, and idle for about 600, so ramps 0, 12, 24 and so on are
selected. Shorter ramps are transformed less often than one in twelve, because
the transform length does not shrink with them.

The averager's read and write slots give one index per cycle, which matches the
residual stream. At the reset values (W = 16, T = 8) and N = 1,024 the host
link carries about 142 words per ramp (3 for the log entry, 2,050 / 16 for the
averager read-out and 1,026 / 96 for the spectrum read-out) against 922 host
cycles per ramp, which is about 15% of its capacity. An averager read-out of
2,050 words lasts at least 20.5 us (about 2,420 core cycles), so the two or
three ramps whose residual pass begins in that time are not averaged.

Memories
--------

.. list-table:: SRAM macros (sizes from the kit LEF)
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Area (um2)
     - Use
   * - u_phase/u_ram0 to u_ram3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 4 x 79,720
     - ramp phase, two bank pairs, sample n in bank n[0] of its pair
   * - u_avg/u_ram_even, u_avg/u_ram_odd
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 2 x 150,102
     - residual sums, even and odd sample index
   * - u_spec/u_ram_xf0, u_spec/u_ram_xf1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 2 x 79,720
     - transform buffer, banked by index parity
   * - u_spec/u_ram_power
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 150,102
     - spectrum accumulator
   * - u_spec/u_ram_twiddle
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 49,488
     - twiddle table, one read per butterfly
   * - u_host/u_ram_log
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 150,102
     - per-ramp log, the result queue

The eleven macros total 1,128,218 um2. Each sits behind an rla_sram_* wrapper
as u_macro. The wrapper ties A_BIST_EN and the other BIST inputs low, A_DLY
high and every bit-mask input high, and forces the macro enable off while
scan_en is 1.

At the slow corner the read data arrives 6.4 to 6.6 ns after the macro clock
(5.1 to 5.3 ns for the twiddle table). Of the 8.474 ns period, 0.25 ns of
uncertainty, 5% OCV on the access time and the setup of the capture flop leave
about 1 ns. Every read data bit is therefore captured by a flop placed at the
macro pins with no logic in between, and the macro clock pins are clocked 0.5
to 1.0 ns ahead of those flops. The address, data and enable inputs have over
5 ns of slack to pay for that skew.

Test
----

The block has full scan on eight chains, and no chain crosses a clock domain.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain (scan_in and scan_out bit)
     - Clock
     - Contents
   * - 0 to 6
     - core_clk
     - the core_clk flops, chain lengths within 10% of each other
   * - 7
     - host_clk
     - the host_clk flops

The scan flops are the kit's sg13g2_sdfrbpq cells, stitched in placement order
by the scan insertion step, which also connects the scan ports that the RTL
declares with scan_out tied low. Every register group of eight or more bits
with a common load enable is clocked through rla_clock_gate (sg13g2_slgcp_1),
and scan_en on its SCE pin opens every gate during shift. While test_mode is 1
the reset synchronizers are bypassed, so both resets come straight from their
pins. The SRAM enables are held off while scan_en is 1, so shifting never
writes a macro. No chain ends on the first stage of a synchronizer. The chip's
test access port drives test_mode and scan_en.

Floorplan
---------

The die is a 1.6:1 rectangle. Its core is the die less a margin of 20 um on
each side for the grid's edge collectors, and it holds the synthesized cell
area and the macro area at a starting utilization of 56%. The outline follows
from the first synthesis and is fixed at RTL freeze. The table gives the
derivation with the planning estimate of about 555,000 um2 of cells.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells (planning figure)
     - 555,000 um2
   * - SRAM macros
     - 1,128,218 um2
   * - core area, their sum over 0.56
     - 3,005,746 um2
   * - die at 1.6:1 whose core is 40 um smaller each way
     - 2,245 x 1,403 um
   * - core
     - 2,205 x 1,363 um
   * - mean cell density outside the macros
     - 30%

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit c49375d. Its last change registers the residual
pass's second difference a cycle ahead, because sign-off timing of a routed
layout missed setup by 0.83 ns on two 40-bit carry chains in series. Its
synthesis gives 598,710 um2 of standard cells without the ABC buffers, which
with the macros sets the outline below at a starting utilization of 56.21%.
Since then the floorplan script places this die and core as fixed values and
reports the starting utilization of the current netlist inside them, and the
floorplan check fails on any other outline. A later RTL change needs a reason
from a report, a review finding or a failing test, and keeps this outline.

The RTL has changed once under the freeze. Run R5's routed sign-off missed
setup at the slow corner in func by 0.134 ns on six endpoints after two repair
rounds, because the paths were carry chains that resizing cannot shorten: the
stage-halving shift into the 60-bit spectrum power accumulator, and the
residual pass's subtraction into its saturation clamp. This change registers
the shifted power ahead of the add, so the accumulator's read, add and write
each move one cycle later and the write still falls between two reads. It
registers the residual ahead of the clamp, so the residual stream leaves the
fitter one cycle later. It also registers a segment's c coefficient ahead of
its second difference, with read_segment moving to the next segment three
cycles ahead of its first sample. Every result is unchanged to the bit and no
latency at the ports changes. Its synthesis gives 602,232 um2 of standard
cells, a starting utilization of 56.32% inside this outline.

A synthesis attribute followed, with no change of behaviour. Synthesis
recodes three state machines (the spectrum unit's, the host decoder's and the
packetizer's source), and on the changed RTL sign-off's RTL-to-netlist check
could no longer pair the recoded netlist's registers with the RTL's (runs R7
to R9: 1,769 registers then differing). On the synthesized netlists of this
RTL, read as a database, the check fails with all three recoded (probe F0) or
with only the spectrum unit's kept (F1), and passes with the host decoder's
kept (F2) or the packetizer's (F3). The host decoder's state register
therefore carries fsm_encoding = "none" and keeps its three-bit encoding,
which also gives fewer registers than the one-hot recoding (F2: 45,362 cells
against 45,947 for F3).

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Quantity
     - Value
   * - die
     - 2,273.36 x 1,420.85 um
   * - die area
     - 3,230,104 um2 (3.23 mm2)
   * - core
     - 2,232.96 x 1,375.92 um, at (20.16, 22.68)
   * - core area
     - 3,072,374 um2

The SRAMs are strips with all signal pins on one long edge, and they block
Metal1 to Metal4. They stand in three horizontal macro strips, so that every
pin edge faces a logic band.

.. list-table:: Macro strips
   :header-rows: 1

   * - Strip, north to south
     - Macros, west to east
     - Orientation
     - Pin edge faces
   * - north edge row
     - phase 0, phase 1, residual sums even
     - R0
     - band 1
   * - middle strip, upper half
     - phase 2, phase 3, residual sums odd
     - MX
     - band 1
   * - middle strip, lower half
     - transform 0, transform 1, spectrum accumulator
     - R0
     - band 2
   * - south edge row
     - twiddle table, per-ramp log
     - MX
     - band 2

The two halves of the middle strip stand back to back with a gap of at least
2 um, because the mirrored Metal2 obstructions of two abutting macros would sit
0.05 um apart against the 0.21 um spacing rule. From north to south the core
height is shared as the north row (191.34 um), band 1, the middle strip
(384.68 um), band 2 and the south row (191.34 um). The two bands split the
remaining height equally, about 298 um each. The twiddle table stands under
transform 0 and the log under the spectrum accumulator, so the south
row leaves a gap of about 510 um between them.

Across the core the phase and transform group (833.28 um) and the residual-sum
and spectrum group (784.48 um) leave about 587 um. The west column, the
vertical channel between the two groups and the east column share it in the
proportion 280 to 90 to 210, which gives about 283, 91 and 212 um. Every macro
keeps a halo of 10 um free of standard-cell rows. A soft placement blockage
covers each channel between two macros of one strip (the vertical channel,
beside both macro rows of the middle strip and in the north row), so that
global placement leaves the channel's routing to the traffic between the
bands; the clock-tree and repair stages may still place their cells there.
With the channel half filled by placement, global routing overflowed at its
mouths on run R13's first tries (runs/r12_r13_closure.rst).

The west column holds the front end and the ramp detector beside the sample
and marker pins. Band 1 holds the phase buffer control, the segment fitter and
the averager between the phase and residual-sum pin edges. Band 2 holds the
spectrum engine between the transform, twiddle and spectrum pin edges, and the
result logger beside the log SRAM. The east column holds the host port and the
host clock domain next to the host pins. The two columns and the vertical
channel carry the traffic between the bands.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - core_clk, core_rst_n, smp_i, smp_q, smp_valid, ramp_marker
     - 36
   * - east
     - host_clk, host_rst_n, s_axis_*, m_axis_*
     - 72
   * - south
     - test_mode, scan_en, scan_in, scan_out
     - 18

The west and east pins are on Metal3, and the south pins are on Metal2 in the
gap of the south row between the twiddle table and the log. Pins keep 30 um
from the corners.

Signals are routed on Metal2 to Metal5, and Metal1 is left to the rails and the
cell pins. Metal5 is the only signal layer over a macro, and it shares that
space with the grid's straps. TopMetal1 carries only the grid, and the block
draws nothing on TopMetal2, which belongs to the chip. The floorplan script
places the macros, pins, halos and channels from these rules and the queried
macro sizes, and global route checks them.

The antenna check of the router and of sign-off sees neither the wire nor the
gate inside a macro, and the kit's own deck counts a diode that only a higher
metal joins. A net into an SRAM can therefore pass both and still break the
rule in the GDS. Detailed placement puts an sg13g2_antennanp in the first row
in front of every SRAM input pin and beside every gate that an SRAM output
drives. Clock pins, whose leaf buffer stands in front of the pin, and pins
held by a tie cell get none. The final GDS is read by a stricter copy of the
kit's deck, which counts a diode only from the layer that joins it, and a
cumulative ratio above 220 fails.

Clock trees
-----------

Each clock has a tree of its own, planned from the floorplan and built by the
flow's clock stage before any timing is read. Every register has the same
cells above it, level by level, so the tree is balanced by construction and
the branches differ only in their wires. What is left of that difference is
taken out by buffers at the group roots.

core_clk enters on the west edge at y = 1,292.8 um, beside the upper macro row.
A 16-drive buffer stands at the pin, and the trunk runs from it east along
band 1 and down the vertical channel to the root at (1,198.7, 710.6) um,
midway between the two logic bands. The root feeds one branch to
each band. Each band branch quarters its part of the band by register count,
and each quarter does so again, so that 32 tips at most each feed up to eight
group roots. A branch or tip buffer stands at the centre of the group roots
below it, which keeps it inside its band. Wires longer than 450 um carry
16-drive repeaters along a path through the bands and channels.

A group is the set of registers behind one clock gate, or at most 48 free
registers of one band. Its root is the clock gate itself, or for free registers
a 2-drive buffer that stands in for one. Below the root come a 16-drive group
driver beside the root, mid buffers of at most eight leaves and leaf buffers of
at most eight registers, all of 8 drive. Leaves and mids never take registers
from both bands, so a gate whose registers lie in both has a mid in each. Every
register therefore has the trunk, three branch levels, a tip and four cells of
its group above it, and the Liberty fanout limit of 8 holds at every level.

.. list-table:: Levels of the core_clk tree
   :header-rows: 1

   * - Level
     - Cell
     - Placed at
   * - pin buffer and trunk
     - sg13g2_buf_16
     - the pin, then a repeater every 450 um at most
   * - root, band and quarter branches
     - sg13g2_buf_16
     - the channel centre, then the centre of the group roots fed
   * - tips
     - sg13g2_buf_8
     - the centre of their group roots
   * - group roots
     - sg13g2_slgcp_1, or sg13g2_buf_2 for free registers
     - the gate where placement put it, the buffer beside its group driver
   * - group drivers
     - sg13g2_buf_16
     - beside the group root
   * - mid buffers
     - sg13g2_buf_8
     - the centre of their leaves
   * - leaf buffers
     - sg13g2_buf_8
     - the centre of their registers

.. list-table:: Clock arrival along the latest and the earliest register's path, slow corner, run R22
   :header-rows: 1

   * - Level
     - Latest register (u_fitter.buf_wr_index[7])
     - Earliest register (u_fitter.pair_q)
   * - pin buffer
     - 0.150 ns
     - 0.150 ns
   * - trunk, four repeaters
     - 0.679 ns
     - 0.679 ns
   * - root in the channel
     - 0.838 ns
     - 0.838 ns
   * - band branch, through a repeater
     - 1.178 ns
     - 1.178 ns
   * - quarter branch
     - 1.381 ns
     - 1.381 ns
   * - tip
     - 1.564 ns
     - none, the group moved up a level
   * - clock gate
     - 1.807 ns
     - 1.642 ns
   * - group driver
     - 1.980 ns
     - 1.820 ns
   * - mid buffer, through a repeater
     - 2.298 ns
     - 1.938 ns
   * - leaf buffer, and a repeater after it
     - 2.725 ns
     - 2.035 ns
   * - register clock pin
     - 2.732 ns
     - 2.035 ns

The figures are output arrivals on sign-off's extraction of R22's layout after
its last repair round, read by scripts/check_clock.tcl's views. The latest
register belongs to a gate whose mid and leaf lie 460 um west of it in the
same band, and the repeaters on those two wires make up most of the skew.

A group whose registers are spread over both bands, or far along one, has long
wires below its driver, and its registers are clocked late. Once the trunk and
repeaters are in, a group whose latest register is clocked after 3.0 ns on the
flow's estimate moves to the net above its tip, at most twice, where that net
has room under the fanout limit. Then every group whose earliest register
comes more than 0.55 ns before the latest register of the tree gets a 4-drive
buffer at its root for each 0.12 ns of the difference, never past the latest.
Padding lifts the early groups into that window and never adds to the latest
insertion. A group whose latest register is already the tree's latest can't be
padded at its root, though one of its leaves may stand beside the root and the
others a trunk away. Each leaf whose registers all come before the window
therefore gets the same buffers in front of the leaf itself. The window is
0.25 ns inside the skew target, for the SRAM taps, the rail spreading and the
routing that come after it.

A clock gate leads its own registers by its four cells, about 0.7 ns at slow,
which its enable path gives up. A gate whose enable still misses after the tree
gets its clock one buffer later, at most three times, while its latest
register stays below 3.3 ns.

host_clk enters on the east edge and has the same structure without the band
cut: 117 free registers in three groups and 16 gates under one level of
branches.

The SRAM clock pins are kept off the tree while it is built. Each then joins the
tree net whose driver leads the mean clock of its read registers by about
0.75 ns plus two buffers, through a tap buffer beside that net's driver and an
8-drive buffer just outside the halo in front of the pin. A macro that leads
by less than 0.5 ns moves its tap one level up, and one that leads by more
than 1.0 ns gets one more buffer in front of its tap, each at most three
times. The range of 0.5 to 1.0 ns is the one that section Memories gives.

The targets at the slow corner, on sign-off's extraction of the final layout
and counting every cell that the flow adds at a gate or register pin, are a
latest register insertion of 3.5 ns or less, a register skew of 0.8 ns or less
and every SRAM lead within its range. The project's clock check in
``make signoff`` fails when one is missed, and reports typical, fast and
host_clk beside them. The post-route repair may delay a gate or a register by
buffers at its clock pin only while its registers stay below 3.4 ns and
within 0.7 ns of the earliest register.

Power grid
----------

The supply nets are VDD and VSS. The grid uses Metal1 follow-pin rails, Metal5
horizontal straps and TopMetal1 vertical straps. The Metal5 straps cross every
SRAM to reach its Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and are kept
sparse over the logic bands, where Metal5 also carries signals. The TopMetal1
straps run the full core height over logic and macros and drop stacked vias to
the rails. The Cleobury-RLA power grid description gives the widths and
pitches.

Each rail is fed at five points on TopMetal1, three on the north edge (at 1/6,
1/2 and 5/6 of the die width) and two on the south edge (at 1/3 and 2/3). The
chip's TopMetal2 straps land there, and the VDD and VSS points of each place
stand side by side. An edge collector joins each feed point to several
TopMetal1 straps, so that no single strap or via array near a feed point
carries the whole feed current.

The peak workload is the part of the sustained testbench run (test=workload)
with back-to-back ramps, the transform running and every SRAM active. The
planning estimate is 60 to 80 mW at the typical corner, about half of it in
the SRAMs, which is 60 to 85 mA per rail at 1.25 times that power. Shared
evenly, each feed point carries 12 to 17 mA.

The testbench finds the window from its own record of the run and prints it as
``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns``, which the [power] table of
the sign-off configuration takes as the bounds of its power run. The window
opens once the residual pass of ramp 0, the first ramp selected for the
transform, has surely begun (166 cycles after the ramp's last sample, the
latest start that the testbench allows), because that pass writes the
transform buffer. It closes when the spectrum read-out of ramp 0 begins, after
the transform and its power accumulation. In the workload run on the netlist
of run R5 this is core cycles 1,924 to 14,148, or 16,304 to 119,890 ns of the
258,593 ns run. Inside it, ramps 1 to 12 are captured back to back, the
residual passes of ramps 0 to 10 read the phase buffers, ramps 0 to 7 are
added into the residual sums and then read out, 11 log entries are written and
sent, and the transform reads both transform banks and the twiddle table and
ends with 512 read-modify-writes of the spectrum accumulator. The testbench
fails the run if the window is not inside the back-to-back ramps or lacks one
of these. The configuration writes, the twiddle load, the lead-in tone and the
tail after the last ramp are left out. The transform of ramp 12 is left out
too, because its power accumulation ends after the last ramp.

Over this window the layout of run R5 draws 70.15 mW at the typical corner
(27.90 mW of it in the SRAMs), against 63.93 mW (24.62 mW) averaged over the
whole run. That is 58.5 mA per rail, 73.1 mA at 1.25 times the power. The
SRAM share comes from the kit's Liberty models and is an estimate. The per-ramp
log SRAM is written and read once per ramp, so it draws little in any window.

Static IR drop must stay at or below 2% per rail at 1.25 times the
peak-workload power. Static drop is linear in current, so the limit is 1.6% at
the workload power itself (19.2 mV of 1.20 V).

Every supply strap and via must stay below 70% of the technology LEF's
DCCURRENTDENSITY at 1.25 times the peak-workload power. The values below were
read from sg13g2_tech.lef of the kit. Routing layers are read in mA per um of
width. Cut layers are read in mA per um2 of cut area, which is the unit of the
LEF reference and the stricter of the two readings. Read per cut, the Via1 to
Via4 figure would allow 28 times more. The Via1 layer gives no cut width of
its own, and its cut is the 0.19 um square of the kit's Via1 definitions.

.. list-table:: Electromigration limits
   :header-rows: 1

   * - Layer
     - DCCURRENTDENSITY
     - Per wire or cut
     - 70% limit
   * - Metal1
     - 1 mA/um
     - 0.44 mA for a 0.44 um rail
     - 0.31 mA per rail
   * - Metal2 to Metal5
     - 2 mA/um
     - 2 mA per um of width
     - 1.4 mA/um
   * - TopMetal1
     - 15 mA/um
     - 15 mA per um of width
     - 10.5 mA/um
   * - Via1 to Via4
     - 0.4 mA/um2
     - 0.0144 mA per 0.19 x 0.19 um cut
     - 0.0101 mA per cut
   * - TopVia1
     - 1.4 mA/um2
     - 0.247 mA per 0.42 x 0.42 um cut
     - 0.173 mA per cut

An SRAM draws about 8 mA at peak and 10 mA at 1.25 times that, so it needs
about a thousand Via4 cuts per rail between its Metal5 straps and its Metal4
pins. A feed point's share of 17 mA alone needs 1.6 um of TopMetal1 width
at the 70% limit, and more where the load is uneven, so each edge collector
spreads it over several straps.

Constraints and sign-off
------------------------

There is one level, cleobury_rla. Its sign-off configuration
signoff/cleobury_rla.toml times the three corners with the kit's own
standard-cell Liberty, revision 0.1.4, which every stage of the flow reads as
well. A second configuration, signoff/cleobury_rla_rev013.toml, times the same
layout on the platform's revision 0.1.3 and must pass too, so that the chip
may use either. Both include the locked signoff/cleobury_rla.limits.toml,
which holds the clocks, port budgets, the IR limit, the routing layers and the
throughput goal. The constraints are written per mode in constraints/func.sdc
and constraints/shift.sdc and arranged by clock and interface. Port delays are
set against the mean clock arrival at the registers.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Budget outside
     - Left inside the block
   * - smp_i, smp_q, smp_valid
     - func
     - input 3.8 ns
     - 4.42 ns
   * - ramp_marker
     - func
     - output 4.2 ns
     - 4.02 ns
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast, m_axis_tready
     - func
     - input 4.0 ns
     - 5.70 ns
   * - s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast
     - func
     - output 4.5 ns
     - 5.20 ns
   * - scan_en, scan_in
     - shift
     - input 10 ns
     - 29.7 ns
   * - scan_out
     - shift
     - output 10 ns
     - 29.7 ns
   * - test_mode
     - both
     - static, by case analysis
     -
   * - core_rst_n, host_rst_n
     - both
     - asynchronous
     - bounded by 8.474 ns

What is left inside is the period less the budget and the setup uncertainty.
Every input with a budget is captured by a flop with no logic in front of it,
and every output with a budget comes straight from a flop. The one exception is
m_axis_tready, whose 5.70 ns covers its fanout to the result output registers
and their data muxes.

The link FIFO pointers and data words, and both asynchronous reset inputs, are
bounded by set_max_delay 8.474 -ignore_clock_latency with set_false_path
-hold. One core period keeps a FIFO word settled before the pointer that
releases it is seen on the other side. No clock group or blanket false path is
used, so the timer keeps checking every crossing. The same bounds apply in
shift, where the two test clocks have no phase relation either.

The sustained workload run prints ``FIGURE fit_samples_per_kcycle V``. V is
the integer part of 1000 times the samples of the ramps whose log entries
matched the reference model, over the core cycles from the first sample of the
first ramp to the last sample of the last ramp. R ramps of 1,024 samples with
64-cycle gaps span 1,088R - 64 cycles, so with no ramp lost
``V = floor(1000 x 1024R / (1088R - 64))``. The testbench runs exactly 24
ramps, for which V is 943. The locked goal is at least 941. It holds for any R
when no ramp is lost, because V falls towards 1000 x 1024 / 1088 = 941.2, and
it fails when one ramp in 24 is lost (V = 904).

The signoff command checks the testbench, equivalence, crossings, timing in
both modes at the slow and fast corners, the layout, the power grid and the
static IR drop. The project's own scripts cover the rest:

- the starting utilization and the floorplan rules above
- scan shift through every chain
- a four-state simulation in which no control output is unknown after reset
- the marker latency
- the IR drop at 1.25 times the workload power
- electromigration on every supply strap and via
- the absence of any TopMetal2 shape
- the antenna ratio in the final GDS, macros included, with a diode counted
  only from the layer that joins it
- the selection of ramps for the transform when ramps come far apart

Parasitic estimates
-------------------

The flow repairs on its own estimate of the wires until the layout is routed,
and on sign-off's extraction afterwards. Its per-layer values are fitted to
sign-off's extraction of every routed signal and clock net of run R20 before
repair (52,064 nets), by non-negative least squares on each net's routed length
per layer and via count against its extracted capacitance and resistance. The
fit and its check are kept in runs/r20_rc_calibration.txt, made by
scripts/rc_calibrate.tcl and scripts/rc_fit.py.

.. list-table:: Wire values at the slow corner
   :header-rows: 1

   * - Layer
     - Capacitance (fF/um), platform
     - Fitted
     - Resistance (ohm/um), platform
     - Fitted
   * - Metal2
     - 0.169
     - 0.168
     - 2.54
     - 0.438
   * - Metal3
     - 0.183
     - 0.174
     - 1.54
     - 0.441
   * - Metal4
     - 0.166
     - 0.182
     - 0.631
     - 0.437
   * - Metal5
     - 0.086
     - 0.190
     - 0.684
     - 0.440

Each via of Via1 to Via4 fits at 20.0 to 20.1 ohm, the technology LEF's value.
The platform's Metal5 capacitance is less than half of the extracted one, so
long nets that run on Metal5 were seen with two thirds of their load before.
Sign-off's slow and fast corners scale the capacitance by 1.12 and 0.88 and
keep the resistance, and the fast values are the slow ones times 0.88/1.12.
The placement estimate has one value for all layers: 0.177 fF/um from the
layer mix of R20's nets, and 3.01 ohm/um for signal nets and 1.86 ohm/um for
clock nets, which spread the via resistance (0.128 and 0.071 vias per um) over
the routed length.

With these values the routed database must meet setup to -0.15 ns or better at
slow on sign-off's extraction before any repair round, at most two repair
rounds may change anything, and the final setup slack at slow in func must be
+0.10 ns or more.

Arithmetic
----------

Every result of the block is defined here to the bit. The reference model in
tb/ and the RTL both follow these definitions. ``>>>`` is an arithmetic shift
right, ``rnd(x, s)`` is ``(x + 2^(s-1)) >>> s``, ``sat16(x)`` clamps to
-32768..32767 and ``bitlen(d)`` is the number of bits of a positive integer d.

Front end
~~~~~~~~~

The sample registers hold I and Q. The quadrant fold forms 22-bit signed x, y
and a 16-bit phase z:

- if I < 0: x = -I * 16, y = -Q * 16, z = 0x8000
- else: x = I * 16, y = Q * 16, z = 0

CORDIC stage i (i = 0 to CORDIC_STAGES-1) then computes, with A_i =
round(65536 * atan(2^-i) / (2 pi)):

- if y >= 0: x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A_i
- else: x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A_i

z is kept modulo 2^16. A_0 to A_13 are 8192, 4836, 2555, 1297, 651, 326, 163,
81, 41, 20, 10, 5, 3, 1. The phase of the sample is z after the last stage.
The frequency f is (phase - previous phase) modulo 2^16, read as signed, and
exists only when the previous core cycle also held a valid sample. The
unwrapped phase u is a 32-bit accumulator that starts at 0 after reset and
adds the sign-extended difference (phase - phase of the last valid sample) for
every valid sample, whether its frequency exists or not.

Ramp phase and segments
~~~~~~~~~~~~~~~~~~~~~~~

For a ramp whose sample 0 has unwrapped phase u_0, sample n is stored as
rel_n = u_n - u_0 modulo 2^32. The ramp is cut into 8 segments of L = N/8
samples. In segment j, local index k = 0 to L-1 (n = jL + k):

- p = rel_n - rel_jL (signed, ``|p| < 2^22``)
- t = 2k - (L-1) (signed 8 bits)
- q = 3t^2 - (L^2 - 1) (signed 17 bits)

The moment sums of a segment are S0 = sum p, S1 = sum t*p and Sq = sum q*p,
which need 31, 37 and 46 bits signed.

Solve coefficients
~~~~~~~~~~~~~~~~~~

For a ramp length N, with L = N/8, the solve-matrix generator forms

- D0 = L
- D1 = L(L^2-1)/3 (the sum of t^2)
- D2 = 4L(L^2-1)(L^2-4)/5 (the sum of q^2)

and for each Dc the pair e_c = bitlen(Dc) + 27 and m_c = floor(2^e_c / Dc),
a 29-bit unsigned mantissa. Because the basis 1, t, q is orthogonal over a
segment, the least-squares fit of p is a + b*t + c*q with

- a = rnd(S0 * m_0, e_0 - 16)
- b = rnd(S1 * m_1, e_1 - 16)
- c = rnd(Sq * m_2, e_2 - 16)

each a signed value with 16 fraction bits, kept in 48 bits.

Residual pass
~~~~~~~~~~~~~

The fit of sample k of segment j is F = a + b*t + c*q (48 bits, 16 fraction
bits). The hardware forms it by forward differences over k, which gives the
same integers. The residual is r = sat16(p - rnd(F, 16)), and the ramp's
saturated flag is set if any r was clamped. Over the N samples of the ramp:

- peak = ``max |r|`` (16 bits unsigned)
- E = sum r^2 (41 bits unsigned)
- rms = min(0xFFFF, floor(sqrt(floor(256 * E / N))))
- rate = (sum over the 8 segments of 24*c) >>> 3, the mean second difference
  of the fit per sample, with 16 fraction bits
- rate error = sat16((rate - NOMINAL_SLOPE) >>> 8)

Averager
~~~~~~~~

For each index n the averager adds r to bits 63:40 and r^2 to bits 39:0 of the
sum word, each field modulo its width. With W at most 256 neither field can
wrap.

Transform
~~~~~~~~~

The selected ramp's residual r_n (n < N, 0 for N <= n < 1024) is written to
point bitrev10(n) of the transform buffer as re = r_n, im = 0, 16 bits each.
Point i lies in bank parity(i) (the XOR of its ten bits) at address i >> 1,
so the two points of every butterfly lie in different banks.

Stage s = 0 to 9 pairs point i with point i + 2^s for every i whose bit s is
0, with twiddle index w = (i mod 2^s) * 2^(9-s), 0 <= w < 512. The twiddle is
(wr, wi) = (cos_w, -sin_w) for w < 256 and (-sin_(w-256), -cos_(w-256)) for
w >= 256, taken from the loaded table. With b the upper point:

- tr = rnd(wr*b.re - wi*b.im, 15), ti = rnd(wr*b.im + wi*b.re, 15)
- point i gets a + t and point i + 2^s gets a - t, each component halved
  (>>> 1) when the stage is halved, then clamped by sat16

A stage is halved when some component of some point at its input lies outside
-8192 to 8191. The count h of halved stages goes with the transform. After
stage 9 point k holds bin k in natural order, and the power added to the
spectrum accumulator for bin k (k = 0 to 511) is (re^2 + im^2) << (2h).

Unit interfaces
---------------

The top level cleobury_rla instantiates the units below. Every signal between
units is in the core domain except inside rla_host_port. Every unit takes
clk, rst_n (its domain's synchronized reset, asynchronous assertion) and,
where it holds clock gates or SRAMs, scan_en.

.. list-table:: Instances
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - u_rst_core, u_rst_host
     - rla_reset_sync
     - core_rst_n into core_clk, host_rst_n into host_clk
   * - u_rst_link_core, u_rst_link_host
     - rla_link_reset
     - link reset of the core and of the host domain, from the domain's own
       reset at once and from the other domain's at the next clock edge
   * - u_frontend
     - rla_frontend
     - sample registers, fold, CORDIC, difference, unwrap
   * - u_detect
     - rla_ramp_detect
     - arming, ramp start and end, marker, configuration registers
   * - u_phase
     - rla_phase_buffer
     - u_ram0 to u_ram3 (rla_sram_512x32)
   * - u_fitter
     - rla_fitter
     - moment sums, solve-matrix generator, segment solver, residual pass,
       log entry
   * - u_avg
     - rla_averager
     - u_ram_even, u_ram_odd (rla_sram_512x64), clear, read-out
   * - u_spec
     - rla_spectrum
     - u_ram_xf0, u_ram_xf1 (rla_sram_512x32), u_ram_twiddle (rla_sram_256x32),
       u_ram_power (rla_sram_512x64), butterfly, power, clear, read-out
   * - u_host
     - rla_host_port
     - both link FIFOs, decoder, packetizer, status, u_ram_log (rla_sram_512x64)

Each SRAM wrapper instantiates its macro as u_macro. Wrapper ports are clk,
scan_en, cs, we, addr, wdata and rdata. The macro's enables are forced off
while scan_en is 1, and rdata is a register loaded from the macro output in
every cycle, so read data appears two cycles after the cycle in which cs is 1
and we is 0. rla_sync holds two flops, meta_q and sync_q. rla_reset_sync
and rla_link_reset pass the reset pins straight through when test_mode is 1.
rla_clock_gate wraps sg13g2_slgcp_1 with scan_en on its SCE pin, and every
register group of eight or more bits with a common load enable is clocked
through one.

.. list-table:: Front end to detector (all registered in rla_frontend)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - fe_valid
     - 1
     - a sample is present
   * - fe_freq_valid
     - 1
     - its frequency exists
   * - fe_freq
     - 16
     - frequency, signed
   * - fe_phase
     - 32
     - unwrapped phase u including this sample

A sample on the pins in cycle c is on fe_* in cycle c + CORDIC_STAGES + 4.
ramp_marker is a register in rla_ramp_detect set from fe_* in that cycle, so it
is high in cycle c + CORDIC_STAGES + 5.

.. list-table:: Detector to fitter
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - cap_valid
     - 1
     - sample n of the ramp being captured
   * - cap_first, cap_last
     - 1, 1
     - n = 0, n = N-1 (the ramp is complete)
   * - cap_index
     - 10
     - n
   * - cap_rel
     - 32
     - rel_n
   * - cap_pair
     - 1
     - bank pair of the ramp, valid with cap_first
   * - cap_seq, cap_n, cap_slope
     - 8, 11, 32
     - ramp number modulo 256, N and NOMINAL_SLOPE, valid with cap_first
   * - cap_short, cap_count
     - 1, 11
     - one-cycle pulse when the ramp ends short, with k (no sample in that
       cycle)
   * - pair_busy
     - 2
     - from the fitter: the pair is capturing or in its residual pass
   * - gen_start, gen_n
     - 1, 11
     - to the fitter: start the generator on a new N
   * - gen_done
     - 1
     - from the fitter: the shadow coefficient set is complete
   * - n_commit
     - 1
     - one-cycle pulse: the new N takes effect (shadow set copied to the
       active set), also to the averager

The detector asserts n_commit only while gen_done is 1 and pair_busy is 0.
It also drives cfg_window and cfg_count (9 bits each) to the averager and the
spectrum engine, and the status fields ramps_started, ramps_passed, armed,
n_pending and n_current to the host port. Register writes reach it as
cfg_valid, cfg_addr (3 bits) and cfg_data (32 bits), taken in a cycle in which
it drives cfg_ready, which is 1 only while no ramp is being captured. Range
checks are made in the host port's decoder.

.. list-table:: Fitter to phase buffer
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - buf_wr, buf_wr_pair, buf_wr_index, buf_wr_data
     - 1, 1, 10, 32
     - capture write of rel_n
   * - buf_rd, buf_rd_pair, buf_rd_index
     - 1, 1, 10
     - residual pass read
   * - buf_rd_data
     - 32
     - read data, two cycles after buf_rd

Sample n goes to SRAM 2*pair + n[0] at address n[9:1]. Capture and residual
pass never use the same pair at once.

.. list-table:: Residual stream, fitter to averager and spectrum engine
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - res_start
     - 1
     - one-cycle pulse, the cycle before the first res_valid of a complete ramp
   * - res_n
     - 11
     - N of the ramp, valid with res_start
   * - res_valid, res_index, res_value
     - 1, 10, 16
     - residual r of sample n, one per cycle for n = 0 to N-1 without gaps
   * - res_last
     - 1
     - with the residual of sample N-1
   * - res_square
     - 31
     - r squared, in the cycle after each res_valid
   * - avg_take, spec_take
     - 1, 1
     - registered decisions, valid from the cycle after res_start to the next
       res_start

The fitter sends the log entry of every ramp as log_valid (one-cycle pulse)
with log_entry (64 bits) to the host port, within 64 cycles of the end of the
residual pass or of cap_short.

.. list-table:: Host port to spectrum engine (twiddle load)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - tw_req
     - 1
     - a load header is at the head of the configuration path
   * - tw_grant
     - 1
     - from the engine: the table is free, held until tw_end or tw_abort
   * - tw_wr, tw_addr, tw_data
     - 1, 8, 32
     - table write
   * - tw_end, tw_abort
     - 1, 1
     - one-cycle pulses: the load completed, or was cut

Read-out packets reach the host port as whole packets, header word included:
avg_pkt_valid, avg_pkt_data (32), avg_pkt_last and avg_pkt_ready from the
averager, and spec_pkt_* from the spectrum engine. Both units also drive a
clear_done flag and the engine drives twiddle_valid for the status packet.
