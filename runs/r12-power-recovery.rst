===============================================
Run 12: power recovery, layout R24, release 1.1
===============================================

Release 1.0 (commit d7147b3, layout R23) drew 89.40 mW over the workload's sign-off power window, with 34.51 mW of it
the memories' estimates. This record gives the breakdown of R23 that set the order of the fixes, each fix with its
cause and the layouts that judged it at global route, and layout R24 of release 1.1 with its sign-off runs and a
table against R23. The function, the outline (351.00 x 175.50 um), the targets and the locked bench are those of
release 1.0.

Breakdown of R23
================

R23 was rebuilt in a clean clone of commit 14325c6 (the sources of layout R23 with the bench of release 1.0) with
``make final``, the sign-off run of the parasitics, slack and electrical checks and ``make eco``. A sign-off run of
the parasitics and power checks on that layout (``--only parasitics,power``, so no sign-off) gave the workload's
activity over the power window, from 442 to 9442 ns at the typical corner, and the power of every instance. ``make
power-breakdown`` and ``make hold-breakdown`` (commit ce077c4), pointed at that run with ``SIGNOFF_FULL``, gave the
tables below. The run read 89.40 mW, of which 55.40 mW in the cells and the rest the memories' estimates.

Power by unit
-------------

A cell without a unit in its name (synthesis logic, repair and tree buffers, clock gates) takes the unit that most of
its loads have. The window delay line is the part of the realigner under ``u_realign.u_window_delay``.

.. code-block:: text

   unit                           cells  internal switching  leakage  total mW
   window delay line              11005     6.753     2.807     0.003     9.564
   ingress                         6914     2.650     0.900     0.001     3.551
   beat buffer                     8937     2.345     2.308     0.003     4.657
   parser and checksum            19541     3.456     3.696     0.006     7.159
   realigner and egress           26390     4.943     4.655     0.008     9.607
   statistics pipe                 2691     1.706     0.963     0.001     2.670
   APB and registers               3250     0.179     0.071     0.005     0.254
   telemetry (u_tel)              33586     7.481     8.052     0.015    15.548
   record port and clamps          2148     1.291     0.486     0.001     1.778
   ports and top level             2126     0.174     0.438     0.002     0.614
   total                         116588    30.977    24.377     0.045    55.400

The telemetry extractor, the realigner with the window delay line, and the parser and checksum draw most. The window
delay line alone draws 9.56 mW, 6.47 mW of it in its 3,969 flops, because its six stages shift every beat.

Power by cell class
-------------------

.. code-block:: text

   class                          cells  internal switching  leakage  total mW
   memories                          10     0.000     0.513     0.000     0.513
   flops                          25200    19.690     3.680     0.012    23.381
   clock gates                      430     0.201     0.031     0.000     0.232
   clock tree                      1543     2.814     5.403     0.006     8.223
   hold buffers                   21323     3.637     1.275     0.002     4.915
   setup repair buffers            9233     0.513     4.329     0.009     4.851
   port buffers                    2098     0.359     0.544     0.002     0.904
   logic                          56751     3.764     8.603     0.014    12.381
   total                         116588    30.977    24.377     0.045    55.400

The memories' own power (34.51 mW in all, 34.00 mW of it as the estimates of the memory views) is not in the table,
which holds only what the cells draw on the memories' pins. Leakage is 0.045 mW of the 55.40 mW at the typical
corner, so a slower threshold voltage saves next to nothing there. The flops' 23.38 mW is mostly internal power at
their clock pins, under gates that are open most of the time at full load.

Hold buffers
------------

A string is a run of hold buffers between a driver and the end it pads. The corner that called for a string is the
one where its end's slack, less the string's delay, is lower; that slack before repair is an estimate with the wires
as they are. The skew is the capture flop's clock arrival less the launch flop's at the fast corner, without derate,
on the padded shift paths.

.. code-block:: text

   end               strings  buffers one long
   scan input           9740    11952     7753
   flop data            2296     5568      998
   logic                 863     2757       37
   memory input          332      974       80
   output port            71       71       71
   flop SE                 1        1        1
   total               13303    21323     8940

The strings that the timing could reach, by the pin they pad (``make hold-breakdown``; the 71 strings that end at
output ports are not timed there):

.. code-block:: text

   end            strings buffers   fast   slow before, median before, 10% now, median skew, median skew, 90%
   scan input        9740   11952   9729     11            3.9        -5.9        22.1          0.7       6.2
   flop data         2296    5568   2296      0           -0.6       -32.7        28.7
   logic              863    2757    862      1          -19.7       -29.6        27.7
   memory input       332     974    332      0          -14.5       -22.3        50.8
   flop SE              1       1      1      0           12.0        12.0        31.3
   hold summary: 13232 strings, 0 with no timed path through their end

Nearly all the strings were called for by the fast corner. Of the 9,740 strings at scan inputs, the median met hold
by +3.9 ps before repair, so more than half padded an end that met sign-off's hold and fell only short of the
flow's 10 ps margin; after repair they read +22.1 ps in the median, far more than the target. The skew between the
launching and capturing flop of those shift paths is small (0.7 ps in the median, 6.2 ps at the 90th percentile),
so it is not the skew that the padding pays for but the 5% derate on the clock paths of the two flops below the
point where they part, which the common-path credit does not return. The strings at flop data inputs, in logic and at
memory inputs pad real misses (medians of -0.6, -19.7 and -14.5 ps).

Clock gates of more than 64 flops
---------------------------------

The share of workload cycles in which each gate is open, from the gate's enable activity in the power run, weighted
by its flops within each unit:

.. code-block:: text

   gate                                                     unit                   flops  open share
   u_beat_buffer.u_data_gate.u_icg                          beat buffer              512  1.000
   u_ingress.u_main_gate.u_icg                              ingress                  577  1.000
   u_ingress.u_skid_gate.u_icg                              ingress                  577  0.000
   u_csum.u_data_gate.u_icg                                 parser and checksum      512  0.600
   u_parser.u_copy1_gate.u_icg                              parser and checksum      504  0.200
   u_csum.u_early1_gate.u_icg                               parser and checksum      312  0.200
   u_csum.u_beat1_gate.u_icg                                parser and checksum      288  0.200
   u_parser.u_copy0_gate.u_icg                              parser and checksum      240  0.200
   u_csum.u_main1_gate.u_icg                                parser and checksum      147  0.400
   u_realign.u_s1_gate.u_icg                                realigner and egress     633  0.400
   u_egress.u_out_gate.u_icg                                realigner and egress     577  0.200
   u_egress.u_skid_gate.u_icg                               realigner and egress     577  0.000
   u_realign.u_out_gate.u_icg                               realigner and egress     577  0.200
   u_realign.g_ring[0].u_ring_gate.u_icg                    realigner and egress     512  0.167
   u_realign.g_ring[1].u_ring_gate.u_icg                    realigner and egress     512  0.167
   u_realign.g_ring[2].u_ring_gate.u_icg                    realigner and egress     512  0.167
   u_realign.g_ring[3].u_ring_gate.u_icg                    realigner and egress     512  0.167
   u_realign.g_ring[4].u_ring_gate.u_icg                    realigner and egress     512  0.167
   u_realign.g_ring[5].u_ring_gate.u_icg                    realigner and egress     512  0.167
   u_realign.u_header_gate.u_icg                            realigner and egress     368  0.200
   u_rec_port.u_out_gate.u_icg                              record port and clamps   257  1.000
   u_rec_port.u_skid_gate.u_icg                             record port and clamps   257  1.000
   u_tel.u_window.u_current_gate.u_icg                      telemetry (u_tel)        512  1.000
   u_tel.u_window.u_previous_gate.u_icg                     telemetry (u_tel)        512  1.000
   u_tel.u_window_data_gate.u_icg                           telemetry (u_tel)        512  1.000
   u_tel.u_clock_gate.u_icg                                 telemetry (u_tel)        299  1.000
   u_tel.u_record.u_build_gate.u_icg                        telemetry (u_tel)        196  0.200
   u_tel.u_record.u_close_gate.u_icg                        telemetry (u_tel)        196  0.200
   u_tel.u_window_frame_gate.u_icg                          telemetry (u_tel)        196  1.000
   u_tel.u_record.u_high_queue.g_slot[0].u_slot_gate.u_icg  telemetry (u_tel)        132  0.111
   u_tel.u_record.u_high_queue.g_slot[1].u_slot_gate.u_icg  telemetry (u_tel)        132  0.111
   u_tel.u_record.u_high_queue.g_slot[2].u_slot_gate.u_icg  telemetry (u_tel)        132  0.111
   u_tel.u_record.u_high_queue.g_slot[3].u_slot_gate.u_icg  telemetry (u_tel)        132  0.111
   u_tel.u_record.u_high_queue.g_slot[4].u_slot_gate.u_icg  telemetry (u_tel)        132  0.111
   u_tel.u_record.u_high_queue.g_slot[5].u_slot_gate.u_icg  telemetry (u_tel)        132  0.111
   u_tel.u_record.u_high_queue.g_slot[6].u_slot_gate.u_icg  telemetry (u_tel)        132  0.111
   u_tel.u_record.u_high_queue.g_slot[7].u_slot_gate.u_icg  telemetry (u_tel)        132  0.111
   u_tel.u_record.u_high_queue.g_slot[8].u_slot_gate.u_icg  telemetry (u_tel)        132  0.111
   u_tel.u_record.u_low_queue.g_slot[0].u_slot_gate.u_icg   telemetry (u_tel)        132  0.111
   u_tel.u_record.u_low_queue.g_slot[1].u_slot_gate.u_icg   telemetry (u_tel)        132  0.111
   u_tel.u_record.u_low_queue.g_slot[2].u_slot_gate.u_icg   telemetry (u_tel)        132  0.111
   u_tel.u_record.u_low_queue.g_slot[3].u_slot_gate.u_icg   telemetry (u_tel)        132  0.111
   u_tel.u_record.u_low_queue.g_slot[4].u_slot_gate.u_icg   telemetry (u_tel)        132  0.111
   u_tel.u_record.u_low_queue.g_slot[5].u_slot_gate.u_icg   telemetry (u_tel)        132  0.111
   u_tel.u_record.u_low_queue.g_slot[6].u_slot_gate.u_icg   telemetry (u_tel)        132  0.111
   u_tel.u_record.u_low_queue.g_slot[7].u_slot_gate.u_icg   telemetry (u_tel)        132  0.111
   u_tel.u_record.u_low_queue.g_slot[8].u_slot_gate.u_icg   telemetry (u_tel)        132  0.111
   u_tel.g_lane[0].u_lane.u_entry_gate.u_icg                telemetry (u_tel)        128  0.600
   u_tel.g_lane[1].u_lane.u_entry_gate.u_icg                telemetry (u_tel)        128  0.600
   u_tel.g_lane[2].u_lane.u_entry_gate.u_icg                telemetry (u_tel)        128  0.400
   u_realign.u_window_delay.g_stage[1].u_stage_gate.u_icg   window delay line        536  1.000
   u_realign.u_window_delay.g_stage[0].u_stage_gate.u_icg   window delay line        525  1.000
   u_realign.u_window_delay.g_stage[2].u_stage_gate.u_icg   window delay line        525  1.000
   u_realign.u_window_delay.g_stage[3].u_stage_gate.u_icg   window delay line        525  1.000
   u_realign.u_window_delay.g_stage[4].u_stage_gate.u_icg   window delay line        525  1.000
   u_realign.u_window_delay.g_stage[5].u_stage_gate.u_icg   window delay line        519  1.000
   u_realign.u_window_delay.g_result[0].u_entry_gate.u_icg  window delay line        200  0.000
   u_realign.u_window_delay.g_result[1].u_entry_gate.u_icg  window delay line        200  0.000

By unit, weighted by flops (``make power-breakdown``):

.. code-block:: text

   unit                          gates   flops open share
   window delay line                 8    3555      0.887
   ingress                           2    1154      0.500
   beat buffer                       1     512      1.000
   parser and checksum               6    2003      0.317
   realigner and egress             11    5804      0.184
   telemetry (u_tel)                28    5183      0.497
   record port and clamps            2     514      1.000

The six stage gates of the window delay line are open in every cycle at full load, since the line shifts with every
beat. The gates of the beat buffer's data, the record port and the telemetry window are open in every cycle too, but
there each load takes a new beat, which a ring cannot save.

Where the power lies, and the order of the fixes
-------------------------------------------------

The recoverable power lies in three classes.

#. Hold buffers, 4.92 mW. Most of it pads ends that met sign-off's hold (the narrow scan inputs) or that only the
   flow's margin called for, and the clock tree's derate on unshared clock paths sets the scan inputs' need. The
   expected saving is most of the class, about 4 mW, from three fixes in the flow that change no RTL: chain order
   along the clock tree, padding only the ends that miss the margin, and a delay cell in place of a string of buffers.
   The ECO's 2,141 buffers, which padded ends without a miss, go with them.
#. The window delay line, 9.56 mW, 6.47 mW of it in flops whose gates are open in every cycle. A ring that writes a
   beat once loads 1,024 data flops per beat instead of 3,072, so about two thirds of the data flops' clock power can
   go, less what the ring's read multiplexers add: about 3.5 mW expected.
#. Setup repair buffers (4.85 mW) and upsized cells that the final slack no longer needs, by power recovery. The
   expected saving is uncertain, because every path that recovery slows must keep the 30 ps target, and the
   threshold-voltage part is bounded by the 0.045 mW of leakage.

The clock tree (8.22 mW) would gain from gates placed by their registers and a shallower tree below them, and from
tree buffers sized to their loads, but that needs changes to the tree builder's settings and placement that were not
tried within this release (below). The 72 coarse-select flops of ``u_realign`` without a clock gate draw 0.11 mW in
all, so a gate could save less than 0.1 mW.

The fixes therefore went in that order: the hold fixes first, since they change no RTL and are judged at global route
alone, then the ring, which changes the RTL after freeze and needs the bench, coverage, mutant and equivalence runs,
then recovery.

Fixes
=====

Each fix was judged at global route on a layout of its own, built from the sources of the fix in a separate build
folder, and its sign-off timing was read with the parasitics and slack checks on the routed layout before the ECO.
Power was estimated for the early layouts by the workload's activity of R23 on each layout's sign-off parasitics, and
measured by the whole run on R24.

.. list-table:: Layouts of the recovery (hold cells are those of the flow, after the clock tree and at global route)
   :header-rows: 1
   :widths: 10 42 14 34

   * - Layout
     - Sources
     - Hold cells
     - Result
   * - R23
     - release 1.0
     - 19,191
     - sign-off +46.1 ps setup, +5.3 ps hold before the ECO; the ECO added 2,141 more
   * - A
     - chains threaded along the clock tree's leaves (commit 76a2b50)
     - 10,400
     - sign-off +70.4 ps setup, +8.3 ps hold before the ECO; cells 53.74 mW by the estimate
   * - B
     - A with the kit's delay cells free for hold repair (commit 3d51939)
     - 7,082
     - one delay cell in place of strings of two to seven buffers
   * - C
     - B with the hold margin of the global-route repair just under zero (-0.1 ps), which leaves out the padding of
       narrow ends and lets hold fail by that much
     - 4,638
     - not kept: padding only the ends that miss the margin (D2) keeps the margin instead
   * - D2
     - B with only the ends under the margin padded after the clock tree and at global route (commits 970dfa3,
       4a53d43), power recovery after global-route repair and setup restored to a 25 ps margin
     - 4,134
     - sign-off +86.0 ps setup, +1.3 ps hold before the ECO; cells 53.39 mW by the estimate, setup repair buffers
       6.23 mW against 4.16 mW without recovery
   * - E
     - D2 with the window delay line as a ring of five entries (commit 04223fb)
     - 3,575
     - sign-off +67.6 ps setup, -1.4 ps hold before the ECO
   * - R24
     - E without the recovery (commit 3a323e1), the ECO aimed at 6 ps of hold with 30 ps of setup kept
       (commits 068d0af, 19c233c)
     - 3,559
     - sign-off +46.0 ps setup, +2.2 ps hold before the ECO; the ECO added 5; release 1.1

Chain order
-----------

Cause: the scan chains were stitched after the first global placement, in placement order. Consecutive flops then sat
on different leaves of the clock tree in 16,286 of 24,618 links (layout A before threading), so each shift path saw
the skew between two leaves and the 5% derate on both unshared clock paths, and hold repair padded the scan input. On
R23, 9,740 of the 13,303 hold strings padded a scan input whose hold slack before repair was +3.9 ps in the median.

Fix (commit 76a2b50, ``flow/scan_order.tcl``): after the clock tree is built and before its repair, each chain keeps
its flops, ports, first flop and reset-carrying last flop, and is threaded again leaf by leaf, nearest flop first, the
next leaf preferred under the same clock gate. After threading, 1,983 links change leaf on layout A; on R24 the links
that change leaf fell from 17,089 to 1,958. The 32 chains, their clocks,
their domains and the 1,000-flop bound stay. The clock-tree stage writes the new chain list, which the scan shift
check reads. Layout A: the flow's hold cells fell from 19,191 to 10,400.

Delay cells
-----------

Cause: the platform bars every cell of less than unit drive, and the kit's delay cells (HB1xp67 to HB4xp67) with them,
so hold repair built strings of two to seven buffers where one delay cell would do. Fix (commit 3d51939): the barred
list names the other families of that kind one by one and leaves the delay cells free, in the flow and in the ECO.
Layout B: 7,082.

Hold repair target
------------------

Cause: hold repair after the clock tree and at global route kept a 10 ps margin on top of the 10 ps hold uncertainty,
and padded every end that met it narrowly as well as those that missed it; on R23 the ECO found no hold miss and still
padded 6,525 narrow ends with 2,141 buffers (``tools/README.rst`` gives the router's message and what governs it).
Routing and the ECO lost far less than that margin. Fix (commits 970dfa3, 4a53d43): every repair keeps the margin but
pads only the ends that miss it. The ECO, which reads sign-off's parasitics, repairs hold to 6 ps, pads any end still
under 5 ps with one delay cell, and repairs setup to 30 ps before and after (commits 068d0af, 19c233c). Layout D2,
which carried recovery as well: 4,134, of which 3,637 after the tree and 497 at global route.

Window delay line
-----------------

Cause: the six-stage beat delay line of ``tsu_window_delay`` shifted every beat through 3,072 data flops behind gates
open in every cycle at full load, and drew 9.56 mW on R23. Fix (commit 04223fb): stages 0 to 4 are five 512-bit
entries, each behind its own clock gate; a beat is written once, as it enters, and each stage is read by a registered
one-hot pointer. The final stage stays a register, so that the read that crosses into the telemetry fence keeps its
slack. At full load 1,024 data flops load per beat instead of 3,072. No port sees a change: the locked bench, coverage
and mutants pass on it, the unit bench ``tests/unit/tsu_window_delay_tb.sv`` holds it to a six-stage shifting model in
every cycle, and the placed netlist is proven equal to the new RTL. A ring of six entries, the window read through the
pointer too, would load 512 flops a beat, but its read into the telemetry fence fell to -0.9 ps after global
placement. Layout E: 3,575.

Power recovery, tried and dropped
---------------------------------

Recovery after global-route repair takes spare setup slack back as smaller cells, slower threshold voltage and fewer
buffers. On layout D2 it lost about 2 mW of what the hold fixes won: setup was restored to a 25 ps margin by repair
buffers that drew 6.23 mW against 4.16 mW without recovery, while leakage, which a slower threshold voltage saves, is
0.05 mW of the cells at the typical corner. Commit 3a323e1 takes it out again.

Not changed
-----------

* The clock tree. Its depth below the gates, the gates' place by their registers and the sizes of its buffers are as
  in release 1.0. On R24 the tree of ``clk`` has an insertion delay of 324.7 to 361.7 ps by the clock-tree step's
  report (341.1 to 370.0 ps on R23) and draws 7.31 mW. With the chains threaded along the leaves, the shift paths
  depend far less on it, and the tree is the largest class left after the flops and the logic. It is open for a later
  release.
* The 72 coarse-select flops of ``u_realign`` (``g_coarse_select``), which load through a multiplexer without a clock
  gate since commit e95f62e. They draw 0.11 mW on R24, so a gate would save less than 0.1 mW, which does not pay for
  another RTL change after freeze.
* Port buffers. With the delay cells free, the port buffering at placement put the kit's smallest one, HB1xp67, at
  841 output ports, and the ECO, which takes only a ``BUF`` cell as a port's buffer (``flow/eco.tcl``), added a BUFx4
  behind each of them and behind 3 inverters: 844 buffers where one would do. The port buffers draw 0.93 mW in all
  on R24 (0.90 on R23). Sign-off's port-buffer check passes. A fix changes the layout and is left for a later
  release.
* Setup repair buffers. They draw 5.58 mW on R24 (4.85 on R23), the more since the ring's reads are longer paths;
  recovery did not return them (above).

Layout R24
==========

Layout R24 is the RTL of commit 04223fb (the ring) with the flow of commit 0385309: the chains threaded along the
clock tree, delay cells free for hold repair, only misses padded, no recovery, and the ECO aimed at 6 ps of hold with
30 ps of setup kept. ``make signoff SIGNOFF_FLAGS=--record`` built it in a clean clone of commit 0385309 with an
empty build folder; the flow repeats, so every build of these sources gives the same layout.

Synthesis gave 83,816 cells (82,235 on R23) with 25,395 flops and 13,819.4 um2 of cells, the window delay line 9,007
cells with 4,086 flops and 20 clock gates. The flow placed 3,007 hold cells after the clock tree and 552 at global
route; the ECO, on sign-off's parasitics, read +46.0 ps of setup and +2.2 ps of hold before it (a scan input of
chain 4's first flop, fed from its port), padded 5 ends and buffered the output ports. Global route ended with 3
tracks of overflow on 3 gcell edges. Threading took the leaf changes along the chains from 17,089 to 1,958.

Power by unit and class on the record run (``make power-breakdown``):

.. code-block:: text

   unit                           cells  internal switching  leakage  total mW
   window delay line               8829     3.291     3.048     0.003     6.342
   ingress                         4254     1.543     0.675     0.001     2.220
   beat buffer                     7432     1.938     2.135     0.003     4.076
   parser and checksum            17325     3.296     2.896     0.005     6.197
   realigner and egress           23533     5.018     4.861     0.008     9.887
   statistics pipe                 1956     1.385     0.882     0.001     2.268
   APB and registers               3096     0.216     0.075     0.002     0.293
   telemetry (u_tel)              29133     6.815     7.614     0.015    14.444
   record port and clamps          2113     1.275     0.464     0.001     1.741
   ports and top level             2887     0.249     0.447     0.000     0.697
   total                         100558    25.027    23.098     0.039    48.164

   class                          cells  internal switching  leakage  total mW
   memories                          10     0.000     0.521     0.000     0.521
   flops                          25300    16.606     3.036     0.010    19.652
   clock gates                      433     0.202     0.031     0.000     0.232
   clock tree                      1704     2.716     4.582     0.006     7.305
   hold buffers                    3560     0.347     0.419     0.000     0.766
   setup repair buffers            8485     0.662     4.907     0.009     5.578
   port buffers                    2938     0.332     0.598     0.000     0.930
   logic                          58128     4.162     9.004     0.014    13.179
   total                         100558    25.027    23.098     0.039    48.164

The hold buffers that remain pad real misses at flop data, memory and logic ends, and 439 strings at scan inputs
(9,740 on R23):

.. code-block:: text

   end            strings buffers   fast   slow before, median before, 10% now, median skew, median skew, 90%
   flop data         1143    1859   1073     70          -25.0       -49.1        17.8
   memory input       670     814    670      0          -14.7       -24.4        42.0
   scan input         439     472    437      2            2.6        -7.1        20.5          1.2       8.8
   logic              341     415    341      0          -18.8       -28.9        20.3
   hold summary: 2593 strings, 0 with no timed path through their end

The breakdown counts 3,560 hold cells by name in the final netlist, four fewer than the logs count as inserted
(``make run-figures``); the four were not traced. The five entry gates of the ring are open
in 20% of the workload's cycles each, its final stage in every cycle, so the line's eight large gates are open 29.5%
of the cycles, weighted by flops (88.7% on R23). The line fell from 9.56 to 6.34 mW: its flops from 6.47 to 3.09 mW,
while its logic rose from 0.39 to 1.12 mW and its setup repair buffers from 0.17 to 1.16 mW for the ring's reads.

Against R23
-----------

.. list-table:: R23 (release 1.0) against R24 (release 1.1); sign-off figures from each layout's record run (runs
   18 and 24), power by class and unit from ``make power-breakdown`` on R23's rebuild above and on R24's record run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R23
     - R24
     - Change
   * - Workload power (typical corner, 442 to 9442 ns)
     - 89.40 mW
     - 82.16 mW
     - -7.24 mW
   * - Memories' estimates
     - 34.51 mW
     - 34.52 mW
     - 0
   * - Cells
     - 55.40 mW
     - 48.16 mW
     - -7.24 mW
   * - Flops
     - 23.38 mW
     - 19.65 mW
     - -3.73 mW
   * - Clock tree
     - 8.22 mW
     - 7.31 mW
     - -0.92 mW
   * - Clock gates
     - 0.23 mW
     - 0.23 mW
     - 0
   * - Hold buffers
     - 4.92 mW
     - 0.77 mW
     - -4.15 mW
   * - Setup repair buffers
     - 4.85 mW
     - 5.58 mW
     - +0.73 mW
   * - Port buffers
     - 0.90 mW
     - 0.93 mW
     - +0.03 mW
   * - Logic
     - 12.38 mW
     - 13.18 mW
     - +0.80 mW
   * - Memory pins (in the cells' table)
     - 0.51 mW
     - 0.52 mW
     - +0.01 mW
   * - Window delay line
     - 9.56 mW
     - 6.34 mW
     - -3.22 mW
   * - Hold buffers inserted, flow and ECO (``make run-figures``)
     - 21,332 (16,228, 2,963, 2,141)
     - 3,564 (3,007, 552, 5)
     - -17,768
   * - Synthesized cells
     - 82,235
     - 83,816
     - +1,581
   * - Placed cells
     - 116,578
     - 100,548
     - -16,030
   * - Cell area after the ECO
     - 18,279.3 um2
     - 17,234.7 um2
     - -1,044.6 um2
   * - Utilization (own check)
     - 48.33%
     - 46.60%
     - -1.73 points
   * - Setup, SS (func and teloff)
     - +46.1 ps
     - +46.0 ps
     - -0.1 ps
   * - Hold, FF (every mode)
     - +8.9 ps
     - +6.1 ps
     - -2.8 ps
   * - Clock skew, slew
     - 54.0 ps, 41.0 ps
     - 41.2 ps, 36.0 ps
     - -12.8 ps, -5.0 ps
   * - Skew at the port registers
     - 27.3 ps
     - 17.3 ps
     - -10.0 ps
   * - Drop, full load (VDD, VDD_TEL, VSS)
     - 1.02%, 0.89%, 1.51%
     - 1.28%, 0.88%, 1.15%
     - +0.26, -0.01, -0.36 points
   * - Drop and power, 140-byte stream
     - 87.15 mW; 1.05%, 0.85%, 1.51%
     - 79.98 mW; 1.22%, 0.85%, 1.09%
     - -7.17 mW

The hold buffers fell by 17,768 and drew 4.15 mW less, close to the 4 mW expected, and the ring saved 3.22 mW where
about 3.5 mW was expected. The clock tree drew 0.92 mW less without a change of its own: the part below the window
delay line's gates fell from 2.05 to 0.95 mW, because the tree below a gate switches only while the gate is open, and
the ring's entry gates are open a fifth of the time. Setup repair buffers and logic rose by 1.53 mW, most of it in the
ring's reads. Hold at the fast corner reads +6.1 ps, over the +5 ps target of release 1.1 and under R23's +8.9 ps,
because repair no longer pads ends that meet the margin. The worst ``VDD`` drop moved to a clock tree leaf buffer at
(121.5, 117.45) um and rose from 1.02% to 1.28%, within the 2.4% limit; the ``VSS`` drop fell.

Sign-off runs
=============

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 0385309 with an empty build folder, alone on
the machine but for the rebuild of R23 for the breakdown, and ended with exit code 0 after 61 minutes. Its whole run
wrote the record (commit 3d56001)::

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 531 s
   PASS  gatesim      20 of 20 items passed, 662 s
   PASS  slack        54 of 54 items passed, 700 s
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  power        4 of 4 items passed, 1069 s
   PASS  mutants      2 of 2 items passed, 1117 s
   PASS  ir           3 of 3 items passed, 1240 s
   PASS  sdc          33 of 33 items passed, 2613 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kamakura_tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   goals | power_mw | pass | 82.164 (at most 85)
   ir | drop/VDD | pass | 1.2786 % (at most 2.4), 8.95 mV at clkbuf_leaf_2__020644_ (121.5, 117.45)
   ir | drop/VDD_TEL | pass | 0.88129 % (at most 2.4), 6.17 mV at u_tel.u_buffer_high.u_macro (258.6, 38.412)
   ir | drop/VSS | pass | 1.1453 % (at most 2.4), 8.02 mV at clkbuf_leaf_2__020644_ (121.5, 117.72)
   mutants | all | pass | 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   mutants | control | pass | 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

The goal ``power_mw`` is the project's own, in the sign-off configuration; the locked limits are unchanged. The own
checks on the final netlist and DEF, the 140-byte estimate, the drop of each rail and the views with their checks
followed:

.. code-block:: text

   tel clamps: PASS 298 crossing nets, 298 clamps
   slvt share: PASS SLVT 1.20% of cells, limit 28%
   outline: PASS die and core as frozen, utilization 46.60% (record 48.33% on R23), aspect ratio 2.0000
   scan shift: PASS 32 chains, 24750 flops shifted
   reset x: PASS no control output unknown after reset
   teloff x: PASS 48 frames (strip 16, decap 16, pass 16) over 386 cycles
   teloff rail: PASS 327 cycles, no main-rail flop or output differs from the reference run
   teloff x rtl: PASS 48 frames (strip 16, decap 16, pass 16) over 386 cycles
   drop: PASS 3 rails within 2.4%          (full load and the 140-byte stream)
   views abstract: PASS 2117 signal pins match the layout, supply pins at 75 bump sites, outline obstructed on 9 wired layers
   views model: PASS 24 slacks at the slow corner within 3 ps
   views model: PASS 24 slacks at the fast corner within 3 ps
   views supplies: PASS 287607 cells, 81349 on VDD_TEL and 206258 on VDD

The model's largest difference from flat timing is 0.96 ps at the slow corner (``rec_*`` output setup) and 0.81 ps at
the fast one (``apb_*`` output setup). The abstract's obstructions cover each of M1 to M9 over the whole outline.

Release run
-----------

A first release build, of commit 3d56001, was stopped during its whole run, because a dry run of CI on that commit
failed the bump-site check: the power goal followed the feed points that ``scripts/bump_sources.py`` writes to the end
of the sign-off configuration. Commit e464f0d puts the goal ahead of them, and CI's dry run on it (``.ci/run`` with an
empty ``HOME`` in a clean clone) then passed, 23 steps of 23.

``make signoff`` ran in a clean clone of commit e464f0d with an empty build folder and ended with exit code 0 after 70
minutes, the first 10 of them beside the CI dry run. It rebuilt R24 with the same final DEF as the record run, and its
whole run applied the release bars:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 838 s
   PASS  gatesim      20 of 20 items passed, 846 s
   PASS  power        4 of 4 items passed, 1248 s
   PASS  drc          3 of 3 items passed, 1274 s
   PASS  mutants      2 of 2 items passed, 1347 s
   PASS  ir           3 of 3 items passed, 1441 s
   PASS  sdc          33 of 33 items passed, 2934 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kamakura_tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks, the 140-byte estimate, the drop of each rail and the views with their checks gave the same lines as
the record run, the model check's 48 slacks to the hundredth of a picosecond, and the target ended with exit code 0.
Release 1.1 is commit e464f0d.

