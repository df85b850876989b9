# Cleobury-RLA

Cleobury-RLA is the measurement datapath of an FMCW radar signal-source analyzer,
implemented as one flat hardened block in IHP SG13G2 at 118 MHz. It takes one I/Q
sample per core clock, turns it into unwrapped phase and frequency with a CORDIC,
detects and aligns each ramp, fits eight quadratic segments to the phase of every
ramp, averages the residual across ramps, transforms one ramp's residual in every
twelve with a 1,024-point radix-2 engine, and reports per-ramp logs, averages and
spectra over an AXI4-Stream host link. It holds 11 SRAM macros.

![routed layout, run R7](runs/r7_layout.png)

The picture is run R7 (runs/r6_r7_closure.rst): the three macro strips with
their pin edges facing the two logic bands, the front end in the west column
beside the sample pins, and the host port beside the east pins.

## Status

The block is not signed off. Run R7, `make signoff` at commit d0c350e, ends
SIGNOFF FAIL: 26 of sign-off's checks pass, slack and electrical are open on
the pending list, and the rtl check (RTL against the final netlist) fails; it
now stands on the pending list too. Of the project's own checks, the
four-state simulation, the scan shift through all eight chains, the TopMetal2
check and the read-back of the hand-off views pass, and electromigration
fails. Every open item is listed below with its best figure and cause.

## Targets and results

Figures name their run; runs/index.rst lists the runs and runs/*.rst record
them. R7 is the RTL frozen at c49375d with the change under the freeze of
commit e5f4f87, built by `make signoff` at commit d0c350e in a folder whose
stages up to the second repair round came from run R6 (same inputs, by
content hash); its sign-off run is recorded in runs/signoff.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func | 8.474 ns, slack >= 0 | -0.199 ns on 5 endpoints (the residual pass's squaring) | R7 |
| Hold, every corner and mode | >= 0 | passes, worst +0.035 ns at fast | R7 |
| Clock pins, latency, port skew | sign-off's clock limits, clock-pin slew <= 150 ps | passes | R7 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 10 slew pins at slow and 1 capacitance pin over: 8 pins and the capacitance pin on one net that crosses a macro strip, 2 SRAM data pins (0.677 and 0.654 ns against 0.595 ns); fanout passes | R7 |
| SRAM clock ahead of its read registers | 0.5 to 1.0 ns | 0.428 to 0.802 ns at slow on the routed layout; u_phase.u_ram0 under 0.5 ns | R7 |
| Throughput figure fit_samples_per_kcycle | >= 941 | 943 (sustained workload bench) | R7 |
| Marker latency | <= 21 cycles | 15 cycles (CORDIC_STAGES + 5) on every ramp of every bench run | R7 bench |
| Planned size | about 31,000 cells, corrected at the first synthesis to about 36,700 logic cells at CORDIC_STAGES = 10; limit 62,000 | 36,410 logic cells at synthesis (45,503 with buffers); 52,476 placed cells, 868,729 um2 of cells after the tree, repair and decap | R7 |
| Outline, fixed at RTL freeze | 2,273.36 x 1,420.85 um (3,230,104 um2) | 2,273.36 x 1,420.85 um; starting utilization 56.32% | R7 |
| Power at the peak workload | back-to-back ramps, transform running, every SRAM active | 70.73 mW at typical over 16.3 to 119.9 us of the workload run (the peak window), 19.2 mW of it in the clock network and 27.9 mW in the SRAMs | R7 |
| Static IR drop at the peak-workload power | <= 1.6% (2% at 1.25 x) | 0.45% VDD, 0.68% VSS at 70.73 mW (0.56% and 0.85% at 1.25 x) | R7 |
| Electromigration at 1.25 x peak power | < 70% of the LEF limit | Via1 to Via4 rail stacks at 135.7% (VDD) and 159.8% (VSS), the VSS TopVia1 array under the north-west feed at 100.5%; rails and straps pass | R7, check-em |
| Coverage of lines and branches | >= 90% | 98.9% of lines, 98.3% of branches | R7 |
| Mutants | 26 of 30 and 14 of 20 caught | passed, three survivors explained in runs/r1_signoff.rst | R7 |
| Equivalence, synthesized against final netlist | proved | passes | R7 |
| RTL against final netlist | proved | fails (see below) | R7 |
| LVS | clean | passes (the SRAMs as the kit's black boxes) | R7 |
| DRC | clean | 0 violations (the SRAMs as the kit's black boxes, density not checked) | R7 |
| Antenna | clean | passes | R7 |
| No TopMetal2 shape | none | none (check-tm2) | R7 |
| Scan chains | 8, core chains within 10% | 858 or 859 flops on chains 0 to 6, 645 on chain 7; every chain shifts (check-scan) | R7 |
| Hand-off views read back | no warning, every net annotated | passes in both modes at every corner (runs/handoff_readback.txt) | R7 |

Open, each with its best figure and cause (signoff/pending holds the first
four):
- Setup at slow in func: -0.199 ns on 5 endpoints (R7; -0.274 ns on R6 after
  two repair rounds). The paths are the residual pass's 16 by 16 squaring,
  launched 0.7 ns later in the clock tree than they are captured. R7's tree
  has 1.54 ns of core_clk skew at slow against R5's 1.20 ns, because the
  clock gates now cluster locally and the repeaters follow the channels round
  the macro strips, and the tree builder balances neither.
- Slew and capacitance: 10 slew pins at slow and one buffer at 458 fF. Eight
  of the pins and the buffer are on one net that crosses the middle macro
  strip: the resizer places its buffers on the straight Steiner tree, which
  runs over the strip, and legalization puts them back beside the driver.
  Such nets need buffers along a path through the channels, as the clock
  repeaters now have. The other two are SRAM data pins driven by small cells
  over long wires (u_spec.u_ram_power A_DIN[4], 0.677 ns, and
  u_phase.u_ram0 A_DIN[12], 0.654 ns, against 0.595 ns); the hold delay cells
  that broke R5's SRAM pins now drive them through a buffer.
- Electromigration (the project's own check): at 1.25 times the peak-window power, the Via1 to Via4 rail stacks reach 135.7% of their share (VDD, at x = 1,205.16, y = 797.58) and 159.8% (VSS, on the core's south rail at x = 815.16 under the south VSS collector), and the VSS TopVia1 array under the north-west VSS feed 100.5%, against 414%, 336% and 108% on R5's layout at the same window. The clock cells are now spread and the stacks under them widened (runs/r6_r7_closure.rst, doc/grid.rst); what is left are single stacks where a feed or a strap end concentrates current. Three grid variants on probes and two routed layouts have missed it, each for a different cause.
- The rtl check fails: register pairing between the RTL and the final netlist
  breaks around the residual pass's segment registers (u_fitter.segment_q,
  read_segment and p_segment_q stand unpaired on both sides under the same
  names) and one register is reported as differing (u_fitter.p_segment_q on
  R6; u_spec.control_1_q on the placed netlist of P3). The same failure shows
  on the placed netlist of the changed RTL before any clock tree or repair,
  so it comes with the RTL change of e5f4f87 and synthesis, not with the
  layout. Equivalence of the synthesized and final netlists passes, and the
  bench passes on the final netlist (gatesim). The cause is not found.
- One SRAM clock (u_phase.u_ram0) leads its read registers by 0.428 ns, under
  the planned 0.5 ns.
- Surviving mutants, each explained in runs/r1_signoff.rst: two in the
  solve-matrix generator that change no output, and one synchronizer stage
  without reset whose stale value lasts under one host cycle while the logic
  behind it is in reset.
- Found while reading the results, not yet acted on: three clock-tree buffers
  drive nothing (clkbuf_2_3_0_u_fitter.u_solver.gclk_round,
  clkbuf_6_6__f_core_clk_regs, delaybuf_12_core_clk); the core_clk and
  core_rst_n pins reach their first buffer over about 850 and 1,400 um of
  wire; the kit's newer standard-cell Liberty (0.1.4) reads setup 0.55 ns
  worse than the flow's 0.1.3, with which the block is built and timed
  (doc/integration.rst).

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
It takes about three hours on 8 threads. Other targets: `make place`,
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
