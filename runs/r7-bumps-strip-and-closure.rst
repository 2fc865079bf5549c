====================================================================
Run 7: bumps for the record strip, its clock tree, layouts R9 to R17
====================================================================

Layouts R9 to R17 were built by ``make final`` from the frozen RTL (commit 2da5543) to close what the whole run on
R8 had left open: the drop of ``VDD`` (8.07%) and ``VSS`` (2.53%), two slew misses and seven ports without a buffer,
and a hold miss on a scan input. Each layout was judged by short sign-off runs (``--only parasitics,slack,electrical``
or ``--only power,ir``) before the next one started. The flow takes about ten minutes from synthesis to GDS.

Drop
----

R8 had no ``VDD`` bump within 90 um of the record strip under ``PD_TEL`` or of the egress band east of it, because
the domain's M8 and M9 straps are ``VDD_TEL`` and ``VSS`` and the bump lattice was centred on the domain. R9 anchors
the lattice to the die's south-east corner, makes the strip tall enough for a row of ``VDD`` bumps and keeps the
domain clear of the easternmost power column. R10 halved the M8 pitch, because the rows just north of the domain
were 20 um from the nearest ``VDD`` strap. R10's remaining ``VSS`` miss sat under a pile of clock buffers at the
strip's south-east end, and M8 was halved again for R13 to R16. At 5 um the grid builder left the power straps on
M8 almost without vias (R16: 53 M7-M8 and 14 M8-M9 via arrays on ``VDD`` against 1,171 and 333 on ``VSS``), which
the whole run on R16 showed as 16.8% on ``VDD`` and 28.6% on ``VDD_TEL``, with ``VSS`` under 1%. R17 returns to
10 um, where its placed grid has 450 and 122 via arrays on ``VDD`` and 152 and 40 on ``VDD_TEL``.

.. code-block:: text

   R9   fail drop/VDD: 2.889 % (at most 2.4), 20.2 mV at clkbuf_leaf_120__020555_ (236.952, 107.19)
   R9   fail drop/VSS: 2.5736 % (at most 2.4), 18 mV at clkbuf_leaf_188__020554_ (343.926, 4.32)
   R10  fail drop/VSS: 2.5606 % (at most 2.4), 17.9 mV at clkbuf_leaf_144__020554_ (342.576, 3.24)

R13's power and drop run read ``VDD`` 29.0% and ``VDD_TEL`` 27.9% for the same reason as R16.

Record strip and its clock tree
-------------------------------

The whole strip was an exclusive fence. The tree builder's legalizer keeps other cells out of such a fence, so every
clock buffer that serves the record port's flops was pushed to the strip's ends. On R14 each of about 500 record
flops had a ``BUFx16f`` leaf of its own up to 90 um away, and the root buffer of the record port's gated clock stood
93 um from its clock gate. R12 showed the same tree as 0.39 ns of slew and 43.6 ps hold misses at the slow corner,
and R14's ECO needed 2,014 hold buffers for seven ends, which cost 23 ps of setup. From R15 only the strip's lower
5.4 um are fenced. Its flops then hang on about twenty leaves of some 32 flops each, right above them, and the root
buffer stands beside its gate.

.. code-block:: text

   R12  fail slew/func/SS: 2 pins over; worst clkbuf_0__020554_/A 0.3936 ns (at most 0.32)
   R12  fail hold/func/SS: -0.043592 ns (at least 0), u_rec_port.skid_data[90]$_DFF_P_/QN to
        u_rec_port.rec_tdata[90]$_DFFE_PP_/D; 119 of 51146 endpoints miss

Outline
-------

With the strip's one-flop leaves gone, R15 read 46.98% at the outline with a cell growth of 1.40. A growth of 1.37
gives a core of 174.42 um, which holds five rows of bumps only with pads of 7 um radius, so R16 uses both. R16
reads 47.78% after its ECO, within the own check's 47.5% to 48.5%.

Ports, slew and hold
--------------------

From R9 the scan stitch puts a buffer after each ``scan_in`` port and after each telemetry chain's ``scan_out``
clamp, and drivers in ``PD_TEL`` of the nets that repair leaves alone (domain to clamp) are raised to twice the unit
drive. R9's electrical check passed on every item. The ECO round now reads only the sign-off run's parasitics
(about three minutes) and repairs hold with a 4 ps margin, because on R9 its figure before repair matched sign-off's
within 0.02 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup, tree / global route / sign-off (ps)
     - Hold, global route / sign-off (ps)
     - Drop, sign-off
     - Outline
   * - R9
     - lattice at the south-east corner, tall strip, port buffers
     - -373 / +31.3 / +19.0
     - +9.8 / -2.9
     - VDD 2.89%, VSS 2.57%
     - 357.48 x 178.74 um, 47.55% after ECO
   * - R10
     - M8 every 10 um
     - -64.7 / +39.1 / not run
     - +7.5 / not run
     - VDD and VDD_TEL pass, VSS 2.56%
     - 356.40 x 178.20 um, 47.33% before ECO
   * - R12
     - pads of 7.5 um, growth 1.40, reset pins referred to their clocks
     - -216 / +29.4 / +50.0
     - +7.2 / -43.6 (slow corner)
     - not run
     - 355.32 x 177.66 um, 47.86% before ECO
   * - R14
     - M8 every 5 um
     - -237 / -2.4 / -0.8 (before ECO)
     - +9.3 / +1.0 (before ECO)
     - not run
     - not read
   * - R15
     - strip fenced in its lower rows only
     - -77.2 / +33.7 / not run
     - +8.4 / not run
     - not run
     - 46.98% before ECO
   * - R16
     - pads of 7 um, growth 1.37
     - -71.5 / +56.7 / +66.6 (before ECO)
     - +1.9 / -2.1 (before ECO)
     - VDD 16.75%, VDD_TEL 28.61% (grid without vias, see above)
     - 353.16 x 176.58 um, 47.78% after ECO
   * - R17
     - M8 every 10 um again, R16's outline
     - -39.4 / +30.1 / +44.9 (before ECO)
     - +10.1 / +3.0 (before ECO)
     - see ``r8-whole-runs-r17-r19.rst``
     - 353.16 x 176.58 um, 47.61% after ECO

Setup before repair after the tree is read with estimated wires. R11 (pads of 7.5 um) was stopped in its tree step
when the reset pins' input delays went in, and R13 (M8 every 5 um with the R12 outline) was superseded by R14. Every
layout routed with no router marker.

R16's ECO (``make eco SIGNOFF_TIMING=build/so_par_r16``) read setup +66.6 ps and hold -2.06 ps with sign-off's
parasitics, buffered five output ports, added 2,151 hold buffers and left +56.9 ps and +9.7 ps on global-route
estimates, with no router marker. The whole sign-off run on the ECO'd R16 (commit ac72956) passed every layout,
timing-slack, power and function check that it reached but failed ``ir`` with the figures above; its build folder was
lost with the machine before its timing audits had ended, so none of its report is kept here.

R17 is the flow of commit b8b8393. Its ECO (``make eco SIGNOFF_TIMING=build/so_par_r17``) read setup +44.9 ps and
hold +2.98 ps with sign-off's parasitics, buffered four output ports, added 2,144 hold buffers and left +30.2 ps and
+9.7 ps on global-route estimates, with no router marker. The whole sign-off run on it is recorded in
``r8-whole-runs-r17-r19.rst``.
