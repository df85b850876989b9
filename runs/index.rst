Cleobury-RLA runs
=================

Each row is one run of the flow from a clean build folder, at the commit named,
unless the row says otherwise.
Slack figures are at the slow corner (slow_1p08V_125C, 5% OCV derates and the
specification's uncertainty), in the func mode. Hold before the clock tree is
read with ideal clocks and is repaired after the tree. Area is the standard-cell
area without the macros (1,128,218 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S0
     - dacd188
     - synthesis, CORDIC_STAGES = 12
     -
     -
     -
     -
     -
     -
     - s0_p1_size.rst
   * - P1
     - 3db58cc
     - detailed placement
     - 0.000 (worst +0.053)
     - 0.000
     - -0.631 (ideal clocks)
     - not run
     - not run
     - 626,202 at floorplan
     - s0_p1_size.rst
   * - R1
     - f17f431 (RTL of 3db58cc)
     - routed, filled, GDS
     - -0.975 (sign-off, func slow)
     - -9.13
     - -0.120 func, -0.517 shift
     - 0
     - 0 (router)
     - 889,366 with tree, repair and decap
     - r1_route.rst, r1_signoff.rst
   * - R2
     - 104bbab (RTL of f17f431)
     - routed, filled, GDS (no post-route repair)
     - -0.900 (sign-off, func slow)
     - -10.06
     - -0.167 func and shift
     - 0
     - 0 (router)
     - 862,657 with tree, repair and decap
     - r2_route.rst
   * - R3
     - ac72aea to bb91f7d (RTL of f17f431)
     - routed, post-route repair, filled; stages called one at a time while the
       scripts changed, so not a clean build
     - -0.621 (sign-off, func slow)
     - -2.90
     - +0.031
     - 0
     - 0 (router)
     -
     - r3_repair.rst
   * - R4
     - bb91f7d (RTL of c49375d)
     - `make signoff` from an empty folder: routed, one repair round, GDS,
       full sign-off
     - -0.140 (sign-off, func slow)
     - -0.71
     - passes in both modes
     - 0
     - 0 (sign-off)
     - 860,006 with tree, repair and decap
     - r4_r5_signoff.rst
   * - R5
     - b364cd5 (RTL of c49375d)
     - R4's first repair round, then a second round, GDS, full sign-off
       recorded in signoff.csv
     - -0.134 (sign-off, func slow)
     - -0.61
     - passes in both modes
     - 0
     - 0 (sign-off)
     - 860,586 with tree, repair and decap
     - r4_r5_signoff.rst
   * - P2, P3
     - RTL of c49375d (P2) and of e5f4f87 (P3), scripts of 2caac23
     - detailed placement, 4 threads
     - +0.135 (P2), +0.194 (P3), ideal clocks
     - 0
     -
     - not run
     - not run
     - 598,710 (P2) and 602,232 (P3) at floorplan
     - r6_rtl.rst
   * - B6
     - 2caac23 (RTL of c49375d)
     - detailed routing from an empty folder, reproducing R5
     - -0.609 (sign-off, func slow)
     - -4.84
     - -0.076 at fast
     - 0
     - 0 (router)
     -
     - r6_r7_closure.rst
   * - E1
     - clock-tree scripts between 2caac23 and eeb4c9c, on B6's placement
     - detailed routing; grid probes at the peak window
     - -0.184 after the tree (flow's estimate)
     -
     -
     - 0
     - 0 (router)
     -
     - r6_r7_closure.rst
   * - R6a
     - eeb4c9c (RTL of e5f4f87)
     - first repair round, stopped
     - -3.377 (sign-off, routed)
     - -31.7
     - -0.002 at fast
     - 0
     - 0 (router)
     -
     - r6_r7_closure.rst
   * - R6
     - 2f547e4 (RTL of e5f4f87)
     - `make signoff`: two repair rounds, GDS, full sign-off
     - -0.274 (sign-off, func slow)
     - -1.26
     - passes in both modes
     - 0
     - 0 (sign-off)
     - 868,457 with tree, repair and decap
     - r6_r7_closure.rst
   * - R7
     - d0c350e (flow of 45eec82, RTL of e5f4f87)
     - R6's folder through the second round, third repair round, GDS, full
       sign-off recorded in signoff.csv
     - -0.199 (sign-off, func slow)
     - -0.59
     - passes in both modes
     - 0
     - 0 (sign-off)
     - 868,729 with tree, repair and decap
     - r6_r7_closure.rst
   * - R8
     - c4058d2 (flow of 45eec82, RTL of e5f4f87)
     - `make signoff` from an empty folder in a clean clone, 8 threads: every
       stage rebuilt, three repair rounds, GDS, full sign-off (SIGNOFF OPEN);
       the make was stopped during the sign-off, which ran to its end, so the
       project's own checks did not run
     - -0.199 (sign-off, func slow), as R7
     - -0.59
     - passes in both modes
     - 0
     - 0 (sign-off)
     - 868,729, as R7
     - r8_r9_closure.rst
   * - Q1 to Q6, P4
     - RTL variants of e5f4f87 (see the record), scripts of de36a09 to
       2d67de4
     - floorplan or detailed placement, 2 threads, then sign-off's rtl check
     - not read
     -
     -
     - not run
     - not run
     -
     - r8_r9_closure.rst
   * - E2
     - eco.tcl of 2d67de4 on R7's database 5_6_eco
     - one post-route repair round, 4 threads, then sign-off's slack,
       electrical and clocks checks
     - +0.088 (sign-off, func slow)
     - 0
     - +0.036 at fast
     - 0
     - 0 (router)
     -
     - r8_r9_closure.rst
   * - R9a
     - 2d67de4 (RTL of e5f4f87, synthesized with -nofsm)
     - `make signoff` from an empty folder, 7 threads; stopped at global
       routing
     - -3.309 after the tree (flow's estimate)
     - -46.0
     - -0.145 after the tree
     - 44
     - not run
     -
     - r8_r9_closure.rst
   * - R10
     - an experimental commit outside the repository (824dc61 with -nofsm),
       4 threads
     - `make signoff` from an empty folder; stopped at global routing
     - -3.309 after the tree (flow's estimate)
     - -46.0
     - -0.145 after the tree
     - 58
     - not run
     -
     - r8_r9_closure.rst
   * - R9
     - flow of 824dc61 (RTL of e5f4f87), sign-off at daac552, which changes
       only the pending list
     - `make signoff` from an empty folder in a clean clone, 7 threads:
       two repair rounds (the third found nothing to repair), GDS, hand-off
       views, full sign-off recorded in signoff.csv, the project's checks;
       `signoff run --release` beside it
     - +0.0055 (sign-off, func slow)
     - 0
     - +0.015 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 876,118 with tree, repair and decap
     - r8_r9_closure.rst
   * - R11
     - dcee0dd (the release commit; flow of 824dc61)
     - `make signoff` from an empty folder in a clean clone, 7 threads, three
       repair rounds, GDS; `signoff run --release` beside its sign-off
     - +0.019 (sign-off, func slow)
     - 0
     - +0.019
     - 0
     - 0 (sign-off)
     - 876,194 with tree, repair and decap
     - r8_r9_closure.rst
   * - E3
     - eco.tcl of 9aeceb0 on R11's database 5_6_eco
     - one post-route round (electrical mend only), 4 threads, then sign-off's
       slack and electrical checks
     - +0.0646 (sign-off, func slow)
     - 0
     - +0.032
     - 0
     - 0 (router)
     -
     - r12_r13_closure.rst
   * - F0 to F3
     - synthesis of 9aeceb0's RTL, with one state machine's encoding kept in
       F1 to F3
     - synthesis, the netlist read into a database, sign-off's rtl check
       (3 threads)
     - not read
     -
     -
     - not run
     - not run
     -
     - r12_r13_closure.rst
   * - R13a
     - 01b9824 (host decoder's encoding kept)
     - `make gds handoff` from an empty folder, 7 threads; stopped at global
       routing
     - -0.137 after the tree (flow's estimate)
     - -0.73
     - -0.033 after the tree
     - 339
     - not run
     -
     - r12_r13_closure.rst
   * - R13b
     - 33242d5, R13a's folder from the tree stage on
     - 7 threads; stopped at global routing
     - -0.137 after the tree (flow's estimate)
     - -0.73
     - -0.033 after the tree
     - 148
     - not run
     -
     - r12_r13_closure.rst
   * - R13c
     - 274f6b0, R13a's folder from the floorplan on
     - 4 threads; stopped at global routing
     - -0.137 after the tree (flow's estimate)
     - -0.73
     - -0.033 after the tree
     - 129
     - not run
     -
     - r12_r13_closure.rst
   * - R12
     - 9aeceb0 (release 1.0's RTL and synthesis, the new rounds)
     - `make gds handoff` from an empty folder in a clean clone, 7 threads;
       stopped in its fourth repair round
     - -0.058 at the start of round 4 (sign-off, func slow)
     - -0.06
     - +0.017
     - 0
     - 0 (router)
     -
     - r12_r13_closure.rst
   * - E4, E5
     - an experimental eco.tcl outside the repository on R12's database 5_6_eco
     - one post-route round each, 4 and 3 threads, then sign-off's slack and
       electrical checks; E5 routes only the touched nets again
     - -0.0054 (E4), +0.0136 (E5)
     - -0.005 (E4), 0 (E5)
     - +0.024 (E4), +0.030 (E5)
     - 0
     - 0 (router)
     -
     - r12_r13_closure.rst
   * - R13
     - d5dee74 (host decoder's encoding kept, channel blockages)
     - `make gds handoff` then `make signoff` from an empty folder in a clean
       clone, flow at 4 threads, sign-off at 6 (SIGNOFF PASS)
     - +0.0498 (sign-off, func slow)
     - 0
     - +0.0242 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 873,998 with tree, repair and decap
     - r12_r13_closure.rst
   * - R14
     - d5dee74, as R13
     - `make gds handoff` then `make signoff` from an empty folder in a clean
       clone, flow at 4 threads, sign-off at 8 (SIGNOFF PASS), recorded
       in signoff.csv; `signoff run --release` at 28d71e0 on its database:
       SIGNOFF PASS
     - +0.0588 (sign-off, func slow)
     - 0
     - +0.0246 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 873,902 with tree, repair and decap
     - r12_r13_closure.rst
   * - R15
     - 817c5b3 (the release commit)
     - `make signoff` from an empty folder in a clean clone, 10 threads:
       SIGNOFF PASS; every project check but check-em passes
     - +0.1123 (sign-off, func slow)
     - 0
     - +0.0205 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 873,895 with tree, repair and decap
     - r12_r13_closure.rst
   * - R16
     - 787476d (grid with every strap fed at both ends, widening by the
       tree-stage analysis, incremental repair rounds)
     - `make signoff THREADS=12` from an empty folder in a clean clone;
       stopped in its fourth repair round
     - -0.916 (start of round 4, sign-off parasitics)
     - -3.09
     - +0.030
     - 0
     - 0 (router)
     -
     - r16_r18_release.rst
   * - R17
     - 61df317 (repair rounds without buf_1 and buf_2)
     - as R16; rounds converged, GDS written, stopped before the hand-off
       views since LVS on R16's layout had found VDD shorted to VSS at four
       edge arrays; power and drop read on its final database
     - +0.200 (start of round 4), +0.407 (flow, final)
     - 0
     - +0.030
     - 0
     - 0 (router)
     -
     - r16_r18_release.rst
   * - R18
     - ea91942 (no edge array under the other net's feed pin, delay cells
       out of the rounds' electrical repair)
     - `make signoff THREADS=12` from an empty folder in a clean clone:
       SIGNOFF PASS; check-em and port-wires fail
     - +0.1687 (sign-off, func slow)
     - 0
     - +0.0107 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 872,289 with tree, repair and decap
     - r16_r18_release.rst
   * - R19
     - f587702 (every VDD rail stack in a channel between macros at nine
       cuts)
     - `make signoff THREADS=8` from an empty folder in a clean clone, at low
       priority beside R18: SIGNOFF PASS; check-em (one SRAM Via4 array at
       104.9%) and port-wires fail
     - +0.1970 (sign-off, func slow)
     - 0
     - +0.0161 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 872,443 with tree, repair and decap
     - r16_r18_release.rst
   * - R20
     - 0492b1f (SRAM straps 7 um wide, clock and reset pin cells turned
       towards their pins); release 1.1
     - `make signoff THREADS=8` from an empty folder in a clean clone, beside
       R21: SIGNOFF PASS, recorded in signoff.csv; every project check passes;
       `signoff run --release` at d778703 on its database: SIGNOFF PASS
     - +0.1972 (sign-off, func slow)
     - 0
     - +0.0306 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 872,102 with tree, repair and decap
     - r20_r21_release.rst
   * - R21
     - 0492b1f
     - `make signoff THREADS=7` from an empty folder in a clean clone, beside
       R20: SIGNOFF PASS; every project check passes
     - +0.2020 (sign-off, func slow)
     - 0
     - +0.0192 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 872,148 with tree, repair and decap
     - r20_r21_release.rst
   * - A to E
     - uncommitted work towards 631b754 (trials of the clock stage)
     - flow to global route (A, D) or the clock stage alone (B, C, E) on a
       placement on the kit's Liberty 0.1.4 of release 1.1's RTL, read on the
       flow's estimates
     - -1.52 (A) to +0.01 after the tree
     - not read
     - not read
     - not read
     - not run
     - not read
     - r22_r23_release.rst
   * - R22
     - 631b754 (kit Liberty 0.1.4 in every stage, planned clock trees,
       fitted estimates, solver adder tree); release 1.2
     - `make signoff THREADS=7` from an empty folder in a clean clone, beside
       R23: SIGNOFF PASS on 0.1.4, recorded in signoff.csv; timing on 0.1.3
       passes; every project check passes; `signoff run --release` at
       d22d5af on its database: SIGNOFF PASS
     - +0.1874 (sign-off, func slow), the same before repair
     - 0
     - +0.0145 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 842,994 with tree, repair and decap
     - r22_r23_release.rst
   * - R23
     - 631b754
     - `make signoff THREADS=7` from an empty folder in a clean clone, beside
       R22: SIGNOFF PASS; every project check passes; final database
       identical to R22's
     - +0.1874 (sign-off, func slow)
     - 0
     - +0.0145 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 842,994 with tree, repair and decap
     - r22_r23_release.rst
   * - R24
     - c009228 (each reset's pin buffer takes the site at its pin)
     - `make signoff THREADS=7` from an empty folder in a clean clone, beside
       R25: SIGNOFF PASS; every project check passes; host_rst_n 21.6 um
     - +0.1959 (sign-off, func slow), the same before repair
     - 0
     - +0.0144 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 842,994 with tree, repair and decap
     - r22_r23_release.rst
   * - R25
     - c009228
     - `make signoff THREADS=7` from an empty folder in a clean clone, beside
       R24: SIGNOFF PASS; every project check passes; final database
       identical to R24's
     - +0.1959 (sign-off, func slow)
     - 0
     - +0.0144 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 842,994 with tree, repair and decap
     - r22_r23_release.rst
   * - R26
     - b54965b (averager write-back held, link resets on clock edges)
     - `make signoff THREADS=7` from an empty folder in a clean clone; stopped
       in its second repair round, once R28 had replaced its clock stage
     - -0.0363 before repair (u_avg.value1_q to u_avg.square_q), +0.0380
       after round 1 (sign-off, func slow)
     - 0
     - -0.0146 at fast after round 1 (u_detect.cap_index[6], a leaf clocked
       0.45 ns before the rest)
     - 0
     - 0 (router)
     - not read
     - r26_r30_repair.rst
   * - R28
     - 425a53c (leaves padded into the skew window)
     - `make signoff THREADS=7` from an empty folder in a clean clone; its make
       was stopped in detailed routing and started again on the routed
       database; sign-off fails antenna (one net) and parasitics (one net)
     - -0.0824 before repair, +0.0615 final (sign-off, func slow)
     - 0
     - +0.0198 at fast
     - 0
     - 0 (router)
     - not read
     - r26_r30_repair.rst
   * - R29
     - f6dc615 (the averager's magnitude registered ahead of its squarer)
     - `make signoff THREADS=7` from an empty folder in a clean clone; stopped
       in its first repair round, once R30 had replaced the averager's squarer
     - -0.1196 before repair (u_fitter.u_residual.res_value to square_q)
     - 0
     - not read
     - 0
     - 0 (router)
     - not read
     - r26_r30_repair.rst
   * - R30
     - ad56816 (the averager takes the residual unit's square)
     - `make signoff THREADS=7` from an empty folder in a clean clone:
       SIGNOFF OPEN, 25 checks pass, bench, coverage, mutants and gatesim
       open on the locked bench's run test=reset; every project check passes
     - +0.0698 before repair, +0.1205 final (sign-off, func slow)
     - 0
     - +0.0103 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 844,257 with tree, repair and decap
     - r26_r30_repair.rst
   * - R31
     - 150e570 (the host output holds a packet's last word but one)
     - `make signoff THREADS=7` from an empty folder in a clean clone:
       SIGNOFF FAIL, 28 checks pass, antenna fails on one pin
       (u_spec.length_q[4]/D, ratio 262.67 on Metal2)
     - +0.0999 before repair and final, no round repaired (sign-off, func slow)
     - 0
     - +0.0290 at fast
     - 0
     - 0 (sign-off)
     - 8.517e5 with tree, repair and decap
     - r31_r35_release.rst
   * - R32
     - c69634b (check-cut-packet)
     - `make signoff THREADS=7` from an empty folder in a clean clone; stopped
       in detailed routing once R31 had failed antenna
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - r31_r35_release.rst
   * - R33
     - 067afee (repair rounds split a net over its antenna ratio)
     - `make signoff THREADS=7` from an empty folder in a clean clone:
       SIGNOFF PASS, 29 checks; every project check passes; final setup
       short of the design plan's +0.10 ns
     - +0.0999 before repair, +0.09996 final (sign-off, func slow)
     - 0
     - +0.0290 at fast
     - 0
     - 0 (sign-off)
     - 851,710 with tree, repair and decap
     - r31_r35_release.rst
   * - R34
     - 067afee
     - `make signoff THREADS=7` from an empty folder in a clean clone beside
       R33; stopped after its flow, every database identical to R33's
     - as R33
     - as R33
     - as R33
     - 0
     - as R33
     - as R33
     - r31_r35_release.rst
   * - R35
     - eaeb415 (repair rounds aim at +0.10 ns of setup)
     - `make signoff THREADS=7` from an empty folder in a clean clone:
       SIGNOFF PASS, 29 checks; every project check passes; two repair
       rounds changed anything
     - +0.0999 before repair, +0.1963 final (sign-off, func slow)
     - 0
     - +0.0480 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 853,474 with tree, repair and decap
     - r31_r35_release.rst
   * - R36
     - 9792dc2 (a diode beside each SRAM input and each gate that an SRAM
       drives)
     - `make signoff THREADS=7` from an empty folder in a clean clone:
       SIGNOFF PASS, 29 checks; every project check passes, the antenna
       check of the final GDS among them; one repair round changed anything
     - +0.0822 before repair, +0.1789 final (sign-off, func slow)
     - 0
     - +0.0386 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 858,710 with tree, repair, decap and diodes
     - r36_release.rst
   * - R37
     - 56fb1db (the flow inputs of R36)
     - `make signoff THREADS=7` from an empty folder in a clean clone,
       stopped in its sign-off once the GDS was written; used only for
       check-wide-metal-space, which finds one Metal5 gap of 0.495 um beside
       two lines wider than 10 um at (1917.41, 1410.47)
     -
     -
     -
     -
     -
     -
     - r38_release.rst
   * - R38
     - aa0a90a (a strap's Metal5 jumper keeps 1 um from a lane break's)
     - `make signoff THREADS=7` from an empty folder in a clean clone:
       SIGNOFF PASS, 29 checks; every project check passes, the wide-metal
       space check of the final GDS among them; one repair round changed
       anything
     - +0.0822 before repair, +0.1788 final (sign-off, func slow)
     - 0
     - +0.0386 at fast, passes in both modes
     - 0
     - 0 (sign-off)
     - 858,710 with tree, repair, decap and diodes
     - r38_release.rst

signoff.csv holds the figures that `signoff run --record` wrote for run R38.
r5_clock_tree.txt is the clock-tree report that flow/scripts/cts.tcl writes
after the tree is built (placement estimates), copied from R5's build folder;
r7_clock_tree.txt is flow/scripts/clock_report.tcl (since replaced by
scripts/check_clock.tcl, which reads the same figures and judges them) on R7's routed layout with
sign-off's parasitics, and r9_clock_tree.txt the same on R9's final database
with the parasitics of its last repair round's sign-off timing run (the same
routing; the final stage adds only fill). r14_clock_tree.txt is the same
script on R14's final database with the parasitics of R14's own sign-off run,
at slow and at fast. r7_peak_em.txt, r9_peak_em.txt and r14_peak_em.txt are
the reports of `make check-em` on R7, R9 and R14, and r18_peak_em.txt,
r19_peak_em.txt and r20_peak_em.txt on R18, R19 and R20.
r18_clock_tree.txt, r19_clock_tree.txt and r20_clock_tree.txt are
clock_report.tcl on those runs' final databases with the parasitics of their
sign-off runs, r18_checks.txt, r19_checks.txt and r20_checks.txt excerpts of
their project checks, and r14_em_split.txt the current split of R14's worst grid items
(scripts/em_split.py).
r22_clock_tree.txt is `make check-clock` on R22 (scripts/check_clock.tcl, the
final database with the parasitics of R22's sign-off run, one corner a
session), and r20_clock_rev014.txt the same script on R20's final database
with its own sign-off parasitics. r22_peak_em.txt is `make check-em` on R22,
r22_checks.txt an excerpt of its project checks and of the timing run on the
platform's Liberty 0.1.3, r20_rev014_timing.txt the worst paths of R20's
database timed on 0.1.4 and on 0.1.3, r20_r22_electrical.txt the slew and
capacitance misses before the first repair round of R20 and R22 by cause
(scripts/electrical_causes.tcl), and r20_rc_calibration.txt the fit of the
flow's wire values to R20's extraction (scripts/rc_calibrate.tcl and
scripts/rc_fit.py).
r30_checks.txt, r35_checks.txt, r36_checks.txt and r38_checks.txt are
excerpts of R30's, R35's, R36's and R38's sign-off and project checks.
The layout pictures come from flow/scripts/layout_image.py at the end of the
GDS stage.
