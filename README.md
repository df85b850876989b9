# Cleobury-RLA

Cleobury-RLA is the measurement datapath of an FMCW radar signal-source analyzer,
implemented as one flat hardened block in IHP SG13G2 at 118 MHz. It takes one I/Q
sample per core clock, turns it into unwrapped phase and frequency with a CORDIC,
detects and aligns each ramp, fits eight quadratic segments to the phase of every
ramp, averages the residual across ramps, transforms one ramp's residual in every
twelve with a 1,024-point radix-2 engine, and reports per-ramp logs, averages and
spectra over an AXI4-Stream host link. It holds 11 SRAM macros.

This is release 1.6 of the block, and it is **signed off**. Its RTL is that
of release 1.4. It mends the power grid of release 1.5, whose GDS broke the
kit's wide-metal space rule on Metal5 (M5.f) at one place in the north edge
margin where sign-off's DRC did not show it, and adds a check of that rule on
the final GDS. The layout is built again as run R38, whose sign-off ends
SIGNOFF PASS with 29 checks passing, setup (+0.1788 ns at slow) and hold
(+0.0386 ns at fast) on the kit's own Liberty at all three corners, DRC and
LVS among them. Every one of the project's own checks passes, and
`signoff run --release` on R38's database passes.

![routed layout, run R38](runs/r38_layout.png)

The picture is run R38 (runs/r38_release.rst): the three macro strips
with their pin edges facing the two logic bands, the front end in the west
column beside the sample pins, the host port beside the east pins, the
vertical channel between the middle strip's macro columns, which carries the
root of the core clock tree, and the two TopMetal1 lanes of each net along the
north and south edges.

## Status

Release 1.6 rests on run R38: `make signoff THREADS=7` in a clean clone of
commit aa0a90a and an empty build folder. The commits after it change only
the project's checks, documents, run records and the record of R38's
figures, so every stage of the flow hashes the same inputs. R38's sign-off
ends **SIGNOFF PASS** with 29 checks passing, among them bench, coverage,
mutants, gate simulation, setup, hold, slew and capacitance, clocks,
crossings, the RTL-to-netlist check, equivalence, DRC, LVS, routing, antenna,
parasitics, power and IR. The timing-only run on revision 0.1.3 passes its 8
timing checks. The project's own checks all pass (runs/r38_checks.txt): the
four-state simulation, the averager, link reset, cut packet and spectrum
selection checks, the scan shift through all eight chains, electromigration
and drop, the TopMetal2 check, the strict antenna check and the wide-metal
space check of the final GDS, the clock check, the read-back of the hand-off
views and the port wires. `signoff run --release` on R38's database at the
record commit 07241d9 ends **SIGNOFF PASS** with 30 checks passing, record
among them (18 of 18 items). signoff/pending is empty. CI (`.ci/run` on a
clean clone with an empty HOME) ends with 17 steps passed and none failed at
07241d9.

What changed since release 1.5 (run R36):
- Release 1.5's GDS had two Metal5 shapes wider than 10 um 0.495 um apart
  over a run of 19.4 um, against 0.6 um (rule M5.f of the SG13G2 design
  rules, section 5.17 Metaln), at (1917.41, 1410.64): the jumper that
  carries the north VDD lane under the VSS feed pin at 5/6 of the die width,
  and the Metal5 jumper of the VDD strap next to it. Sign-off's DRC passed
  that GDS. The grid stage now lets a strap's jumper overlap a lane break's
  jumper or keep 1 um from it, and stops if a trimmed jumper no longer spans
  its strap; on R38 the one jumper concerned is 14.5 um wide instead of 15
  (the Cleobury-RLA power grid description, section Edge lanes).
- `make check-wide-metal-space` reads the wide-metal space rule (M1.f and
  Mn.f: 0.6 um beside a line wider than 10 um over a run of more than
  10 um) on Metal1 to Metal5 of the final GDS, macros included, and fails on
  any gap. On R38 it passes; on R37, the flow inputs of release 1.5 built
  again, it finds the one Metal5 gap and no other. It fails on its bad
  input, two Metal5 plates shaped as that gap and two Metal1 plates 0.5 um
  apart, passes them 1.0 um apart, and passes narrow lines 0.3 um apart.
  The kit's own deck, run as `run_drc.py --table=metaln`, reports nothing
  on that bad input (runs/r38_release.rst).

## Targets and results

Figures name their run; runs/index.rst lists the runs and runs/*.rst record
them. R38's figures come from its sign-off (build/signoff/cleobury_rla of the
run), `make checks` (the clock check among them), `make handoff-readback`,
`make port-wires`, and `make check-wide-metal-space` run in the same clone
at a later commit that changes no flow input (runs/r38_checks.txt). Electromigration figures are
given as a share of 70% of the technology LEF's DCCURRENTDENSITY at 1.25
times the peak-window power, so 100% is the check's limit, and in brackets as
a share of the LEF limit itself.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func, kit Liberty 0.1.4 | 8.474 ns, slack >= 0 | +0.1788 ns (+3.030 ns in shift), on u_fitter.u_solver.chunk_data_q[3] to high_q[29] | R38 |
| Setup before the post-route repair | -0.15 ns or better, and +0.10 ns or more at the end (design plan, section Parasitic estimates) | +0.0822 ns on sign-off's extraction of the routed database, +0.1788 ns at the end; one repair round changed anything | R38 |
| Hold, every corner and mode | >= 0 | passes, worst +0.0386 ns at fast (u_host.u_fifo_in.g_entry[9].word_q[9] into g_entry[1].word_q[7]'s scan input) | R38 |
| Timing on the platform's Liberty 0.1.3 | passes (design plan, section Constraints and sign-off) | setup +0.4893 ns, hold +0.0575 ns, 8 timing checks pass | R38 |
| Clock pins, latency, port skew | sign-off's clock limits, clock-pin slew <= 150 ps | passes (port skew 0.164 ns on core_clk and 0.234 ns on host_clk in func, 0.425 ns in shift; clock-pin slew 137 ps) | R38 |
| core_clk latest register insertion, slow | <= 3.5 ns (design plan, section Clock trees) | 2.730 ns (typical 1.748, fast 1.048 ns), as on R36 | R38, check-clock |
| core_clk register skew, slow | <= 0.8 ns (design plan, section Clock trees) | 0.677 ns (typical 0.446, fast 0.273 ns), as on R36 | R38, check-clock |
| SRAM clock ahead of its read registers | 0.5 to 1.0 ns (design plan) | 0.542 to 0.836 ns at slow, every macro | R38, check-clock |
| host_clk insertion and skew, slow | reported | 1.028 to 1.565 ns, 0.538 ns, as on R36 | R38, check-clock |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | passes in both modes at every corner | R38 |
| Throughput figure fit_samples_per_kcycle | >= 941 | 943 (sustained workload bench) | R38 |
| Marker latency | <= 21 cycles | 15 cycles (CORDIC_STAGES + 5), which every bench run checks on every ramp; the front end is unchanged since R18 | R38 bench |
| Planned size | about 31,000 cells, corrected at the first synthesis to about 36,700 logic cells at CORDIC_STAGES = 10; limit 62,000 | 36,699 logic cells at synthesis (46,020 with buffers); 858,710 um2 of cells after the tree, repair, decap and diodes | R38 |
| Outline, fixed at RTL freeze | 2,273.36 x 1,420.85 um (3,230,104 um2) | 2,273.36 x 1,420.85 um; 64.7% of the core used | R38 |
| Power at the peak workload | back-to-back ramps, transform running, every SRAM active | 63.91 mW at typical over 16.3 to 119.9 us of the workload run (the peak window), 11.78 mW of it in the clock network and 27.92 mW in the SRAMs | R38 |
| Static IR drop at the peak-workload power | <= 1.6% (2% at 1.25 x) | 0.32% VDD, 0.31% VSS at 63.91 mW (0.40% and 0.39% at 1.25 x) | R38 |
| Electromigration at 1.25 x peak power | below 70% of the LEF limit (100% of the share) | passes: worst rail stacks 88.0% VDD and 90.8% VSS of the share (61.6% and 63.6% of the LEF limit), every TopVia1 array at 49.4% of the share or less; R36 84.8% and 90.8%; estimates over an SRAM rest on its abstract (runs/r38_checks.txt) | R38, check-em |
| Coverage of lines and branches | >= 90% | 98.9% of lines, 98.3% of branches | R38 |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 18 of 20; survivors in runs/r31_r35_release.rst | R38 |
| Gate simulation | every run on both netlists | 16 of 16 items pass | R38 |
| Equivalence, synthesized against final netlist | proved | passes | R38 |
| RTL against final netlist | proved, random cycles where the proof is incomplete | passes | R38 |
| LVS | clean | passes (the SRAMs as the kit's black boxes) | R38 |
| DRC | clean | 0 violations (the SRAMs as the kit's black boxes); sign-off's DRC also passed release 1.5's GDS, which broke rule M5.f (next rows but one) | R38 |
| Antenna, sign-off | clean | passes | R38 |
| Antenna in the final GDS, macros' wires and gates included, a diode counted only from the layer that joins it (project check) | no ratio above 220 (technology LEF limit 200) | passes: no net above 200 (R36 listed one at 200.9 on Metal2); release 1.4's GDS had an SRAM address pin at 230 | R38, check-antenna-strict |
| Wide-metal space in the final GDS, macros included (project check) | 0.6 um beside a line wider than 10 um over a run of more than 10 um, Metal1 to Metal5 (SG13G2 design rules, sections 5.16 and 5.17, rules M1.f and Mn.f) | passes on every metal; R37, the flow inputs of release 1.5, had one Metal5 gap of 0.495 um at (1917.41, 1410.47) | R38, check-wide-metal-space |
| No TopMetal2 shape | none | none (check-tm2 on R38's GDS) | R38 |
| Scan chains | 8, core chains within 10% | 868 or 869 flops on chains 0 to 6, 695 on chain 7; every chain shifts (check-scan) | R38 |
| Hand-off views read back | no warning, every net annotated | passes in both modes at every corner, on revision 0.1.4; 36 nets without loads, the unread SRAM data bits | R38 |
| Clock and reset pin wires | one cell within 30 um of each pin (project check) | 21.0, 23.2, 21.6 and 21.6 um for core_clk, host_clk, core_rst_n and host_rst_n | R38, port-wires |
| Averager sums over back-to-back passes | every index of every taken ramp (interface specification, section Averager) | passes: the top-level testbench's test=detect, and check-averager over gaps of 1 to 5 cycles and more | R38 RTL |
| Link resets | the other domain's reset reaches a running domain only on its clock edges (interface specification, section Resets) | passes: check-link-reset, 240 resets at random points of both clocks | R38 RTL |
| Result packets cut by a core reset | shorter than the header's length, ended by the abort word and tlast (interface specification, section Resets) | passes: check-cut-packet, 323 core resets, 133 cut packets, none of full length | R38 RTL |
| Ramp selection for the transform | at least 11 complete ramps since the last selected one, engine free (interface specification, section Spectrum engine) | passes: check-spectrum-select, 37 ramps, ramps 0, 12, 24 and 36 selected with the engine free from the 7th and the 10th ramp after a selection | R38 RTL |
| Release | `signoff run --release` passes | SIGNOFF PASS, 30 checks, record among them (18 of 18 items, each recorded figure measured again), at the record commit 07241d9 | R38 |
| Repeatable runs | two runs of one commit give the same figures | R33 and R34 (067afee) gave identical databases from synthesis to 6_final.odb; R38 is one run | R33, R34, R38 |

Open, each with its best figure and cause:
- Two mutants of the host output's new logic survive the top-level
  testbench (8, the enable of the held word inverted, and 101, the link read
  while the held word is a packet's last), since the bench accepts a cut
  packet's abort word at any position up to the header's length. The
  project's check-cut-packet fails on both, as its bad inputs show, but
  sign-off counts only the bench, which catches 26 of 30, at its bar.
- The worst hold slack is 38.6 ps at fast, sign-off's 5% OCV included
  (a scan connection in the host input FIFO).
- The Yosys equivalence proof of the solver's partial-product sum of release
  1.2 did not finish in 15 minutes, so it decides nothing.
- The electromigration of R38's worst VSS rail stack is 90.8% of its share,
  at (335.16, 937.44), as on R36 (83.4% on R35), and of its worst VDD stack
  88.0% at (905.16, 495.18), up from 84.8% on R36 at the same stack; the
  rise was not traced to a layout difference. Both pass.
- R38 was run once; the pair R33 and R34 shows the flow repeating at an
  earlier commit.
- Sign-off's DRC passed release 1.5's GDS with its Metal5 gap, and the
  kit's own deck, run as `run_drc.py --table=metaln`, reports nothing on
  check-wide-metal-space's bad input. The wide-metal space rule rests on the
  project's check alone. The kit's other rules were not read again here
  beyond sign-off's DRC.
- check-antenna-strict allows a ratio up to 220, above the technology LEF's
  200, for its stricter count. R38 has no net above 200; R36 had one at
  200.9 on Metal2 (_70553_/B), whose diodes and driver joined it only from
  Metal3 up. The check takes 12 to 16 minutes on the final GDS, so CI runs
  only its bad inputs.
- SRAM clock pins and pins held by a tie cell have no diode. The strict
  antenna check shows none of their nets over 200 on R36 or R38, which is
  the only evidence for leaving them out.
- The strict antenna reading of release 1.4's GDS (230 at
  u_phase.u_ram0.u_macro/A_ADDR[1]) was not repeated here; R35 was not
  rebuilt.
- check-spectrum-select covers N = 1,024 and one reset. The engine's busy
  state never decides a ramp at which the count is reached there, and the
  memory clear and the twiddle table are always ready before ramps start;
  those terms rest on the top-level testbench.
- check-averager leaves out one case: a W raised after the window has
  reached the old W, when the next pass begins before the read-out starts.
  The RTL then takes that pass into the window and reads out W ramps of the
  new value, as the interface specification requires (section
  Configuration).
- check-cut-packet covers core resets alone and two packet types (averager
  read-out and log entry); host resets, both resets together, and status and
  spectrum packets rest on the top-level testbench.
- A mutant survives in the residual unit
  (u_fitter.u_residual.proc_valid_q inverted in a clock gate's enable). It is
  explained by reasoning, not by proof, in runs/r26_r30_repair.rst, and no
  test was added for it.
- Electromigration and drop inside an SRAM are not seen: the figures over a
  macro rest on its abstract, the kit's Liberty power drawn at the LEF's
  Metal4 pins, which the analysis joins inside the macro.
- The clock-stage grid analysis, at a uniform activity of 0.2, ranks stacks
  poorly against the workload; lower activities did no better in a probe on
  R19's tree.
- Surviving mutants, each explained in runs/r1_signoff.rst: two in the
  solve-matrix generator that change no output, and one synchronizer stage
  without reset whose stale value lasts under one host cycle while the logic
  behind it is in reset (seen again on R38).
- The read-back of the hand-off views counts 36 nets without loads, bits 23
  to 31 of the read data of the four ramp-phase SRAMs, which nothing reads.
  They stay: they are macro outputs, and a written netlist names them anyway
  (runs/r14_tidy.txt).
- The rtl check's register pairing fails with all three state machines
  recoded (probes F0 and F1), a weakness of the check's pairing or of this
  netlist that was not found.

Closed:
- Sign-off: SIGNOFF PASS on R38, with signoff/pending empty, and every
  project check passing.
- Specification (doc/interface.rst, doc/plan.rst), design review table
  (doc/design_review.rst), full-size RTL of every unit, reference model and
  self-checking bench, coverage and mutant bars.
- RTL freeze at commit c49375d with the outline fixed (die 2,273.36 x
  1,420.85 um); changes under the freeze, each with its report as the reason:
  e5f4f87 (runs/r6_rtl.rst), the host decoder's state encoding kept
  (01b9824, runs/r12_r13_closure.rst), the solver's partial-product tree
  (631b754, runs/r22_r23_release.rst), the repair of release 1.2's averager
  and link resets with the averager's shared square (0f8e556 to ad56816,
  runs/r26_r30_repair.rst), and the host output's held word (150e570,
  runs/r31_r35_release.rst). The floorplan places the frozen outline as
  constants and its check fails on any other.
- Size: the first synthesis put the block over the planned 31,000 cells at
  every allowed CORDIC_STAGES (runs S0 and P1, runs/s0_p1_size.rst), so it is
  built at 10 stages and the planned size is corrected to the measured figure
  of about 36,700 logic cells. Nothing was padded and no function was cut.
- Result packets cut by a core reset, always shorter than their header says,
  with check-cut-packet failing on release 1.3's RTL; the averager's sums of
  back-to-back residual passes and the link resets, each with a check that
  fails on release 1.2's RTL (check-averager, check-link-reset); and the
  specification's rules for each reset alone at the ports (R38's RTL).
- Ramp selection for the transform by the count of complete ramps, with
  check-spectrum-select failing on a count that runs down, a fault that
  passed every earlier test.
- The top-level testbench's run test=reset on the lock's current copy, and
  with it coverage, mutants and gate simulation (R38).
- Timing on the kit's current Liberty 0.1.4 at every corner, with the setup
  met before any repair round and +0.10 ns or more at the end, and on
  revision 0.1.3 (R38).
- A clock tree planned from the floorplan: insertion, skew and every SRAM lead
  within their targets, judged by the clock check in `make signoff`, and the
  clock network's peak power about half of R20's.
- Estimates that predict the routed layout: the fitted wire values, and at
  most two repair rounds that changed anything (two on R35, one on R36 and
  on R38).
- Antennas: sign-off's check passes on R38, a pin that the diodes leave
  over is split by the repair rounds (R31 failed on one such pin), every
  SRAM input and every gate that an SRAM drives has a diode beside it, and
  the strict reading of the final GDS, macros included, finds no ratio above
  220.
- host_rst_n's first cell within 30 um of its pin (21.6 um on R38).
- DRT-1231 in the repair rounds: cause found and removed, the round routes
  incrementally, and two runs of one commit repeat exactly (R22 and R23, R33
  and R34).
- The grid: every strap fed at both ends, the drop at 0.42% at most at 1.25
  times the peak-workload power, and every rail stack, strap, lane, jumper,
  TopVia1 array and SRAM Via4 array within its share (doc/grid.rst as built
  on R20, with the strap jumper beside a lane break trimmed since R38;
  R38's figures in runs/r38_checks.txt).
- Wide-metal space: release 1.5's Metal5 gap removed where the grid stage
  made it, and check-wide-metal-space passing on Metal1 to Metal5 of R38's
  GDS.
- Hand-off views (GDS, abstract LEF, Liberty per corner on revision 0.1.4,
  netlist, SPEF per corner, SDC per mode) written by `make handoff` and read
  back by `make handoff-readback`; integration notes in doc/integration.rst.
- Setup, hold, slew and capacitance in both modes at every corner, DRC, LVS,
  antenna, crossings, equivalence and the RTL-to-netlist check, on R38's
  sign-off (runs/r38_release.rst).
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
is a site wider than the frozen outline. It ends with the averager, link
reset, cut packet and spectrum selection checks, each also on its bad
inputs, the bad inputs of the strict antenna check, which must fail on a
long wire and pass with a diode beside its gate, and those of the wide-metal
space check, which must fail on wide plates 0.495 and 0.5 um apart and pass
them 1.0 um apart. The function step
ends SIGNOFF PARTIAL, since `--only` leaves the layout checks out, with every
check that it runs passing.

`make signoff` builds the design from a clean checkout to GDS in build/flow/,
writes the hand-off views, runs the full sign-off with `--record`, the
timing-only sign-off on the platform's Liberty revision 0.1.3
(signoff/cleobury_rla_rev013.toml, into build/signoff/cleobury_rla_rev013),
the project's own checks (`make -k checks`, so that each runs when another
fails, the clock check among them) and the read-back of the hand-off views,
and `make port-wires`.
On run R38 at 7 threads, from an empty folder and partly beside other runs,
synthesis to the clock tree took 12 min, the rest of the flow and the
hand-off views 44 min, the sign-off 61 min (DRC 3,688 s of it), the timing
run on revision 0.1.3 2 min, and the project's checks, read-back and port
wires 23 min, 16 of them the strict antenna check. check-wide-metal-space,
which R38's commit did not yet have, adds about 4 min. Other targets: `make place`,
`make route`, `make eco` (up to five repair rounds on sign-off's parasitics),
`make gds` (routed GDS and layout picture), `make handoff`, `make checks`,
`make checks-bad`, `make check-clock`, `make check-clock-bad`,
`make check-averager`, `make check-averager-bad`, `make check-link-reset`,
`make check-link-reset-bad`, `make check-cut-packet`,
`make check-cut-packet-bad`, `make check-spectrum-select`,
`make check-spectrum-select-bad`, `make check-antenna-strict`,
`make check-antenna-strict-bad`, `make check-wide-metal-space`,
`make check-wide-metal-space-bad`, `make handoff-readback`,
`make handoff-readback-bad` and `make port-wires`.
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
