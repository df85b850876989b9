Runs R12 and R13: repeatable repair ends and the rtl check
==========================================================

This record covers test E3, the rtl probes F0 to F3, run R12 (the flow with
the new repair rounds on the RTL of release 1.0) and run R13 (the same with
the host decoder's state encoding kept), with R13's first try.

Repair rounds that end clean: test E3
-------------------------------------

Run R11 (runs/r8_r9_closure.rst) ended with 10 slew pins, one SRAM output and
three scan-enable buffers over their limits, all on buffers that its third
and last repair round had added to mend a 14 ps setup miss. Its routed
database matched R9's; the first rounds then diverged, and the first
difference between the two logs is in the detailed router's second track
assignment pass of round 1 (26,700 against 26,632 vertical wires ripped up),
with the same input database and the same sign-off parasitics (the SPEF files
of the two runs differ only in their date line). At 7 threads the router
did not repeat itself on that step, and every round after it reads a
different layout. Rather than run the router on one thread, the flow now
makes the end of the rounds robust:

- up to five rounds on sign-off's parasitics (5_4_eco to 5_8_eco);
- a round counts slew and capacitance misses in both modes (the functional
  constraints with scan_en free, then the shift constraints);
- where setup and hold are met and only slew or capacitance is over, the round
  only mends those (driver sizing to eight-fold drive, buffers at far loads,
  in func with scan_en held at 0 and in shift), with no repair_design or
  repair_timing of its own;
- where everything is met, the round writes the database unchanged, so a
  round with nothing to do costs its sign-off timing run (about a minute and a
  half) and one read and write of the database.

Test E3 ran the new round (flow/scripts/eco.tcl of commit 9aeceb0) on R11's
last database (5_6_eco) with the parasitics of a sign-off timing run on it,
4 threads beside two other runs, then `signoff run --only slack,electrical`
on its result (2 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - R11's 5_6_eco
     - after the mend round (E3)
   * - setup, func slow (sign-off)
     - +0.0187 ns
     - +0.0646 ns
   * - hold (sign-off)
     - +0.0190 ns
     - +0.0320 ns
   * - electrical items (sign-off)
     - 13 of 19 pass: 10 slew pins (worst 2.719 ns against 2.507 ns), one
       SRAM output (65.87 fF against 64 fF), 3 shift capacitance pins (worst
       428.9 fF against 300 fF)
     - every item passes
   * - what the round did
     -
     - 26 misses counted in the flow's view; 3 nets mended in func (2 drivers
       sized up, 3 load groups buffered) and 1 in shift (1 sized, 1
       buffered); every signal wire routed again, 0 router violations, 1,335 s

The electrical row left the pending list on that result.

The rtl check on synthesized netlists: probes F0 to F3
------------------------------------------------------

The rtl check's failure on R7 to R9 (register pairing, about 1,770 registers
then differing) needed the recoding of state machines, and a netlist
synthesized with -nofsm passed it (probe P4, runs/r8_r9_closure.rst). Yosys
finds three state machines in this RTL: u_spec.state_q, u_host.u_decoder.state_q
and u_host.u_packetizer.source_q (fsm_detect on the elaborated design). To
learn which recoding breaks the pairing without a placement for each, the
probes read the synthesized netlist alone into a database
(flow/scripts/synth_database.tcl, `make synth-netlist-db`) and ran
`signoff run --only rtl` on it (-D stage=1_synth_netlist in the repository's
form; the probes wrote the same database under another name), 3 threads each.
Each probe kept one machine's encoding with the attribute
fsm_encoding = "none" on its state register.

.. list-table::
   :header-rows: 1

   * - Probe
     - Encoding kept
     - rtl check
   * - F0
     - none (release 1.0's synthesis)
     - fails: 1,392 of 6,737 registers and 249 macro inputs differ; the
       first proved difference is u_spec.control_1_q and the twiddle table's
       address
   * - F1
     - u_spec.state_q
     - fails: 1,425 registers and 249 macro inputs differ
   * - F2
     - u_host.u_decoder.state_q
     - passes every item (324 s); 47 of 22,364 compare points rest on 20,000
       random cycles
   * - F3
     - u_host.u_packetizer.source_q
     - passes every item (184 s); 53 of 22,350 compare points rest on random
       cycles

F0 fails as the placed netlists of R7 to R9 did, so the synthesized netlist
serves as a probe. The design keeps the decoder's encoding (F2), which also
gives the smaller netlist (45,362 cells at synthesis, against 45,947 for F3).
No behaviour changes: the attribute only stops the recoding. Why the check's
pairing fails with all three machines recoded was not found; the check's
documentation states that recoded state machines are handled.

Global routing of the new netlist: R13's first tries
----------------------------------------------------

The netlist with the decoder's encoding kept (commit 01b9824) placed with
+0.261 ns of setup slack (R12, on release 1.0's netlist: +0.314 ns), and its
tree stage gave -0.137 ns after the tree in the flow's estimate (R12:
-0.371 ns), core_clk skew 1.203 ns at slow (R12: 1.201 ns), with no clock
cell hung across a macro strip. Global routing then overflowed:

- R13a (01b9824, 7 threads): 339 overflows, all in and beside the vertical
  channel between the middle strip's macro columns (x = 1,151 to 1,247 um,
  y = 500 to 900 um). Most were GCells with no horizontal capacity left, on
  nets of the clock tree, whose root and first branches the tree builder put
  in the channel. The tree stage had widened every rail via stack beside a
  clock cell to nine cuts, which in the channel was nearly every stack.
- R13b (33242d5, from the tree stage in the same folder): stacks in a channel
  between two macros (a macro within 100 um on each side) no longer widened
  beside clock cells (101 kept). 148 overflows, now mostly vertical at the
  channel's two mouths (y = 500 to 550 and 850 to 900 um), capacity 17 against
  a demand of 18 to 20, and on GCells at the macro edges with no capacity.
- R13c (274f6b0, from the floorplan in the same folder, 4 threads): the hot
  stacks in the channel kept their cuts too (32 kept). 129 overflows at the
  same mouths.

The placement had half filled the channel with logic: 13,733 um2 of cells
(R12: 15,072 um2) in its 36,768 um2, whose pins and local wires took Metal2
and Metal4 tracks from the traffic between the bands at the mouths. Run R12's
netlist had passed global routing with the same fill, so the margin there was
small. The floorplan now puts a soft placement blockage over each channel
between two macros of a strip (three: the channel beside each macro row of
the middle strip, and the north row's), with the stack rules of R13b and
R13c kept. R13 is that flow (commit d5dee74): 7 cells (165 um2) in the channel
after placement and 119 (2,785 um2, clock cells among them) after the tree,
setup +0.096 ns at placement, -0.110 ns after the tree, core_clk skew
1.756 ns at slow in the tree stage's estimate, and no overflow in global
routing (Metal2 49.0%, Metal3 46.5%, Metal4 14.5%, Metal5 15.3% of their
resources).

Run R12: the new rounds on release 1.0's netlist
------------------------------------------------

R12 is `make gds handoff` at commit 9aeceb0 (release 1.0's RTL and synthesis,
the new rounds) in a clean clone and an empty folder, 7 threads. Its placed,
tree and routed databases are identical to R9's (same file hashes), and its
first round gave R9's figures to the last digit; the second round did not:

.. list-table::
   :header-rows: 1

   * - Round start (sign-off parasitics)
     - setup, func slow
     - hold
     - electrical misses (flow's count, both modes)
     - round
   * - 1 (routed)
     - -3.594 ns
     - -0.049 ns
     - 144
     - repair, 7 clock gates delayed
   * - 2
     - +0.0058 ns
     - -0.118 ns
     - 46
     - repair, 2 clock gates delayed
   * - 3
     - -0.027 ns (u_avg.value1_q[0] to u_avg.square_q[28])
     - +0.020 ns
     - 2
     - repair
   * - 4
     - -0.058 ns (the same endpoint)
     - +0.017 ns
     - 26
     - stopped in the fourth round

The miss is one endpoint of the averager's squarer: a 7.7 ns carry path from a
register behind the averager's clock gate to a register on the free-running
tree, which repair did not shorten and which each full reroute moved by a few
tens of picoseconds. R12 was stopped in its fourth round, once R13 had passed
global routing, to free its threads; it was not signed off.

Tests E4 and E5 on R12's fourth-round start
-------------------------------------------

Both ran one round of a changed eco.tcl on R12's 5_6_eco with the parasitics
of its sign-off timing run, then `signoff run --only slack,electrical`
(3 threads). The changed eco.tcl was an experiment outside the repository
(the same change entered the flow later, at commit 787476d), not in the
flow of R13:

- E4: a register that captures a setup miss, whose own launches have at least
  0.3 ns and whose data pin at least 0.1 ns of hold per buffer, gets its clock
  later through up to two buffers at its clock pin (at most eight registers a
  round). u_avg.square_q[28] got two (its launches had 6.086 ns). Every signal
  wire was routed again, as in R13's flow: setup -0.0054 ns on a new endpoint
  (u_fitter.u_moments.c2n_q[1] to c2n_q[36]), hold +0.024 ns, electrical
  passes.
- E5: the same, with only the touched nets routed again (new nets, nets whose
  pins changed, nets on new, resized or moved cells; 37 nets, 26 wires
  cleared), and a full reroute only where that fails: the incremental route
  ended with 0 violations, setup +0.0136 ns, hold +0.030 ns, and one
  scan-enable buffer at 319.5 fF against 300 fF in shift, which a following
  mend round would take.

The full reroute of each round is thus a source of new misses of up to about
0.06 ns; E5 avoids it. The change did not enter R13, which was already in its
rounds, and has not yet run in a full flow.

Runs R13 and R14: one commit built twice
----------------------------------------

R13 and R14 are both `make gds handoff` and then `make signoff` at commit
d5dee74, each in its own clean clone and empty build folder, with the flow at
4 threads. R14 was started while R13 was in detailed routing. Their floorplan,
placement, tree and routed databases are identical (same file hashes), and the
first post-route round diverged as R9's and R11's did:

.. list-table::
   :header-rows: 1

   * - Round start (sign-off parasitics)
     - R13 setup / hold / electrical
     - R14 setup / hold / electrical
   * - 1 (routed)
     - -0.615 / -0.021 / 80: repair, 2 clock gates delayed
     - the same
   * - 2
     - +0.0085 / -0.048 / 22: repair, 3 gates delayed
     - +0.0371 / -0.063 / 20: repair, 3 gates delayed
   * - 3
     - +0.1256 / +0.025 / 2: electrical mend only (1 net)
     - +0.0588 / +0.025 / 0: nothing to repair
   * - 4
     - +0.0498 / +0.024 / 0: nothing to repair
     - nothing to repair
   * - 5
     - nothing to repair
     - nothing to repair

Setup and hold are in ns at slow (setup, func) and the worst corner (hold),
and electrical is the flow's count of slew and capacitance misses in both
modes. Both runs end with every figure met on sign-off's parasitics before
their sign-off. The flow stages took 1 h 53 min on R14 and 2 h 21 min on R13,
with the two runs, R12 and the tests sharing the machine's 15 cores.

R14's sign-off
--------------

`make signoff` in R14's clone (sign-off at 8 threads, beside R13's at 6) ends
**SIGNOFF PASS**: 29 checks pass, and frozen, rebuilt, levels, faults and
record have nothing to judge (record wrote runs/signoff.csv). The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R9, for comparison
   * - setup, func slow / shift slow
     - +0.0588 / +2.960 ns
     - +0.0055 / +2.002 ns
   * - hold, worst (fast)
     - +0.0246 ns
     - +0.0151 ns
   * - rtl check
     - passes, 7 of 7 items (48 of 22,364 compare points on random cycles)
     - fails on register pairing
   * - cells at synthesis (logic cells) / placed
     - 45,351 (36,306) / 52,827
     - 45,503 (36,410) / 52,909
   * - standard-cell area, utilization of the core
     - 873,902 um2, 65.2%
     - 876,118 um2, 65.2%
   * - power over the peak window, clock network, SRAMs
     - 72.27 mW, 20.75 mW, 27.91 mW
     - 70.95 mW, 19.32 mW, 27.90 mW
   * - static drop (sign-off's ir check, worst net)
     - 0.674% (8.09 mV)
     - 0.673%
   * - core_clk skew (sign-off's clock_skew_ns) / port skew
     - 1.629 / 1.129 ns
     - 1.335 / 0.941 ns
   * - DRC (the kit's decks) / LVS / antenna
     - 0 / passes / passes
     - 0 / passes / passes

The project's checks in the same `make signoff`: the four-state simulation
and the scan shift pass; electromigration fails (below); the read-back of
the hand-off views passes in both modes at every corner. check-tm2 did not
run inside `make signoff`, since make stopped the checks target at the failing
check-em; it was run by hand on R14's GDS afterwards and passes (0 shapes on
TopMetal2). The Makefile now runs the checks with -k.

Every SRAM clock leads its read registers by 0.518 to 0.871 ns at slow on
R14's final database with its sign-off parasitics (runs/r14_clock_tree.txt),
within the planned 0.5 to 1.0 ns (R9: u_phase.u_ram0 at 0.474 ns).

Electromigration at 1.25 times the peak power (runs/r14_peak_em.txt): the
VSS rail stack at x = 815.16 on the core's south rail at 151.5% of its share
(R9: 153.8%), the VDD stack at (1,205.16, 910.98) in the vertical channel at
109.7% with six cuts (R9: 112.2% at a nine-cut stack in the same channel; the
channel's stacks now keep six cuts), and the VSS TopVia1 array under the
north-west feed at 107.4% (R9: 107.0%). Drop 0.52% (VDD) and 0.84% (VSS) at
1.25 times, against 2%. The grid is that of R9 but for the channel's stacks,
so this is not a fourth attempt at the electromigration target; the item
stays on the pending list with these figures.

R13's sign-off
--------------

`make signoff` in R13's clone (sign-off at 6 threads) ends SIGNOFF PASS as
well: 29 checks pass, record not compared (it wrote its own clone's copy of
runs/signoff.csv, which was not committed). Setup +0.0498 ns, hold
+0.0242 ns, 72.30 mW over the peak window, 873,998 um2 of cells, 52,834
placed cells, drop 0.674%. Its project checks: the four-state simulation and
the scan shift pass, electromigration fails at the same items as R14's (VSS
stack 151.6%, VDD stack 109.3%, VSS TopVia1 array 107.4%), check-tm2 did not
run (make stopped at check-em, as on R14), and the read-back of its views
passes. Two builds of one commit thus give the same verdicts, with figures
within 0.01 ns of slack and 0.05% of power and area of each other.

Release run
-----------

`signoff run signoff/cleobury_rla.toml --release` ran on R14's database in
R14's clone, moved to commit 28d71e0 (which commits R14's runs/signoff.csv,
the pending list with R14's electromigration figures and these records), at
8 threads beside R13's sign-off: **SIGNOFF PASS**, 30 checks passing (record
among them, 18 of 18 figures within 2% of runs/signoff.csv), and frozen,
rebuilt, levels and faults with nothing to judge. The pending list holds only
the project's electromigration row, which is not one of the sign-off
command's checks.

Run R15: `make signoff` at the release commit
---------------------------------------------

R15 is `make signoff` at the release commit 817c5b3, in a clean clone and an
empty build folder, at 10 threads for the flow and the sign-off alike. Its
flow stages took 1 h 03 min. Its routed database is identical to R13's and
R14's; its rounds:

.. list-table::
   :header-rows: 1

   * - Round start (sign-off parasitics)
     - setup / hold / electrical
     - round
   * - 1 (routed)
     - -0.615 / -0.021 / 80
     - repair
   * - 2
     - +0.0142 / -0.055 / 18
     - repair
   * - 3 to 5
     - +0.1123 / +0.0205 / 0
     - nothing to repair

Its sign-off ends **SIGNOFF PASS**: 29 checks pass, and frozen, rebuilt,
levels, faults and record have nothing to judge (its record went to the
clone's copy of runs/signoff.csv and was not committed; the committed record
stays R14's). Setup +0.1123 ns, hold +0.0205 ns, 72.30 mW over the peak
window, 873,895 um2 of cells, 52,829 placed cells, drop 0.674%. The project's
checks, now all run with -k: the four-state simulation, the scan shift, the
TopMetal2 check and the read-back of the hand-off views pass, and
electromigration fails at the same items as on R13 and R14 (VSS stack
151.6%, VDD stack 110.1%, VSS TopVia1 array 107.4%), so `make signoff` exits
with an error on check-em alone.
