# Cleobury-RLA

Cleobury-RLA is the measurement datapath of an FMCW radar signal-source analyzer,
implemented as one flat hardened block in IHP SG13G2 at 118 MHz. It takes one I/Q
sample per core clock, turns it into unwrapped phase and frequency with a CORDIC,
detects and aligns each ramp, fits eight quadratic segments to the phase of every
ramp, averages the residual across ramps, transforms one ramp's residual in every
twelve with a 1,024-point radix-2 engine, and reports per-ramp logs, averages and
spectra over an AXI4-Stream host link. It holds 11 SRAM macros.

This is release 1.0 of the block. The sign-off command ends **SIGNOFF PASS**
on run R14: every one of its checks passes. The block is nevertheless **not
signed off as a whole**: one of the project's own checks, electromigration of
the grid at 1.25 times the peak-workload power, fails on rail via stacks and
one TopVia1 array after three grid designs missed it, and stays open on the
pending list with its best figure and cause (see Open below).

![routed layout, run R14](runs/r14_layout.png)

The picture is run R14 (runs/r12_r13_closure.rst): the three macro strips with
their pin edges facing the two logic bands, the front end in the west column
beside the sample pins, the host port beside the east pins, and the vertical
channel between the middle strip's macro columns kept free of logic.

## Status

Release 1.0 rests on run R14: `make gds handoff` and then `make signoff` in a
clean clone of commit d5dee74 and an empty build folder, the flow at 4
threads and its sign-off at 8. The release commit differs from d5dee74 in
documents, run records, runs/signoff.csv and the pending list, the probe
target for the rtl check (flow/scripts/synth_database.tcl,
`make synth-netlist-db`, which no stage of the flow uses), and -k on the
project's checks in `make signoff`; every stage of the flow hashes the same
inputs. Its sign-off, recorded in runs/signoff.csv, ends **SIGNOFF PASS**: 29 checks pass, among them setup, hold, slew and capacitance,
clocks, the RTL-to-netlist check, equivalence, gatesim, DRC, LVS, antenna,
coverage, mutants, power and IR, and frozen, rebuilt, levels, faults and record
have nothing to judge. Of the project's own checks, the four-state
simulation, the scan shift through all eight chains and the read-back of the
hand-off views pass, electromigration fails (pending), and the TopMetal2
check, which make skipped after the failing check-em, was run by hand on
R14's GDS and passes. `make signoff` therefore exits with an error.
`signoff run --release` then ran on R14's database at commit 28d71e0, which
commits R14's record: **SIGNOFF PASS**, 30 checks passing, record among them
(runs/r12_r13_closure.rst, section Release run). The release commit
differs from 28d71e0 only in documents and run records.

Run R13 is the same commit built a second time in another clean clone (flow at
4 threads, sign-off at 6). Its placed, tree and routed databases are identical
to R14's; its post-route rounds took a different course, as the router does
not repeat itself at several threads, and ended with every figure met as
well. Its sign-off also ends SIGNOFF PASS (29 checks, record not compared),
with setup +0.0498 ns, hold +0.0242 ns and
72.30 mW, and its electromigration check fails at the same places (VSS
151.6%, VDD 109.3%, TopVia1 107.4%).

Run R15 is `make signoff` at the release commit itself (817c5b3; later
commits change only documents and run records), in a clean clone and an
empty build folder at 10 threads. Its sign-off ends SIGNOFF PASS as well
(29 checks), with setup +0.1123 ns, hold +0.0205 ns and 72.30 mW; its
project checks, run with -k, pass but for electromigration (VSS 151.6%, VDD
110.1%, TopVia1 107.4%), check-tm2 among them (runs/r12_r13_closure.rst,
section Run R15).

What changed since R9, the run of the previous landing of this release:
- The host decoder's state register keeps its encoding in synthesis
  (fsm_encoding = "none"). With all three state machines recoded, sign-off's
  rtl check could not pair the netlist's registers (R7 to R9); probes on the
  synthesized netlists (F0 to F3) found that keeping the decoder's encoding,
  or the packetizer's, lets it pass. No behaviour changes.
- The post-route repair runs up to five rounds on sign-off's parasitics; a
  round where timing is met only mends slew and capacitance, and a round with
  nothing to repair writes the database unchanged. On R11 the third and last
  round had broken both electrical limits; test E3 mended R11's database in
  one such round.
- The floorplan puts a soft placement blockage over each channel between two
  macros, and rail via stacks in those channels keep their six cuts: the new
  netlist's first layouts (R13a to R13c) overflowed global routing at the
  mouths of the vertical channel.

## Targets and results

Figures name their run; runs/index.rst lists the runs and runs/*.rst record
them. R14's figures come from its sign-off (build/signoff/cleobury_rla of the
run), `make checks`, `make handoff-readback` and the clock report on its
final database (runs/r14_clock_tree.txt).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func | 8.474 ns, slack >= 0 | +0.0588 ns (+2.960 ns in shift) | R14 |
| Hold, every corner and mode | >= 0 | passes, worst +0.0246 ns at fast | R14 |
| Clock pins, latency, port skew | sign-off's clock limits, clock-pin slew <= 150 ps | passes (core_clk skew 1.629 ns, port skew 1.129 ns, clock slew 104 ps) | R14 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | passes in both modes at every corner | R14 |
| SRAM clock ahead of its read registers | 0.5 to 1.0 ns | 0.518 to 0.871 ns at slow on the routed layout (runs/r14_clock_tree.txt) | R14 |
| Throughput figure fit_samples_per_kcycle | >= 941 | 943 (sustained workload bench) | R14 |
| Marker latency | <= 21 cycles | 15 cycles (CORDIC_STAGES + 5) on every ramp of every bench run | R14 bench |
| Planned size | about 31,000 cells, corrected at the first synthesis to about 36,700 logic cells at CORDIC_STAGES = 10; limit 62,000 | 36,306 logic cells at synthesis (45,351 with buffers); 52,827 placed cells, 873,902 um2 of cells after the tree, repair and decap | R14 |
| Outline, fixed at RTL freeze | 2,273.36 x 1,420.85 um (3,230,104 um2) | 2,273.36 x 1,420.85 um; 65.2% of the core used | R14 |
| Power at the peak workload | back-to-back ramps, transform running, every SRAM active | 72.27 mW at typical over 16.3 to 119.9 us of the workload run (the peak window), 20.75 mW of it in the clock network and 27.91 mW in the SRAMs | R14 |
| Static IR drop at the peak-workload power | <= 1.6% (2% at 1.25 x) | 0.42% VDD, 0.67% VSS at 72.27 mW (0.52% and 0.84% at 1.25 x) | R14 |
| Electromigration at 1.25 x peak power | < 70% of the LEF limit | Via1 to Via4 rail stacks at 109.7% (VDD) and 151.5% (VSS), the VSS TopVia1 array under the north-west feed at 107.4%; rails and straps pass | R14, check-em |
| Coverage of lines and branches | >= 90% | 98.9% of lines, 98.3% of branches | R14 |
| Mutants | 26 of 30 and 14 of 20 caught | passed (93.3% and 95.0%), three survivors explained in runs/r1_signoff.rst | R14 |
| Equivalence, synthesized against final netlist | proved | passes | R14 |
| RTL against final netlist | proved, random cycles where the proof is incomplete | passes; 48 of 22,364 compare points rest on random cycles | R14 |
| LVS | clean | passes (the SRAMs as the kit's black boxes) | R14 |
| DRC | clean | 0 violations (the SRAMs as the kit's black boxes) | R14 |
| Antenna | clean | passes | R14 |
| No TopMetal2 shape | none | none (check-tm2, run by hand on R14's GDS, see below) | R14 |
| Scan chains | 8, core chains within 10% | 857 or 858 flops on chains 0 to 6, 645 on chain 7; every chain shifts (check-scan) | R14 |
| Hand-off views read back | no warning, every net annotated | passes in both modes at every corner (runs/handoff_readback.txt) | R14 |

Open, each with its best figure and cause (signoff/pending holds the first):
- Electromigration (the project's own check): at 1.25 times the peak-window
  power the Via1 to Via4 rail stacks reach 151.5% of their share (VSS, 6 cuts,
  x = 815.16 on the core's south rail beside the south VSS feed at a third of
  the width) and 109.7% (VDD, 6 cuts, at (1,205.16, 910.98) in the vertical
  channel), and the VSS TopVia1 array under the north-west feed 107.4%. R5's,
  R7's and R9's grids each missed it with a different reinforcement (414%,
  160%, 154% at the worst VSS stack); R14 keeps R9's grid, except that the
  channel's stacks keep six cuts. What is left comes from the feed topology:
  the VSS strap nearest the south feed at a third of the width can't be joined
  at the south past the end of the VDD collector, the six VSS straps west of
  the north-west feed are under no collector of their net, and the channel's
  stacks can't be widened without overflowing global routing (doc/grid.rst).
- The post-route rounds do not repeat between two runs of one commit: the
  detailed router's track assignment differs at several threads, so R13 and
  R14 took different rounds to the same verdict of the flow. Each round still
  routes every signal wire again, which moves the worst slack by up to about
  0.06 ns; on R12 (release 1.0's former netlist) that left a new setup miss
  in each of its third and fourth rounds. A round that routes only the nets it
  touched and delays the clock of a single capturing register closed such a
  miss in test E5 (branch eco-incremental), but has not run in a full flow.
- check-tm2 did not run inside R14's `make signoff` (make stopped the checks
  target at the failing check-em); it was run by hand on R14's GDS and
  passes. The Makefile now runs every check with -k, and check-tm2 passes
  inside R15's `make signoff`.
- Setup closes with +0.0588 ns at slow, and it rests on the flow's platform
  Liberty (revision 0.1.3); the kit's newer standard-cell Liberty (0.1.4) read
  setup 0.55 ns worse on R7's views (doc/integration.rst), and was not read on
  R14's.
- Surviving mutants, each explained in runs/r1_signoff.rst: two in the
  solve-matrix generator that change no output, and one synchronizer stage
  without reset whose stale value lasts under one host cycle while the logic
  behind it is in reset.
- Found while reading the results, not yet acted on: one clock-tree buffer
  drives nothing on R14 (delaybuf_35_core_clk; R9 had three); the core_clk and
  core_rst_n pins reach their first buffer over about 850 and 1,400 um of
  wire (R7, not read again); the rtl check's register pairing fails with all
  three state machines recoded (probes F0 and F1), a weakness of the check's
  pairing or of this netlist that was not found.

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
  every clock item of sign-off passes, the clock cells stand off the macro
  strips and are spread over the rails, and every SRAM clock leads its read
  registers by 0.5 to 1.0 ns (R14).
- Power, drop and electromigration judged over the peak-workload window
  (doc/plan.rst, section Power grid); grid reinforced where the load sits
  (doc/grid.rst).
- Hand-off views (GDS, abstract LEF, Liberty per corner, netlist, SPEF per
  corner, SDC per mode) written by `make handoff` and read back by
  `make handoff-readback` (runs/handoff_readback.txt); integration notes in
  doc/integration.rst.
- Setup, hold, slew and capacitance in both modes at every corner, and the
  RTL-to-netlist check, on R14's sign-off (runs/r12_r13_closure.rst).
- Up to the routed database, a run repeats exactly: R13 and R14, and R12 and
  R9, have identical placed, tree and routed databases; R8 rebuilt R7's
  commit from an empty folder and its sign-off equals R7's in every figure
  read.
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
the read-back of the hand-off views.
Run R14 took about three hours (flow to the hand-off views 1 h 53 min at 4
threads beside another run, sign-off and the project's checks about an hour at
8 threads, the DRC decks most of it). Other targets: `make place`,
`make route`, `make eco` (up to five repair rounds on sign-off's parasitics),
`make gds` (routed GDS and layout picture), `make handoff`, `make checks`,
`make checks-bad`, `make handoff-readback` and `make handoff-readback-bad`.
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
