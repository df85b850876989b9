Cleobury-RLA integration notes
==============================

Cleobury-RLA is a hard block of the radar signal-source analyzer chip, placed
between the ADC capture block and the host link. It takes one I/Q sample per
core clock, raises ramp_marker for every ramp that it finds, and exchanges
configuration and result packets with the host over two AXI4-Stream ports on
the host clock. Its behaviour at the ports is specified in the Cleobury-RLA
interface specification, and its implementation in the Cleobury-RLA design
plan.

Figures name the run that produced them. Run R36 is `make signoff` from an
empty folder at commit 9792dc2 and is the database of release 1.5, which puts
an antenna diode beside every SRAM input and every gate that an SRAM drives.
Its RTL is that of release 1.4 (run R35, commit eaeb415). It is built with the kit's own
standard-cell Liberty, revision 0.1.4, and its clock trees are planned from
the floorplan. Its sign-off passes (section Sign-off status). Run R35 was
the database of release 1.4, run R30 (commit
ad56816) was the database of release 1.3, run R22 (commit 631b754) that of
release 1.2, run R20 (commit 0492b1f) that of release 1.1, built on the
platform's revision 0.1.3 with the same grid, and run R14 (commit d5dee74)
that of release 1.0, with an earlier grid. Figures still named R22, R14, R9 or
R7 below were not read again on R36. The power over the whole sustained run
is that of run R5, since the later sign-offs judge the peak window only.

Outline and layers
------------------

The block is a rectangle of 2,273.36 x 1,420.85 um (3.23 mm2), fixed at RTL
freeze. Signals are routed on Metal1 to Metal5. The power grid uses Metal1
rails, Metal5 straps and TopMetal1 straps, and its edge collectors run in a
margin of about 20 um inside the die edge. The block draws nothing on TopVia2
or TopMetal2, which are free for the chip over the whole block.

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip
must not route on those layers over the block. Signal pins sit on the die edge
and are reached from outside it. No placement halo is needed by the block, but
the chip's cells and routing must stay outside the outline.

Ports
-----

Every port is buffered inside the block. In run R7 the first cell of every
port lies within 40 um of its pin, except on three ports. The core_clk wire
runs about 850 um to the root buffer of its tree, host_clk reaches its two
tree buffers about 95 um and 460 um in, and core_rst_n runs about 1,400 um to
its buffer and an antenna diode. Every input with a budget is registered with
nothing but buffers and hold delay cells between the pin and the flop, except
m_axis_tready, which selects the next contents of the result output registers
in the same cycle. Budgets are the delay that the chip may take outside the
block, counted from the mean clock arrival at the block's registers. The
constraints carry that reference as a register clock pin near the mean
(-reference_pin), which the chip's timer must honour.

.. list-table:: Ports and budgets
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge and layer
     - Budget outside the block
   * - core_clk
     - in
     - 1
     -
     - west, Metal3
     - 8.474 ns period, 40 ns in shift
   * - core_rst_n
     - in
     - 1
     - async
     - west, Metal3
     - none, asserted asynchronously
   * - smp_i, smp_q, smp_valid
     - in
     - 16, 16, 1
     - core_clk
     - west, Metal3
     - input delay 3.8 ns max, 0 ns min
   * - ramp_marker
     - out
     - 1
     - core_clk
     - west, Metal3
     - output delay 4.2 ns max, 0 ns min
   * - host_clk
     - in
     - 1
     -
     - east, Metal3
     - 10 ns period, 40 ns in shift
   * - host_rst_n
     - in
     - 1
     - async
     - east, Metal3
     - none, asserted asynchronously
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast, m_axis_tready
     - in
     - 32, 1, 1, 1
     - host_clk
     - east, Metal3
     - input delay 4.0 ns max, 0 ns min
   * - s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast
     - out
     - 1, 32, 1, 1
     - host_clk
     - east, Metal3
     - output delay 4.5 ns max, 0 ns min
   * - test_mode
     - in
     - 1
     - static
     - south, Metal2
     - held for the whole test session
   * - scan_en, scan_in
     - in
     - 1, 8
     - test clocks
     - south, Metal2
     - input delay 10 ns in shift
   * - scan_out
     - out
     - 8
     - test clocks
     - south, Metal2
     - output delay 10 ns in shift

The budgets hold for the drivers and loads below. The capacitance is the
largest pin capacitance of the group in the slow-corner Liberty of run R7.

.. list-table:: Drivers and loads
   :header-rows: 1

   * - Ports
     - Chip driver or load assumed
     - First cell inside the block (R7)
     - Pin capacitance (R7, slow)
   * - core_clk
     - sg13g2_buf_4
     - sg13g2_buf_16
     - 133 fF
   * - host_clk
     - sg13g2_buf_4
     - two sg13g2_buf_8
     - 86 fF
   * - core_rst_n, host_rst_n
     - sg13g2_buf_4
     - sg13g2_buf_8 and sg13g2_antennanp, sg13g2_buf_4
     - 167 fF, 8 fF
   * - smp_i, smp_q, smp_valid, s_axis inputs, m_axis_tready, scan_en,
       scan_in, test_mode
     - sg13g2_buf_4
     - sg13g2_buf_4 or the hold delay cell sg13g2_dlygate4sd3_1
     - 9 fF
   * - ramp_marker
     - 10 fF
     - sg13g2_buf_4
     -
   * - s_axis_tready, m_axis outputs, scan_out
     - 20 fF
     - sg13g2_buf_4
     -

core_clk, host_clk and core_rst_n present the largest capacitance because of
their long wires to the first cell. A chip driver stronger than sg13g2_buf_4 is
allowed on the clocks and resets.

Clocks
------

core_clk runs at 8.474 ns (118 MHz) and host_clk at 10 ns (100 MHz) in
functional operation, and both carry the 25 MHz (40 ns) test clock in shift.
The two clocks are asynchronous, and the block crosses between them only
through its own link FIFOs and synchronizers, so the chip needs no phase
relation between them. The setup uncertainty allowed for is 0.25 ns on
core_clk and 0.3 ns on host_clk, and 0.05 ns for hold on both.

The table gives the insertion delay from the clock port to every clock pin
inside the block (registers, clock gates and SRAMs), as OpenSTA reads the
hand-off netlist with each corner's SPEF and the constraints' 5% derates. The
SRAM clock pins are clocked ahead of their read registers on purpose (0.53 to
0.93 ns at slow in run R22, within the design plan's 0.5 to 1.0 ns), and the
clock gates four buffers ahead of the registers behind them, which widens the
spread of core_clk beyond the registers' own skew of 0.697 ns at slow. The
shift mode differs from the functional one only in its period and case
analysis, and in run R22 it gave the same insertion delays and skews at every
corner. The hand-off Liberty carries its own insertion delay of each clock as
min_clock_tree_path and max_clock_tree_path.

.. list-table:: Clock insertion delay and skew in func (run R22, make handoff-readback)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, min to max (rise)
     - Setup skew
     - Hold skew
   * - core_clk
     - slow
     - 1.132 to 2.727 ns
     - 1.733 ns
     - -1.270 ns
   * - core_clk
     - typical
     - 0.717 to 1.745 ns
     - 1.200 ns
     - -0.832 ns
   * - core_clk
     - fast
     - 0.492 to 1.193 ns
     - 0.884 ns
     - -0.588 ns
   * - host_clk
     - slow
     - 0.886 to 1.284 ns
     - 0.957 ns
     - -0.469 ns
   * - host_clk
     - typical
     - 0.556 to 0.817 ns
     - 0.713 ns
     - -0.326 ns
   * - host_clk
     - fast
     - 0.374 to 0.546 ns
     - 0.577 ns
     - -0.233 ns

The skew columns are OpenSTA's report_clock_skew, the worst difference in
clock arrival between the launching and capturing clock pins of a timed path,
uncertainty and reconvergence included. In run R22 at slow the worst setup
pair of core_clk is a fitter register (u_fitter.buf_wr_index[7]) and the clock
pin of the phase SRAM u_phase.u_ram3, which is clocked ahead of its read
registers on purpose, and its worst hold pair that SRAM's clock pin and one of
its read registers. The block's own setup slack on the views as read back is
+0.207 ns at slow, and its hold slack +0.015 ns at fast.

Both revisions of the kit's standard-cell Liberty give timing that passes.
Sign-off of run R36 on revision 0.1.4, with which the block is built, reads
setup +0.1789 ns at slow and hold +0.0386 ns at fast. The same layout timed
on the platform's revision 0.1.3 reads +0.4884 ns and +0.0575 ns. The chip may time
the block with either revision, and the hand-off views are written with
0.1.4.

Resets
------

core_rst_n and host_rst_n are active low. Either may be asserted at any time,
asynchronously, and the block releases it through its own synchronizers. The
two resets may overlap. The minimum length is set by the sample pipeline,
which must be flushed by the running core clock, and by the reset
synchronizers of both domains and the link reset synchronizers, as the
Cleobury-RLA design plan derives in section Resets. A reset of one domain
reaches the other domain's ports on the first rising edge of that domain's
clock after it is asserted, so s_axis_tready and the m_axis outputs change only
on rising host_clk edges while host_rst_n is high. The Cleobury-RLA interface
specification, section Resets, gives what the ports do up to that edge and what
becomes of a beat transferred at it.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Ports while asserted
     - Ports of the other domain
   * - core_rst_n alone
     - 240 ns (24 host_clk cycles), both clocks running
     - ramp_marker is 0 and samples are ignored.
     - From the first rising host_clk edge after core_rst_n falls,
       s_axis_tready is 0 until the core domain is out of reset. A
       configuration packet being received, one whose first beat was
       transferred at that edge included, is lost and discarded up to its
       s_axis_tlast. An open result packet is ended with the abort word
       0x8FFFFFFF and m_axis_tlast. A cut packet is always shorter than its
       header says, and the host must accept it (interface specification,
       section Resets).
   * - host_rst_n alone
     - 240 ns (24 host_clk cycles), both clocks running
     - s_axis_tready and m_axis_tvalid are 0.
     - The core domain keeps running. Configuration words already in the link
       may still be decoded up to the first rising core_clk edge after
       host_rst_n falls. A configuration packet being decoded is dropped,
       and a twiddle load cut this way leaves the table invalid. A result
       packet being written into the link and a read-out that runs during the
       reset are dropped and counted in the next status packet. Packets
       already written whole into the link are lost uncounted.
   * - both
     - 240 ns each, in any overlap
     - as above for each domain
     -

A reset of either domain empties the link in both directions. After every
core reset the block clears its residual sums and spectrum accumulator for 512
core cycles, and ramps whose residual pass begins in that time are fitted and
logged but not averaged or transformed. The twiddle table is invalid after a
core reset, and the host must load it again before any ramp is transformed.
The first beat after a reset may be transferred in the first cycle after the
release, subject to the AXI4-Stream ready rules.

Test
----

The chip's IEEE 1149.1 test access port drives test_mode and scan_en. The
article "What is JTAG?" describes that port in its section "JTAG Boudaty-Scan
Test (BST)": the TAP controller returns to its reset state within five TCK
cycles with TMS at 1, which resets the boundary-scan logic and loads the
default instruction (usually IDCODE), and the Run-Test/Idle state keeps every
setting. test_mode must therefore be an output of the chip's instruction
decode that is 0 after a TAP reset, so that a TAP reset returns the block to
functional operation. test_mode stays at 1 for the whole scan session and at
0 in functional operation.

scan_en selects shift (1) or capture (0). During shift both clock ports carry
the 40 ns test clock, and every clock gate is open and every SRAM disabled, so
shifting never writes a macro. While test_mode is 1 both resets go straight
from their pins to the flops, bypassing the synchronizers, so the chip must
hold core_rst_n and host_rst_n high during shift and capture. The SRAMs are
not covered by scan, and their BIST ports are tied off inside the block.

.. list-table:: Scan chains (run R36, as stitched)
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock port
     - Flops
   * - 0
     - scan_in[0]
     - scan_out[0]
     - core_clk
     - 868
   * - 1
     - scan_in[1]
     - scan_out[1]
     - core_clk
     - 869
   * - 2
     - scan_in[2]
     - scan_out[2]
     - core_clk
     - 869
   * - 3
     - scan_in[3]
     - scan_out[3]
     - core_clk
     - 868
   * - 4
     - scan_in[4]
     - scan_out[4]
     - core_clk
     - 869
   * - 5
     - scan_in[5]
     - scan_out[5]
     - core_clk
     - 869
   * - 6
     - scan_in[6]
     - scan_out[6]
     - core_clk
     - 869
   * - 7
     - scan_in[7]
     - scan_out[7]
     - host_clk
     - 695

A full load therefore takes 869 test clock cycles.

Power
-----

The supply nets are VDD and VSS. The block's grid ends on TopMetal1, and each
net is fed at five points where the chip's TopMetal2 straps cross the block.
In the abstract each net is one pin (VDD, VSS) with one port per feed point.
A feed point is a pair of TopMetal1 pins, each 10 um wide, VDD to the west
and VSS to the east, 6 um apart. The pin of the net whose lane lies next to
the core runs 18.25 um (north, VSS) or 18.68 um (south, VDD) from the die edge
into the block, and the other pin 9.72 um (north, VDD) or 10.15 um (south, VSS)
into its own lane. The Cleobury-RLA power grid description gives the lanes and
straps behind the pins.

.. list-table:: Feed points, x from the west die edge (every run since R5)
   :header-rows: 1

   * - Feed point
     - Edge
     - VDD pin
     - VSS pin
   * - 0
     - north
     - 365.895 to 375.895 um
     - 381.895 to 391.895 um
   * - 1
     - north
     - 1,123.680 to 1,133.680 um
     - 1,139.680 to 1,149.680 um
   * - 2
     - north
     - 1,881.465 to 1,891.465 um
     - 1,897.465 to 1,907.465 um
   * - 3
     - south
     - 744.785 to 754.785 um
     - 760.785 to 770.785 um
   * - 4
     - south
     - 1,502.575 to 1,512.575 um
     - 1,518.575 to 1,528.575 um

The chip lands one vertical TopMetal2 strap on each pin, through TopVia2
inside the pin. The VDD and VSS straps of a pair run side by side across the
block for far more than 50 um, so where either is wider than 5 um the kit's
TM2.bR asks for 5 um between them. Straps centred on their pins are 16 um
apart centre to centre, so each may be up to 11 um wide. Straps 10 um wide
over the pins keep the pins' own 6 um. The pairs stand at least 350 um apart,
so no rule applies between them.

The block's static IR drop is at most 2% per rail at 1.25 times the
peak-workload power, measured from its feed points. The drop of the chip's own
grid up to the feed points adds to it, so the chip's IR budget must leave that
2% to the block.

.. list-table:: Power at the typical corner
   :header-rows: 1

   * - Window
     - Run
     - Power
     - SRAMs
     - Current per rail
   * - sustained workload run, whole
     - R5
     - 63.93 mW
     - 24.62 mW
     - 53.3 mA
   * - peak window of the sustained run
     - R14
     - 72.27 mW
     - 27.91 mW
     - 60.2 mA, 75.3 mA at 1.25 times
   * - peak window of the sustained run
     - R20
     - 72.75 mW
     - 27.91 mW
     - 60.6 mA, 75.8 mA at 1.25 times
   * - peak window of the sustained run
     - R22
     - 62.79 mW
     - 27.91 mW
     - 52.3 mA, 65.4 mA at 1.25 times
   * - peak window of the sustained run
     - R30
     - 62.82 mW
     - 27.91 mW
     - 52.4 mA, 65.4 mA at 1.25 times
   * - peak window of the sustained run
     - R35
     - 63.93 mW
     - 27.91 mW
     - 53.3 mA, 66.6 mA at 1.25 times
   * - peak window of the sustained run
     - R36
     - 63.91 mW
     - 27.92 mW
     - 53.3 mA, 66.6 mA at 1.25 times

The peak window is defined in the Cleobury-RLA design plan, section Power
grid. The SRAM share comes from the kit's Liberty models and is an estimate.
Run R36 gives a static drop of 0.32% on VDD and 0.31% on VSS at the
peak-window power, 0.40% and 0.39% at 1.25 times it (R30: 0.40% and 0.40%).
Its planned clock trees draw 11.78 mW of the peak-window power, against
21.29 mW on R20.

Hand-off views
--------------

`make handoff` writes the views of the final database into build/handoff/.
None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - cleobury_rla.gds
     - the routed layout with the kit's cell and SRAM layouts, no TopMetal2 shape
   * - LEF
     - cleobury_rla.lef
     - signal pins on the west, east and south edges, VDD and VSS on
       TopMetal1, obstructions over Metal1 to TopMetal1
   * - Liberty
     - cleobury_rla_slow.lib, cleobury_rla_typ.lib, cleobury_rla_fast.lib
     - timing model of the func mode at each corner, port timing against
       core_clk and host_clk, no supply pins
   * - netlist
     - cleobury_rla.v
     - the final Verilog netlist with the scan chains
   * - SPEF
     - cleobury_rla_slow.spef, cleobury_rla_typ.spef, cleobury_rla_fast.spef
     - extracted parasitics at each corner
   * - SDC
     - cleobury_rla_func.sdc, cleobury_rla_shift.sdc
     - the constraints of each mode as read on the final database

The SPEF is extracted with the kit's OpenRCX rules and the technology LEF's
cut resistances. The kit's rules are nominal, so the slow and fast files scale
the capacitance by 1.113 and 0.887, the spread of the kit's max and min rule
sets against their own nominal set. The resistance is not scaled, as in the
block's sign-off, although those rule sets also differ by 22.7% in metal
resistance. The Liberty models, and the read-back below, use revision 0.1.4
of the kit's standard-cell Liberty, from the kit itself, with which the block
is built and signed off.

`make handoff-readback` reads the views back as chip integration does.
OpenROAD reads the kit's technology LEF, the block's LEF and the three Liberty
files, checks the pins, edges, layers and obstructions, and links a chip-level
netlist that instantiates the block. OpenSTA then reads the netlist with each
corner's SPEF and each mode's SDC. A warning of either tool, a net with loads
but no parasitics, or a session that ends early fails the target.
`make handoff-readback-bad` shows it failing on a LEF with a pin on
TopMetal2 and on an SDC that names a missing port. The results are in
runs/handoff_readback.txt.

Sign-off status
---------------

Run R36's sign-off ends SIGNOFF PASS. Every run of the top-level testbench
passes on the RTL and on both netlists, and coverage, mutants, setup (+0.1789
ns at slow), hold, slew and capacitance, the RTL-to-netlist check,
equivalence, crossings, DRC, LVS and antenna pass, all on revision 0.1.4 of
the kit's cell Liberty. The project's strict antenna check of the final GDS,
which counts the wires and gates inside the SRAMs, finds no ratio above 220
and one net at 200.9, above the technology LEF's 200. Every one of the project's own checks passes (README,
section Status).

Known limits
------------

These limits are the specification's.

- Every ramp is fitted only with gaps of at least 64 core cycles between ramps.
  A crossing that finds no free bank pair starts no ramp and is counted as
  passed.
- The ramp length is 64 to 1,024 samples in steps of 8. The transform is
  always 1,024 points, so ramps shorter than 1,024 samples are transformed
  less often than one in twelve.
- After a write to RAMP_LENGTH the detector stays disarmed for up to 400 core
  cycles and until both bank pairs are free, and samples in that time that
  would start a ramp are counted as passed ramps.
- The averager window and the number of transforms per spectrum read-out are
  each 1 to 256.
- Ramps whose residual pass begins during an averager read-out are not
  averaged. At N = 1,024 a read-out of 2,050 words lasts at least 20.5 us, so
  two or three ramps of every window are skipped even when the host accepts
  every word.
- The per-ramp log holds 512 entries. An entry that finds it full is lost and
  counted in the status packet.
- A host that holds m_axis_tready at 0 loses nothing, but the read-outs stall,
  the spectrum engine stays busy, and fewer ramps are averaged and
  transformed.
- ramp_marker follows the crossing sample by CORDIC_STAGES + 5 core cycles
  (15 at the built 10 stages), within the limit of 21.
