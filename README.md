# Cleobury-RLA

Cleobury-RLA is the measurement datapath of an FMCW radar signal-source analyzer,
implemented as one flat hardened block in IHP SG13G2 at 118 MHz. It takes one I/Q
sample per core clock, turns it into unwrapped phase and frequency with a CORDIC,
detects and aligns each ramp, fits eight quadratic segments to the phase of every
ramp, averages the residual across ramps, transforms one ramp's residual in every
twelve with a 1,024-point radix-2 engine, and reports per-ramp logs, averages and
spectra over an AXI4-Stream host link. It holds 11 SRAM macros.

This is release 1.2 of the block. It is **signed off as a whole** on run R22,
timed with the kit's own standard-cell Liberty (revision 0.1.4) at all three
corners: the sign-off command ends **SIGNOFF PASS**, every one of the project's
own checks passes, the new clock check and electromigration at 1.25 times the
peak-workload power among them, the pending list is empty, and `signoff run
--release` passes on R22's database. The same layout also passes a timing-only
sign-off on the platform's older revision 0.1.3. The head commit adds one
step to the clock stage after the release, which puts host_rst_n's first cell
beside its pin (21.6 um, 27.5 um on R22); runs R24 and R25 of it end SIGNOFF
PASS with every project check passing (see Status).

![routed layout, run R22](runs/r22_layout.png)

The picture is run R22 (runs/r22_r23_release.rst): the three macro strips
with their pin edges facing the two logic bands, the front end in the west
column beside the sample pins, the host port beside the east pins, the
vertical channel between the middle strip's macro columns, which carries the
root of the core clock tree, and the two TopMetal1 lanes of each net along the
north and south edges.

## Status

Release 1.2 rests on run R22: `make signoff THREADS=7` in a clean clone of
commit 631b754 and an empty build folder, with run R23 (the same commit and
thread count) started beside it in the same minute. The release commits
(d22d5af and the one that carries this README) differ from 631b754 only in
documents, run records, the record of R22's figures and the message that
check-em-bad expects, so every stage of the flow hashes the same inputs.
R22's sign-off, recorded in runs/signoff.csv, ends **SIGNOFF PASS**: 29 checks
pass, among them setup, hold, slew and capacitance, clocks, the RTL-to-netlist
check, equivalence, gatesim, DRC, LVS, routing, antenna, coverage, mutants,
power and IR, and frozen, rebuilt, levels, faults and record have nothing to
judge. The timing-only run on revision 0.1.3 passes its 8 timing checks. The
project's own checks all pass
(runs/r22_checks.txt, runs/r22_peak_em.txt, runs/r22_clock_tree.txt): the
four-state simulation, the scan shift through all eight chains,
electromigration and drop, the TopMetal2 check, the clock check, the read-back
of the hand-off views and the port wires, so `make signoff` exits without
error. `signoff run --release` on R22's database at the record commit
(d22d5af) ends **SIGNOFF PASS** with 30 checks, record among them (18 of 18
items, each recorded figure measured again).

R23 gives the same result. Its final database is identical to R22's byte for
byte, and its sign-off figures equal R22's except the RTL simulation's wall
time.

After the release, commit c009228 lets each reset's pin buffer take the site
at the core's edge in its pin's row, where an output port's buffer of the same
width stood on R22. Runs R24 and R25 are `make signoff THREADS=7` of it, side
by side from empty folders. Both end SIGNOFF PASS with 29 checks with every
project check passing and identical final databases, setup +0.1959 ns and hold
+0.0144 ns, and host_rst_n's first cell 21.6 um from its pin
(runs/r22_r23_release.rst). The head differs from c009228 only in documents
and the message that check-em-bad expects.
The figures below are R22's, the release run; `signoff run --release` was not
made on R24.

What changed since release 1.1 (runs R20 and R21):
- Sign-off lists the specification's three corners, each with the kit's own
  standard-cell Liberty, revision 0.1.4, and every stage of the flow reads the
  same files (synthesis, placement, the tree, routing, repair, hand-off views
  and their read-back). A second configuration times the layout on revision
  0.1.3 in `make signoff`. On R20's layout revision 0.1.4 reads setup at
  -0.163 ns and hold at -0.003 ns (runs/r20_rev014_timing.txt).
- The clock trees are built from the floorplan by the flow's own clock stage
  (design plan, section Clock trees): a trunk from core_clk's west pin to a
  root in the vertical channel between the two logic bands, band and quarter
  branches, tips of up to eight group roots, and below each clock gate or its
  stand-in a driver, mid buffers and leaf buffers. Late groups move up a
  level, early ones are padded into a skew window, and each SRAM clock pin
  taps the tree at the level that gives its lead. The post-route repair
  delays a clock only within the tree's targets. The section was reviewed
  before the full runs, and the faults found and their fixes are rows C1 to
  C10 of doc/design_review.rst.
- The flow's wire and via estimates are fitted to sign-off's extraction of
  R20's routed nets (runs/r20_rc_calibration.txt, design plan section
  Parasitic estimates).
- The fitter solver sums its radix-4 partial products as a balanced tree of
  ten terms instead of a chain of sixteen adds, which was the worst path at
  global route on a trial with the planned tree (-0.81 ns on the flow's
  estimate). The locked testbench, coverage and mutants pass unchanged.
- The post-route repair carries the global-route guides of SRAM pins that sit
  across the route grid line at y = 518.4 um one cell further, which removes
  the DRT-1231 stop that sent R20's and R21's first round to a full reroute.
- host_rst_n gets a buffer of its own at its pin.
- `make signoff` adds the clock check (`make check-clock`, which
  `make check-clock-bad` shows failing) and the timing run on revision 0.1.3.

## Targets and results

Figures name their run; runs/index.rst lists the runs and runs/*.rst record
them. R22's figures come from its sign-off (build/signoff/cleobury_rla of the
run), `make checks` (the clock check among them), `make handoff-readback` and
`make port-wires`. Electromigration figures are given as a share of 70% of the
technology LEF's DCCURRENTDENSITY at 1.25 times the peak-window power, so
100% is the check's limit, and in brackets as a share of the LEF limit itself.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func, kit Liberty 0.1.4 | 8.474 ns, slack >= 0 | +0.1874 ns (+3.138 ns in shift) | R22 |
| Setup before the post-route repair | -0.15 ns or better, and +0.10 ns or more at the end (design plan, section Parasitic estimates) | +0.1874 ns on sign-off's extraction of the routed database; one repair round changed anything (7 nets) | R22 |
| Hold, every corner and mode | >= 0 | passes, worst +0.0145 ns at fast | R22 |
| Timing on the platform's Liberty 0.1.3 | passes (design plan, section Constraints and sign-off) | setup +0.4222 ns, hold +0.0324 ns, 8 timing checks pass | R22 |
| Clock pins, latency, port skew | sign-off's clock limits, clock-pin slew <= 150 ps | passes (core_clk skew 0.657 ns, port skew 0.410 ns, clock slew 116 ps) | R22 |
| core_clk latest register insertion, slow | <= 3.5 ns (design plan, section Clock trees) | 2.732 ns (typical 1.745, fast 1.039 ns); R20 4.705 ns | R22, check-clock |
| core_clk register skew, slow | <= 0.8 ns (design plan, section Clock trees) | 0.697 ns (typical 0.442, fast 0.264 ns); R20 1.608 ns | R22, check-clock |
| SRAM clock ahead of its read registers | 0.5 to 1.0 ns (design plan) | 0.527 to 0.928 ns at slow, every macro | R22, check-clock |
| host_clk insertion and skew, slow | reported | 1.012 to 1.286 ns, 0.275 ns | R22, check-clock |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | passes in both modes at every corner | R22 |
| Throughput figure fit_samples_per_kcycle | >= 941 | 943 (sustained workload bench) | R22 |
| Marker latency | <= 21 cycles | 15 cycles (CORDIC_STAGES + 5) on every ramp of every bench run | R18 bench |
| Planned size | about 31,000 cells, corrected at the first synthesis to about 36,700 logic cells at CORDIC_STAGES = 10; limit 62,000 | 36,923 logic cells at synthesis (46,167 with buffers); 51,004 placed cells, 842,994 um2 of cells after the tree, repair and decap | R22 |
| Outline, fixed at RTL freeze | 2,273.36 x 1,420.85 um (3,230,104 um2) | 2,273.36 x 1,420.85 um; 64.2% of the core used | R22 |
| Power at the peak workload | back-to-back ramps, transform running, every SRAM active | 62.79 mW at typical over 16.3 to 119.9 us of the workload run (the peak window), 11.10 mW of it in the clock network and 27.91 mW in the SRAMs; R20 72.75 and 21.29 mW | R22 |
| Static IR drop at the peak-workload power | <= 1.6% (2% at 1.25 x) | 0.33% VDD, 0.30% VSS at 62.79 mW (0.42% and 0.37% at 1.25 x) | R22 |
| Electromigration at 1.25 x peak power | below 70% of the LEF limit (100% of the share) | passes: worst rail stacks 76.8% VDD and 81.5% VSS of the share (53.8% and 57.1% of the LEF limit), every TopVia1 array at 50.8% of the share or less; R20 81.6% and 85.3% (57.1% and 59.7%); estimates over an SRAM rest on its abstract (runs/r22_peak_em.txt) | R22, check-em |
| Coverage of lines and branches | >= 90% | 98.9% of lines, 98.3% of branches | R22 |
| Mutants | 26 of 30 and 14 of 20 caught | passed (93.3% and 95.0%), three survivors explained in runs/r1_signoff.rst | R22 |
| Equivalence, synthesized against final netlist | proved | passes | R22 |
| RTL against final netlist | proved, random cycles where the proof is incomplete | passes | R22 |
| LVS | clean | passes (the SRAMs as the kit's black boxes) | R22 |
| DRC | clean | 0 violations (the SRAMs as the kit's black boxes) | R22 |
| Antenna | clean | passes | R22 |
| No TopMetal2 shape | none | none (check-tm2 on R22's GDS) | R22 |
| Scan chains | 8, core chains within 10% | 857 or 858 flops on chains 0 to 6, 645 on chain 7; every chain shifts (check-scan) | R22 |
| Hand-off views read back | no warning, every net annotated | passes in both modes at every corner, on revision 0.1.4; 36 nets without loads, the unread SRAM data bits (runs/r22_checks.txt) | R22 |
| Clock and reset pin wires | one cell within 30 um of each pin (project check) | 23.5, 23.2, 21.6 and 27.5 um for core_clk, host_clk, core_rst_n and host_rst_n; host_rst_n 21.6 um on R24 | R22, R24, port-wires |
| Repeatable runs | two runs of one commit give the same figures | R22 and R23: identical final databases, equal sign-off figures | R22, R23 |

Open, each with its best figure and cause:
- The worst hold slack is 14.5 ps at fast, sign-off's 5% OCV included
  (u_fitter.log_entry[10] into the log SRAM's input).
- The Yosys equivalence proof of the solver's old and new partial-product sum
  did not finish in 15 minutes, so it decides nothing. The new RTL passes the
  locked bench, coverage, mutants, gate simulation and sign-off's
  RTL-to-netlist check.
- Electromigration and drop inside an SRAM are not seen: the figures over a
  macro rest on its abstract, the kit's Liberty power drawn at the LEF's
  Metal4 pins, which the analysis joins inside the macro.
- The clock-stage grid analysis, at a uniform activity of 0.2, ranks stacks
  poorly against the workload; lower activities did no better in a probe on
  R19's tree.
- Surviving mutants, each explained in runs/r1_signoff.rst: two in the
  solve-matrix generator that change no output, and one synchronizer stage
  without reset whose stale value lasts under one host cycle while the logic
  behind it is in reset.
- The read-back of the hand-off views counts 36 nets without loads, bits 23
  to 31 of the read data of the four ramp-phase SRAMs, which nothing reads.
  They stay: they are macro outputs, and a written netlist names them anyway
  (runs/r14_tidy.txt).
- The rtl check's register pairing fails with all three state machines
  recoded (probes F0 and F1), a weakness of the check's pairing or of this
  netlist that was not found.

Closed:
- Specification (doc/interface.rst, doc/plan.rst), design review table
  (doc/design_review.rst), full-size RTL of every unit, reference model and
  self-checking bench, coverage and mutant bars.
- RTL freeze at commit c49375d with the outline fixed (die 2,273.36 x
  1,420.85 um); changes under the freeze, each with its report as the reason:
  e5f4f87 (runs/r6_rtl.rst), the host decoder's state encoding kept
  (01b9824, runs/r12_r13_closure.rst), and the solver's partial-product tree
  (631b754, runs/r22_r23_release.rst). The floorplan places the frozen
  outline as constants and its check fails on any other.
- Size: the first synthesis put the block over the planned 31,000 cells at
  every allowed CORDIC_STAGES (runs S0 and P1, runs/s0_p1_size.rst), so it is
  built at 10 stages and the planned size is corrected to the measured figure
  of about 36,700 logic cells. Nothing was padded and no function was cut.
- Timing on the kit's current Liberty 0.1.4 at every corner, with the setup
  met before any repair round, and on revision 0.1.3 (R22).
- A clock tree planned from the floorplan: insertion, skew and every SRAM lead
  within their targets, judged by the clock check in `make signoff`, and the
  clock network's peak power about half of R20's.
- Estimates that predict the routed layout: the fitted wire values, and one
  repair round that changed seven nets (R22).
- host_rst_n's first cell beside its pin, 21.6 um as core_rst_n's (R24 at
  c009228; R22, the release run, had it at 27.5 um, a row below the pin).
- DRT-1231 in the repair rounds: cause found and removed, the round routes
  incrementally, and two runs of one commit repeat exactly (R22, R23).
- The grid: every strap fed at both ends, the drop at 0.42% at most at 1.25
  times the peak-workload power, and every rail stack, strap, lane, jumper,
  TopVia1 array and SRAM Via4 array within its share (doc/grid.rst as built
  on R20, unchanged since; R22's figures in runs/r22_peak_em.txt).
- Hand-off views (GDS, abstract LEF, Liberty per corner on revision 0.1.4,
  netlist, SPEF per corner, SDC per mode) written by `make handoff` and read
  back by `make handoff-readback`; integration notes in doc/integration.rst.
- Setup, hold, slew and capacitance in both modes at every corner, and the
  RTL-to-netlist check, on R22's sign-off (runs/r22_r23_release.rst).
- With one level, flat timing across a hierarchy does not apply.

## Building and testing

The project needs these tools, all present on the `chip` machine image:
`signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts
($FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and the
IHP SG13G2 kit in $PDK_ROOT/ihp-sg13g2.

Test command (what CI runs):

    make test

It runs `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through global placement with its own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on the placed database, and the floorplan and scan check,
which must also fail on a database with one macro flipped and on one whose die
is a site wider than the frozen outline.

`make signoff` builds the design from a clean checkout to GDS in build/flow/,
writes the hand-off views, runs the full sign-off with `--record`, the
timing-only sign-off on the platform's Liberty revision 0.1.3
(signoff/cleobury_rla_rev013.toml, into build/signoff/cleobury_rla_rev013),
the project's own checks (`make -k checks`, so that each runs when another
fails, the clock check among them) and the read-back of the hand-off views,
and `make port-wires`.
Run R22 took 2 h 5 min at 7 threads, with run R23 (7 threads) beside it:
the flow to the GDS 52 min (synthesis 1 min, floorplan and grid 20 s,
placement 3 min, clock trees 8 min, global route 4 min, detailed route
14 min, the repair rounds 19 min with their sign-off timing runs, of which
the one round that changed anything took 10 min), the hand-off views 2 min,
the sign-off 65 min (DRC 3,913 s of it), the timing run on revision 0.1.3
2.5 min, and the project's checks, read-back and port wires 4 min. Other
targets: `make place`, `make route`, `make eco` (up to five repair rounds on
sign-off's parasitics), `make gds` (routed GDS and layout picture),
`make handoff`, `make checks`, `make checks-bad`, `make check-clock`,
`make check-clock-bad`, `make handoff-readback`, `make handoff-readback-bad`
and `make port-wires`.
`make synth-netlist-db` reads the synthesized netlist into a database for a
quick `signoff run --only rtl -D stage=1_synth_netlist` (a probe, not a flow
stage). FLOW_BUILD moves the flow's folder, HANDOFF_DIR the views and SIGNOFF_OUT the
sign-off run. build/ may be a link to a folder elsewhere; every result is
rebuilt from the committed files, and a stage reruns when the content of its
inputs changes.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top cleobury_rla |
| tb/ | reference model and top-level bench |
| constraints/ | func.sdc and shift.sdc |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages |
| signoff/ | sign-off configurations on the kit's Liberty and on the platform's revision 0.1.3, their shared part, the specification's limits and the pending list |
| scripts/ | the project's own checks, the CI steps and the design.json generator |
| doc/ | specification, interface, review table, integration notes, grid |
| runs/ | run table, run records, sign-off record, clock, grid and parasitic-calibration reports and layout pictures |
| tests/cases/ | inputs that the project's own checks use |
