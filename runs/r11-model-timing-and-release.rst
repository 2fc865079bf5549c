==========================================================
Run 11: timing models timed as sign-off, release 1.0 again
==========================================================

Layout R23 (the RTL of commit e95f62e in the outline of 351.00 x 175.50 um) was built again on a new machine with
``make final``, a sign-off run of the parasitics, slack and electrical checks and ``make eco``. The flow repeats, so
the layout is the one of runs 18 to 20. This record covers the cause and the fix of the one open item of run 20, the
model check of the hand-off views (``views_model``), and the release run that followed.

Cause of the model difference
-----------------------------

On run 20 the slow model's ``apb_*`` input setup slack was 5.32 ps under flat timing, at the path from ``apb_psel``
to the enable of clock gate ``clockgate$_2``, whose clock pin is on the ``pclk`` port's net. The model's arc was
250.92 ps, where the flat path had 180.77 ps of data delay and 64.32 ps of setup.

The same path was timed in the router's session that writes the models, with the model session's constraints,
parasitics and port slews, and in OpenSTA with the view's netlist and SPEF. Every stage agreed within 1.1 ps but one:

.. code-block:: text

   stage                          OpenSTA, flat     router, model session
   _060746_ (AO32x1) B1 ^ -> Y ^  46.280 ps         50.681 ps
   of which the library table     44.08 ps x 1.05   44.078 ps x 1.05
   inputs switching together      none              4.190 ps x 1.05

The router times the inputs of a gate that carry one signal as switching together, and adds a delay for it to
the arc. Sign-off, and OpenSTA at the chip, time each input alone. The model therefore held 4.4 ps on this gate that
flat timing does not, and the rest of the 5.8 ps came from the port slews and the table lookup. The other port groups
moved by up to 0.63 ps with it (hold of the ``rec_*`` and ``s_axis_*`` inputs, slow corner).

Fix
---

The model session now times each gate input alone before it writes a model: ``tools/view_timing.tcl`` (commit
89a56e1), sourced by ``flow/write_views.tcl`` and by the bad-model case (commit 0ebdebf). The layout flow itself keeps
the joint timing, which is the more pessimistic. The check, its tolerance of 3 ps, its wrapper and its constraints are
unchanged. With nothing open, ``signoff/pending`` is empty again (commit d7147b3).

On the rebuilt R23, after the ECO, ``make check-views``:

.. code-block:: text

   views abstract: PASS 2117 signal pins match the layout, supply pins at 75 bump sites
   views model: slow apb_* inputs setup: flat 5632.46 ps, model 5631.54 ps, difference -0.92 ps: pass
   views model: PASS 24 slacks at the slow corner within 3 ps
   views model: fast apb_* inputs setup: flat 5806.44 ps, model 5805.61 ps, difference -0.83 ps: pass
   views model: PASS 24 slacks at the fast corner within 3 ps
   views supplies: PASS 305882 cells, 87502 on VDD_TEL and 218380 on VDD

The largest difference of the other 46 slacks is 0.66 ps (``s_axis_*`` outputs, setup, slow). Before the ECO, the
same models agreed within 0.92 ps (slow) and 0.83 ps (fast) too. The bad-model case
(``make check-views-model-case``, a slow model written before the parasitics are read, with the same timing settings)
still fails, with all 24 slacks off by 3.19 to 201.56 ps::

   views model: slow stat_* outputs hold: flat 96.07 ps, model -23.51 ps, difference -119.58 ps: FAIL
   check-views-model-case: the model without parasitics failed, as it must

A slow model written from the constraints with their driving cells, after the same settings, came out byte for byte
the same as the one without them.

Release run
-----------

``make signoff`` ran in a clean clone of commit d7147b3 with an empty build folder. It took 143 minutes, against 87
for the release run of commit 94535d6, because it shared the machine with the bench work below for most of the time
(the whole run alone took 104 minutes, against 68). It rebuilt R23 with the same figures: the parasitics run before the
ECO read +46.1 ps of setup and +5.3 ps of hold, and the ECO added 2,141 hold buffers (21,332 in all, overflow 1 track
on 1 edge, by ``make run-figures``). Its whole run applied the release bars::

   PASS  slack        54 of 54 items passed, 2031 s
   PASS  ir           3 of 3 items passed, 3013 s
   PASS  sdc          33 of 33 items passed, 6243 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kamakura_tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks, the 140-byte estimate, the drop of each rail and the views with their checks followed, and the target
ended with exit code 0::

   tel clamps: PASS 298 crossing nets, 298 clamps
   slvt share: PASS SLVT 1.12% of cells, limit 28%
   outline: PASS utilization 48.33%, aspect ratio 2.0000
   scan shift: PASS 32 chains, 24650 flops shifted
   reset x: PASS no control output unknown after reset
   teloff x: PASS 48 frames (strip 16, decap 16, pass 16) over 386 cycles
   teloff rail: PASS 327 cycles, no main-rail flop or output differs from the reference run; rail off: PASS 48 frames (strip 16, decap 16, pass 16) over 386 cycles
   teloff x rtl: PASS 48 frames (strip 16, decap 16, pass 16) over 386 cycles
   drop: PASS 3 rails within 2.4%          (full load and the 140-byte stream)
   views abstract: PASS 2117 signal pins match the layout, supply pins at 75 bump sites
   views model: PASS 24 slacks at the slow corner within 3 ps
   views model: PASS 24 slacks at the fast corner within 3 ps
   views supplies: PASS 305882 cells, 87502 on VDD_TEL and 218380 on VDD
   make signoff rc=0

The model check gave the same 48 slacks as the rebuild above, to the hundredth of a picosecond.

.. list-table::
   :header-rows: 1

   * - Item
     - Release run of 94535d6 (run 20)
     - Release run of d7147b3 (run 22)
   * - Whole run with the release bars
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Own checks and drop of each rail
     - pass
     - pass
   * - ``apb_*`` input setup, model against flat (slow / fast)
     - -5.32 / -3.17 ps, FAIL
     - -0.92 / -0.83 ps, pass
   * - ``make signoff`` exit code
     - 1
     - 0

Bench after the release
-----------------------

The whole run reported five mutants that the bench did not catch (three of the 30 drawn over all modules, two of the 20
in control logic), within the bars. The bench now holds ``m_axis_tkeep`` contiguous and low-aligned in every cycle,
valid or not, which the interface states of the output keep, and so catches mutant 6 (a keep bit inverted in reset).
``signoff run --only bench,coverage,mutants`` on that bench passed, with 28 of 30 and 18 of 20 mutants caught and
coverage unchanged (99.74% of lines, 99.51% of branches). ``tests/README.rst`` gives the reasoning for the four that
still survive, none of which changed an output in the runs and analysis made here. This change came after commit
d7147b3, so the release run above used the earlier bench. A whole run with the release bars at commit 527054e, on
R23 as rebuilt in the working checkout (first section), then judged the new bench with everything else in 107
minutes::

   PASS  mutants      2 of 2 items passed, 793 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kamakura_tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant figures were 93.3% of the draw over all modules and 90% in control logic, with the same four survivors.

What was not run: LVS of the netlist with supplies against the GDS, a power-aware read of the UPF, and a check of the
abstract's obstructions. A read of the UPF by OpenROAD's ``read_upf`` on the final DEF stopped at its first line
(``invalid command name "upf_version"``). Of the file's commands, that OpenROAD has only ``create_power_domain``,
``set_isolation`` and ``set_level_shifter``, and none for the supply ports and nets or the power states, so it gives
no power-aware read. A fast model written with both corners loaded, tried once on the rebuilt R23, came within
0.03 ps of the one-corner model in every setup, hold and clock-to-output arc, but gave the ``clk`` pin the slow
corner's minimum period (960.9 ps for 528.8 ps). ``make views`` writes each corner alone, so its models are not
affected.
