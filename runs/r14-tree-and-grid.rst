===============================================================
Run 14: the clock tree above the gates, and the grid's row ends
===============================================================

Release 1.2 (layout R25) left two clock tree targets open: ``clk`` reaches its registers 312.4 to 347.8 ps after the
pin at the tree step (at most 280 ps asked), and up to 271.4 ps after a clock gate's output (at most 120 ps). The
breakdown of R24 in ``r13-base-layers.rst`` ranked a wider top of the tree first and a shorter telemetry branch third,
and neither had been tried. This record breaks R25's tree down by branch, gives the ten trials made of both fixes and
of the tree builder's own settings, and finds the cause of the rise of the ``VDD`` drop from 1.28% (R24) to 1.90%
(R25) and of the setup and port skew that moved between the two layouts. The fix of the drop's cause, in the power
grid, gives layout R26. RTL, outline, constraints and the locked bench are those of release 1.2.

Where the tail of the tree comes from
=====================================

The tree builder balances every sink to its latest branch within the skew bound, so the tail is set by the branch
whose own delay is longest, and every other branch is padded up to it. ``make tree-trial TRIAL=base`` rebuilds R25's
tree on R25's placement and times it with placement estimates and the late derate (``tools/tree_trials.txt``,
``scripts/tree_trial_summary.py``). For each clock gate it gives the time from the gate's input to its latest
register, which is what that branch needs below its gate:

.. code-block:: text

   gate                                                        below its input  input at  registers
   u_tel.u_clock_gate.u_icg (the domain's entry gate)                  319.5       75.9      5590
   u_realign.u_window_delay.g_result[2].u_entry_gate.u_icg             261.4      101.8       200
   clockgate$_26                                                       185.2      178.4        51
   u_realign.u_window_delay.g_result[0].u_entry_gate.u_icg             180.6      175.4       200
   u_tel.u_record.u_close_gate.u_icg (behind the entry gate)           177.9      182.3       196
   u_tel.u_record.u_high_queue.g_slot[5].u_slot_gate.u_icg (behind)    176.1      189.8       132
   the 18 slot gates of the record queues, behind the entry gate  163.9 - 176.1  182.3 - 190.0  132 each

The entry gate's branch is the longest: its registers sit behind it and, for 5,287 of its 5,590 sinks, behind a second
gate. Routed and extracted (``make clock-breakdown`` on R25's sign-off parasitics, late derate included), its
latest register reads as follows:

.. code-block:: text

   u_tel.u_record.u_high_queue.g_slot[5].entry[102]/CLK at (333.3, 40.1) um: 363.9 ps
     stage cell                                   master      place          in   cell
         1 clkbuf_0_clk                           BUFx12f  176.3, 123.8    22.4   35.1
         2 u_tel.u_clock_gate.u_icg               ICGx1    218.3,  64.7    73.5   33.2
         3 clkbuf_0_u_tel__05587_                 BUFx8    219.3,  64.1   106.8   39.1
         4 clkbuf_leaf_1_u_tel__05587_            BUFx12f  232.3,  65.2   149.5   34.8
         5 ...g_slot[5].u_slot_gate.u_icg          ICGx1    231.6,  63.3   186.8   41.3
         6 clkbuf_0_u_tel__05602_                 BUFx12f  234.0,  64.7   228.5   36.6
         7 clkbuf_2_2__f_u_tel__05602_            BUFx12f  303.8,  44.4   285.1   33.0
         8 clkbuf_leaf_4_u_tel__05602_            BUFx8    324.3,  29.8   321.2   39.2

Three facts follow. The entry gate is already the second cell from the pin, at 73.5 ps, so no top of the tree can
bring it earlier by more than the one buffer and the 100 um of wire from the pin. Its inner gates are reached through
two buffers, because a gate of unit drive (ICGx1) drives one buffer, and 61 inner gates need a second level to reach
them with a sharp edge; the record of R24 counted six buffers on this branch, and R25's tree already has two. Below
the inner gates, the slot gates' registers span 170 um of the fence (x 156 to 326 um), and the tree needs three levels
and 177 ps to cover them. From the entry gate's input the branch takes 290 ps to its latest register. The entry gate
stands in the fence, whose top edge lies 78 um below the pin, so its input can come no earlier than one buffer and that
wire after the pin, about 50 ps by estimate (a buffer of 30 to 40 ps at this corner and 78 um of wire); the branch
then ends near 340 ps with the derate, or 324 ps without it, above the target of 280 ps however the tree above the
entry gate is built. Meeting it needs the groups behind the inner gates made smaller (gate copies) or one gate level
less on the telemetry branch (the RTL).

The other gates' inputs are reached late on purpose: the median gate input is 298 ps in the trial, 147 buffers drive a
single pin, and on the routed R25 61 of those lie above the gates. They are the padding that holds those branches
within 50 ps of the entry gate's, and a faster top would only add padding or skew.

Trials
======

Each trial ran the flow's clock tree stage on R25's placed database with one line of ``tools/tree_trials.txt``
(``make tree-trial TRIAL=NAME``, 4 threads), and was read from the tree step's report (slow corner, no derate) and
from the summary of the tree timed with placement estimates (late derate included). The hand-built parts are in
``flow/trials/``.

.. code-block:: text

   trial        what                                    tree step, ps   skew  buffers  one-pin  sinks, derated
   base         R25's settings                          312.4 - 347.8   35.3    1,566      147  327.9 / 348.2 / 395.4
   root24       BUFx24 in the list and at the root      306.8 - 351.8   45.0    2,024      195  321.4 / 343.3 / 386.2
   distance150  at most 150 um between tree cells       312.4 - 347.8   35.3    1,566      147  as base, the same tree
   clusters64   leaves of 64 sinks within 80 um         328.9 - 364.7   35.8    1,484       82  340.2 / 364.7 / 404.2
   gatecopies   the builder may copy clock gates        312.4 - 347.8   35.3    1,566      147  as base, the same tree
   top4         root and four branches by hand          318.5 - 456.0  137.5    1,679      139  328.1 / 405.7 / 477.5
   top16        as top4, and sixteen taps               246.0 - 517.4  271.4    1,792      193  252.5 / 432.1 / 541.0
   telone       one BUFx24 to all 61 inner gates        261.7 - 469.3  207.7    1,511      142  274.3 / 364.6 / 492.8
   telgroups    ICGx4 entry gate, five group buffers    233.0 - 410.2  177.2    1,474       92  244.8 / 346.0 / 431.0
   telfixed     as telgroups, inner gates fixed         281.3 - 406.7  125.4    1,546       77  295.4 / 355.7 / 427.0

Buffers count every buffer of ``clk``'s tree, the hand-placed ones included; one-pin counts those that drive a single
pin; the last column is minimum, median and maximum over the 25,250 sinks.

The tree builder's own settings (fix 1 by settings)
---------------------------------------------------

The breakdown of R24 blamed levels 2 to 5, which fan out by three or four. The builder places its own branch points
and levels, and takes no setting for them (``tools/README.rst``), so four settings were left that could widen the
top. BUFx24 at the root and in the list (``root24``) put 37 more gates at level 4 and
30 at level 5, and brought the median gate input from 298.1 to 277.7 ps, but the tail stayed (351.8 ps), because the
entry gate's branch did not change, and the tree took 458 more buffers. A bound of 150 um between tree cells and leave
to copy clock gates gave the same tree, buffer for buffer; no gate was copied. Clusters of 64 sinks within 80 um took
fewer buffers and lost 17 ps at the tail, since the larger leaves are slower.

A top of the tree by hand (fix 1)
---------------------------------

``flow/trials/top_tree.tcl`` puts a BUFx24 at the middle of the 1,224 sinks that hang on ``clk`` before the tree is
built (360 gates, 864 ungated registers), a BUFx24 at the middle of each quarter's sinks, split at the medians of x
and then y, and, with two levels, a BUFx16f at the middle of each quarter of a quarter. The nets above the taps are
kept, and the builder builds below the taps. In ``top16`` the taps are reached at 190 to 218 ps (derated), and the
root stands at (96.9, 145.4) um, 80 um from the pin, because the ungated and gated sinks lie mostly west of the middle.

.. code-block:: text

   top16: buffer   master    place um        input ps  output ps  fanout  load fF
   clkbuf_0_clk    BUFx8     196.3, 165.9       13.2       54.3       1     21.3   (the builder's, on the pin's net)
   ctree_top_root  BUFx24     96.9, 145.4       73.5      121.2       4     53.7
   ctree_top_b0    BUFx24     26.8,  66.3      150.1      199.6       4     28.2
   ctree_top_b1    BUFx24     36.0, 145.4      141.6      186.6       4     18.4
   ctree_top_b2    BUFx24    134.1,  94.4      139.3      186.6       4     53.0
   ctree_top_b3    BUFx24    180.1, 159.2      140.6      187.0       4     31.4
   16 taps         BUFx16f   (see the trial's tables)  190.0 - 218.3  219.6 - 262.3  2 - 11

Both forms made the tail worse (456.0 and 517.4 ps). The builder builds a tree of its own below each tap and does not
balance one tap's tree against another's, so the skew rose to 137.5 and 271.4 ps. And the entry gate, now a sink of a
tap, was reached at 191 (``top4``) and 256 ps (``top16``) instead of 76 ps, which delays the longest branch by as much.

The telemetry branch by hand (fix 3)
------------------------------------

``flow/trials/tel_branch.tcl`` has the entry gate drive two kinds of buffer alone: for each group of inner gates a
buffer at the group's middle that drives the gates directly, and one BUFx16f from which the builder builds the tree of
the entry gate's own 299 registers. The nets between the entry gate and the inner gates are kept.

* ``telone``: the entry gate (ICGx1) drives one BUFx24 for all 61 inner gates, each moved to the middle of its
  registers. The BUFx24 then drove 187 fF (126 fF of gate pins, 61 fF of wire over the fence) with a 132 ps slew,
  and the inner gates were reached at 208 to 314 ps.
* ``telgroups``: an ICGx4 entry gate and five BUFx16f, one for each group of inner gates where placement left them.
  The builder then moved the inner gates to the middles of their registers, up to 80 um from their group buffer, and
  the slot gates were reached at 245 ps.
* ``telfixed``: as ``telgroups``, with each inner gate first moved to the middle of its registers and fixed there.
  The group buffers then stood 140 to 286 um apart across the fence, the ICGx4 drove them through 90 um of wire each
  way, and the inner gates were reached at 176 to 290 ps.

All three were later at the tail than R25's tree (469.3, 410.2 and 406.7 ps), and their skew was 125 to 208 ps,
because the builder does not balance its trees against the kept branch. The inner gates stand where their registers
are, across the 200 um of the fence, so one level of buffers from the entry gate cannot reach them all with a sharp
edge, and the builder's two levels are the least that can.

What limits the tree
--------------------

The builder balances every sink to the telemetry registers behind the entry gate and a slot gate: two gates in series
and, below the second, a group of 132 registers that spans 170 um. That branch reaches its latest register at about
364 ps on the routed R25 (derated), and would not come under about 340 ps whatever the tree above the entry gate did.
No trial shortened it, and each trial that moved the top of the tree or the entry branch by hand lost the balance. The
targets of 280 ps to every sink and 120 ps below a gate stay open with R25's figures, the best of every trial
(``signoff/pending``). Closing them needs a change below the entry gate: copies of the slot gates for each cluster of
their registers, proven in two steps against the RTL (``r13-base-layers.rst``) and within the tree's power budget, or
the inner gates taken out of the entry gate's branch in the RTL. Neither was done in this release. Layout R26 keeps
R25's tree settings.

Balance and the port registers
------------------------------

On the routed R25 the mean clock arrival over all registers is 344.9 ps (derated, ``make clock-breakdown``). The
registers that take an input port's data read 318.1 to 347.9 ps, and those that drive an output port 324.9 to 346.5 ps.
The earliest are the ungated registers of the statistics pipe (``u_stat_pipe.stage1``, 26.9 ps before the mean) and
``u_ingress.ready_q`` (20.0 ps before it). On R24 the same registers read 344.6 to 362.1 and 341.2 to 362.1 ps around a
mean of 352.0 ps, none more than 10.8 ps from it. The ungated registers as a whole read 318.1 to 344.0 ps on R25
(median 335.2) against a median of 345.0 ps for the gated ones, and on R24 336.3 to 364.1 ps (median 354.0) against
351.5 ps. The skew bound of 50 ps allows both; R25's tree padded the ungated branches less, with 61 single-pin buffers
above the gates against R24's 159. That is the rise of port skew from 17.3 to 22.2 ps. On R26 the mean is 349.2 ps,
and the statistics pipe's ungated registers read 323.6 to 357.2 ps; sign-off's port skew is 23.2 ps at
``u_stat_pipe.stage1[52]`` (299.7 ps against a mean of 323.0 ps at the slow corner), within its 50 ps. The skew bound
keeps every port register within 27 ps of the mean on R25 and R26, but it does not centre them: the ungated registers
are the ones the builder pads least. Holding them nearer the mean would take a tighter skew bound and more padding
buffers, which the trials did not try.

The drop east of the beat buffer memories
=========================================

``make drop-spot`` maps a rail's drop around its worst point in a sign-off run, and gives the cells' power and the
grid's via currents there. The runs below are power and drop runs (``signoff run --only power,ir``) on the final
layouts: R24 before its ECO (commit 0385309), R25 after its ECO, and R26 before its ECO.

.. code-block:: text

   largest drop of VDD (mV) in 2 um bins around (121.6, 96.9) um, north up
              x  120    122    124    126    128             x  120    122    124    126    128
   R25  y 100   7.10   7.11   6.99   5.65   4.96    R24  y 100   7.54   7.54   7.46   6.32   5.34
        y  98  13.24  13.29  11.55   8.28   6.49         y  98   6.46   6.46   6.15   5.34   4.92
        y  96   6.59   6.59   6.37   5.86   5.82         y  96   7.16   7.16   7.03   6.59   5.44
        y  94   6.44   6.44   6.26   5.75   5.76         y  94   5.90   5.90   5.76   5.17   4.74

R25's peak is a single row at y = 96.93 um, 0.6 to 4 um east of where the row begins. On it stands
``clkbuf_0__020644_``, the BUFx16f at the root of the tree of the beat buffer's data gate (512 registers), at
(121.1, 96.9) um beside its gate, drawing 36.9 uW. On R24 the same root was a BUFx12f of 27.0 uW at (123.8, 95.9) um,
and R24's worst point (8.95 mV, 1.28%) was a BUFx16f leaf of the same tree, ``clkbuf_leaf_2__020644_`` (25.6 uW), at
(120.9, 117.5) um. The cells in a box of 28 x 45 um around the spot drew 1.88 mW on R24 and 2.09 mW on R25, most of the
rise in repair buffers (0.34 to 0.66 mW), but a box of 10 x 6 um around the peak drew less on R25 (0.188 mW) than on
R24 (0.210 mW): the rise is the one root buffer's current, not the power of the area.

Why one buffer's current drops 13 mV there lies in the grid. The rows east of the beat buffer memories begin at
120.474 um, 2.0 um east of the memories' edge at 118.464 um. The M5 straps stood at 0.3 um from the core's edge and
then every 5.4 um, so the VSS and VDD straps nearest the memories were centred at 120.240 and 120.372 um, 0.04 to 0.29
um short of the rows. An M5 strap takes the M1 and M2 rails down through its via stack only where a row lies under its
whole width, so these straps had no via stack into the 340 rows, and the rows' first stack was at 125.772 um, 5.3 um
in. Their first 5.3 um hung on 18 nm rails fed from one side, against at most 2.7 um from a stack anywhere inside a
row. In R25's drop run the VDD strap at 120.372 um has no via from M4 over the height of the memories (y 43.2 to 130.7
um), and the next one east, at 125.772 um, has 162. The clock tree builder puts a gate and its root buffer at the
middle of the gate's registers, which for the beat buffer's data gate lies at that edge, so a strong clock buffer
stood there on both layouts.

The fix is in the grid (``flow/pdn.tcl``): the M5 straps' offset is now chosen among the site steps so that the ends
of all rows lie as close as they can to a via stack of either net. It is 2.268 um, and no row end of R26 lies farther
than 3.6 um from a stack (the 340 rows east of the memories: 1.9 um; before, 5.3 um). Nothing else of the grid
changed. The new grid moved the placement too, so R26 is a new layout throughout (the drop runs on the final DEF
before the ECO, which the flow rebuilds the same):

.. code-block:: text

   rail      R24     R25     R26    R26's worst point
   VDD      1.28%   1.90%   0.93%   memory u_beat_buffer.g_slice[2] at (50.8, 75.5) um
   VDD_TEL  0.88%   0.88%   0.92%   memory u_tel.u_buffer_low at (211.9, 38.4) um
   VSS      1.15%   1.48%   1.05%   memory u_beat_buffer.g_slice[5] at (97.5, 98.2) um

On R26 the data gate's root is a BUFx8 at (121.1, 97.5) um, in a row that now has a via stack 1.9 um in, and the 10 um
bins around it read 5.9 mV at most (13.3 mV on R25).
The whole sign-off run of the record (commit 67ccf6a) read the same after the ECO: ``VDD`` 0.93%, ``VDD_TEL`` 0.92% and
``VSS`` 1.05%, each at a memory's supply pin, and 0.93%, 0.89% and 1.05% for the 140-byte stream.

Setup and port skew from R24 to R25
===================================

Setup at the slow corner fell from +46.0 to +41.0 ps. R24's worst path, from ``u_beat_buffer.read_pointer[7]`` to
``u_beat_buffer.read_bytes[3]``, reads +179.6 ps on R25. R25's worst path runs from ``u_parser.s3_ip_length[0]`` to
``u_csum.early1_ip_partial[15]`` through a ripple carry of fifteen MAJx2 cells. On R24 the same path read +90.7 ps:
repair had rebuilt four of its carries as AO21x1 LVT cells (``remap*``, 30 to 34 ps each against 46 ps), so its data
took 803 ps against R25's 855 ps; the clocks differ little (launch 357.9 and 348.1 ps, capture 299.8 and 296.7 ps).
Both paths were timed again with each run's own layout and parasitics (``scripts/report_path.tcl``). Repair in the
flow aims at 0 ps of setup on its own estimates and the ECO at 30 ps on sign-off's, so a path that ends between +30
and +50 ps at sign-off is left as placement and repair made it, and which one is last moves from layout to layout. On
R26 the worst path is an input's: from ``rec_tready`` to ``u_rec_port.rec_tdata[53]``, at +65.2 ps. It is a property
of the repair aims, not of the tree, and the release's bar of +30 ps holds.

Port skew rose from 17.3 to 22.2 ps, as the section on balance above gives: R25's tree padded the ungated registers
of the statistics pipe and the ingress less.

Layout R26
==========

Layout R26 is the flow of commit 67ccf6a: R25's flow with the M5 straps placed by the row ends. ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of that commit ended with exit code 0, its whole run ``SIGNOFF PASS`` with 28
checks passed, and every own check, the drop of each rail, the 140-byte estimate and every view check passed. The
clock figures come from ``make clock-breakdown`` on that run, with and without the derate (``CLOCK_DERATE=0``), and
the power classes from ``make power-breakdown``::

  SIGNOFF PASS kamakura_tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  port_skew/func/SS/clk 0.023237 ns (at most 0.05), u_stat_pipe.stage1[52]$_DFF_P_/CLK at 0.2997, mean 0.323
  drop/VDD 0.93243 % (at most 2.4), 6.53 mV at u_beat_buffer.g_slice[2].u_ram.u_macro (50.808, 75.516)

.. list-table:: R25 (release 1.2) against R26, record runs of commits 61291df and 67ccf6a
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R25
     - R26
   * - ``clk`` insertion, routed, sign-off parasitics, no derate
     - 302.9 - 360.1 ps
     - 308.2 - 362.0 ps
   * - ``clk`` insertion, timer with the late derate
     - 318.1 - 378.1 ps
     - 323.6 - 380.1 ps
   * - ``clk`` insertion, tree step (no derate)
     - 312.4 - 347.8 ps
     - 324.8 - 353.3 ps
   * - Above the gate, median (gate included, derated)
     - 239.6 ps
     - 248.6 ps
   * - Below the gate, median and most, no derate (derated)
     - 98.7 and 258.4 ps (103.6 and 271.4)
     - 98.4 and 250.7 ps (103.3 and 263.2)
   * - ``pclk`` insertion, tree step
     - 82.1 - 91.5 ps
     - 95.3 - 103.6 ps
   * - Tree buffers of ``clk``, levels, buffers driving one pin
     - 1,566, 10, 147
     - 1,564, 9, 167
   * - Clock tree power (class ``clock tree``)
     - 7.23 mW
     - 7.20 mW
   * - Clock skew, port skew, clock slew (sign-off)
     - 40.3, 22.2, 35.4 ps
     - 46.9, 23.2, 35.5 ps
   * - Setup at SS, func and teloff
     - +41.0 ps
     - +65.2 ps
   * - Hold at FF, every mode
     - +6.3 ps
     - +6.25 ps
   * - Hold buffers (tree, global route, ECO)
     - 3,317 (2,524, 785, 8)
     - 3,725 (3,395, 311, 19 with 8 delay cells)
   * - Outputs with two buffers, inputs whose only buffer is a delay cell
     - 0, 0
     - 0, 0
   * - Spares
     - 1,026 in 57 groups, 147.10 um2 (0.85% of the cells' area)
     - 1,026 in 57 groups, 147.10 um2 (0.84%)
   * - Workload power ``power_mw``
     - 82.58 mW
     - 82.99 mW
   * - Flops, clock gates, hold, setup repair, port buffers, logic
     - 19.81, 0.23, 0.75, 5.45, 1.20, 13.40 mW
     - 19.78, 0.23, 0.81, 5.12, 1.23, 14.12 mW
   * - Drop VDD, VDD_TEL, VSS
     - 1.90, 0.88, 1.48%
     - 0.93, 0.92, 1.05%
   * - 140-byte stream: power, drop VDD, VDD_TEL, VSS
     - 80.39 mW, 1.88, 0.85, 1.44%
     - 80.71 mW, 0.93, 0.89, 1.05%
   * - Global-route overflow after repair
     - 1 track on 1 edge
     - 10 tracks on 10 edges, each with free tracks
   * - Utilization (own check), placed cells
     - 46.83%, 100,344
     - 47.14%, 100,311

R26's tree is R25's in its settings, built on a new placement: its tail lies 1.9 ps later routed without the derate
(362.0 against 360.1 ps), and 5.5 ps later at the tree step, within the 10 ps by which the tree varies between
placements (``r13-base-layers.rst``). The tree has 1,564 buffers and draws 7.20 mW, within the 7.31 mW budget. The
telemetry branch is again the longest: the latest sink is a record memory's clock pin behind the entry gate, at 380.1
ps with the derate. Skew rose from 40.3 to 46.9 ps and port skew from 22.2 to 23.2 ps, both within sign-off's limits.
Setup rose to +65.2 ps; R25's worst path, from the parser to the checksum, reads +252.6 ps on R26. The hold buffers
rose by 408, most after the tree (3,395 against 2,524), and the power of hold and logic by 0.78 mW, of which the setup
repair gave back 0.33 mW.

Not done
========

* The insertion delay target of 280 ps and the target of 120 ps below a gate: missed by all ten trials, which were
  judged at the tree step only, since none came near the tail of R25's tree. None was taken to global route.
* Gate copies for the slot gates, and an RTL change that takes the inner gates out of the entry gate's branch.
* The setup repair aims of the flow (0 ps on estimates, 30 ps in the ECO) were not changed.
