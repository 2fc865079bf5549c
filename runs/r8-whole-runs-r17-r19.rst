=================================================================
Run 8: whole sign-off runs on layouts R17 to R19, last RTL change
=================================================================

Layout R17 is the flow of commit b8b8393 on the frozen RTL. It was built by ``make final``, timed by
``signoff run signoff/kamakura_tsu.toml --only parasitics --out build/so_par_r17``, repaired by
``make eco SIGNOFF_TIMING=build/so_par_r17`` and judged by one whole run::

   signoff run signoff/kamakura_tsu.toml --record --out build/signoff_full

The project's own checks then ran on its final netlist and DEF (``make -k own-checks CHECK_NETLIST=build/flow/kamakura_tsu.v
CHECK_DEF=build/flow/kamakura_tsu.def``). The four-state run after reset failed, which asked for the last RTL change
(commit e125d5a). Layout R18 is that RTL with the flow of commit 367ea75, and layout R19 adds one flow change (commit
19941bf); both were built and judged the same way.

Whole run on R17
----------------

Sign-off 1.6d, commit b8b8393, 58 minutes on the 15-core machine beside other runs. Every check passed.

.. code-block:: text

   PASS  size         2 of 2 items passed, 55 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  bench        14 of 14 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  grid         9 of 9 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  crossings    9 of 9 items passed, 322 s
   PASS  lvs          7 of 7 items passed, 702 s
   PASS  rtl          6 of 6 items passed, 785 s
   PASS  electrical   19 of 19 items passed, 919 s
   PASS  slack        54 of 54 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 935 s
   PASS  gatesim      20 of 20 items passed, 1051 s
   PASS  drc          3 of 3 items passed, 1492 s
   PASS  power        4 of 4 items passed, 1555 s
   PASS  routing      5 of 5 items passed, 1722 s
   PASS  ir           3 of 3 items passed, 1800 s
   PASS  exceptions   3 of 3 items passed, 3460 s
   PASS  constrained  26 of 26 items passed, 3463 s
   PASS  clocks       24 of 24 items passed, 3463 s
   PASS  sdc          33 of 33 items passed, 3466 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kamakura_tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ir    drop/VDD: 0.96686 % (at most 2.4), 6.77 mV at u_beat_buffer.g_slice[3].u_ram.u_macro (96.168, 75.516)
   ir    drop/VDD_TEL: 0.90157 % (at most 2.4), 6.31 mV at u_tel.u_buffer_low.u_macro (212.376, 38.412)
   ir    drop/VSS: 1.13 % (at most 2.4), 7.91 mV at _065118_ (26.082, 96.66)
   power total: 91.22 mW on the run +test=workload, mode func, corner TT

Figures of the R17 run: setup +51.1 ps at the slow corner in func and teloff (+614 ps in shift), hold +9.8 ps at the
fast corner in every mode, 156,808 timed ends, clock skew 45.6 ps, 81,781 synthesized cells, 115,390 placed
instances, utilization 47.94% as sign-off counts it, wire 1,115,192 um, coverage 99.74% of lines and 99.50% of
branches, 90% of both mutant sets caught. Power 91.22 mW over the workload's load window from 442 to 9442 ns:
memories 34.50 mW, sequential 24.32 mW, combinational 23.49 mW, clock 8.90 mW.

Own checks on R17
-----------------

.. code-block:: text

   tel clamps: PASS 298 crossing nets, 298 clamps
   slvt share: PASS SLVT 0.81% of cells, limit 28%
   outline: PASS utilization 47.61%, aspect ratio 2.0000
   scan shift: PASS 32 chains, 24648 flops shifted
   reset x: ERROR scan_out[11] is x at 141.0 ns
   reset x: FAIL 200 unknown samples on 1 outputs
   teloff x: FAIL 5 errors, 5190 main-rail flops went unknown

Chain 11 ends on ``u_csum.acc_enable_q``, which takes ``main3_enable`` in every idle cycle, and ``main3_enable`` was
loaded only with a frame. A four-state run of the RTL with the same bench showed the same unknown, so the cause is
the RTL and not the netlist. Commit e125d5a resets ``main3_enable`` and ``early3_enable``. R17's placed netlist fails the
same way.

The synthesized area of the changed RTL is 3.7 um2 smaller, which moved the derived core by one row pair and stopped
the floorplan (no ``VDD`` bump row within 27 um of the core's north edge). Commit a81d813 fixes the core height at
174.420 um, the outline of R17.

The telemetry-off run failed with 5,190 main-rail flops going unknown, the first ``u_realign.fine_select`` (after the
RTL change; before it, ``u_csum.acc_enable_q``). The same flops go unknown when the domain is not forced at all:
they are registers without reset that take unknown data in idle cycles. That run cannot tell such unknowns from
those that the rail would cause, so commit 367ea75 adds ``check-teloff-rail``, which runs the bench twice, with the
domain forced and with it simulated, and compares every main-rail flop and output. ``check-teloff-x`` stays as it
is, and still fails.

Whole run on R18
----------------

R18 is commit 367ea75: the RTL of commit e125d5a, the fixed outline and the new own check. Its ECO read setup
+39.4 ps and hold -1.95 ps with sign-off's parasitics, buffered no port, added 2,226 hold buffers and left +28.1 ps
and +8.7 ps on global-route estimates, with no router marker. The whole run (63 minutes, with the CI run beside it)
failed one check:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 3767 s
           fail slew/func/TT: 85.924 ps (at most 60), u_tel.record_rst_n$_DFF_P_/CLK; 3 of 25198 pins over
           fail slew/teloff/TT: 85.924 ps (at most 60), u_tel.record_rst_n$_DFF_P_/CLK; 3 of 25198 pins over
           fail slew/shift/TT: 85.924 ps (at most 60), u_tel.record_rst_n$_DFF_P_/CLK; 3 of 25198 pins over
   SIGNOFF FAIL kamakura_tsu (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Every other check passed: setup +52.7 ps (slow corner, func and teloff), hold +7.7 ps (fast corner), drop 0.97%
on ``VDD``, 0.90% on ``VDD_TEL`` and 1.19% on ``VSS``, power 91.34 mW, 81,883 synthesized cells, utilization 48.04%
as sign-off counts it. In R18 the post-tree step had hung all four clock pins of both record memories on one
``BUFx4`` leaf, ``clknet_leaf_33_u_tel__05587_``, which also clocks ``u_tel.record_rst_n`` and reaches 55 um to the
far memory; R17's tree had put them elsewhere (clock slew 49.1 ps at worst). From commit 19941bf the post-tree step
swaps the driver of every leaf that takes memory clock pins to a ``BUFx16f`` of its flavour (nine leaves in R19).

Own checks on R18's final netlist: tel clamps, SLVT share (0.72%), outline (47.72%), scan shift, reset x and
teloff rail pass; teloff x fails with 0 errors and 5,189 main-rail flops going unknown. The 140-byte estimate on
R18 (``signoff run signoff/kamakura_tsu.toml --only power,ir -D power_test=overload``) read 88.57 mW from 342 to
5742 ns and a drop of 0.97% on ``VDD``, 0.87% on ``VDD_TEL`` and 1.18% on ``VSS``.

Whole run on R19
----------------

R19 is commit 19941bf. Its tree step swapped nine leaves that take memory clock pins from ``BUFx4`` or ``BUFx8`` to
``BUFx16f``, and it read +76.4 ps setup and +9.4 ps hold at global route. Its ECO read +76.0 ps and +2.58 ps with
sign-off's parasitics, buffered two output ports, added 2,237 hold buffers and left +52.9 ps and +9.9 ps on
global-route estimates, with no router marker. The whole run took 53 minutes, with the 140-byte estimate and the own
checks beside it.

.. code-block:: text

   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  bench        14 of 14 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  crossings    9 of 9 items passed, 282 s
   PASS  grid         9 of 9 items passed, 510 s
   PASS  lvs          7 of 7 items passed, 698 s
   PASS  rtl          6 of 6 items passed, 882 s
   PASS  electrical   19 of 19 items passed, 916 s
   PASS  slack        54 of 54 items passed, 937 s
   PASS  gatesim      20 of 20 items passed, 1018 s
   PASS  power        4 of 4 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1315 s
   PASS  mutants      2 of 2 items passed, 1323 s
   PASS  ir           3 of 3 items passed, 1538 s
   PASS  routing      5 of 5 items passed, 1589 s
   PASS  exceptions   3 of 3 items passed, 3185 s
   PASS  clocks       24 of 24 items passed, 3187 s
   PASS  constrained  26 of 26 items passed, 3187 s
   PASS  sdc          33 of 33 items passed, 3192 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kamakura_tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ir      drop/VDD: 0.967 % (at most 2.4), 6.77 mV at u_beat_buffer.g_slice[3].u_ram.u_macro (96.168, 75.516)
   ir      drop/VDD_TEL: 0.89857 % (at most 2.4), 6.29 mV at u_tel.u_buffer_low.u_macro (212.376, 38.412)
   ir      drop/VSS: 1.1543 % (at most 2.4), 8.08 mV at _065146_ (26.082, 95.58)
   clocks  slew/func/TT: 35.159 ps (at most 60), u_realign.s1_keep[5]$_DFF_P_/CLK; 0 of 25198 pins over
   power   total: 90.77 mW on the run +test=workload, mode func, corner TT
   size    cells: 81811 cells (at most 1.44e+05), buffers and ties aside; 96000 planned

Figures of the R19 run: setup +85.0 ps at the slow corner in func and teloff (+640.0 ps in shift), hold +6.7 ps at
the fast corner in every mode, 156,808 timed ends, clock skew 47.4 ps, port skew 25.5 ps, 81,883 synthesized cells,
113,516 placed instances, utilization 47.72% as sign-off counts it, wire 1,077,700 um, coverage 99.74% of lines and
99.50% of branches, 90% of both mutant sets. Power 90.77 mW from 442 to 9442 ns: memories 34.51 mW (estimates of
3 and 5 mW each), sequential 24.09 mW, combinational 23.16 mW, clock 9.01 mW, leakage 0.05 mW.

Own checks and estimates on R19
-------------------------------

.. code-block:: text

   tel clamps: PASS 298 crossing nets, 298 clamps
   slvt share: PASS SLVT 1.39% of cells, limit 28%
   outline: FAIL utilization 47.39% out of tolerance
   scan shift: PASS 32 chains, 24648 flops shifted
   reset x: PASS no control output unknown after reset
   teloff x: FAIL 0 errors, 5189 main-rail flops went unknown
   teloff rail: PASS 82 samples, no main-rail flop or output differs from the reference run; rail off: FAIL 0
     errors, 5189 main-rail flops went unknown; rail on: FAIL 0 errors, 5189 main-rail flops went unknown
   drop: PASS 3 rails within 2.4%

   overload: ir drop/VDD 0.96986 %, drop/VDD_TEL 0.86857 %, drop/VSS 1.1596 % (at most 2.4)
   overload: power total 88 mW on the run +test=overload, mode func, corner TT

The 140-byte estimate is ``signoff run signoff/kamakura_tsu.toml --only power,ir -D power_test=overload``, over the
overload run's window from 342 to 5742 ns. The outline check reads 47.39%, under its tolerance of 47.5% to 48.5%:
R19 needed less repair than R17 and R18, and the fixed core cannot shrink, because 174.42 um is the least even row
count that holds five rows of ``VDD`` bumps. R19's cells would fill 48% of a core 173.34 um tall. Both misses stand in
``signoff/pending``.
