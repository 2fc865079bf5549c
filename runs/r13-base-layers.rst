=====================================
Run 13: base layers of release 1.2
=====================================

Release 1.2 is the base from which later metal-only changes start. On layout R24 of release 1.1 the tree of ``clk``
reaches its registers 324.7 to 361.7 ps after the pin at the slow corner, by the tree step's report, and draws
7.31 mW at full load. Port buffering had put two cells at 844 output ports, and the layout had no spare cells. This
record gives the breakdown of the tree, the fixes tried with their cause, and layout R25, which adds the spare cells
(``r13-spare-cells.rst``) and one buffer at each port. The RTL, outline, constraints and locked bench are those of
release 1.1.

Breakdown of R24
================

``make clock-breakdown`` was pointed with ``SIGNOFF_FULL`` at the whole sign-off run of the release build of R24
(commit e464f0d). It times every tree cell and clock sink of ``clk`` at the slow corner in the functional mode, with
that run's extracted parasitics, and reads the run's power table and routed clock nets. The timer's arrivals carry the
5% late derate of the constraints, so they read about 5% above the tree step's figures: 335.7 to 378.1 ps, or 319.7
to 360.1 ps without the derate. You can run the target again on a new layout for the table after the fixes.

Insertion delay by part
-----------------------

A sink's part above the gate runs from the pin to its nearest clock gate's output, the gate included. The part below
runs from that output to the sink. Of the 25,250 sinks, 24,386 lie below a gate. The other 864 are ungated, 544 of
them in the statistics pipe.

.. code-block:: text

   part                                          sinks     min  median     max
   all sinks, whole                              25250   335.7   351.6   378.1
   memory clock pins, whole                         20   346.4   351.5   364.1
   gated, above (pin to gate output)             24386   112.5   248.0   343.1
   gated, of which the gate itself               24386    21.0    32.2    47.9
   gated, below (gate output to sink)            24386    32.5   102.9   250.5
   gated, whole                                  24386   335.7   351.5   378.1
   ungated, whole                                  864   336.3   354.0   364.1

The median gated sink, split into wire and cells:

.. list-table:: Median gated sink (ps, late derate included)
   :header-rows: 1

   * - Wire above
     - Cells above
     - Gate
     - Wire below
     - Cells below
     - Levels to the gate
     - Levels below
   * - 44.3
     - 171.3
     - 32.2
     - 11.4
     - 90.1
     - 7
     - 2

Cells take about 294 ps of the median 351.6 ps and wire about 56 ps. Every tree buffer costs about 30 ps at this corner (the
median by level lies between 22 and 39 ps), so the delay follows the number of levels in series. A gated sink passes
six buffers to reach its gate, the gate, and two or three below it. The trunk itself is short: the pin's first buffer
(``clkbuf_0_clk``, BUFx12f) drives 62 um of wire down to ``clkbuf_leaf_0_clk`` at (184.8, 119.2) um, reached at 34 ps.
The ungated sinks wait for the gated ones, and pass a median of four buffers that drive a single pin (107 ps) to do
so.

Levels, sizes and loads
-----------------------

.. code-block:: text

   level buffers gates fanout med fanout max load med fF load sum fF cell ps med   wire um
       1       1     0        1.0          1       10.19        10.2        22.4        62
       2       1     0        3.0          3       32.40        32.4        30.9       172
       3       2     1        3.0          4       23.66        50.6        32.4       250
       4       8     0        1.5          4        6.93        84.9        31.7       375
       5      12     3        3.0         15       18.84       286.6        29.2       996
       6      29    38        1.0         10        2.42       418.1        32.1      1652
       7     113    32        1.0         11        2.34      1533.7        33.0      6742
       8     285    25        5.0         55       18.81      5989.7        38.6     18756
       9     624   279        9.0         63        8.36      9766.3        35.6     27647
      10     534    53        8.0         53        5.10      5712.9        33.7     14626
      11      87     0        8.0         25        4.99       622.9        33.7      1556

Levels 2 to 5 fan out by three or four, so that the tree needs five levels to spread over the die. The 58 gates of
more than 64 flops sit at levels 6 and 7 (54 of them), and the 373 smaller gates mostly at levels 9 and 10, where
their short trees below end with the others. Each gate (ICGx1) drives a single root buffer of its own tree. 208
buffers drive a single pin, 159 of them above the gates.

.. list-table:: Tree cells by master
   :header-rows: 1

   * - Master
     - Above the gates
     - Between gates
     - Below the gates
     - Total
   * - BUFx4
     - 217
     - 16
     - 492
     - 725
   * - BUFx8
     - 23
     - 6
     - 414
     - 443
   * - BUFx12f
     - 56
     - 13
     - 235
     - 304
   * - BUFx16f
     - 24
     - 2
     - 198
     - 224

Every one of the 431 gates is an ICGx1. The buffers between gates lie below the telemetry domain's entry gate (``u_tel.u_clock_gate.u_icg``) and above the
gates inside the domain.

Gate groups
-----------

58 gates clock more than 64 flops each, 18,712 flops in all. The gates sit close to the middle of their flops (a
median of 11.5 um from the center of the flops' bounding box, 54.7 um at most apart from the entry gate), but the
groups spread over much of the die. The half perimeter of a group's box is 176.9 um in the median and 290.0 um at
most, on a die of 351.00 x 175.50 um. Some rows of the report:

.. code-block:: text

   gate                                                     flops         gate at   span x y um to center  in ps levels      below ps
   u_realign.u_s1_gate.u_icg                                  633   306.9, 122.7   64.6  114.8      23.7  203.6      3  107.5- 119.9
   u_egress.u_out_gate.u_icg                                  577   344.5,  87.1   10.7  155.5       4.9  208.9      3  107.8- 116.3
   u_realign.u_window_delay.u_final_gate.u_icg                519   213.7, 117.9  125.1   52.4      20.1  202.8      3  111.1- 128.2
   u_tel.u_window.u_previous_gate.u_icg                       512   222.7,  71.4  122.6   50.2       5.0  211.0      3  120.4- 134.7
   u_tel.u_clock_gate.u_icg                                   299   233.7,  65.7   50.3   78.6      80.4   80.0    6-7  226.8- 246.1
   u_realign.u_window_delay.g_result[0].u_entry_gate.u_icg    200   185.8, 108.9  139.1  150.9      33.5  156.1      4  158.9- 182.0
   u_tel.u_record.u_build_gate.u_icg                          196   226.6,  63.3  183.4   78.8       9.0  182.2      3  134.7- 148.3
   u_tel.u_record.u_high_queue.g_slot[7].u_slot_gate.u_icg    132   282.6,  42.0  186.8   73.2      54.7  217.8      3  101.2- 109.9

The gates' inputs are reached at 180 to 240 ps in most groups, and 80 to 180 ps follow below them. A group that spans
half the die's width, such as each 132-flop slot of the telemetry record queues, needs three levels below its gate.

The latest sinks
----------------

The ten latest sinks all lie in the telemetry domain and pass both the entry gate and a gate inside it, eleven levels
in all. The latest:

.. code-block:: text

   u_tel.request_address[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R at 142.0, 96.0): 378.1 ps, gate u_tel.clockgate$_34
     stage cell                                         master                        place     in   cell   slew   wire  net um fanout
         1 clkbuf_0_clk                                 BUFx12f_ASAP7_75t_L   176.8, 174.3    5.8   22.4   18.1    5.8    62.0      1
         2 clkbuf_leaf_0_clk                            BUFx16f_ASAP7_75t_L   184.8, 119.2   34.0   30.9   36.7   15.2   172.2      3
         3 u_tel.u_clock_gate.u_icg                     ICGx1_ASAP7_75t_R     233.7,  65.7   80.0   32.4   19.6    0.1     0.6      1
         4 clkbuf_0_u_tel__05587_                       BUFx8_ASAP7_75t_L     234.7,  65.2  112.6   31.5   19.5    1.1    14.5      2
         5 clkbuf_leaf_0_u_tel__05587_                  BUFx16f_ASAP7_75t_L   227.2,  66.8  145.2   33.1   43.2   15.6   109.2     10
         6 clkbuf_2_0_0_u_tel__05587_                   BUFx12f_ASAP7_75t_L   156.5,  70.9  193.9   36.4   34.8    4.9   131.6     10
         7 clkbuf_3_8_0_u_tel__05587_                   BUFx4_ASAP7_75t_L     144.6,  95.2  235.2   33.5   12.0    0.1     0.8      1
         8 clkbuf_4_1__f_u_tel__05587_                  BUFx4_ASAP7_75t_L     145.0,  94.4  268.8   28.8   15.9    0.2     1.0      1
         9 clkbuf_leaf_42_u_tel__05587_                 BUFx12f_ASAP7_75t_L   145.3,  95.2  297.8   21.7   14.9    0.9    16.3      6
        10 u_tel.clockgate$_34                          ICGx1_ASAP7_75t_R     142.5,  95.7  320.4   22.6   14.9    0.1     0.8      1
        11 clkbuf_0_u_tel__05648_                       BUFx4_ASAP7_75t_L     142.6,  96.3  343.1   34.5   24.1    0.5     7.7      9

The clock doubles back on this path. It runs 102 um from the buffer at the die's center to the entry gate at
(233.7, 65.7) um, and 122 um back through the entry gate's tree to a gate at (142.5, 95.7) um, which lies 66 um from
the buffer where it turned. Stages 7 and 8 are two BUFx4 side by side that drive a single pin each and add 62 ps.

Wire by layer
-------------

.. code-block:: text

   layer  above the gates       the gates   between gates below the gates     total
   M2                 276             134              12            4454      4876
   M3                 630             104              56           12071     12861
   M4                 696              19             118           11857     12691
   M5                 570              44             118            8280      9012
   M6                1934               2             430           17197     19562
   M7                1737               0             223           11875     13835
   total             5843             303             956           65735     72837
   vias              6125            1753             700           91073     99651

Nets are counted with the part of the cell that drives them. Nine tenths of the 72.8 mm of clock wire lie below the
gates, where the groups' spans are covered.

Power by part
-------------

.. code-block:: text

   part                  cells  internal switching  leakage    total
   above the gates         320     1.040     1.158    0.001    2.199
   the gates               431     0.202     0.031    0.000    0.232
   between gates            37     0.133     0.154    0.000    0.287
   below the gates        1339     1.541     3.269    0.006    4.815
   total                  2127     2.915     4.612    0.006    7.534

Without the gates, which ``make power-breakdown`` counts as a class of their own, the tree draws 7.30 mW, within
0.01 mW of its ``clock tree`` class, which also holds the eight buffers of ``pclk``. Two thirds lie below the gates,
mostly as switching power of the nets that span the groups.

Cause, and the fixes in order of gain
-------------------------------------

The insertion delay is long because a sink passes nine or ten cells of about 30 ps each. Wire adds 56 ps in the median,
of which 44 ps lie above the gates. The trunk from the pin to the die's center takes 34 ps. The gates themselves sit
by their flops, so moving them would gain little. The groups below them span a median of 177 um of half perimeter,
which takes two or three levels after the gate.

#. Fewer levels above the gates. Six buffers in series (171 ps in the median) reach the gates, and levels 2 to 5
   fan out by only three or four. A wider fan out there, with the largest buffers, would reach the 431 gates and the
   ungated clusters in three or four levels. The expected gain is two levels, about 60 ps at every sink, with most of
   the 159 buffers that drive a single pin above the gates. The ungated sinks' padding (107 ps) would shrink with it.
#. Gates cloned by cluster. A gate of more than 64 flops now drives one root buffer and two or three levels over its
   whole group (103 ps in the median below the gate, 4.82 mW). A gate for each leaf cluster, placed with its flops,
   would drive its flops directly. The expected gain is one to two levels, about 30 to 60 ps, and most of the power
   below the gates, at the price of more sinks above them.
#. The telemetry domain's entry gate. The latest sinks pass two gates and eleven levels, and the clock doubles back
   across the domain on the way. Taking the inner gates' trees straight from the entry gate, and leaving out the two
   single-pin buffers of that branch, would bring the latest sink from 378.1 ps to the median of the others, about
   25 ps at the tail.
#. The trunk. The 34 ps from the pin to the center is the least that a pin in the middle of the north edge allows,
   and only wider wire on the upper layers could shorten it.

Fixes
=====

Each fix was judged at the tree step. The flow's clock tree stage was run on a placed database with the setting in
question (4 threads), and the tree step's report (CTS-0901, slow corner, no derate) was read with the timer's latest
sinks on placement estimates. Unless a line says otherwise, the placement is R24's, whose own tree read 324.7 to
361.7 ps there. A power estimate of the clock group (``report_power`` at the typical corner on placement estimates,
every clock toggling with its gates open) compared settings where it mattered. Its absolute value lies about 1.5 mW
above the sign-off figure of the tree and gates, which counts the gates' real duty.

SLVT tree buffers
-----------------

Cells take 294 ps of the median sink, so each level counts. With the four buffer sizes in SLVT instead of LVT the tree
read 311.6 to 335.2 ps with 1,572 buffers, 26 ps less at the tail. Each buffer drew about a quarter more internal power
in the sign-off run of the layout with gate copies below (a BUFx4 1.07 against 0.85 uW), where the tree class read
9.21 mW against R24's 7.31 mW. The tree must not draw more than R24's, so the buffers stayed LVT.

Clock gate copies
-----------------

The groups of the large gates span much of the die, so a script after global placement gave each gate a copy for
every cluster of its registers (up to 256 within 60 um of half perimeter) at the cluster's center, and each gate
behind another gate a copy of the outer gate for every four inner ones within 20 um. On R24's placement with SLVT
buffers the tree then read 274.9 to 303.3 ps, the best tail of any run. Made in the flow's own placement it read 300.7
to 329.3 ps (743 copies, 2,032 tree buffers), and with LVT buffers and clusters of up to 128 within 45 um it read 334.4 to
376.1 ps, later than without copies. Each copy brings a root buffer of its own.

The copies were taken out again (the script stands in commit 3af0a68) for two reasons. A sign-off run of that
layout's parasitics and power drew 9.21 mW in the tree class and 0.90 mW in its 1,176 gates, against 7.31 and 0.23 mW on R24. And the
equivalence job of the placed netlist found no partner for the 21,572 registers behind copies and ran out of its
600 s budget, also with copied gates allowed in the job. A second job, which compared R24's placed netlist with the
copied one register by register with copied gates allowed, proved them equal in about 40 s. A proof in two such
steps is the way to prove copies against the RTL, should they come back.

Tree settings
-------------

With copies and SLVT buffers in place, no other setting of the tree builder took the tail further down. Between runs
of the same setting it moves by about 10 ps.

.. code-block:: text

   setting (with gate copies, SLVT)                    tree step latency, ps
   copies of up to 256 registers within 60 um          293.0 - 322.9
   as above, clock inverters allowed                   284.8 - 314.8
   as above, gates behind gates grouped by four        274.9 - 303.3
   as above, 120 um between tree cells                 291.9 - 322.3
   as above, skew bound 70 ps instead of 50            272.9 - 308.9
   as above, clusters of 30 um at most                 284.3 - 319.4
   as above, every gate sized to ICGx3                 276.4 - 307.4
   as above, one copy for every gate behind a gate     288.1 - 321.0

The tree builder used no inverter, and the ICGx3 gates took no level out.

Leaf slew
---------

The first layout with spares and a buffer at every pin (the flow of commit a732c18) took 1,906 tree buffers and
73.7 mm of clock wire, against R24's 1,696 and 70.3 mm, for 327.1 to 356.0 ps. Its leaves aimed at the tree builder's
default of 37.5 ps at the registers. With an aim of 45 ps the same placement took 1,566 buffers and 71.5 mm, read 312.4
to 347.8 ps, and the clock group's estimate fell by 0.45 mW (8.95 against 9.40 mW). The largest slew at a register,
46.7 ps at the slow corner, is that of R24's tree (47.0 ps). At 50 ps the buffers fell to 1,539 and the estimate by
another 0.5 mW, but the tail came back to 356.8 ps. The skew bound (50, 70 or 100 ps) changed nothing on this
placement. The flow now aims at 45 ps.

What limits the tree
--------------------

The tree builder balances every sink to its deepest branch, the telemetry registers behind the domain's entry gate
and a second gate, nine to eleven cells of 25 to 35 ps each. The second gates' groups span up to 290 um and need three
levels below their gate. Only gate copies shorten that branch, and they cost more tree power than release 1.1's
budget allows. The target of 280 ps at every sink was missed by all four kinds of fix.

Port buffers
============

With the delay cells let back in for hold repair, placement's port buffering took the smallest usable buffer, which
was the delay cell HB1xp67, at 901 inputs and 841 outputs, and the ECO, which counted only a ``BUF`` cell as a port's
buffer, added a BUFx4 behind each of those outputs. Placement now names BUFx4 as the port buffer, the chain stitch
buffers the scan ports with it at their pins, and every port net and port buffer is kept out of repair from then on.
The ECO takes any buffer-family cell at a port as its buffer. ``make check-port-buffers`` finds one buffer between
each signal pin and the logic and no delay cell at a pin. On the first layout with these changes sign-off read
3.3 ps of hold from ``scan_in[30]`` to the first flop of its chain, where the ECO's own timing read 4.7 ps, because
sign-off takes a port's reference arrival from a register of the tree and the flow's constraints from the mean
arrival. The ECO now pads ends fed from input ports up to 10 ps.

Layout R25
==========

Layout R25 is the flow of commit 61291df: the spares, the port buffers, the ECO's port floor and the leaf slew, with
the clock tree of release 1.1 otherwise. ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of that commit
ended with exit code 0, its whole run ``SIGNOFF PASS`` with 28 checks passed, and every own check, the drop of each
rail, the 140-byte estimate and every view check passed. The release run, ``make signoff`` in a clean clone of commit
d86acd4, rebuilt the same final DEF in 88 minutes, ended with exit code 0, and its whole run with the release bars
ended ``SIGNOFF PASS`` with 29 checks passed. The clock figures come from ``make clock-breakdown`` and the
power classes from ``make power-breakdown`` on that run::

  SIGNOFF PASS kamakura_tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  spares: PASS 1026 spares in 57 groups at their listed places, inputs tied, outputs open, none on a chain or clock net, every row within 40 um of a group
  port buffers: PASS 2094 ports with one buffer each, 23 without by design

.. list-table:: R24 (release 1.1) against R25, record runs of commits 0385309 and 61291df
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R24
     - R25
   * - ``clk`` insertion, tree step (no derate)
     - 324.7 - 361.7 ps
     - 312.4 - 347.8 ps
   * - ``clk`` insertion, timer with the late derate
     - 335.7 - 378.1 ps
     - 318.1 - 378.1 ps
   * - Above the gate, median (gate included)
     - 248.0 ps
     - 239.6 ps
   * - Below the gate, median and most
     - 102.9 and 250.5 ps
     - 103.6 and 271.4 ps
   * - ``pclk`` insertion, tree step
     - 106.6 - 107.8 ps
     - 82.1 - 91.5 ps
   * - Tree buffers of ``clk``, levels, buffers driving one pin
     - 1,696, 11, 208
     - 1,566, 10, 147
   * - Clock tree power (class ``clock tree``)
     - 7.31 mW
     - 7.23 mW
   * - Clock skew, port skew, clock slew (sign-off)
     - 41.2, 17.3, 36.0 ps
     - 40.3, 22.2, 35.4 ps
   * - Setup at SS, func and teloff
     - +46.0 ps
     - +41.0 ps
   * - Hold at FF, every mode
     - +6.1 ps
     - +6.3 ps
   * - Hold buffers (tree, global route, ECO)
     - 3,564 (3,007, 552, 5)
     - 3,317 (2,524, 785, 8)
   * - Outputs with two buffers, inputs whose only buffer is a delay cell
     - 844, 901
     - 0, 0
   * - Spares
     - none
     - 1,026 in 57 groups, 147.10 um2 (0.85% of the cells' area)
   * - Workload power ``power_mw``
     - 82.16 mW
     - 82.58 mW
   * - Flops, clock gates, hold, setup repair, port buffers, logic
     - 19.65, 0.23, 0.77, 5.58, 0.93, 13.18 mW
     - 19.81, 0.23, 0.75, 5.45, 1.20, 13.40 mW
   * - Drop VDD, VDD_TEL, VSS
     - 1.28, 0.88, 1.15%
     - 1.90, 0.88, 1.48%
   * - Utilization (own check), placed cells
     - 46.60%, 100,548
     - 46.83%, 100,344

The flops' class counts the 114 spare flops and the gates' class the 57 spare clock gates, which draw nothing but
leakage (0.1 uW for all spares). The port buffers draw 0.27 mW more as BUFx4 than the delay cells and BUFx2 did.

The drop of ``VDD`` rose to 1.90%, at the same place as on R24, east of the beat buffer memories at about (121, 97)
um. A box of 28 x 45 um there draws 2.12 mW on R25 against 1.91 mW on R24, with more flops and clock buffers in it.
The drop is within the 2.4% limit, and its cause was not looked into further.

Not done
========

* The insertion delay target of 280 ps and the target of 120 ps below a gate were missed. They stand in
  ``signoff/pending`` with their figures.
* Gate copies, which shorten the tree most, were not kept. Brought back with a tree power budget that allows them,
  they need the two-step equivalence proof above.
* The 72 coarse-select flops of ``u_realign`` still have no clock gate.
