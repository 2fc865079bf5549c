===============================
Kamakura-TSU integration notes
===============================

Kamakura-TSU is delivered as one hardened block, ``kamakura_tsu``, built flat
in ASAP7 with a fenced telemetry domain (``PD_TEL``) on its own rail. The
packet broker holds 16 copies, one for each 400G port. These notes tell you
what the chip must provide around each copy. The ports and registers are in
the interface document, and the function is in the specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.0 GHz
     - Clocks everything but the APB bridge, including the statistics bus
       and the telemetry domain
   * - ``pclk``
     - 100 MHz
     - APB bridge only

The two clocks need no relation in frequency or phase, because every crossing
inside the block is synchronized. In scan shift you run both at 100 MHz. The
block gates its own clocks, and you provide each clock free-running.

Port budgets count from the mean arrival of the clock at the block's
registers, so balance the chip's tree to the insertion delay that the block's
timing model gives, and keep the neighbours' registers within the same
window.

Resets
======

``rst_n`` and ``presetn`` are asynchronous at the pins and active low. Each
reaches only its reset synchronizer, which asserts at once and releases on the
second edge of its clock. You may assert and release the two in any order, and
either alone. Keep both clocks running while a reset is released, because the
release needs their edges, and ``rst_n`` is also synchronized into ``pclk``.

Hold ``rst_n`` low until ``VDD`` is stable and ``clk`` is running. A core reset
returns every register to its reset value, so software must write ``CTRL``,
``INT_PORT`` and ``TEL_CTRL`` again after one. A reset of the APB side alone
(``presetn``) leaves the core and its registers running.

When ``rst_n`` cuts a frame or a record, the block does not complete it. The
packet source must start a new frame after the reset, and the packet sink and
the record exporter must discard the part of a frame or record that they
received before it.

Power control
=============

The chip's power controller drives ``pwr_tel_clamp`` on the ``clk`` side
(500 ps budget) and cuts ``VDD_TEL`` at its regulator.

To power the telemetry domain down:

#. Raise ``pwr_tel_clamp``.
#. Wait at least two ``clk`` cycles.
#. Cut ``VDD_TEL``.

To power it up:

#. Restore ``VDD_TEL`` with ``pwr_tel_clamp`` still raised, and wait until
   the rail is stable.
#. Keep ``pwr_tel_clamp`` raised for at least 4 more ``clk`` cycles.
#. Lower ``pwr_tel_clamp``.

While the domain is held, by the clamp or by the core reset, its clock gate
still passes clock edges, so that its synchronous reset reaches every flop.
The 4 cycles after the rail is restored give the reset that time before the
clamp falls, so ``clk`` must be running then.

Keep ``pwr_tel_clamp`` raised from chip power-up until ``VDD_TEL`` is stable.
The block's clamp register resets to clamped, but it follows the pin from the
first edge after the core reset. If the controller raises the clamp while a
record is leaving, the block completes that record with zero words and counts
it in ``REC_CUT``. To lose no record, wait for ``pwr_tel_idle`` before you
raise the clamp. ``pwr_tel_idle`` is 0 while the domain is clamped.

Scan shift forces the clamp off, so ``VDD_TEL`` must be on during scan test.

Copies
======

The 16 copies are identical, with one GDS and one set of views. Each has its
own packet, record, statistics, APB, power-control and scan ports. Each
decodes 12 address bits, so give each copy its own 4 KB window on the APB.
Where several copies share one ``VDD_TEL`` regulator, raise the clamp of every
copy on that rail before you cut it, and lower them only once the rail is
stable again. Each copy brings its own 32 scan chains. If you join chains
across copies, join only chains of the same clock.

Statistics bus
==============

``stat_in`` enters on the south edge and ``stat_out`` leaves on the north
edge, two ``clk`` cycles later. The two flop stages are plain flops with no
reset and no enable, and they are on no scan chain, so the latency is exactly
two cycles in every mode, scan shift included, in both power states and
through every reset. After the clock starts, ``stat_out`` is unknown for two
cycles. If the bus passes through several copies, it gains two cycles in
each. The bus runs on M5 and M7 over the beat-buffer columns, with
its flop stages just south and north of them.

Port budgets
============

The budgets below are the delay outside the block. For an input, the
neighbour's clock-to-output and the wire to the pin must fit within it. For an
output, the wire from the pin and the neighbour's setup must fit within it.
The block meets hold with an external delay of 0 ps on every port. The block assumes a ``BUFx4_ASAP7_75t_R`` driving each
input and 4 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 22 15 13 50

   * - Interface
     - Edge
     - Budget
     - Neighbour
   * - Packet in
     - west
     - 450 ps
     - Packet source. ``s_axis_tready`` has the same budget.
   * - Packet out
     - east
     - 500 ps
     - Packet sink. ``m_axis_tready`` has the same budget.
   * - Record out
     - south
     - 550 ps
     - Record exporter, across the die. ``rec_tready`` has the same budget.
   * - Statistics bus
     - south in, north out
     - 400 ps
     - The bus's neighbours on either side
   * - Power control
     - north
     - 500 ps
     - Power controller
   * - APB
     - north
     - 4.0 ns
     - APB master, on ``pclk``
   * - Scan
     - north
     - 4.0 ns
     - Scan controller, in shift (40% of the shift period)

Every port of the packet, record and power-control interfaces is registered
at the block boundary, and both packet readies come from or go straight into
skid registers.

Power grid, bumps and drop
==========================

The block has its own grid on M8 and M9 and its own bumps on M9, at a 40 um
pitch for each net, with pads of 7 um radius. Over the telemetry region the
straps and bumps are ``VDD_TEL`` and ``VSS``, and elsewhere ``VDD`` and
``VSS``. Layout R18 has 35 ``VDD``, 10 ``VDD_TEL`` and 32 ``VSS`` bumps, and the
lowest row of ``VDD`` bumps stands 8.08 um from the south edge, over the main-rail
strip below the telemetry region. Feed every bump. The sites are listed as the
feed points under ``[power]`` in ``signoff/kamakura_tsu.toml``.
The block uses M1 to M7 for signals and M8 and M9 for its grid, so the chip
routes nothing over it.

Static drop adds up across the levels of the hierarchy, so the chip's limit is
divided between them. The block takes 2.4% of the supply on each rail at full
load (3% at 1.25 times that load), measured from its bumps. The drop in the
chip's package, bumps and regulator comes on top of it, so it must fit in the
part of the chip's limit that the block leaves. The drop figures for both
rails come with the hand-off, and the LEF carries the supply pins on M9.

Scan
====

The block has 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]`` with one
``scan_en``. Chains 0 to 24 hold main-rail ``clk`` flops (about 760 each in
the placed run), chains 25 to 30 the telemetry domain's ``clk`` flops (about
930 each), and chain 31 the 66 ``pclk`` flops. No chain holds more than 1,000
flops, and each ends on a flop with a reset, so every ``scan_out`` is known
after a core reset. The statistics bus flops and the reset synchronizer flops
are on no chain. Each chain links the inverted output of one flop to the scan
input of the next, so data is inverted at every flop along it, and a chain of
an odd number of flops returns a 0011 flush as 1100. The flops of each chain,
in order, are listed with the hand-off, and their number is set at RTL
freeze. ``scan_en`` also drives the test enable of every clock gate.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - What it is for
   * - GDS
     - The layout, merged into the chip's GDS
   * - LEF
     - Abstract for placing the block and routing to its pins, with its
       obstructions on M1 to M9
   * - Liberty
     - Timing model of the ports at the slow and fast corners, for the
       chip's static timing
   * - Netlist
     - The final Verilog netlist, for the chip's gate-level simulation, LVS
       and equivalence checks
   * - SPEF
     - Extracted parasitics, for flat timing across the hierarchy
   * - SDC
     - The block's constraints for each mode (``func``, ``teloff``,
       ``shift``), with the port budgets and every exception and its reason
   * - UPF
     - Power domains, supplies, power states and the isolation on
       ``PD_TEL`` outputs, which the RTL clamps realize

The hand-off also includes the drop results for both rails and the four-state
simulation of the final netlist with the telemetry rail off.

Estimated memory views
======================

The kit has no two-port memory of the sizes used, so the views of
``tsu_ram2p_256x64`` and ``tsu_ram2p_256x128`` are generated by a script in the
project. Their timing is taken from the kit's single-port macro of the same
size (218 ps clock to output, 50 ps setup and hold), their Liberty is
typical-only, and their area is 1.3 times the single-port macro's. Their
power for the drop analysis is taken as 3 mW for each 256x64 and 5 mW for each
256x128 memory.

Everything that depends on these views is an estimate until compiler views
replace them:

* timing of the paths into and out of the ten memories, which carry a 10%
  derate for their typical-only view,
* the core area, and with it the outline and utilization,
* the power and the static drop on both rails,
* the LVS of the memories, which are compared at their pins only.
