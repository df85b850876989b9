# Cleobury-RLA

Cleobury-RLA is the measurement datapath of an FMCW radar signal-source analyzer,
implemented as one flat hardened block in IHP SG13G2 at 118 MHz. It takes one I/Q
sample per core clock, turns it into unwrapped phase and frequency with a CORDIC,
detects and aligns each ramp, fits eight quadratic segments to the phase of every
ramp, averages the residual across ramps, transforms one ramp's residual in every
twelve with a 1,024-point radix-2 engine, and reports per-ramp logs, averages and
spectra over an AXI4-Stream host link. It holds 11 SRAM macros.

![routed layout, run R5](runs/r5_layout.png)

The picture is run R5 (runs/r4_r5_signoff.rst): the three macro strips with
their pin edges facing the two logic bands, the front end in the west column
beside the sample pins, and the host port beside the east pins.

## Targets and results

Figures name their run; runs/index.rst lists the runs and runs/*.rst record
them. R4 and R5 are the RTL frozen at commit c49375d. R4 was built by
`make signoff` from an empty build folder with the scripts of commit bb91f7d and
went through one full sign-off run. R5 is R4's layout after a second
post-route repair round (scripts of commit b364cd5), and went through the full
sign-off run recorded in runs/signoff.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func | 8.474 ns, slack >= 0 | -0.134 ns, 6 endpoints (R4: -0.140 ns) | R5 |
| Hold, every corner and mode | >= 0 | passes, worst +0.025 ns at fast | R5 |
| Clock-pin slew at typical | <= 150 ps | 266 ps at one register, the other 6,529 pass | R5 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 6 slew and 2 capacitance pins over, fanout passes | R5 |
| SRAM clock ahead of its read registers | 0.5 to 1.0 ns | 0.51 to 0.91 ns (placement estimates after the tree) | R4 and R5 |
| Throughput figure fit_samples_per_kcycle | >= 941 | 943 (sustained workload bench) | R5 |
| Marker latency | <= 21 cycles | 15 cycles (CORDIC_STAGES + 5) on every ramp of every bench run | bench at c49375d |
| Planned size | about 31,000 cells, corrected at the first synthesis to about 36,700 logic cells at CORDIC_STAGES = 10; limit 62,000 | 36,699 logic cells at synthesis (45,735 with buffers) | R5 |
| Starting utilization | 56% | 56.21% | R5 |
| Outline | 1.6:1 | 2,273.36 x 1,420.85 um | R5 |
| Power at the peak workload | back-to-back ramps, transform running, every SRAM active | 70.15 mW at typical over 16.3 to 119.9 us of the workload run (63.9 mW over the whole run) | R5 layout, peak window |
| Static IR drop at the peak-workload power | <= 1.6% (2% at 1.25 x) | 0.56% VDD, 0.71% VSS at 70.15 mW (0.70% and 0.88% at 1.25 x) | R5 layout, peak window |
| Electromigration at 1.25 x peak power | < 70% of the LEF limit | Via1 to Via4 rail stacks at 414% (VDD) and 336% (VSS), one VDD rail segment at 102%, one VSS TopVia1 array at 108%; every strap passes | R5 layout, peak window, check-em |
| Coverage of lines and branches | >= 90% | 98.9% of lines, 98.3% of branches | R5 |
| Mutants | 26 of 30 and 14 of 20 caught | passed, three survivors explained in runs/r1_signoff.rst | R5 |
| LVS | clean | passed (the SRAMs as the kit's black boxes) | R5 |
| DRC | clean | 0 violations (the SRAMs as the kit's black boxes, density not checked) | R5 |
| Antenna | clean | passed | R5 |
| No TopMetal2 shape | none | none (check-tm2) | R5 |
| Scan chains | 8, core chains within 10% | 840 or 841 flops on chains 0 to 6, 645 on chain 7; every chain shifts (check-scan) | R5 |

## Status

The design is not signed off. Run R5's sign-off ends SIGNOFF OPEN, with 26
checks passed and slack, clocks and electrical missing, each on the pending
list.

Closed:
- Specification (doc/interface.rst, doc/plan.rst), design review table
  (doc/design_review.rst), full-size RTL of every unit, reference model and
  self-checking bench (eight runs), coverage and mutant bars.
- RTL freeze at commit c49375d with the outline of doc/plan.rst (die
  2,273.36 x 1,420.85 um, 3.23 mm2, at a starting utilization of 56.21%).
- Size: the first synthesis put the block over the planned 31,000 cells at
  every allowed CORDIC_STAGES (runs S0 and P1, runs/s0_p1_size.rst), so it is
  built at 10 stages and the planned size is corrected to the measured figure
  of about 36,700 logic cells (36,699 for the frozen RTL). Nothing was padded
  and no function was cut.
- Constraints for the func and shift modes, and the flow from synthesis through
  scan stitching (8 chains), clock trees, two rounds of repair on sign-off's
  parasitics, fill, GDS and the hand-off views.
- The project's own checks (four-state simulation, scan shift through all eight
  chains, electromigration and drop at 1.25 times the power, no TopMetal2 shape,
  starting utilization) run, and each is seen to fail on a bad input
  (`make checks-bad`).
- With one level, flat timing across a hierarchy does not apply.

Open (each stands in signoff/pending with its figure):
- Setup at slow in func, -0.134 ns on 6 endpoints: the spectrum power
  accumulator behind the stage-halving flags and the residual saturation flag.
  Three different attempts have missed it: a reworked clock tree (R2,
  -0.900 ns against R1's -0.975 ns), repair on sign-off's own parasitics with
  an RTL change to the residual pass (R4, -0.140 ns), and a second repair round
  (R5, -0.134 ns). The repair rounds only resize on these paths; what limits
  them is the length of their carry chains, which an RTL change can shorten,
  with these reports as its reason under the freeze.
- Slew and capacitance: six pins over their slew limit (SRAM data inputs behind
  hold delay cells, one scan-enable buffer) and two scan-enable buffers over
  300 fF in shift.
- One register clock pin at 266 ps against 150 ps at typical: its clock repeater
  fell on the middle macro strip and was legalized to the row above it, so it
  drives the register across the strip.
- Electromigration (the project's own check), on R5's layout at 1.25 times
  the peak-workload power: Via1 to Via4 rail stacks at 414% (VDD) and 336%
  (VSS) of 70% of the LEF limit, one VDD rail segment at 102%, and the VSS
  TopVia1 array under the north-west VSS collector at 108% (97% over the whole
  run). The stacks under rows of clock repeaters beside the SRAM pin edges
  carry most of the current; the grid variants tried on a probe are in
  runs/grid_history.rst. The straps pass, and so does the drop at 1.25 times
  the power. The figures over the SRAMs rest on their Liberty power and LEF
  abstracts.
- `make signoff` ran end to end from an empty folder at commit bb91f7d (run R4);
  at the current commit, with the second repair round, it has not run end to
  end.
- Surviving mutants, each explained in runs/r1_signoff.rst: two in the
  solve-matrix generator that change no output, and one synchronizer stage
  without reset whose stale value lasts under one host cycle while the logic
  behind it is in reset.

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
which is also run on a database with one macro flipped and must fail there.

`make signoff` builds the design from a clean checkout to GDS in build/flow/,
writes the hand-off views, runs the full sign-off with `--record` and then the
project's own checks (`make checks`). It takes about two and a half hours on 8
threads. Other targets: `make place`, `make route`, `make eco` (both repair
rounds), `make gds` (routed GDS and layout picture) and `make handoff` (GDS,
abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and
SDC in build/handoff/), `make checks` and `make checks-bad`. FLOW_BUILD moves
the flow's folder. build/ may be a link to a folder elsewhere; every result is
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
| runs/ | run table, run records, sign-off record, clock-tree reports and layout pictures |
| tests/cases/ | inputs that the project's own checks use |
