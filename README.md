# Cleobury-RLA

Cleobury-RLA is the measurement datapath of an FMCW radar signal-source analyzer,
implemented as one flat hardened block in IHP SG13G2 at 118 MHz. It takes one I/Q
sample per core clock, turns it into unwrapped phase and frequency with a CORDIC,
detects and aligns each ramp, fits eight quadratic segments to the phase of every
ramp, averages the residual across ramps, transforms one ramp's residual in every
twelve with a 1,024-point radix-2 engine, and reports per-ramp logs, averages and
spectra over an AXI4-Stream host link. It holds 11 SRAM macros.

This is release 1.1 of the block, and it is **signed off as a whole** on run
R20: the sign-off command ends **SIGNOFF PASS**, every one of the project's
own checks passes, electromigration at 1.25 times the peak-workload power and
the port wires included, the pending list is empty, and `signoff run
--release` passes on R20's database. One figure of the design plan is not
met: three SRAMs lead their read registers by 0.450 to 0.494 ns at slow,
against the plan's 0.5 to 1.0 ns, while their read paths keep at least
0.921 ns of setup slack (see Open below).

![routed layout, run R20](runs/r20_layout.png)

The picture is run R20 (runs/r20_r21_release.rst): the three macro strips
with their pin edges facing the two logic bands, the front end in the west
column beside the sample pins, the host port beside the east pins, the
vertical channel between the middle strip's macro columns kept free of logic,
and the two TopMetal1 lanes of each net along the north and south edges.

## Status

Release 1.1 rests on run R20: `make signoff THREADS=8` in a clean clone of
commit 0492b1f and an empty build folder, beside run R21. The release commits
(d778703 and the one that carries this README) differ from 0492b1f only in
documents, run records and the emptied pending list, so every stage of the
flow hashes the same inputs. R20's sign-off, recorded in runs/signoff.csv,
ends **SIGNOFF PASS**: 29 checks pass, among them setup, hold, slew and
capacitance, clocks, the RTL-to-netlist check, equivalence, gatesim, DRC,
LVS, routing, antenna, coverage, mutants, power and IR, and frozen, rebuilt,
levels, faults and record have nothing to judge. The project's own checks
all pass (runs/r20_checks.txt, runs/r20_peak_em.txt): the four-state
simulation, the scan shift through all eight chains, electromigration and
drop, the TopMetal2 check, the read-back of the hand-off views and the port
wires, so `make signoff` exits without error. `signoff run --release` on
R20's database at the release commit (d778703) ends **SIGNOFF PASS** with
30 checks, record among them (18 of 18 items, each recorded figure
measured again within 2% of runs/signoff.csv).

R21 is the same commit at 7 threads, started beside R20
(runs/r20_r21_release.rst). It ends the same way: SIGNOFF PASS with every
project check passing, setup +0.2020 ns and hold +0.0192 ns, the same worst
electromigration items as R20 (84.8% where R20 has 85.3% at the VSS stack)
and R20's port wires.

Runs R16 to R19 built the same design on the way (runs/r16_r18_release.rst).
R18 and R19 also ended SIGNOFF PASS, but electromigration failed on them: on
R18 three VDD rail stacks in the vertical channel (up to 118.6%), which R19
widened to nine cuts, and on both one Via4 array at the twiddle table's VDD
pin beside the south feed (104.9%), which R20's 7 um SRAM straps bring to
84.3%. The core_clk pin buffer, 34.4 um from its pin on R18 and R19, now
turns its input towards the pin (24.7 um).

What changed since release 1.0 (runs R14 and R15):
- Every TopMetal1 strap of the grid is joined to a feed of its own net at both
  ends. Each edge has a TopMetal1 lane of each net along its full width; the
  outer net's straps pass under the inner lane on Metal5 jumpers, and the
  outer lane passes under the inner net's feed pins on Metal5. The feed pins
  keep their x positions; the outer net's pins now end at their own lane
  (doc/grid.rst). The split of R14's worst items that led to it is in
  runs/r14_em_split.txt (scripts/em_split.py).
- The Metal5 straps over the SRAMs are 7 um wide (5 um before), so each Via4
  array at an SRAM supply pin has 14 x 6 cuts.
- Rail via stacks are widened only where the flow's own grid analysis at the
  tree loads them above 60% of their six-cut share; the unfed-strap rule and
  the rule-based clock widening are gone. On channel rails that the analysis
  loads above 60%, one clock cell stands across the channel, and every VDD
  stack in a channel between macros has nine cuts, since each VDD rail there
  has a single stack under the clock trunk (R18 had three of them at up to
  118.6%).
- A post-route repair round routes again only the nets it touched, with a
  full reroute as the fallback (the log names which ran), and delays single
  capturing registers as useful skew. Its electrical repair leaves out
  buf_1, buf_2 and the delay cells, which R16 and R17 showed to be placed on
  long nets that a round reads without wires.
- Each clock and reset pin drives one cell beside the pin, turned so that
  its input faces the pin (`make port-wires`, runs/r20_checks.txt), and cells
  that drive nothing are removed after the tree and before each repair round.

## Targets and results

Figures name their run; runs/index.rst lists the runs and runs/*.rst record
them. R20's figures come from its sign-off (build/signoff/cleobury_rla of the
run), `make checks`, `make handoff-readback`, `make port-wires` and the clock
report on its final database (runs/r20_clock_tree.txt).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func | 8.474 ns, slack >= 0 | +0.1972 ns (+1.844 ns in shift) | R20 |
| Hold, every corner and mode | >= 0 | passes, worst +0.0306 ns at fast | R20 |
| Clock pins, latency, port skew | sign-off's clock limits, clock-pin slew <= 150 ps | passes (core_clk skew 1.525 ns, port skew 1.055 ns, clock slew 131 ps) | R20 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | passes in both modes at every corner | R20 |
| SRAM clock ahead of its read registers | 0.5 to 1.0 ns (design plan) | 0.450 to 0.841 ns at slow on the routed layout; three macros below 0.5 ns (runs/r20_clock_tree.txt), their read paths at +0.921 ns or more | R20, not met |
| Throughput figure fit_samples_per_kcycle | >= 941 | 943 (sustained workload bench) | R20 |
| Marker latency | <= 21 cycles | 15 cycles (CORDIC_STAGES + 5) on every ramp of every bench run | R18 bench |
| Planned size | about 31,000 cells, corrected at the first synthesis to about 36,700 logic cells at CORDIC_STAGES = 10; limit 62,000 | 36,306 logic cells at synthesis (45,351 with buffers); 52,662 placed cells, 872,102 um2 of cells after the tree, repair and decap | R20 |
| Outline, fixed at RTL freeze | 2,273.36 x 1,420.85 um (3,230,104 um2) | 2,273.36 x 1,420.85 um; 65.1% of the core used | R20 |
| Power at the peak workload | back-to-back ramps, transform running, every SRAM active | 72.75 mW at typical over 16.3 to 119.9 us of the workload run (the peak window), 21.29 mW of it in the clock network and 27.91 mW in the SRAMs | R20 |
| Static IR drop at the peak-workload power | <= 1.6% (2% at 1.25 x) | 0.33% VDD, 0.37% VSS at 72.75 mW (0.41% and 0.46% at 1.25 x); R14 had 0.42% and 0.67% | R20 |
| Electromigration at 1.25 x peak power | < 70% of the LEF limit | passes: worst rail stacks 81.6% VDD and 85.3% VSS, the twiddle table's SRAM Via4 array 84.3% (R19 104.9%), every TopVia1 array at 59.5% or less (R14's north-west array 107.4%); estimates over an SRAM rest on its abstract (runs/r20_peak_em.txt) | R20, check-em |
| Coverage of lines and branches | >= 90% | 98.9% of lines, 98.3% of branches | R20 |
| Mutants | 26 of 30 and 14 of 20 caught | passed (93.3% and 95.0%), three survivors explained in runs/r1_signoff.rst | R20 |
| Equivalence, synthesized against final netlist | proved | passes | R20 |
| RTL against final netlist | proved, random cycles where the proof is incomplete | passes | R20 |
| LVS | clean | passes (the SRAMs as the kit's black boxes) | R20 |
| DRC | clean | 0 violations (the SRAMs as the kit's black boxes) | R20 |
| Antenna | clean | passes | R20 |
| No TopMetal2 shape | none | none (check-tm2 on R20's GDS) | R20 |
| Scan chains | 8, core chains within 10% | 857 or 858 flops on chains 0 to 6, 645 on chain 7; every chain shifts (check-scan) | R20 |
| Hand-off views read back | no warning, every net annotated | passes in both modes at every corner; 36 nets without loads, the unread SRAM data bits (runs/r20_checks.txt) | R20 |
| Clock and reset pin wires | one cell within 30 um of each pin (project check) | 24.7, 21.9, 21.6 and 28.0 um for core_clk, host_clk, core_rst_n and host_rst_n | R20, port-wires |

Open, each with its best figure and cause:
- The SRAM clock lead of the design plan (0.5 to 1.0 ns at slow): on R20's
  routed layout three macros lead their read registers by less, u_avg.u_ram_even
  by 0.450 ns, u_phase.u_ram2 by 0.478 ns and u_phase.u_ram1 by 0.494 ns (R19:
  0.539 ns at least). The tree aims at 0.75 ns and moves a macro's tap only
  where placement estimates show less than 0.5 ns. The read paths of every
  SRAM keep at least 0.921 ns of setup slack at slow (the flow's views with
  R20's sign-off parasitics, without sign-off's OCV derate), and sign-off's
  setup and hold pass, but no check in `make signoff` judges the lead.
- The post-route rounds do not repeat exactly between runs. They route only
  the nets they touch, with a full reroute as the fallback. On R20 and R21
  the first round's incremental route stopped at DRT-1231 (an SRAM address
  pin without access point) and the fallback ran, which took that round to
  21 min; R18 and R19 never hit it. Its cause was not found. A round still
  reads the nets that it makes without wires until the next round, so the
  repair leaves out buf_1, buf_2 and the delay cells.
- host_rst_n's first cell stands 28.0 um from the pin on R20, close to the
  port-wire check's 30 um.
- Setup closes with +0.1972 ns at slow, and it rests on the flow's platform
  Liberty (revision 0.1.3); the kit's newer standard-cell Liberty (0.1.4) read
  setup 0.55 ns worse on R7's views (doc/integration.rst), and was not read on
  R20's.
- Electromigration and drop inside an SRAM are not seen: the figures over a
  macro rest on its abstract, the kit's Liberty power drawn at the LEF's
  Metal4 pins, which the analysis joins inside the macro.
- The tree-stage grid analysis, at a uniform activity of 0.2, ranks stacks
  poorly against the workload; lower activities did no better in a probe on
  R19's tree. The widening it guides, and the nine-cut channel rule, left
  every rail stack of R20 within its share (85.3% at most).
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
  1,420.85 um); one change under the freeze (e5f4f87) with its report as the
  reason (runs/r6_rtl.rst), and one synthesis attribute (the host decoder's
  state encoding kept, 01b9824) with probes F0 to F3 as the reason
  (runs/r12_r13_closure.rst). The floorplan places the frozen outline as
  constants and its check fails on any other.
- Size: the first synthesis put the block over the planned 31,000 cells at
  every allowed CORDIC_STAGES (runs S0 and P1, runs/s0_p1_size.rst), so it is
  built at 10 stages and the planned size is corrected to the measured figure
  of about 36,700 logic cells. Nothing was padded and no function was cut.
- Clock distribution planned from the floorplan (runs/r6_r7_closure.rst):
  every clock item of sign-off passes, and the clock cells stand off the macro
  strips and are spread over the rails.
- The grid: every strap fed at both ends, the drop at 0.46% at most at 1.25
  times the peak-workload power, and every rail stack, strap, lane, jumper,
  TopVia1 array and SRAM Via4 array within its share (doc/grid.rst, R20).
- Clock and reset pins: each drives one cell within 30 um (R20).
- Hand-off views (GDS, abstract LEF, Liberty per corner, netlist, SPEF per
  corner, SDC per mode) written by `make handoff` and read back by
  `make handoff-readback`; integration notes in doc/integration.rst.
- Setup, hold, slew and capacitance in both modes at every corner, and the
  RTL-to-netlist check, on R20's sign-off (runs/r20_r21_release.rst).
- Post-route repair rounds route only the nets they touch: R18 converged in
  one repair round (460 nets rerouted, 438 s), where R14 needed two full
  reroutes of 33 and 25 minutes.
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
project's own checks (`make -k checks`, so that each runs when another fails) and
the read-back of the hand-off views, and `make port-wires`.
Run R20 took 2 h 2 min at 8 threads, with run R21 (7 threads) beside it
from 6 min in: the flow to the GDS 61 min (synthesis 1 min, placement 2 min,
clock tree 8 min, global route 3 min, detailed route 11 min, the repair
rounds 35 min with their sign-off timing runs, of which the first round took
21 min because its incremental route fell back to a full reroute), the
hand-off views 1 min 34 s, the sign-off 57 min (DRC 3,413 s of it), and the
project's checks, read-back and port wires 3 min. R18, at 12 threads, with
R19 started beside it 23 min in and a first round that routed only the nets
it touched, took 1 h 41 min. Other targets: `make place`,
`make route`, `make eco` (up to five repair rounds on sign-off's parasitics),
`make gds` (routed GDS and layout picture), `make handoff`, `make checks`,
`make checks-bad`, `make handoff-readback`, `make handoff-readback-bad` and
`make port-wires`.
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
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| scripts/ | the project's own checks, the CI steps and the design.json generator |
| doc/ | specification, interface, review table, integration notes, grid |
| runs/ | run table, run records, sign-off record, clock and grid reports and layout pictures |
| tests/cases/ | inputs that the project's own checks use |
