====
Runs
====

Each row is one run of the flow on the full design at 1.0 GHz. Setup figures are the worst and total negative slack at
the slow corner in func (teloff in parentheses where it differs), read after global placement unless the stage says
otherwise. Area is the standard-cell and memory area of the synthesized netlist. Overflow and hold buffers are read
from the run's own logs by ``make run-figures`` for run 14 (R19) and every later run. The logs of the earlier routed
runs were lost with an earlier machine, so their hold buffers stand as not read, and their overflow as the record gave
it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Hold buffers
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 4 lanes, 24 chains
     - detailed placement (chain limit lifted for the run)
     - -447.6
     - -59,503 (-31,770)
     - not run
     - not run
     - not run
     - not run
     - 24,686
     - ``r1-first-placement.rst``
   * - 2
     - 3 lanes, 32 chains
     - detailed placement, equivalence
     - -256.4 (-123.3)
     - -110,195 (-6,629)
     - not run
     - not run
     - not run
     - not run
     - 24,100
     - ``r2-counters-and-reset.rst``
   * - 3
     - 3 lanes, split counters
     - detailed placement, equivalence
     - +18.8
     - 0
     - not run
     - not run
     - not run
     - not run
     - 24,314
     - ``r3-three-lanes.rst``
   * - 4 (R7)
     - 3 lanes, record-port fix, domain gate kept
     - routed GDS, then the whole sign-off run (stopped in the timing audits)
     - +36 (sign-off, SS)
     - 0
     - -0.58 (sign-off, FF)
     - 3 tracks (adjusted capacity)
     - not read
     - 0 router markers, DRC pass
     - 24,310
     - ``r4-routed-layouts.rst``, ``r5-first-signoff.rst``
   * - 5 (R8)
     - frozen RTL (2da5543)
     - routed GDS, whole sign-off run (in its timing audits at this record)
     - +42.7 (sign-off, SS)
     - 0
     - -7.3 (sign-off, FF)
     - not read
     - not read
     - 0 router markers, DRC pass
     - 24,372
     - ``r6-frozen-rtl-signoff.rst``
   * - 6 (R9)
     - frozen RTL
     - routed GDS, timing and drop runs
     - +19.0 (sign-off, SS)
     - 0
     - -2.9 (sign-off, FF)
     - not read
     - not read
     - 0 router markers
     - 24,372
     - ``r7-bumps-strip-and-closure.rst``
   * - 7 (R10)
     - frozen RTL
     - routed GDS, drop run
     - +39.1 (global route)
     - 0
     - +7.5 (global route)
     - not read
     - not read
     - 0 router markers
     - 24,372
     - ``r7-bumps-strip-and-closure.rst``
   * - 8 (R12)
     - frozen RTL
     - routed GDS, timing run
     - +50.0 (sign-off, SS)
     - 0
     - -43.6 (sign-off, SS)
     - not read
     - not read
     - 0 router markers
     - 24,372
     - ``r7-bumps-strip-and-closure.rst``
   * - 9 (R14)
     - frozen RTL
     - routed GDS, ECO (abandoned)
     - -0.8 (ECO, sign-off parasitics)
     - -0.8
     - +1.0 (ECO, sign-off parasitics)
     - not read
     - not read
     - 0 router markers
     - 24,372
     - ``r7-bumps-strip-and-closure.rst``
   * - 10 (R15)
     - frozen RTL
     - routed GDS
     - +33.7 (global route)
     - 0
     - +8.4 (global route)
     - not read
     - not read
     - 0 router markers
     - 24,372
     - ``r7-bumps-strip-and-closure.rst``
   * - 11 (R16)
     - frozen RTL
     - routed GDS, whole sign-off run (report lost with the machine)
     - +66.6 (ECO, sign-off parasitics)
     - 0
     - -2.1 (ECO, sign-off parasitics)
     - not read
     - not read
     - 0 router markers, DRC pass
     - 24,372
     - ``r7-bumps-strip-and-closure.rst``
   * - 12 (R17)
     - frozen RTL
     - routed GDS, whole sign-off run: SIGNOFF PASS
     - +51.1 (sign-off, SS)
     - 0
     - +9.8 (sign-off, FF)
     - not read
     - not read
     - 0 router markers, DRC pass
     - 24,372
     - ``r8-whole-runs-r17-r19.rst``
   * - 13 (R18)
     - checksum enables reset (e125d5a)
     - routed GDS, whole sign-off run: FAIL clocks (slew)
     - +52.7 (sign-off, SS)
     - 0
     - +7.7 (sign-off, FF)
     - not read
     - not read
     - 0 router markers, DRC pass
     - 24,370
     - ``r8-whole-runs-r17-r19.rst``
   * - 14 (R19)
     - checksum enables reset (e125d5a)
     - routed GDS, whole sign-off run: SIGNOFF PASS
     - +85.0 (sign-off, SS)
     - 0
     - +6.7 (sign-off, FF)
     - 0 after the first route, 1 track on 1 edge after repair
     - 19,764 (14,082 clock tree, 3,445 global route, 2,237 ECO)
     - 0 router markers, DRC pass
     - 24,370
     - ``r8-whole-runs-r17-r19.rst``
   * - 15 (R20)
     - realigner loads valid data only (4fe8344), R19's outline
     - routed GDS, sign-off timing run before the ECO
     - +47.6 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF)
     - 2 tracks on 2 edges after repair
     - 14,395 clock tree, 3,034 global route, no ECO
     - not run
     - 24,421
     - ``r9-teloff-outline-closure.rst``
   * - 16 (R21)
     - R19's RTL, outline of 351.00 x 175.50 um
     - routed GDS, power and drop runs
     - +37.0 (flow, global route)
     - 0
     - +9.4 (flow, global route)
     - 4 tracks on 4 edges after repair
     - 14,681 clock tree, 3,382 global route, no ECO
     - 0 router markers
     - 24,370
     - ``r9-teloff-outline-closure.rst``
   * - 17 (R22)
     - 4fe8344 in the new outline
     - routed GDS, ECO, own checks (reset check failed)
     - +61.6 before the ECO (sign-off, SS)
     - 0
     - +3.5 before the ECO (sign-off, FF)
     - 9 tracks on 9 edges after repair
     - 20,981 (15,305 clock tree, 3,373 global route, 2,303 ECO)
     - not run
     - 24,421
     - ``r9-teloff-outline-closure.rst``
   * - 18 (R23)
     - checksum last-beat flag (e95f62e), new outline
     - routed GDS, ECO, whole sign-off run with the record: SIGNOFF PASS; every own check passes
     - +46.1 (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - 1 track on 1 edge after repair
     - 21,332 (16,228 clock tree, 2,963 global route, 2,141 ECO)
     - 0 router markers, DRC pass
     - 24,417
     - ``r10-views-and-release.rst``
   * - 19 (R23 views)
     - as run 18
     - hand-off views; abstract and supply checks pass, the timing model is 5.32 ps (slow) and 3.17 ps (fast) off
       flat timing on one of 24 slacks (open)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - ``r10-views-and-release.rst``
   * - 20 (R23 release)
     - as run 18, commit 94535d6
     - ``make signoff`` in a clean clone: whole run with the release bars SIGNOFF PASS, own checks pass, view model
       check open
     - +46.1 (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - 1 track on 1 edge after repair
     - 21,332 (16,228 clock tree, 2,963 global route, 2,141 ECO)
     - 0 router markers, DRC pass
     - 24,417
     - ``r10-views-and-release.rst``
   * - 21 (R23 views)
     - as run 18, rebuilt on a new machine
     - hand-off views with the models written as sign-off times gates; abstract, model (within 0.92 ps of flat timing)
       and supply checks pass
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - ``r11-model-timing-and-release.rst``
   * - 22 (R23 release)
     - as run 18, commit d7147b3
     - ``make signoff`` in a clean clone: whole run with the release bars SIGNOFF PASS, own checks and view checks
       pass, exit code 0
     - +46.1 (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - 1 track on 1 edge after repair
     - 21,332 (16,228 clock tree, 2,963 global route, 2,141 ECO)
     - 0 router markers, DRC pass
     - 24,417
     - ``r11-model-timing-and-release.rst``
   * - 23 (A to E)
     - as run 18, then the ring (04223fb) from E on; flow fixes one by one
     - global route and routed timing before the ECO, to judge each fix
     - +70.4 (A), +86.0 (D2), +67.6 (E) (sign-off, SS)
     - 0
     - +8.3 (A), +1.3 (D2), -1.4 (E) (sign-off, FF, before the ECO)
     - not read here
     - 10,400 (A), 7,082 (B), 4,638 (C), 4,134 (D2), 3,575 (E), flow only
     - not run
     - 24,417, 24,765 from E on
     - ``r12-power-recovery.rst``
   * - 24 (R24)
     - window delay line as a ring (04223fb), flow of 0385309
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone: whole run with the record SIGNOFF PASS, own checks
       and view checks pass, exit code 0; 82.16 mW
     - +46.0 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 3 tracks on 3 edges after repair
     - 3,564 (3,007 clock tree, 552 global route, 5 ECO)
     - 0 router markers, DRC pass
     - 24,765
     - ``r12-power-recovery.rst``
   * - 25 (R24 release)
     - as run 24, commit e464f0d
     - ``make signoff`` in a clean clone: whole run with the release bars SIGNOFF PASS, own checks and view checks
       pass, exit code 0; release 1.1
     - +46.0 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 3 tracks on 3 edges after repair
     - 3,564 (3,007 clock tree, 552 global route, 5 ECO)
     - 0 router markers, DRC pass
     - 24,765
     - ``r12-power-recovery.rst``
   * - 26 (spares)
     - as run 25, flow with spare cells
     - ``make final`` without an ECO round; own checks pass; sign-off parasitics, slack and electrical pass
     - +51.8 (sign-off, SS)
     - 0
     - +3.9 (sign-off, FF)
     - 2 tracks on 2 edges after repair
     - 3,991 (3,722 clock tree, 269 global route)
     - 0 router markers
     - 24,765
     - ``r13-spare-cells.rst``
   * - 27 (tree trials)
     - as run 25
     - clock tree stage alone, on the placements of R24 and of the first layout with spares, with SLVT buffers,
       clock gate copies, leaf slew aims and other tree settings
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 24,765
     - ``r13-base-layers.rst``
   * - 28 (R25)
     - as run 25, commit 61291df: spares, one BUFx4 at each port, leaves at 45 ps
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone: whole run SIGNOFF PASS (28 passed), own checks and
       view checks pass, exit code 0
     - +41.0 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - 1 track on 1 edge after repair
     - 3,317 (2,524 clock tree, 785 global route, 8 ECO)
     - 0 router markers, DRC pass
     - 24,765
     - ``r13-base-layers.rst``
   * - 29 (R25 release)
     - as run 28, commit d86acd4
     - ``make signoff`` in a clean clone: whole run with the release bars SIGNOFF PASS (29 passed), own checks and view
       checks pass, exit code 0; release 1.2
     - +41.0 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - 1 track on 1 edge after repair
     - 3,317 (2,524 clock tree, 785 global route, 8 ECO)
     - 0 router markers, DRC pass
     - 24,765
     - ``r13-base-layers.rst``
   * - 30 (tree trials)
     - as run 28
     - clock tree stage alone on R25's placement: the builder's own settings, a top of the tree by hand and the
       telemetry entry branch by hand, ten trials (``make tree-trial``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 24,765
     - ``r14-tree-and-grid.rst``
   * - 31 (R26)
     - as run 28, commit 67ccf6a: M5 straps placed by the row ends
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone: whole run SIGNOFF PASS (28 passed), own checks and
       view checks pass, exit code 0
     - +65.2 (sign-off, SS)
     - 0
     - +6.25 (sign-off, FF)
     - 10 tracks on 10 edges after repair
     - 3,725 (3,395 clock tree, 311 global route, 19 ECO)
     - 0 router markers, DRC pass
     - 24,765
     - ``r14-tree-and-grid.rst``
   * - 32 (R26 release)
     - as run 31, commit 892a48e
     - ``make signoff`` in a clean clone: whole run with the release bars SIGNOFF PASS (29 passed), own checks and view
       checks pass, exit code 0, the same final DEF as run 31; release 1.3
     - +65.2 (sign-off, SS)
     - 0
     - +6.25 (sign-off, FF)
     - 10 tracks on 10 edges after repair
     - 3,725 (3,395 clock tree, 311 global route, 19 ECO)
     - 0 router markers, DRC pass
     - 24,765
     - ``r14-tree-and-grid.rst``
   * - 33
     - commit 1b51625: the delay line's split hold and admission by the queues' peak, built at commit 4954ace with
       the flow of release 1.3
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone: whole run SIGNOFF PASS (28 passed); the port-buffer
       check failed (``rst_n`` behind two buffers) and the clock tree drew 7.51 mW, over its 7.31 mW budget
     - +61.1 (sign-off, SS)
     - 0
     - +6.17 (sign-off, FF)
     - not read (logs lost with the machine)
     - 4,356
     - 0 router markers, DRC pass
     - 24,891
     - ``r15-source-pause-and-admission.rst``
   * - 34
     - as run 33, commit 0ec437f: a repair buffer behind a port's buffer folded into it in the ECO round
     - stopped in its sign-off run once the tree's power was known (the tree of run 33)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not run
     - 24,891
     - ``r15-source-pause-and-admission.rst``
   * - 35
     - as run 33, commit 225f384: leaves of up to 64 sinks within 80 um at 45 ps
     - stopped in its ECO round once the port-buffer check on the placed netlist failed on the same chain
     - not read
     - not read
     - not read
     - not read
     - not read
     - not run
     - 24,891
     - ``r15-source-pause-and-admission.rst``
   * - 36 (tree trials)
     - as run 33
     - clock tree stage alone on the placement of run 33 and on the folded one that run 37 keeps: sink groups, their
       span and the leaf slew, seven trials (``make tree-trial``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 24,891
     - ``r15-source-pause-and-admission.rst``
   * - 37 (R27)
     - as run 33, commit d5bedeb (layout inputs of commit 400ecd2): port buffer chains folded at placement and in the
       ECO, leaves of up to 64 sinks within 80 um at 50 ps
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone: whole run SIGNOFF PASS (28 passed), own checks and
       view checks pass
     - +36.5 (sign-off, SS)
     - 0
     - +6.15 (sign-off, FF)
     - 11 tracks on 11 edges after repair
     - 2,987 (2,673 clock tree, 303 global route, 11 ECO)
     - 0 router markers, DRC pass
     - 24,891
     - ``r15-source-pause-and-admission.rst``
   * - 38 (R27 release)
     - as run 37, commit 39cc442
     - ``make signoff`` in a clean clone: whole run with the release bars SIGNOFF PASS (29 passed), own checks and view
       checks pass, exit code 0, the same final DEF as run 37; release 1.4
     - +36.5 (sign-off, SS)
     - 0
     - +6.15 (sign-off, FF)
     - 11 tracks on 11 edges after repair
     - 2,987 (2,673 clock tree, 303 global route, 11 ECO)
     - 0 router markers, DRC pass
     - 24,891
     - ``r15-source-pause-and-admission.rst``
