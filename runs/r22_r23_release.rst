Runs R22 and R23: release 1.2 on the kit's current cell Liberty
===============================================================

Release 1.1 (run R20) was built and signed off on the standard-cell Liberty
of the flow's platform, revision 0.1.3. The kit itself ships revision 0.1.4.
R20 closed setup only in its post-route repair rounds, from -0.773 ns to
+0.197 ns, and its core_clk tree had 3.1 to 4.7 ns of insertion and 1.6 ns of
register skew at slow. Figures are at slow in func unless named otherwise.

Starting gap
------------

R20's final database timed by sign-off with the kit's Liberty for each of
the three corners (signoff/cleobury_rla.toml, ``--only timing``) misses setup
at slow by 0.163 ns and hold at fast by 0.003 ns. The same database on the
platform's revision (signoff/cleobury_rla_rev013.toml) gives R20's own
figures, +0.1972 and +0.0306 ns. The worst path of each mode, corner and check
is in runs/r20_rev014_timing.txt.

::

    fail setup/func/slow_1p08V_125C: -0.16258 ns (at least 0), u_spec.u_butterfly.sum_q[15]$_DFF_P_/Q to u_spec.range_q$_DFFE_PN0P_/D; 16 of 14031 endpoints miss, by 1.252 ns in all
    fail hold/func/fast_1p32V_m40C: -0.002557 ns (at least 0), u_phase.u_ram0.rdata[1]$_DFF_P_/Q to u_fitter.u_residual.phase_q[1]$_DFF_P_/D; 4 of 14008 endpoints miss, by 0.004763 ns in all

The worst setup path launches from a gated butterfly register clocked at
3.52 ns and is captured by a free register at 3.04 ns, so 0.48 ns of the
tree's skew works against it.

Cause
-----

On R20's tree the 6,005 core_clk registers are clocked between 3.07 and
4.67 ns (runs/r20_clock_tree.txt). The tree builder balanced the 120 clock
gates' branches against the free registers by up to eight delay buffers
above the free registers, and the trunk from the pin took 1.17 ns to the
root. The post-route rounds then delayed gates and single registers as
useful skew. A trial of the old clock stage on 0.1.4, on the RTL of release
1.1, read -1.52 ns after the tree, on a solver path whose capture clock came
0.95 ns after its launch, and hold repair had put four delay cells of 0.67 ns
each into that path's carry chain.

The flow's estimates were fitted to sign-off's extraction of R20's 52,064
routed nets before repair (runs/r20_rc_calibration.txt). The platform's
Metal5 capacitance is 0.086 fF/um against 0.190 extracted, and its wire
resistances are 1.4 to 5.8 times the extracted ones. On nets above 100 fF
the global-route estimate read 0.67 of the extracted capacitance, and 0.96
with the fitted values.

Fix
---

- Every stage reads the kit's Liberty (flow/config.mk, flow/scripts/flow_setup.tcl,
  flow/scripts/handoff.tcl, scripts/handoff_readback_sta.tcl).
- The clock stage builds both trees from the floorplan (flow/scripts/clock_plan.tcl,
  design plan section Clock trees): trunk from the west pin to the root in the
  channel, band and quarter branches, tips of up to eight group roots, and
  below each gate or stand-in buffer a driver, mid buffers and leaf buffers.
  Groups that come out late move up a level, early groups are padded into a
  0.55 ns window, and the SRAM taps are set after that.
- The flow's wire and via values are the fitted ones (design plan, section
  Parasitic estimates).
- The post-route repair delays a gate or register only while its registers
  stay below 3.4 ns and within 0.7 ns of the earliest.
- The fitter solver's partial products are summed as a balanced tree of ten
  terms instead of a chain of sixteen adds (rtl/rla_fit_solver.sv). The chain
  was the worst path at global route on a trial with the planned tree, -0.81
  ns on the flow's estimate (u_fitter.u_solver.chunk_data_q[6] to low_q[30]).
  The locked bench, coverage and mutants pass on the new RTL
  (``--only lock,design,bench,coverage,mutants``, 5 of 5). A Yosys equivalence
  proof of the old and new solver did not finish within 15 minutes and
  decides nothing.
- The first repair round's incremental route stopped on R20 and R21 with
  DRT-1231 because three SRAMs placed at y = 518.3 um have their pins across
  the global-route cell line at 518.4 um. Their pin wires end on the line,
  the access points lie 0.03 um above it, and a guides-tiles worker cut to one
  such guide finds a touched pin with no access point inside. Cutting the
  7 um straps back to the pin edge changed nothing on a reproduction of R20's
  round. Each guide that ends on a line through an SRAM pin is now carried one
  cell further (flow/scripts/eco.tcl), and the reproduction then routed with
  no violation.
- host_rst_n gets a buffer of its own at its pin, as core_rst_n has.

Clock-stage trials
------------------

The tree was judged at the clock stage before the full runs, each trial on
a placement on 0.1.4 of the RTL of release 1.1 and read on the flow's own
estimate at slow. Trial A ran the whole flow to global route with the old
clock stage; the others ran the clock stage alone on the placed database of
a second run to global route (trial D), which carried the fitted estimates.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - core_clk insertion, skew
     - Setup after the tree, at global route
   * - A
     - tree builder (release 1.1)
     - 3.328 to 5.022 ns, 1.694 ns
     - -1.52 ns, -1.12 ns
   * - B
     - planned, binary branches at the midpoint of their children
     - 2.868 to 5.468 ns, 2.600 ns (308 repeaters on detours round the macros)
     - not read
   * - C
     - binary, then quarter branches at the centre of their roots, every
       group padded to the latest group's mean
     - latest group mean 4.18 ns, then 3.50 ns, with 1,390 and 1,111 pad
       buffers; 2.233 to 3.646 ns unpadded
     - not read
   * - D
     - quarter branches, driver beside the gate, late groups moved up,
       padding after the SRAM taps
     - 2.982 to 3.979 ns, 0.997 ns, SRAM leads up to 1.59 ns
     - -0.17 ns, -0.81 ns
   * - E
     - as D, leaves and mids within a band, padding into a 0.65 ns window
       before the SRAM taps
     - 2.314 to 3.102 ns, 0.787 ns, leads 0.559 to 0.918 ns
     - not read
   * - R22
     - as E with a 0.55 ns window, and the solver's adder tree
     - 2.278 to 3.041 ns, 0.763 ns; on sign-off's extraction of the routed
       layout 2.035 to 2.732 ns, 0.697 ns
     - +0.01 ns, -0.32 ns

In trial B a mid buffer stood at the centroid of leaves in both bands and
the repeaters between them ran round the macro block; in trial D a group's
mid stood in the lower band with one of its leaves in the upper. Both led to
the band rule for leaves and mids.

Runs
----

R22 is ``make signoff THREADS=7`` at commit 631b754 in a clean clone with an
empty build folder, and R23 the same commit and thread count started beside
it in the same minute. Both end SIGNOFF PASS with 29 checks passing, and
every project check passes. Their final databases are identical byte for
byte, and the 93 figures of their sign-off reports are equal except the RTL
simulation's wall time (5.3 and 7.0 s). Their GDS files differ only in the
time stamps that KLayout writes. `signoff run --release` on R22's database
at the record commit d22d5af ends SIGNOFF PASS with 30 checks, record among
them (18 of 18 items), in 16 min.

::

    SIGNOFF PASS cleobury_rla: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cleobury_rla: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release, d22d5af)
    figures: period_ns=8.474 setup_slack_ns=0.42217 hold_slack_ns=0.032442 ...   (revision 0.1.3, --only timing)
    PASS clock: core_clk insertion, register skew and sram leads within their limits
    PASS em: every strap and via below its limit, and the drop within 2%

The routed database before any repair round already meets setup and hold on
sign-off's extraction (+0.1874 and +0.0145 ns). Its three slew and
capacitance misses are two phase-SRAM data outputs on 237 and 259 um of wire
and one address driver (runs/r20_r22_electrical.txt, against 38 on R20, 28
of them small drivers on long wires). The first round mended them and routed
the 7 nets it touched incrementally, and the four rounds after it found
nothing to repair.

.. list-table:: R20 against R22, slow corner in func unless named
   :header-rows: 1

   * - Figure
     - R20 (0492b1f)
     - R22 (631b754)
   * - Standard-cell Liberty of the flow and sign-off
     - 0.1.3
     - 0.1.4
   * - Setup before the first repair round
     - -0.773 ns (0.1.3)
     - +0.1874 ns
   * - Setup, final
     - +0.1972 ns on 0.1.3, -0.1626 ns on 0.1.4
     - +0.1874 ns on 0.1.4, +0.4222 ns on 0.1.3
   * - Setup in shift
     - +1.844 ns (0.1.3)
     - +3.138 ns
   * - Hold, worst (fast)
     - +0.0306 ns on 0.1.3, -0.0026 ns on 0.1.4
     - +0.0145 ns on 0.1.4, +0.0324 ns on 0.1.3
   * - core_clk insertion and skew, slow
     - 3.097 to 4.705 ns, 1.608 ns
     - 2.035 to 2.732 ns, 0.697 ns
   * - core_clk insertion and skew, typical
     - 1.931 to 2.911 ns, 0.980 ns
     - 1.303 to 1.745 ns, 0.442 ns
   * - core_clk insertion and skew, fast
     - 1.146 to 1.707 ns, 0.560 ns
     - 0.775 to 1.039 ns, 0.264 ns
   * - host_clk insertion and skew, slow
     - 1.012 to 1.374 ns, 0.362 ns
     - 1.012 to 1.286 ns, 0.275 ns
   * - SRAM leads, slow
     - 0.458 to 0.852 ns, two below 0.5 ns
     - 0.527 to 0.928 ns
   * - Peak-window power, of it the clock network
     - 72.75 mW, 21.29 mW
     - 62.79 mW, 11.10 mW
   * - Repair rounds that changed anything, their times
     - 2: 1,288 s (full reroute after DRT-1231) and 349 s
     - 1: 587 s (7 nets, incremental)
   * - Drop at 1.25 times the peak power, VDD and VSS
     - 0.41% and 0.46%
     - 0.42% and 0.37%
   * - Worst rail via stack, of the 70% share (of the LEF limit)
     - VDD 81.6% (57.1%), VSS 85.3% (59.7%)
     - VDD 76.8% (53.8%), VSS 81.5% (57.1%)
   * - Worst TopVia1 array, of the 70% share
     - 59.5%
     - 50.8%
   * - Cells placed, cell area
     - 52,662, 872,102 um2
     - 51,004, 842,994 um2
   * - host_rst_n's first cell from its pin
     - 28.0 um
     - 27.5 um

R20's insertion, skew and leads on 0.1.4 come from scripts/check_clock.tcl on
its final database with its own sign-off parasitics (runs/r20_clock_rev014.txt),
and R22's from ``make check-clock`` (runs/r22_clock_tree.txt). The check
fails on R20's database, as it must on a bad input, and ``make
check-clock-bad`` shows it failing on R22's database with ten buffers added at
one register's clock pin. Electromigration is at 1.25 times each run's own
peak power (runs/r22_peak_em.txt).

R22 took 2 h 5 min beside R23: synthesis 1 min, floorplan and grid 20 s,
placement 3 min, the clock stage 8 min, global route 4 min, detailed route
14 min, the repair rounds 19 min with their sign-off timing runs, GDS and
hand-off views 2 min, sign-off 65 min (DRC 3,913 s of it), the timing run on
revision 0.1.3 2.5 min and the project's checks, read-back and port wires
4 min.

Not met or not checked
----------------------

- On R22 host_rst_n's first cell stands 27.5 um from its pin by wire, within
  the 30 um of the port-wire check but not beside the pin as the other three
  (21.6 to 23.5 um). Its own pin buffer was legalized a row below the pin's
  row, whose site at the core's edge holds an output port's buffer of the same
  width. Runs R24 and R25 (below) take that site after the tree.
- The Yosys equivalence proof of the solver's old and new partial-product
  sum did not finish in 15 minutes. The bench, coverage, mutants, gate
  simulation and sign-off's RTL-to-netlist check pass on the new RTL.
- The hold margin at fast is 14.5 ps, read at u_host.u_ram_log's input from
  u_fitter.log_entry[10].
- ``make checks-bad`` and ``make handoff-readback-bad`` on R22 showed every
  check failing on its bad input, but check-em-bad itself failed: its check
  flagged the raised Via4 array as it must, at 10.0002 mA where the test
  expected the message to name exactly 10.0000 mA (R20's value, the array's own
  current being added to the 8 mA). The expected message now accepts any
  current from 10 mA, and the test then passes on R22.
- The butterfly's complex multiply was not changed: with the planned tree no
  path through it misses, and the worst setup path before repair is in the
  residual pass (u_fitter.u_residual.read_segment[1] to rate_q[35]).

Runs R24 and R25: host_rst_n at its pin
---------------------------------------

Commit c009228 adds one step to the clock stage after release 1.2's runs:
each reset's pin buffer changes places with the cell of the same width that
holds the site at the core's edge in the row of its pin (flow/scripts/cts.tcl).
On R22's placed database the swap gave a clean placement check. R24 and R25
are ``make signoff THREADS=7`` at c009228, side by side from empty folders.

::

    port host_rst_n: host_rst_n_pin_buffer18857 takes the site at its pin from output18823
    host_rst_n: first cell host_rst_n_pin_buffer18857 (sg13g2_buf_4) at 21.6 um from the pin, wire 21.5 um, loads 1

The two runs end as R22 and R23 do, with identical final databases: SIGNOFF
PASS with 29 checks, and every project check passing. The clock tree is R22's
(2.278 to 3.041 ns and 0.763 ns at the clock stage), setup is +0.1959 ns
before and after the one repair round that changed anything (7 nets), and hold
+0.0144 ns (+0.4225 and +0.0323 ns on revision 0.1.3). Their sign-off figures
equal each other's except the RTL simulation's wall time, and equal R22's but
for setup, hold, clock skew (0.658 ns) and power (62.79 mW, the same to 0.01 mW).
R24 took 2 h 17 min. The release run, ``signoff run --release``, was made on
R22 and not on R24.
