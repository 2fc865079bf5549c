===============================
Kamakura-TSU integration notes
===============================

Kamakura-TSU is delivered as one hardened block, ``kamakura_tsu``, built flat in ASAP7 at 1.0 GHz with the
telemetry extractor (``u_tel``) in a fenced power domain, ``PD_TEL``, on its own rail ``VDD_TEL``. Everything else
is on ``VDD``, and both share ``VSS``. The packet broker holds 16 copies, one for each 400G port. These notes tell you
what the hand-off contains and what the chip must provide around each copy. The ports and registers are in the
interface document, and the function is in the specification.

The hand-off of release 1.4 is layout R27, the RTL of commit 1b51625 built by ``make signoff SIGNOFF_FLAGS=--record``
in a clean clone of commit d5bedeb (``make final``, the sign-off run's parasitics and ``make eco``). Figures marked
R27 are read from its views, from the project's own checks on its final netlist and from the whole sign-off run on it
that wrote the record (commit 39cc442). R27 has the ports, pins, outline, bumps, power grid, constraints and spare
groups of layout R26 of release 1.3. Its RTL mends two faults of release 1.3, so every cell and wire of R27 is new;
the flow now folds a lone buffer behind a port's buffer into it, and builds the clock tree's leaves of up to 64 sinks
within 80 um at a slew of 50 ps. Figures marked R26 come from the record run of R26 (commit 67ccf6a), R25 from that of
R25 (commit 61291df), R24 from that of R24 (commit 0385309), and R23 from layout R23 of release 1.0 (the RTL of commit
e95f62e). They stand where R27 was not measured again, and the text says so where it matters. The few figures that
none of these gave are those of layout R19 (commit 19941bf), marked R19.

Hand-off views
==============

``make views`` writes every view into ``build/flow/views/``. It takes the layout as ``make final`` and ``make eco``
left it (the ECO's database and GDS when the ECO ran) and never reruns either. The drop figures are read from the
report of a whole sign-off run on that layout, named by ``HANDOFF_REPORT`` (by default
``build/signoff_full/report.json``). ``make signoff`` runs the layout, the whole sign-off run, the views and their
checks in that order. You can also run the steps yourself::

  make final eco LAYOUT_THREADS=4
  signoff run signoff/kamakura_tsu.toml --out build/signoff_full
  make views LAYOUT_THREADS=4
  make check-views LAYOUT_THREADS=4

A missing database, grid log, GDS, sign-off report or simulation result stops ``make views`` with a message, and no
view is left empty. In the release runs of commits 94535d6 and d7147b3 ``make views`` wrote every view of R23, the
drop view among them, in the record run of commit 0385309 every view of R24, in the record run of commit
61291df every view of R25, the spare list among them, in the record run of commit 67ccf6a every view of R26, and in
the record run of commit d5bedeb every view of R27.
On R19 it took 2 min 17 s on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Contents
   * - GDS
     - ``kamakura_tsu.gds``
     - The signed-off layout with the memories merged, 172 MB (R27)
   * - Abstract
     - ``kamakura_tsu.lef``
     - Outline, every signal pin at its edge and layer, the supply pins ``VDD``, ``VDD_TEL`` and ``VSS`` on M9 at
       their bump sites, and obstructions on M1 to M9
   * - Timing model
     - ``kamakura_tsu_slow.lib``, ``kamakura_tsu_fast.lib``
     - Port timing in ``func`` at the slow (SS, 0.63 V, 100 C) and fast corner
   * - Netlist
     - ``kamakura_tsu.v``
     - The final netlist without supplies, taps, fill and decaps, for simulation and equivalence
   * - Netlist with supplies
     - ``kamakura_tsu_supplies.v``
     - Every cell, taps, fill and decaps included, with its supply pins on ``VDD``, ``VDD_TEL`` or ``VSS``
   * - Parasitics
     - ``kamakura_tsu_slow.spef``, ``kamakura_tsu_fast.spef``
     - Extracted RC of every net, for flat timing across the hierarchy
   * - Constraints
     - ``kamakura_tsu_func.sdc``, ``kamakura_tsu_teloff.sdc``, ``kamakura_tsu_shift.sdc``
     - The block's constraints of each mode, written flat
   * - Power intent
     - ``kamakura_tsu.upf``
     - Domains, supplies, power states and the isolation that the RTL clamps realize
   * - Drop
     - ``kamakura_tsu_ir.tsv``
     - Static drop of each rail, with its worst instance and location, from the sign-off report
   * - Power-off simulation
     - ``kamakura_tsu_teloff_sim.log``, ``kamakura_tsu_teloff_summary.txt``
     - The four-state run of the final netlist with the telemetry rail off, and its summary lines
   * - Spare list
     - ``kamakura_tsu_spares.tsv``
     - Every spare cell with its group, kind, cell, domain and place, checked against the final layout

On R27 each corner's parasitics take 179 MB, the netlist with supplies 31 MB, the netlist 15 MB, the timing models
6.1 MB (slow) and 6.4 MB (fast), each mode's constraints 0.9 to 1.0 MB, the abstract 0.34 MB and the spare list
0.07 MB.

Timing model
------------

The model covers the ``func`` mode. Each corner's model is written in a session that holds that corner alone, because
some model writers give the fast model the slow clock-to-output delays when both are loaded, which hides hold at the
top. It is written from the ``func`` constraints without their driving cells, because your own drivers are timed into
the model's pin capacitances, and a writer that counts the clock ports' driver into every arc would add about 25 ps.
On R19 a model written with the drivers came out the same, and so did a fast model written with both corners loaded.
On R23 the slow model written with the drivers came out byte for byte the same. A fast model written with both
corners loaded came within 0.03 ps of the one-corner model in every setup, hold and clock-to-output arc, but gave
``clk`` the slow corner's minimum period (960.9 ps for 528.8 ps).

The models time each input of a gate alone, as sign-off does. The router can also time inputs that carry one
signal as switching together, which adds a delay to the gate's arc that sign-off and your timer do not see; the model
session turns that off (``tools/README.rst``). Written with it on, R23's models read the ``apb_*`` input setup slack
5.3 ps (slow) and 3.2 ps (fast) under flat timing, at an AO32x1 on the path from ``apb_psel`` to the enable of clock
gate ``clockgate$_2``.

The model contains the block's clock tree. Its setup and hold arcs are referred to the ``clk`` and ``pclk`` pins and
already carry the block's 5% derates. Its clock-to-output arcs are nominal, so your global derate must apply to them
as to any cell (``set_timing_derate -early 0.95 -late 1.05`` scales delays, not checks). The insertion delay of
``clk`` and ``pclk`` is given as clock-tree path arcs.

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. To meet them,
clock the neighbouring registers at that arrival. The constraints refer each budget to the register nearest the mean.

.. list-table:: Reference arrival of the port budgets (R27, early to late, ps; R26 in brackets)
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``clk``
     - 288.0 to 340.5 (293.0 to 348.1)
     - 170.6 to 198.3 (173.3 to 203.9)
   * - ``pclk``
     - 76.8 to 97.4 (86.7 to 104.4)
     - 42.4 to 49.7 (50.2 to 59.7)

A chip that balanced its tree to R26's arrivals must move by these differences at R27: ``clk`` arrives 5.0 to 7.6 ps
earlier at the slow corner and 2.7 to 5.6 ps earlier at the fast one, and ``pclk`` 7.0 to 10.0 ps earlier at both.
The arrivals are those of the flat timing of ``make check-views-model`` in the record run of commit d5bedeb.

The model leaves out the exceptions that end at a clock, which are the bounds between ``clk`` and ``pclk``. No port
path crosses between the clocks, so no port's timing changes.

``make check-views-model`` times each model in a small wrapper with the ``func`` budgets and compares the worst setup
and hold slack of every port group with that of the block timed flat with its parasitics at the same corner. Every
group must agree within 3 ps. The 3 ps covers the table lookup of the model's arcs and the drivers' delay into the pin
capacitance in place of the port net, which together moved the slack of every group by no more than 2.10 ps on R27
(below), 2.30 ps on R26, 1.88 ps on R25, 0.96 ps on R24 and 0.92 ps on R23. It is under half the block's least hold
slack at the fast corner (6.15 ps, R27), and far under what a model that counts the clock driver (about 25 ps) or
lacks the derate on its clock-to-output arcs (5% of about 500 ps) would be off by.

.. list-table:: Port slack of R27 in the record run of commit d5bedeb, flat and in the model, slow corner (ps)
   :header-rows: 1

   * - Ports
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``s_axis_*``
     - 137.9 / 139.0
     - 67.0 / 65.6
     - 323.4 / 321.6
     - 151.8 / 152.9
   * - ``m_axis_*``
     - 43.9 / 43.9
     - 88.3 / 87.8
     - 203.2 / 201.1
     - 119.9 / 121.0
   * - ``rec_*``
     - 53.7 / 53.7
     - 55.3 / 54.7
     - 163.1 / 161.0
     - 123.2 / 124.3
   * - ``stat_*``
     - 274.4 / 275.0
     - 73.0 / 72.2
     - 437.4 / 435.9
     - 70.9 / 71.8
   * - ``pwr_*``
     - 166.0 / 166.9
     - 146.7 / 145.5
     - 267.2 / 265.4
     - 165.1 / 166.4
   * - ``apb_*``
     - 5620.5 / 5619.2
     - 40.7 / 41.0
     - 5756.4 / 5755.9
     - 145.7 / 145.9

.. list-table:: Port slack of R27 in the record run of commit d5bedeb, flat and in the model, fast corner (ps)
   :header-rows: 1

   * - Ports
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``s_axis_*``
     - 326.4 / 327.5
     - 18.4 / 17.0
     - 417.9 / 415.9
     - 76.6 / 77.6
   * - ``m_axis_*``
     - 239.7 / 240.0
     - 31.1 / 30.5
     - 343.9 / 342.3
     - 50.7 / 51.7
   * - ``rec_*``
     - 219.4 / 219.8
     - 15.3 / 14.7
     - 302.4 / 300.7
     - 49.5 / 50.5
   * - ``stat_*``
     - 440.9 / 441.5
     - 15.8 / 14.9
     - 490.2 / 488.3
     - 37.7 / 38.7
   * - ``pwr_*``
     - 320.9 / 321.8
     - 55.2 / 53.9
     - 369.8 / 368.1
     - 76.0 / 77.0
   * - ``apb_*``
     - 5800.6 / 5799.4
     - 12.4 / 12.7
     - 5869.2 / 5868.9
     - 62.9 / 63.0

On R27 the model reads up to 2.10 ps less setup slack than flat timing at the outputs, the most at the ``rec_*``
outputs at the slow corner. At the inputs it reads up to 1.08 ps more, but up to 1.27 ps less at ``apb_*``. Its hold
slack lies within 1.38 ps of flat timing either way, so ``make check-views-model`` passes at both corners.

Parasitics, constraints and netlists
------------------------------------

ASAP7 has one set of extraction rules, so both SPEF files come from the same rules. The two extractions of R25 (not
compared again on R26 or R27) give each of the 101,027 nets the same total capacitance and differ in fewer than 400 of
their 6.3 million lines, in the numbering of some internal nodes and in the fifth or sixth digit of some values.

The constraints of each mode refer the port budgets to a register's clock pin (``-reference_pin``), so read them with
the block's netlist and parasitics, in flat timing. They were written against the slow corner's parasitics and name
the slow corner's reference register, where sign-off picks one at each corner. On R27 the written constraints name
``u_realign.g_ring[0].ring_data_q[477]`` for ``clk`` and ``u_apb_bridge.bus_addr[4]`` for ``pclk``. Timed flat from
the netlist and parasitics, the ``clk`` budgets refer to ``u_beat_buffer.mark_bytes[11][1]`` at the slow corner and
``u_realign.g_ring[4].ring_data_q[47]`` at the fast one, and the ``pclk`` budgets to ``u_apb_bridge.bus_addr[4]`` and
``u_apb_bridge.u_ack_sync.stage2``. The written
constraints and flat timing therefore refer ``clk`` to different registers. The constraints keep the block's driving
cells (``BUFx4_ASAP7_75t_R`` on every input) and loads (4 fF on every output).

In the netlist with supplies, every cell under ``u_tel``, every member of the ``PD_TEL`` group (buffers that the flow
added inside the fence, and the fence's 12 spare groups) and every tap, fill and decap inside the fence is on
``VDD_TEL``. Every other cell is on ``VDD``, the clamps (``u_clamp_*``) and the record port (``u_rec_port``) included.
``make check-views-supplies`` checks this. R27 has 288,990 cells, the 1,026 spares and the 57 cells that tie their
inputs included, and 84,651 of them are on ``VDD_TEL`` (24,744 under ``u_tel``, 5,271 more from the group and 54,636
taps, fill and decaps in the region). R26 had 287,523 and 81,340, R25 287,195 and 81,296 (23,664 under ``u_tel``,
5,643 more from the group and 51,989 taps, fill and decaps in the region), R24 287,607 and 81,349, and R23 305,882 and
87,502.

Estimated memory views
----------------------

The kit has no two-port memory of the sizes used, so the views of ``tsu_ram2p_256x64`` and ``tsu_ram2p_256x128`` are
generated by a script in the project. Their timing is taken from the kit's single-port macro of the same size (218 ps
clock to output, 50 ps setup and hold), their Liberty is typical-only, and their area is 1.3 times the single-port
macro's. Their power for the drop analysis is taken as 3 mW for each 256x64 and 5 mW for each 256x128 memory.

Everything that depends on these views is an estimate until compiler views replace them:

* timing of the paths into and out of the ten memories, which carry a 10% derate for their typical-only view, and with
  it both timing models,
* the core area, and with it the outline and utilization,
* the power and the static drop on both rails,
* the LVS of the memories, which are compared at their pins only.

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
     - Clocks everything but the APB bridge, including the statistics bus and the telemetry domain
   * - ``pclk``
     - 100 MHz
     - APB bridge only, asynchronous to ``clk``

The two clocks need no relation in phase. In the functional modes ``clk`` must run at least four times as fast as
``pclk``. In scan shift you run both at 100 MHz. The block gates its own
clocks, and you provide each clock free-running. The constraints give 30 ps of setup and 10 ps of hold uncertainty and
5% derates on cells and nets.

Resets
======

``rst_n`` and ``presetn`` are asynchronous at the pins and active low. Each reaches only its reset synchronizer, which
asserts at once and releases on the second edge of its clock. You may assert and release the two in any order, and
either alone. Keep both clocks running while a reset is released, because the release needs their edges, and ``rst_n``
is also synchronized into ``pclk``.

Hold ``rst_n`` low until ``VDD`` is stable and ``clk`` is running. A core reset returns every register to its reset
value, so software must write ``CTRL``, ``INT_PORT`` and ``TEL_CTRL`` again after one. A reset of the APB side alone
(``presetn``) leaves the core and its registers running.

When ``rst_n`` cuts a frame or a record, the block does not complete it. The packet source must start a new frame
after the reset, and the packet sink and the record exporter must discard the part of a frame or record that they
received before it.

APB crossing
============

The APB bridge runs on ``pclk`` and hands each access to the registers on ``clk`` by a four-phase handshake. The
request crosses into ``clk`` and the acknowledge back into ``pclk``, each through a two-flop synchronizer, and
address, write data, strobes, read data and error are held stable while they cross. Every crossing path is bounded to
one ``clk`` period (1.0 ns) without clock latency, and hold is not checked between the clocks. An access therefore
takes several ``pclk`` cycles, and ``apb_pready`` is registered. An access during a core reset ends with
``apb_pslverr`` and zero data.

Power control
=============

The chip's power controller drives ``pwr_tel_clamp`` on the ``clk`` side (500 ps budget) and cuts ``VDD_TEL`` at its
regulator. The block has no power switch. The clamp register resets to clamped and follows the pin from the first edge
after the core reset.

.. list-table:: Power sequence
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Action
     - Timing
   * - 1
     - Raise ``pwr_tel_clamp``. To lose no record, wait for ``pwr_tel_idle`` first. ``pwr_tel_idle`` covers the frames
       that have reached the domain, and strip frames still in the packet path when the clamp rises leave without a
       record.
     - Registered on the next ``clk`` edge, after which every clamp is on and the domain is held in reset.
   * - 2
     - Cut ``VDD_TEL``.
     - At least two ``clk`` cycles after step 1.
   * - 3
     - Restore ``VDD_TEL`` with ``pwr_tel_clamp`` still high, and wait until the rail is stable.
     - As the regulator needs.
   * - 4
     - Keep ``pwr_tel_clamp`` high while the domain is reset, with ``clk`` running.
     - At least 4 ``clk`` cycles after the rail is stable.
   * - 5
     - Lower ``pwr_tel_clamp``.
     - Every strip frame whose first beat is taken at the input after the clamp register falls is recorded.

The wait of two cycles covers a pin change that just misses an edge, so the clamps are on before the rail starts to
fall. While the domain is held, by the clamp or by the core reset, its own clock gate still passes clock edges, so
that its synchronous reset reaches every flop from any power-up state within the 4 cycles of step 4. Keep
``pwr_tel_clamp`` high for at least 6 ``clk`` cycles each time you raise it, also when ``VDD_TEL`` is not cut.

Keep ``pwr_tel_clamp`` raised from chip power-up until ``VDD_TEL`` is stable. If the controller raises the clamp
while a record is leaving, the block completes that record with zero words and counts it in ``REC_CUT``.
``pwr_tel_idle`` falls on the ``clk`` edge after the clamp register rises and stays 0 while the domain is clamped. Scan shift forces the clamp off, so ``VDD_TEL`` must be on during
scan test.

Where several copies share one ``VDD_TEL`` regulator, raise the clamp of every copy on that rail before you cut it,
and lower them only once the rail is stable again.

Outline, bumps and drop
=======================

The block has its own grid on M8 and M9 and its own bumps on M9, at a 40 um pitch for each net. Over the telemetry
region the straps and bumps are ``VDD_TEL`` and ``VSS``, and elsewhere ``VDD`` and ``VSS``. In the abstract each
supply pin is the piece of its M9 strap under a bump pad, one for each bump. The block uses M1 to M7 for signals and
M8 and M9 for its grid, so the chip routes nothing over it. Feed every bump.

The abstract obstructs the whole outline on every layer that the block wires, so your router stays out of it.
``make check-views-abstract`` reads those layers from the final DEF's signal and special wiring and requires that
the abstract's obstructions and pins on each of them cover the outline, to within one manufacturing grid step
(0.001 um). The check of commit febc1ac passes on the abstract and final DEF of R23, R24, R25, R26 and R27, with each of
M1 to M9 covered 100.000% by one obstruction over the whole outline.

The die is 351.00 x 175.50 um and the core 348.84 x 173.34 um, with a margin of 1.08 um on every side. Bumps sit on M9
at a 40 um pitch for each net, with pads of 7 um radius. The ground lattice is offset from the power lattice by 20 um
in both directions, so the M9 columns alternate between power and ground every 20 um. The sites are listed as the feed
points under ``[power]`` in ``signoff/kamakura_tsu.toml``, and ``kamakura_tsu.lef`` holds them as supply pins.

.. list-table:: Bump map (coordinates of the pad centres from the die's lower left corner)
   :header-rows: 1
   :widths: 12 32 32 12 12

   * - Net
     - Columns, x (um)
     - Rows, y (um)
     - Pad radius (um)
     - Bumps
   * - ``VDD``
     - 22.92 to 342.92, every 40 um (9 columns)
     - 7.75, 47.75, 87.75, 127.75, 167.75, but not rows 47.75 and 87.75 in the columns from 142.92 to 302.92
     - 7
     - 35
   * - ``VDD_TEL``
     - 182.92, 222.92, 262.92, 302.92
     - 47.75, 87.75
     - 7
     - 8
   * - ``VSS``
     - 42.92 to 322.92, every 40 um (8 columns)
     - 27.75, 67.75, 107.75, 147.75
     - 7
     - 32

The pads of the rows at 7.75 and 167.75 um reach 0.33 um over the core margin and stay 0.75 um inside the die edge.
The power sites at x 142.92 um in the rows 47.75 and 87.75 um lie across the west edge of ``PD_TEL`` and carry no
bump.

Static drop adds up across the levels of the hierarchy, so the chip's limit is divided between them. The block takes
2.4% of the supply on each rail at full load (3% at 1.25 times that load), measured from its bumps. The drop in the
chip's package, bumps and regulator comes on top of it.

.. list-table:: Static drop at full load, typical corner (R27, whole sign-off run)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst instance
     - Location (um)
   * - ``VDD``
     - 0.93% (6.52 mV)
     - ``u_beat_buffer.g_slice[2].u_ram.u_macro``
     - 50.808, 75.516
   * - ``VDD_TEL``
     - 0.91% (6.34 mV)
     - ``u_tel.u_buffer_low.u_macro``
     - 211.944, 38.412
   * - ``VSS``
     - 1.04% (7.28 mV)
     - ``u_beat_buffer.g_slice[5].u_ram.u_macro``
     - 97.464, 98.220

The table is the drop view of R27 (``kamakura_tsu_ir.tsv``), which the record run of commit d5bedeb wrote from its
whole sign-off run. On R26 the drop was 0.93%, 0.92% and 1.05%, on R25 1.90%, 0.88% and 1.48%, on R24 1.28%, 0.88% and
1.15%, and on R23 1.02%, 0.89% and 1.51%. The worst points of R24 and R25 lay in the first 5.3 um of the rows east of
the beat buffer memories, which the M5 straps then reached only from one side; R26's grid gives those rows a via stack
1.9 um in (``runs/r14-tree-and-grid.rst``). The worst points of R26 and R27 are memory supply pins.

Pins
====

Every signal pin sits on a track of its layer at the die edge. Side pins alternate between M4 and M6, and north and
south pins between M5 and M7. ``make check-views-abstract`` compares the abstract's pins with the final DEF.

.. list-table:: Pins by edge and layer (R23 to R25)
   :header-rows: 1
   :widths: 10 50 20 20

   * - Edge
     - Ports
     - M4 or M5
     - M6 or M7
   * - West
     - ``s_axis_*`` (579), in beat order, level with the memory rows
     - 290 on M4
     - 289 on M6
   * - East
     - ``m_axis_*`` (579)
     - 290 on M4
     - 289 on M6
   * - South
     - ``stat_in[271:0]``, ``rec_*`` (259)
     - 266 on M5
     - 265 on M7
   * - North
     - ``stat_out[271:0]``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*`` (85), ``pwr_*``, ``scan_*`` (65)
     - 215 on M5
     - 213 on M7

Port budgets
============

The budgets below are the delay outside the block, counted from the mean clock arrival at the block's registers. For
an input, the neighbour's clock-to-output and the wire to the pin must fit within it. For an output, the wire from the
pin and the neighbour's setup must fit within it. The block meets hold with an external delay of 0 ps on every port.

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

Every port of the packet, record and power-control interfaces is registered at the block boundary, and both packet
readies come from or go straight into skid registers.

Port buffers
============

Every signal port has one buffer of its own, ``BUFx4_ASAP7_75t_R``. An input pin drives that buffer alone, and an
output pin is driven by a buffer that drives nothing else. Each input pin therefore loads your driver with one cell
input of 0.51 fF and its wire, and each output pin is driven by a BUFx4. Placement gave two inputs another size before
the buffers were fixed: ``scan_en`` has an LVT ``BUFx12f`` (2.26 fF) at the root of its buffer tree, and
``presetn`` a ``BUFx2``. No delay cell sits on a port's net. The ports below stand otherwise.

.. list-table:: Ports that stand otherwise
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Why
   * - ``clk``, ``pclk``
     - The clock tree starts at the pin.
   * - ``apb_paddr[1:0]``, ``apb_pstrb[3:2]``, ``apb_pwdata[31:16]``, ``s_axis_tkeep[0]``
     - No cell reads them. Registers are 32-bit words at word addresses with no writable bit above bit 15, and keep
       bit 0 never changes a last beat's byte count.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - Each has a BUFx4 of its own, but a chain's end flop can stand up to 290 um away, so repair may put repeaters
       on the wire behind the buffer. On R25 the buffers of ``scan_in[30:27]`` and ``scan_out[30:25]`` are members
       of the ``PD_TEL`` and ``CLAMP_NORTH`` fences and stand inside them, up to 83 um from their pins. The four
       input buffers are therefore on ``VDD_TEL``.

The constraints drive every input with a BUFx4 and load every output with 4 fF, which with the pin's wire makes about
6 fF on an output buffer. The table compares the small buffers at the slow corner, from a 10 ps edge into 5.76 fF.

.. list-table:: Port buffer candidates (SS, RVT)
   :header-rows: 1

   * - Cell
     - Rise delay
     - Rise edge
     - Input pin
     - Largest load
   * - ``BUFx2_ASAP7_75t_R``
     - 41.2 ps
     - 46.3 ps
     - 0.51 fF
     - 92 fF
   * - ``BUFx3_ASAP7_75t_R``
     - 33.8 ps
     - 33.4 ps
     - 0.59 fF
     - 92 fF
   * - ``BUFx4_ASAP7_75t_R``
     - 41.2 ps
     - 30.9 ps
     - 0.51 fF
     - 184 fF

BUFx4 gives the sharpest edge and the widest load range for the same input pin as BUFx2. It is also the cell that
the constraints assume outside the block, so a neighbour's inputs see the drive that they were timed with. BUFx3 would
be 7 ps faster, which no port needs with budgets of 400 ps and more. On an input path, which must meet hold with no
external delay, the slower cell gives hold margin that would otherwise take padding.

Placement puts the buffers in, and the scan ports get theirs next to their pins when the chains are stitched. From
then on each port's net and buffer are kept from repair, because resizing would otherwise turn a buffer into a delay
cell, and hold repair would pad at the pin. Hold padding of a port path therefore lands behind the buffer, in the
block. The ECO buffers any port that has no buffer, and pads an output's hold ahead of its buffer.
``make check-port-buffers`` checks all of this on a netlist (see Tests, Own checks on the netlist and layout). On
R27 it passes with 2,094 ports buffered and 23 without a buffer by design, and 846 inputs have hold padding behind
their buffer (427 on R26, 870 on R25).

Layout R24 had delay cells in these places. Placement had buffered every port with ``HB1xp67``, the smallest
buffer once the delay cells were let in for hold repair, and the ECO then put a BUFx4 behind 841 outputs and 3 scan
outputs. R24 had a delay cell as the only buffer of 901 inputs, a delay cell behind the BUFx4 of 841 outputs, and
``BUFx2`` on 320 outputs, most of them delay cells that repair had resized.

Statistics bus
==============

``stat_in`` enters on the south edge and ``stat_out`` leaves on the north edge, two ``clk`` cycles later. The two
flop stages are plain flops with no reset and no enable, and they are on no scan chain, so the latency is two cycles
in every mode, scan shift included, in both power states and through every reset. After the clock starts,
``stat_out`` is unknown for two cycles. If the bus passes through several copies, it gains two cycles in each. The bus
runs on M5 and M7 over the beat-buffer columns, with its flop stages just south and north of them.

Scan
====

The block has 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]`` with one ``scan_en``, which also drives the test
enable of every clock gate. A chain never mixes clocks or power domains.

.. list-table:: Scan chains (R25)
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
     - Flops in each chain
   * - 0 to 24
     - main rail
     - ``clk``
     - 764, but 765 in chain 1, 762 in chain 2 and 763 in chain 12
   * - 25 to 30
     - ``PD_TEL``
     - ``clk``
     - 931
   * - 31
     - APB bridge
     - ``pclk``
     - 66

R27 has 24,765 flops on its chains, 15 more than R26, R25 and R24 had, since the mended RTL adds 15 flops, and the
count leaves out the 114 spare flops. R23 had 24,650,
with 760 in each main chain but 759 in chains 2 and 12, and the ring added flops to the main rail. Since release 1.1
each chain is threaded along the leaves of the clock tree after the tree is built, so a chain's order follows the tree
and not the placement. Each chain ends on a flop with a reset, so every ``scan_out`` is known after a core reset. The
statistics bus flops, the reset synchronizer flops and the spare flops are on no chain. Each chain links the inverted
output of one flop to the scan input of the next, so data is inverted at every flop along it, and a chain of an odd
number of flops returns a 0011 flush as 1100.

In shift mode (``kamakura_tsu_shift.sdc``) ``scan_en`` is held at 1, both clocks run at 10 ns, and the scan ports get
40% of the period each way. ``VDD_TEL`` must be on, and shift forces the clamp off so that the domain's chains are
never cut. In the functional modes ``scan_en`` is held at 0 and the ``clk`` chains' ports get 10% of the period.

Spare cells and metal-only fixes
================================

The block carries 57 groups of spare cells in its base layers, 45 on ``VDD`` and 12 inside ``PD_TEL`` on ``VDD_TEL``,
so that a late fix can be made in metal only. Every group holds the same 18 RVT spares: an inverter, a buffer, 2- and
3-input NAND and NOR, 2-input AND and OR, AOI21, OAI21, XOR, XNOR, an ``AO22x1`` as 2:1 select, two ``SDFHx1`` scan
flops, an ``ICGx1`` clock gate and a tie-high and a tie-low cell. Every point of a standard-cell row lies within 40 um
(Manhattan) of a group of its own domain. On R27 the farthest lies 37.3 um from a ``PD_MAIN`` group and
37.5 um from a ``PD_TEL`` group (R26: 37.3 and 36.9 um). The specification gives the grid and the kinds.

.. list-table:: Columns of ``kamakura_tsu_spares.tsv``
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Contents
   * - ``group``
     - Group number N
   * - ``instance``
     - Instance name, ``spare_g<N>_<kind>``
   * - ``kind``
     - ``inv``, ``buf``, ``nand2``, ``nand3``, ``nor2``, ``nor3``, ``and2``, ``or2``, ``aoi21``, ``oai21``,
       ``xor2``, ``xnor2``, ``mux2``, ``flop1``, ``flop2``, ``icg``, ``tiehi`` or ``tielo``
   * - ``cell``
     - Kit cell
   * - ``domain``
     - ``PD_MAIN`` (on ``VDD``) or ``PD_TEL`` (on ``VDD_TEL``)
   * - ``x_um``, ``y_um``, ``orient``
     - Lower left corner of the placed cell and its orientation, as in the DEF

A spare's inputs, the clock pins included, are tied low by its group's own tie cell, ``spare_g<N>_input_tie`` on net
``spare_g<N>_low``, which is not a spare. Its outputs are open. No spare flop is on a scan chain.

To make a fix:

#. Find the nearest group of the right domain in the spare list. A fix inside the telemetry logic uses a
   ``PD_TEL`` group, and every other fix a ``PD_MAIN`` group, because a cell on the wrong rail would carry an
   unclamped value when ``VDD_TEL`` is off.
#. Take each input that the fix uses off the group's tie net and wire it. Leave the unused inputs on the tie.
#. Connect the output to its loads. A spare flop or clock gate that takes a clock joins a leaf net of the clock
   tree near it.
#. Route the changed nets in metal only, with every cell and the base layers unchanged.
#. Take the used spares off the spare list, so that the list keeps the free spares of each kind, and run
   ``make check-spares`` on the fixed layout against it.

A spare flop that a fix uses stays off the chains unless the fix also threads it in, so its register is not scanned.

Copies
======

The 16 copies are identical, with one GDS and one set of views. Each has its own packet, record, statistics, APB,
power-control and scan ports. Each decodes 12 address bits, so give each copy its own 4 KB window on the APB. Each
copy brings its own 32 scan chains. If you join chains across copies, join only chains of the same clock.

Power-off simulation
====================

``make views`` runs the project's four-state check of the final netlist with the telemetry rail off and hands over its
log. Every net driven in the domain is forced to X with the clamp pin high, 48 pass, decap and strip frames are sent
through a core reset pulse, and the run watches the frames, the record port, ``pwr_tel_idle`` and every main-rail
flop. You can rerun it, and the comparison with a rail-on run, on the final files::

  make check-teloff-x CHECK_NETLIST=build/flow/kamakura_tsu.v CHECK_DEF=build/flow/kamakura_tsu.def
  make check-teloff-rail CHECK_NETLIST=build/flow/kamakura_tsu.v CHECK_DEF=build/flow/kamakura_tsu.def

On R27, as on R26, the run passes (``RESULT PASS 48 frames (strip 16, decap 16, pass 16) over 386 cycles``). Every
frame came out as the reference model predicts, the record port and ``pwr_tel_idle`` stayed 0, and none of the 19,719
watched main-rail flops went unknown in the 386 cycles. The 90 spare flops on ``VDD`` are not watched, because their
outputs are open. The comparison with the rail-on run passes as well, with no main-rail flop or output differing over
327 cycles. On R19 the same run had failed with 5,189 main-rail flops unknown, which led to the realigner change of
commit 4fe8344.

What was not checked
====================

* The timing model covers ``func`` only. For ``teloff`` and ``shift``, time the block flat with its netlist,
  parasitics and the mode's constraints.
* The model check compares the worst slack of each port group, not of each pin, and leaves out the scan and reset
  ports.
* The netlist with supplies was not compared with the GDS by LVS here.
* The UPF was not read by a power-aware tool. The clamps it declares were checked in the netlist, and the domain's
  supply in the netlist with supplies.
* The drop, power and memory timing rest on the estimated memory views above.
* No metal-only fix was made with the spares here, so the procedure above was not tried on the layout.
