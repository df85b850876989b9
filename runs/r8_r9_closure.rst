Runs R8 and R9: closure of rtl, setup, slew and the rail stacks
===============================================================

Run R8 is `make signoff` at commit c4058d2 from an empty folder in a clean
clone, 8 threads: R7's scripts and RTL, built again without any stage taken
over. Run R9 is `make signoff` at commit 824dc61 (sign-off at daac552) from an empty folder in a
clean clone, 7 threads, with the changes below. The probes between them
(Q1 to Q6, P4, E2, and the reading of R7's grid currents) each ran in a clone or folder of their own and decided one
of the changes.

Run R8: R7 rebuilt from an empty folder
---------------------------------------

R8 rebuilt R7's commit in a clean clone and an empty folder at 8 threads.
Its sign-off equals R7's in every figure read: setup -0.198783 ns on the same
5 endpoints, hold +0.03488 ns, the same 10 slew pins and the 458.4 fF pin,
868,729 um2 of cells, 70.73 mW over the peak window, 0.68% VSS drop, DRC 0.
So a stage reused by content hash, as R7 reused R6's, gives what a clean
build gives. The make of R8 was stopped while its sign-off ran, so the
sign-off ran to its end (SIGNOFF OPEN) but `make checks` and the read-back of
the views were not run on R8.

RTL against the final netlist
-----------------------------

R7's rtl check failed on register pairing: 63 registers of the RTL and 31 of
the final netlist had no partner, among them the recoded state registers
(u_spec.state_q, u_host.u_decoder.state_q, u_host.u_packetizer.word_q,
u_spec.halved_q, u_avg.readout_q) and the residual pass's segment registers,
which stood unpaired on both sides under the same names; 1,769 of 6,747
registers and 313 macro inputs followed as differing. R5's final netlist,
checked again with the same sign-off version, passes (397 s), and R5's
synthesized netlist and that of the same RTL with today's scripts are the same
file but for source paths. Each probe below synthesized one RTL with the
scripts of the time, placed it (4 threads or fewer) and ran
`signoff run --only rtl` on the database named.

.. list-table::
   :header-rows: 1

   * - Probe
     - RTL
     - Database
     - rtl check
   * - Q1
     - e5f4f87 with the residual pass of R5 (rla_fit_residual.sv before
       e5f4f87)
     - floorplan
     - fails, 84 and 53 registers unpaired
   * - Q2
     - e5f4f87 with the spectrum of R5 (rla_spectrum.sv, rla_spec_power.sv)
     - floorplan
     - fails, 80 and 49 unpaired
   * - Q3
     - R5's RTL (all of rtl/ before e5f4f87)
     - floorplan
     - fails, 131 and 100 unpaired; the floorplan's netlist, whose scan flops
       are not yet stitched, is not a usable probe
   * - Q3
     - R5's RTL
     - placement
     - passes (6,566 of 6,618 registers proved, the rest by 64 random runs)
   * - Q1
     - as Q1
     - placement
     - passes
   * - Q4
     - e5f4f87 with the segment-read condition of R5 (read_segment moves at
       the last two samples of a segment, not three ahead)
     - placement
     - passes
   * - Q5
     - e5f4f87 without the coefficient register (the second difference
       computed from the store's output)
     - placement
     - passes
   * - Q6
     - e5f4f87 with the residual difference and clamp of R5 (no
       residual_wide_q stage)
     - placement
     - fails: 1,446 registers, 249 macro inputs, 62 and 30 unpaired
   * - P4
     - e5f4f87, synthesized with -nofsm (no state-machine extraction)
     - placement
     - passes (6,679 of 6,727 registers proved, the rest by 64 random runs)

So the failure needs both the segment read three samples ahead and the
coefficient register, and it goes with the recoding of the state machines:
with extraction off, the changed RTL passes. Q4 and Q5 change the function
and served only as probes. The flow now synthesizes with SYNTH_ARGS = -nofsm
(flow/config.mk); the state registers keep the RTL's encoding. Why the
pairing of the recoded machines breaks with these two registers was not
found.

A layout synthesized with -nofsm was tried as R9's first attempt (R9a,
commit 2d67de4) and as run R10 on a branch; the section on those layouts below
says what their clock tree did.

Setup and slew after routing: repair test E2
--------------------------------------------

E2 ran one post-route round of flow/scripts/eco.tcl, as changed here, on R7's
last repaired database (5_6_eco) with the parasitics of R7's sign-off, then
`signoff run --only slack,electrical,clocks` on its result (3 threads).

- R7's five setup misses (-0.199 ns) are captured by the squaring registers
  behind u_fitter.u_residual.u_gate_square, clocked 0.7 ns ahead of their
  launch registers, while the paths that those registers launch had 0.88 ns
  to spare. The round now delays, by buffers at the gate's clock pin, each
  clock gate whose registers capture paths under +0.2 ns while what they
  launch keeps 0.3 ns: four buffers on that gate and two on
  u_fitter.u_generator.u_gate_work. Sign-off then read setup +0.088 ns and
  hold +0.036 ns at fast in func, and every clock item passed.
- The round mends what is still over the slew and capacitance limits on
  sign-off's parasitics: a buffer or inverter driver goes to eight-fold
  drive, and loads more than 150 um away (all loads, where the driver can't
  be sized) get a buffer at the load nearest their centre. The two SRAM data
  pins passed. The net across the west band did not: repair_design, which
  reads the nets it builds with wire-load models, had already rebuffered it
  with a one-drive buffer (447.7 fF against 300 fF, and its 8 loads at up to
  2.907 ns against 2.507 ns), before the mend ran. The mend therefore runs
  first as well, while every net still has sign-off's parasitics.

Grid
----

R7's current file (sign-off's ir folder) was read per rail via stack, with
each stack's cut count from the layout. Of the stacks over 100% of
their share at 1.25 times the peak power, 3 were VDD and 76 VSS:

- 40 VSS stacks on the straps at x = 755.16 and 815.16 near the south edge:
  the strap at 755.16 lay in the 6 um gap between the north and the south
  collectors and was joined to neither, so its current reached the south feed
  through the rails and the neighbouring strap's stacks (160% at
  (815.16, 22.68)). The strap at 1,895.16 lay in the same kind of gap.
- 16 VSS stacks on x = 335.16 (12 cuts, 153%) and 395.16 (6 cuts, 138%): the
  six VSS straps west of the north-west feed are joined to no collector, and
  their current crosses to the first joined strap near the feed.
- the rest at load hot spots (x = 1,175.16, 1,295.16, 1,205.16 and others).

Changes in flow/scripts/pdn.tcl and the clock-tree stage:

- A collector reaches over a strap of its net that straddles or nearly meets
  its end (within the 6 um of a feed pair's gap), where no collector of the
  other net on that edge comes within 3 um: the north VSS collector of the
  pair at 1/6 now joins the strap at 755.16, and the south VSS collector of
  the pair at 2/3 the strap at 1,895.16.
- A strap is unfed when no extension reaches it past the core edge. The
  unfed strap nearest a joined one gets 18 cuts a level (its arrays reach
  past the 5 um strap on Metal2 to Metal5), the next one and the joined
  neighbour 12.
- After the tree, the flow runs its own grid analysis (analyze_power_grid,
  slow corner, a nominal activity of 0.2, placement parasitics) and widens
  the 150 hottest 6- or 9-cut stacks of each net to 12 cuts, or to 9 within
  50 um of a macro. On R7's tree this estimate ranked sign-off's 80 hottest
  VSS stacks within its hottest 250 but for seven (correlation 0.61 over
  4,084 stacks); it ranks stacks, it does not judge them.

Layouts synthesized with -nofsm
-------------------------------

R9a, `make signoff` at commit 2d67de4 (7 threads), synthesized
with -nofsm and widened the 150 hottest stacks of each net to 12 cuts
everywhere. After the tree, setup read -3.309 ns: the clock of the spectrum
accumulator's gate (u_spec.u_power.u_gate_accumulator) ran through eleven
channel repeaters, 4.96 ns after the clock port against 3.49 ns at the read
registers of u_spec.u_ram_power, and the tree stage's repair put ten hold
delay cells on that path. core_clk's skew at slow was 2.178 ns in the tree
stage's estimate (R7: 1.201 ns). Global routing then stopped with 44
overflows in the vertical channel (x = 1,145 to 1,282 um), where the
twelve-cut stacks left GCells without horizontal capacity. Run R10 repeated
it on an experimental commit outside the repository (4 threads) with the channel stacks at nine
cuts: the same tree, and 58 overflows in the same channel. Neither went
further. The -nofsm layout places the logic differently, and the clock
distribution of the tree stage (runs/r6_r7_closure.rst) does not yet serve
it; R9 therefore keeps R7's synthesis, and the rtl check stays open on it.

R10's tree, read on its tree-stage database: the clock of
u_spec.u_power.u_gate_accumulator (at x = 1,580, y = 503 um) comes from a leaf
buffer beside it, but that leaf hangs on a tip of the tree builder's H-tree
(delaybuf_16_core_clk at x = 1,588, y = 915 um) across the middle macro strip,
which in turn is fed from a branch at y = 491 um beside the gate; the
repeaters follow the channels both ways, eleven of them. The leaf regrouping
chooses by path distance from the tips as the tree builder placed them, and
does not move a tip that lies beyond a strip from the branch that feeds it.

Run R9
------

R9 is `make signoff` in a clean clone of commit 824dc61 and an empty folder,
7 threads. Before its sign-off step began, the clone was moved to commit
daac552, which changes only signoff/pending (the setup and slew rows out, as
its repair rounds read both met on sign-off's parasitics); the built stages
are those of 824dc61. `signoff run --release` ran beside the sign-off, on the
same database, with its own out folder.

The tree, the grid stage and global routing:

- The tree stage gave the same tree and timing as R7 (setup -0.371 ns after
  the tree in the flow's estimate); it widened 1,188 stacks beside clock cells
  to 9 cuts, and of the 300 hottest stacks in its own grid estimate, 165 to 12
  cuts and 135 within 50 um of a macro to 9 (45 of them had 6).
- Global routing: no overflow (R9a: 44).

Post-route rounds on sign-off's parasitics, as the flow's log gives them:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at its start (ns)
     - Hold at its start (ns)
     - Electrical misses at its start
     - What the round did
   * - 1 (5_4)
     - -3.594
     - -0.049
     - 72
     - delayed 7 clock gates, 4 buffers at most each; mended 41 nets before
       repair_design (17 drivers sized, 41 load groups buffered) and 1 after;
       8 hold delay cells at macro pins
   * - 2 (5_5)
     - +0.006
     - -0.118 (scan data pins of u_detect)
     - 23
     - delayed 2 clock gates by one buffer; mended 12 nets; hold repair
   * - 3 (5_6)
     - +0.006
     - +0.015
     - 0
     - nothing to repair

Sign-off of R9 (build/signoff/cleobury_rla of the run, 7 threads) and the
project's checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (and R8)
     - R9
   * - verdict
     - FAIL (rtl not yet pending), R8 OPEN
     - OPEN, only rtl open; 28 checks pass
   * - setup at slow, func
     - -0.199 ns on 5 endpoints
     - +0.0055 ns
   * - hold, worst
     - +0.035 ns at fast
     - +0.015 ns at fast
   * - slew and capacitance
     - 10 slew pins and 1 capacitance pin over
     - none over, both modes, every corner
   * - core_clk insertion at slow, routed (runs/r9_clock_tree.txt)
     - 2.599 to 4.135 ns, skew 1.536 ns
     - 2.813 to 4.215 ns, skew 1.402 ns (the delayed gates included)
   * - SRAM leads at slow
     - 0.428 to 0.802 ns
     - 0.474 to 0.781 ns
   * - cells, area after tree and repair
     - 52,476, 868,729 um2
     - 52,909, 876,118 um2
   * - power over the peak window, clock network
     - 70.73 mW, 19.20 mW
     - 70.95 mW, 19.32 mW
   * - drop at 1.25 times, VDD / VSS
     - 0.56% / 0.85%
     - 0.56% / 0.84%
   * - worst rail stack, VDD / VSS (check-em)
     - 135.7% / 159.8%
     - 112.2% / 153.8%
   * - rail stacks over their share, VDD / VSS
     - 3 / 76
     - 1 / 36
   * - VSS TopVia1 under the north-west feed
     - 100.5%
     - 107.0%
   * - DRC, LVS, antenna
     - pass
     - pass

The rtl check fails as on R7 and R8 (1,768 registers, 313 macro inputs), since
R9 keeps the recoding synthesis. check-em fails (runs/r9_peak_em.txt). The
remaining VSS stacks over their share stand on the straps at x = 815.16 and
755.16 near the south edge: the strap at 755.16 is now joined to the north
collector, but at the south the nearest collector end is VDD's, so the current
of the cells round the south VSS feed still reaches the collector through the
rails and the stacks of the strap at 815.16. The north-west VSS feed pin
carries 26.8 mA at 1.25 times the power (36% of its net), and its TopVia1
array into u_phase.u_ram0's straps went from 100.5% to 107.0%. The hot VDD
stack in the vertical channel has 9 cuts and 112.2%.

`signoff run --release` on R9's database, beside its sign-off at commit
daac552, ended SIGNOFF FAIL with 28 checks passing: rtl (open items fail a
release) and record (runs/signoff.csv still held R7's figures: setup
+0.005535 against -0.19878 ns, 2,790 against 2,794 excepted endpoints). At
commit acfd703, which commits R9's record, it ran again: SIGNOFF FAIL, 29 checks passing (record among them) and only rtl failing, the item that the pending list holds open.

The hand-off views of R9 read back in both modes at every corner
(runs/handoff_readback.txt): setup +0.017 ns at slow and hold +0.015 ns at fast
in func.

Tree-stage probe on R10's placement
-----------------------------------

A probe of the tree stage on R10's placement (4_place), with each tip's arrival
raised by its detour from its driver through the channels (0.55 ns a
millimetre of path beyond the straight distance) before the leaves are
regrouped, moved 117 of 1,418 leaves and gave -1.186 ns after the tree instead
of -3.309 ns, but core_clk's skew at slow stayed 2.073 ns and the same
accumulator paths carried six hold delay cells. It was not committed.

Run R11
-------

R11 is `make signoff` at the release commit dcee0dd in a clean clone and an
empty folder, 7 threads as R9, with `signoff run --release` started beside its
sign-off once the GDS was written. Its routed database read as R9's (setup
-3.594 ns, hold -0.049 ns, 72 electrical misses on sign-off's parasitics
before the first round), but the rounds diverged from the first on:

.. list-table::
   :header-rows: 1

   * - Round start
     - R9 setup / hold / electrical
     - R11 setup / hold / electrical
   * - 2 (after round 1)
     - +0.006 / -0.118 / 23
     - +0.025 / -0.116 / 33
   * - 3 (after round 2)
     - +0.006 / +0.015 / 0, nothing repaired
     - -0.014 / +0.024 / 0, repaired

`--release` on R11's final database ended SIGNOFF FAIL with 28 checks passing:
rtl (as on R9) and electrical: 10 slew pins at slow (worst fanout19562/A
2.719 ns against 2.507 ns), u_phase.u_ram3.u_macro/A_DOUT[19] at 65.87 fF
against 64 fF, and in shift 3 capacitance pins (worst fanout21698/X 428.9 fF
against 300 fF), on buffers of the third round, after which no round checks
again. Setup passed at +0.018715 ns and hold at +0.019024 ns; DRC 0; 70.93 mW
over the peak window. R11's own sign-off, `make checks` and read-back were
still running when this record was written and are not given here.

R8 repeated R7 exactly at 8 threads, so the divergence lies in what the new
round does; the rounds' own steps (gate delays, mends, repair_design,
repair_timing, detailed placement, detailed routing) were not compared
between the two runs. The pending list holds the electrical item with R11's
figures.
