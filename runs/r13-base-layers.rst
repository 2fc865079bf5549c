=====================================
Run 13: the clock tree of layout R24
=====================================

On layout R24 the tree of ``clk`` reaches its registers 324.7 to 361.7 ps after the pin at the slow corner, by the
tree step's report, and draws 7.31 mW at full load. This record gives the breakdown of that tree, which sets the order
of the fixes that follow it.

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
