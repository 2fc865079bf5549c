===================
Run 13: spare cells
===================

Before the base masks are frozen, the block needs spare cells so that a late fix can be made in metal only. Layout
R24 had none. The flow now places 57 groups of 18 spares after the first global placement, 45 on ``VDD`` over the
core and 12 on ``VDD_TEL`` inside ``PD_TEL``, and fixes them at once (``flow/spares.tcl``, specification, section
Spare cells). The RTL, the clock tree settings and the port buffering are those of R24.

The layout was built from the R24 build with ``make place`` and ``make final`` on 4 threads, the floorplan and global
placement included, because the hook settings changed. No ECO round was run, so the figures are those before the ECO.

First attempts
==============

The first spares were created as placed cells and fixed after detailed placement. The legalizer moved one flop of
the group north of the record memories into the row that ends 0.03 um inside the memory's 2.16 um halo, and the spare
check failed::

  spares:   spare_g47_flop1 stands on a memory, its halo or a placement blockage

The groups are now placed on free sites clear of the taps and fixed when they are created, so that detailed placement
moves the other cells around them. The first run also stopped on connecting a tie to a spare that was already
``dont_touch``, so the flag is now set last.

Results
=======

The placement checks passed with the spare flops' 114 clock pins as the only unclocked register pins::

  spares: 57 groups, 1026 cells, 147.10 um2, 29 groups moved off their grid point
  place checks: setup is clean but for 114 spare flop clocks tied low

.. list-table:: R24 (release 1.1) against the first layout with spares
   :header-rows: 1

   * - Figure
     - R24
     - With spares
   * - Standard cells, placed
     - 93,547, 16,383.6 um2
     - 94,629, 16,533.1 um2
   * - Standard cells, final
     - 100,548, 17,234.7 um2 (after the ECO)
     - 100,695, 17,474.2 um2 (before an ECO)
   * - Utilization, final (``check-outline``)
     - 46.60% (after the ECO)
     - 47.00%
   * - Spares, area
     - none
     - 1,026, 147.10 um2 (0.89% of the placed cells), ties 2.49 um2
   * - Farthest row point from a group (``check-spares``)
     - none
     - 37.3 um main, 36.9 um ``PD_TEL``
   * - Sign-off timing run before the ECO
     - setup +46.0 ps, hold +2.2 ps
     - setup +51.8 ps, hold +3.9 ps; electrical 19 of 19
   * - Hold buffers, tree and global route
     - 3,559
     - 3,991 (3,722 and 269)
   * - Router markers
     - 0
     - 0

On the final layout ``check-outline``, ``check-spares``, ``check-scan-shift`` (32 chains, 24,750 flops, 114 spare
flops off the chains), ``check-tel-clamps``, ``check-teloff-x`` and ``check-reset-x`` pass, and ``check-floorplan``
passes on the placed one (46.9% at the outline with the spares). The placed netlist with the spares is equivalent to
the RTL (``make eq``). The sign-off run of the parasitics, slack and electrical checks passed every item and named no
spare.

The 432 more hold buffers after the tree come with a new global placement. Whether the spares cause them was not
checked, and neither was the ECO round on this layout or a whole sign-off run.
