# Cleobury-RLA

Cleobury-RLA is the measurement datapath of an FMCW radar signal-source analyzer,
implemented as one flat hardened block in IHP SG13G2 at 118 MHz. It takes one I/Q
sample per core clock, turns it into unwrapped phase and frequency with a CORDIC,
detects and aligns each ramp, fits eight quadratic segments to the phase of every
ramp, averages the residual across ramps, transforms one ramp's residual in every
twelve with a 1,024-point radix-2 engine, and reports per-ramp logs, averages and
spectra over an AXI4-Stream host link. It holds 11 SRAM macros.

This is release 1.0 of the block. The block is **not signed off**: its
sign-off ends SIGNOFF OPEN on one item (the rtl check) and the project's
electromigration check fails, as listed below.

![routed layout, run R9](runs/r9_layout.png)

The picture is run R9 (runs/r8_r9_closure.rst): the three macro strips with
their pin edges facing the two logic bands, the front end in the west column
beside the sample pins, and the host port beside the east pins.

## Status

Release 1.0 rests on run R9: `make signoff` in a clean clone and an empty
build folder, 7 threads, with the flow of commit 824dc61 (RTL of e5f4f87).
Before its sign-off step the clone moved to commit daac552, which changes only
signoff/pending; the built stages are those of 824dc61. Its sign-off, recorded
in runs/signoff.csv, ends **SIGNOFF OPEN**: 28 checks pass, among them setup,
hold, slew and capacitance, clocks, DRC, LVS, antenna, equivalence, gatesim,
coverage, mutants, power and IR, and only the rtl check is open, on the
pending list. Of the project's own checks, the four-state simulation, the scan
shift through all eight chains, the TopMetal2 check and the read-back of the
hand-off views pass, and electromigration fails (pending). `make signoff`
therefore exits with an error.

`signoff run --release` ran twice on R9's database: beside the sign-off at
commit daac552 (SIGNOFF FAIL: rtl, and record, since runs/signoff.csv still
held R7's figures), and at commit acfd703, which commits R9's record:
SIGNOFF FAIL, 29 checks passing (record among them) and only rtl failing, the item that the pending list holds open. This commit differs from acfd703 only in documents and run
records.

Run R11 is `make signoff` at the release commit itself (dcee0dd), again in a
clean clone and an empty folder at 7 threads, with `signoff run --release`
beside its sign-off. It did not repeat R9: the routed database was the same
(setup -3.594 ns and 72 electrical misses before the first repair round), but
the repair rounds diverged from the first on, its third round ran where R9's
found nothing to repair, and the buffers that round added broke the slew and
capacitance limits with no round after it. `--release` on R11 ends SIGNOFF
FAIL on rtl and electrical, with 28 checks passing, setup +0.019 ns and hold
+0.019 ns (runs/r8_r9_closure.rst, section Run R11). Why the rounds differ
between two runs of the same files and thread count was not found (R8 did
repeat R7 at 8 threads). The pending list now holds the electrical item with
R11's figures. Release 1.0's figures below are R9's.

## Targets and results

Figures name their run; runs/index.rst lists the runs and runs/*.rst record
them. R9's figures come from its sign-off (build/signoff/cleobury_rla of the
run) and `make checks`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func | 8.474 ns, slack >= 0 | +0.0055 ns (+2.00 ns in shift) | R9 |
| Hold, every corner and mode | >= 0 | passes, worst +0.015 ns at fast | R9 |
| Clock pins, latency, port skew | sign-off's clock limits, clock-pin slew <= 150 ps | passes | R9 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | passes in both modes at every corner | R9 |
| SRAM clock ahead of its read registers | 0.5 to 1.0 ns | 0.474 to 0.781 ns at slow on the routed layout; u_phase.u_ram0 under 0.5 ns (runs/r9_clock_tree.txt) | R9 |
| Throughput figure fit_samples_per_kcycle | >= 941 | 943 (sustained workload bench) | R9 |
| Marker latency | <= 21 cycles | 15 cycles (CORDIC_STAGES + 5) on every ramp of every bench run | R9 bench |
| Planned size | about 31,000 cells, corrected at the first synthesis to about 36,700 logic cells at CORDIC_STAGES = 10; limit 62,000 | 36,410 logic cells at synthesis (45,503 with buffers); 52,909 placed cells, 876,118 um2 of cells after the tree, repair and decap | R9 |
| Outline, fixed at RTL freeze | 2,273.36 x 1,420.85 um (3,230,104 um2) | 2,273.36 x 1,420.85 um; 65.2% of the core used | R9 |
| Power at the peak workload | back-to-back ramps, transform running, every SRAM active | 70.95 mW at typical over 16.3 to 119.9 us of the workload run (the peak window), 19.3 mW of it in the clock network and 27.9 mW in the SRAMs | R9 |
| Static IR drop at the peak-workload power | <= 1.6% (2% at 1.25 x) | 0.45% VDD, 0.67% VSS at 70.95 mW (0.56% and 0.84% at 1.25 x) | R9 |
| Electromigration at 1.25 x peak power | < 70% of the LEF limit | Via1 to Via4 rail stacks at 112.2% (VDD) and 153.8% (VSS), the VSS TopVia1 array under the north-west feed at 107.0%; rails and straps pass | R9, check-em |
| Coverage of lines and branches | >= 90% | 98.9% of lines, 98.3% of branches | R9 |
| Mutants | 26 of 30 and 14 of 20 caught | passed, three survivors explained in runs/r1_signoff.rst | R9 |
| Equivalence, synthesized against final netlist | proved | passes | R9 |
| RTL against final netlist | proved | open (see below) | R9 |
| LVS | clean | passes (the SRAMs as the kit's black boxes) | R9 |
| DRC | clean | 0 violations (the SRAMs as the kit's black boxes, density not checked) | R9 |
| Antenna | clean | passes | R9 |
| No TopMetal2 shape | none | none (check-tm2) | R9 |
| Scan chains | 8, core chains within 10% | 858 or 859 flops on chains 0 to 6, 645 on chain 7; every chain shifts (check-scan) | R9 |
| Hand-off views read back | no warning, every net annotated | passes in both modes at every corner (runs/handoff_readback.txt) | R9 |

Open, each with its best figure and cause (signoff/pending holds the first
three):
- Slew and capacitance on R11, the release commit's own run (see above): 10
  slew pins at slow (worst 2.719 ns against 2.507 ns), one SRAM output at
  65.87 fF against 64 fF, and in shift up to 428.9 fF against 300 fF on
  buffers of the last repair round. R9 passed them with the same files. The
  last repair round is not followed by a check that mends what it adds.
- The rtl check (RTL against the final netlist) fails on register pairing:
  63 registers of the RTL and 31 of the netlist stand unpaired, the recoded
  state registers and the residual pass's segment registers among them, and
  1,768 registers and 313 macro inputs follow as differing (R9; R7 and R8
  alike). Placed probes (runs/r8_r9_closure.rst) show that it needs both the
  residual pass's segment read three samples ahead and its coefficient
  register, the RTL change of e5f4f87, together with Yosys's recoding of the
  state machines: the same RTL synthesized with -nofsm passes the check on its
  placed netlist (probe P4). Two layouts built from that netlist (R9a, R10)
  overflowed global routing in the vertical channel, because the tree stage
  hung the spectrum accumulator's clock gate on a tip across the middle macro
  strip (core_clk skew 2.18 ns at slow in the tree stage's estimate), so
  release 1.0 keeps the recoding. Equivalence of the synthesized and final
  netlists passes, and the bench passes on the final netlist (gatesim). Why
  the pairing of the recoded machines breaks with these two registers was not
  found.
- Electromigration (the project's own check): at 1.25 times the peak-window
  power the Via1 to Via4 rail stacks reach 153.8% of their share (VSS, 6 cuts,
  x = 815.16 on the core's south rail beside the south VSS feed at a third of
  the width) and 112.2% (VDD, 9 cuts, x = 1,205.16 in the vertical channel),
  and the VSS TopVia1 array under the north-west feed 107.0%; 36 VSS stacks
  and 1 VDD stack are over, against 76 and 3 on R7. R5's, R7's and R9's grids
  each missed it with a different reinforcement (414%, 160%, 154% at the worst
  VSS stack). What is left comes from the feed topology: the VSS strap
  nearest the south feed at a third of the width can't be joined at the south
  past the end of the VDD collector, the six VSS straps west of the north-west
  feed are under no collector of their net, and the channel's stacks can't
  take twelve cuts without overflowing global routing (doc/grid.rst).
- Setup closes with +0.0055 ns at slow, by useful skew: the post-route rounds
  delay the clocks of seven gates whose registers captured the misses
  (runs/r8_r9_closure.rst). The margin is thin, and it rests on the flow's
  platform Liberty (revision 0.1.3).
- One SRAM clock (u_phase.u_ram0) leads its read registers by 0.474 ns at
  slow, under the planned 0.5 ns.
- Surviving mutants, each explained in runs/r1_signoff.rst: two in the
  solve-matrix generator that change no output, and one synchronizer stage
  without reset whose stale value lasts under one host cycle while the logic
  behind it is in reset.
- Found while reading the results, not yet acted on: three clock-tree buffers
  drive nothing (clkbuf_2_3_0_u_fitter.u_solver.gclk_round,
  clkbuf_6_6__f_core_clk_regs, delaybuf_12_core_clk, on R7 and R9); the
  core_clk and core_rst_n pins reach their first buffer over about 850 and
  1,400 um of wire (R7); the kit's newer standard-cell Liberty (0.1.4) reads
  setup 0.55 ns worse than the flow's 0.1.3 on R7's views, with which the block
  is built and timed (doc/integration.rst); the tree stage's clock
  distribution does not serve a netlist synthesized without state-machine
  recoding (R9a, R10).

Closed:
- Specification (doc/interface.rst, doc/plan.rst), design review table
  (doc/design_review.rst), full-size RTL of every unit, reference model and
  self-checking bench, coverage and mutant bars.
- RTL freeze at commit c49375d with the outline fixed (die 2,273.36 x
  1,420.85 um); one change under the freeze (e5f4f87) with its report as the
  reason (runs/r6_rtl.rst). The floorplan places the frozen outline as
  constants and its check fails on any other.
- Size: the first synthesis put the block over the planned 31,000 cells at
  every allowed CORDIC_STAGES (runs S0 and P1, runs/s0_p1_size.rst), so it is
  built at 10 stages and the planned size is corrected to the measured figure
  of about 36,700 logic cells. Nothing was padded and no function was cut.
- Clock distribution planned from the floorplan (runs/r6_r7_closure.rst):
  every clock item of sign-off passes, the clock cells stand off the macro
  strips and are spread over the rails.
- Power, drop and electromigration judged over the peak-workload window
  (doc/plan.rst, section Power grid); grid reinforced where the load sits
  (doc/grid.rst).
- Hand-off views (GDS, abstract LEF, Liberty per corner, netlist, SPEF per
  corner, SDC per mode) written by `make handoff` and read back by
  `make handoff-readback` (runs/handoff_readback.txt); integration notes in
  doc/integration.rst.
- Setup, hold, slew and capacitance in both modes at every corner (R9): the
  post-route rounds on sign-off's parasitics delay clock gates whose
  registers capture the last misses, and mend what sign-off would still see
  over the slew and capacitance limits (runs/r8_r9_closure.rst).
- A clean rebuild reproduces a reused one: R8 rebuilt R7's commit from an
  empty folder and its sign-off equals R7's in every figure read.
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
project's own checks (`make checks`) and the read-back of the hand-off views.
Run R9 took about two hours on 7 threads (flow to the hand-off views 65
minutes, sign-off and the project's checks about an hour). Other targets: `make place`,
`make route`, `make eco` (three repair rounds on sign-off's parasitics),
`make gds` (routed GDS and layout picture), `make handoff`, `make checks`,
`make checks-bad`, `make handoff-readback` and `make handoff-readback-bad`.
FLOW_BUILD moves the flow's folder, HANDOFF_DIR the views and SIGNOFF_OUT the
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
