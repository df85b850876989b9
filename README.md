# Cleobury-RLA

Cleobury-RLA is the measurement datapath of an FMCW radar signal-source analyzer,
implemented as one flat hardened block in IHP SG13G2 at 118 MHz. It takes one I/Q
sample per core clock, turns it into unwrapped phase and frequency with a CORDIC,
detects and aligns each ramp, fits eight quadratic segments to the phase of every
ramp, averages the residual across ramps, transforms one ramp's residual in every
twelve with a 1,024-point radix-2 engine, and reports per-ramp logs, averages and
spectra over an AXI4-Stream host link. It holds 11 SRAM macros.

This is release 1.1 of the block. The sign-off command ends **SIGNOFF PASS**
on run R19: every one of its checks passes. The block is nevertheless **not
signed off as a whole**. Two of the project's own checks fail on R19:
electromigration, where one Via4 array between the twiddle table's Metal4 VDD
pin and its Metal5 strap carries 104.9% of its share at 1.25 times the
peak-workload power, an estimate on the macro's abstract, while every rail
stack, strap, lane, jumper and TopVia1 array is within it; and the port-wire
check, where the core_clk pin's buffer stands 34.4 um from the pin against
the check's 30 um. The new grid is the fourth attempt at the
electromigration target and stays on the pending list with its figure and
cause (see Open below).

![routed layout, run R18](runs/r18_layout.png)

The picture is run R18 (runs/r16_r18_release.rst): the three macro strips
with their pin edges facing the two logic bands, the front end in the west
column beside the sample pins, the host port beside the east pins, the
vertical channel between the middle strip's macro columns kept free of logic,
and the two TopMetal1 lanes of each net along the north and south edges.

## Status

Release 1.1 rests on run R19: `make signoff THREADS=8` in a clean clone of
commit f587702 and an empty build folder, at low priority beside run R18.
The release commit merges f587702 and differs from it only in documents and
run records, so every stage of the flow hashes the same inputs. R19's
sign-off, recorded in runs/signoff.csv, ends **SIGNOFF PASS**: 29 checks
pass, among them setup, hold, slew and capacitance, clocks, the RTL-to-netlist
check, equivalence, gatesim, DRC, LVS, routing, antenna, coverage, mutants,
power and IR, and frozen, rebuilt, levels, faults and record have nothing to
judge. Of the project's own checks, the four-state simulation, the scan shift
through all eight chains, the TopMetal2 check and the read-back of the
hand-off views pass; electromigration and the port-wire check fail
(runs/r19_checks.txt, runs/r19_peak_em.txt), so `make signoff` exits with an
error. `signoff run --release` was not run on R19.

Runs R16 to R18 built the same design on the way (runs/r16_r18_release.rst).
R16 lost setup in its repair rounds to one-drive buffers on long nets. R17
converged, but sign-off's LVS and DRC on a GDS of R16's layout found the
edge arrays of two straps shorting VDD to VSS under the other net's feed pin.
R18, at ea91942, carries both fixes and also ends SIGNOFF PASS (setup
+0.1687 ns, hold +0.0107 ns); its electromigration check failed on three VDD
rail stacks in the vertical channel (up to 118.6%), which R19 widens to nine
cuts. The Via4 array at the twiddle table is the same on both.

What changed since release 1.0 (runs R14 and R15):
- Every TopMetal1 strap of the grid is joined to a feed of its own net at both
  ends. Each edge has a TopMetal1 lane of each net along its full width; the
  outer net's straps pass under the inner lane on Metal5 jumpers, and the
  outer lane passes under the inner net's feed pins on Metal5. The feed pins
  keep their x positions; the outer net's pins now end at their own lane
  (doc/grid.rst). The split of R14's worst items that led to it is in
  runs/r14_em_split.txt (scripts/em_split.py).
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
- Each clock and reset pin drives one buffer beside the pin
  (`make port-wires`, runs/r18_checks.txt), and cells that drive nothing
  are removed after the tree and before each repair round.

## Targets and results

Figures name their run; runs/index.rst lists the runs and runs/*.rst record
them. R19's figures come from its sign-off (build/signoff/cleobury_rla of the
run), `make checks`, `make handoff-readback`, `make port-wires` and the clock
report on its final database (runs/r19_clock_tree.txt).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func | 8.474 ns, slack >= 0 | +0.1970 ns (+2.998 ns in shift) | R19 |
| Hold, every corner and mode | >= 0 | passes, worst +0.0161 ns at fast | R19 |
| Clock pins, latency, port skew | sign-off's clock limits, clock-pin slew <= 150 ps | passes (core_clk skew 1.637 ns, port skew 1.133 ns, clock slew 99 ps) | R19 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | passes in both modes at every corner | R19 |
| SRAM clock ahead of its read registers | 0.5 to 1.0 ns | 0.539 to 0.840 ns at slow on the routed layout (runs/r19_clock_tree.txt) | R19 |
| Throughput figure fit_samples_per_kcycle | >= 941 | 943 (sustained workload bench) | R19 |
| Marker latency | <= 21 cycles | 15 cycles (CORDIC_STAGES + 5) on every ramp of every bench run | R18 bench |
| Planned size | about 31,000 cells, corrected at the first synthesis to about 36,700 logic cells at CORDIC_STAGES = 10; limit 62,000 | 36,306 logic cells at synthesis (45,351 with buffers); 52,690 placed cells, 872,443 um2 of cells after the tree, repair and decap | R19 |
| Outline, fixed at RTL freeze | 2,273.36 x 1,420.85 um (3,230,104 um2) | 2,273.36 x 1,420.85 um; 65.1% of the core used | R19 |
| Power at the peak workload | back-to-back ramps, transform running, every SRAM active | 72.44 mW at typical over 16.3 to 119.9 us of the workload run (the peak window), 20.90 mW of it in the clock network and 27.91 mW in the SRAMs | R19 |
| Static IR drop at the peak-workload power | <= 1.6% (2% at 1.25 x) | 0.32% VDD, 0.34% VSS at 72.44 mW (0.39% and 0.43% at 1.25 x); R14 had 0.42% and 0.67% | R19 |
| Electromigration at 1.25 x peak power | < 70% of the LEF limit | every rail stack, strap, lane, jumper and TopVia1 array within its share (worst rail stacks 87.8% VDD, 93.0% VSS; north-west TopVia1 array 50.5%, R14 107.4%); one Via4 array of 10 x 6 cuts between the twiddle table's Metal4 VDD pin and its Metal5 strap at 104.9%, an estimate on the macro's abstract (runs/r19_peak_em.txt) | R19, check-em |
| Coverage of lines and branches | >= 90% | 98.9% of lines, 98.3% of branches | R19 |
| Mutants | 26 of 30 and 14 of 20 caught | passed (93.3% and 95.0%), three survivors explained in runs/r1_signoff.rst | R19 |
| Equivalence, synthesized against final netlist | proved | passes | R19 |
| RTL against final netlist | proved, random cycles where the proof is incomplete | passes | R19 |
| LVS | clean | passes (the SRAMs as the kit's black boxes) | R19 |
| DRC | clean | 0 violations (the SRAMs as the kit's black boxes) | R19 |
| Antenna | clean | passes | R19 |
| No TopMetal2 shape | none | none (check-tm2 on R19's GDS) | R19 |
| Scan chains | 8, core chains within 10% | 857 or 858 flops on chains 0 to 6, 645 on chain 7; every chain shifts (check-scan) | R19 |
| Hand-off views read back | no warning, every net annotated | passes in both modes at every corner; 36 nets without loads, the unread SRAM data bits (runs/r19_checks.txt) | R19 |

Open, each with its best figure and cause (signoff/pending holds the first two):
- Electromigration (the project's own check), fourth attempt: at 1.25 times
  the peak-window power one Via4 array of 10 x 6 cuts, between the Metal4 VDD
  pin of the twiddle table (u_spec.u_ram_twiddle) and its Metal5 strap at
  (728.67, 55.68), next to the south VDD feed, carries 0.636 mA, 104.9% of its
  share. Every rail stack passes (87.8% VDD, 93.0% VSS at worst; R14 109.7%
  and 151.5%), as do the north-west TopVia1 array (50.5%, R14 107.4%), the
  new lanes and jumpers (57% at most) and the drop (0.39% and 0.43% against
  2%). The figure rests on the macro's abstract: the kit's Liberty power drawn
  at the LEF's Metal4 pins, which the analysis joins inside the macro, so
  current can cross the macro between its pins. On R18 this array was hidden
  behind the three channel stacks, which its report named as the worst Via4
  items. R5, R7 and R9 missed the target with reinforcement round unfed
  straps; R18's and R19's grid feeds every strap at both ends. The next step
  is more Via4 cuts at the twiddle table's pins beside the feed.
- The port-wire check (`make port-wires`): core_clk, host_clk, core_rst_n
  and host_rst_n each drive one buffer beside the pin, at 34.4, 21.9, 25.2
  and 25.0 um, but the check asks for 30 um and fails on core_clk, whose
  buffer the tree's rail spreading placed at the nearest site with room. On
  R14 the wires were 899, 389, 1,307 and 25 um.
- The post-route rounds do not repeat exactly between runs, since the
  detailed router's track assignment differs at several threads. They now
  route only the nets they touch (R18: one repair round, 460 nets, 438 s),
  with a full reroute only as the fallback; the fallback did not run on R18.
  A round still reads the nets that it makes without wires until the next
  round: R16 and R17 lost 0.8 and 2.2 ns in their first rounds to buffers
  that the repair put on long nets, and the repair now leaves out buf_1,
  buf_2 and the delay cells.
- Setup closes with +0.1970 ns at slow, and it rests on the flow's platform
  Liberty (revision 0.1.3); the kit's newer standard-cell Liberty (0.1.4) read
  setup 0.55 ns worse on R7's views (doc/integration.rst), and was not read on
  R19's.
- Surviving mutants, each explained in runs/r1_signoff.rst: two in the
  solve-matrix generator that change no output, and one synchronizer stage
  without reset whose stale value lasts under one host cycle while the logic
  behind it is in reset.
- The read-back of the hand-off views counts 36 nets without loads, bits 23
  to 31 of the read data of the four ramp-phase SRAMs, which nothing reads.
  They stay: they are macro outputs, and a written netlist names them anyway
  (runs/r14_tidy.txt). The clock buffer that drove nothing on R14 is removed
  by the flow (runs/r18_checks.txt).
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
  every clock item of sign-off passes, the clock cells stand off the macro
  strips and are spread over the rails, and every SRAM clock leads its read
  registers by 0.5 to 1.0 ns (R19).
- The grid: every strap fed at both ends, the drop at 0.4% at 1.25 times the
  peak-workload power, and every rail stack, strap, lane and TopVia1 array
  within its share (doc/grid.rst).
- Hand-off views (GDS, abstract LEF, Liberty per corner, netlist, SPEF per
  corner, SDC per mode) written by `make handoff` and read back by
  `make handoff-readback`; integration notes in doc/integration.rst.
- Setup, hold, slew and capacitance in both modes at every corner, and the
  RTL-to-netlist check, on R19's sign-off (runs/r16_r18_release.rst).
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
Run R18 took 1 h 41 min on an otherwise idle machine at 12 threads, until
run R19 started beside it 23 min in: the flow to the GDS 42 min (synthesis
1 min, placement 3 min, clock tree 8 min, global route 5 min, detailed route
8 min 27 s, the repair rounds 9 min with their sign-off timing runs, of which
the one repair round took 7 min 18 s), the hand-off views 1 min 38 s, the
sign-off 55 min (DRC 3,287 s of it, the other checks under 14 min), and the
project's checks, read-back and port wires 3 min. R19, at 8 threads and low
priority beside R18, took 1 h 49 min (flow to the GDS 48 min, sign-off
56 min). Other targets: `make place`,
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
