==================================================================================
Run 15: a frame held back by the next frame's source, and records dropped with room
==================================================================================

Two faults of the RTL of release 1.3 were found after its layout R26 was signed off. Both are mended in the RTL
(commits d50aeef and 1b51625), two bench runs show them (``test=source_pause`` and ``test=record_admission``), and
layout R27 carries the mended RTL. Outline, constraints, flow settings and the locked bench files are those of
release 1.3.

A frame held back by the next frame's source
============================================

The window's delay line stopped as a whole while the frame at the beat buffer's read register had delivered fewer
than three beats and its next beat was missing. The stop is there so that a frame's parse results are ready when its
first beat reaches the final stage, but it also froze the beats of earlier, complete frames standing ahead of the
waiting frame. Those beats are the realigner's input in stages 0 and 1 and the telemetry window's input in the later
stages. A complete frame therefore waited for the next frame's source whenever that source paused after one or two
beats.

Only the waiting frame's beats now stop, in stage 0, or in stages 0 and 1 once it has delivered two beats. Every stage
ahead of them moves on each advance, with a gap entering behind them, and the realigner pushes the beat in stage 1
unless stage 1 itself is held. The ring of five entries holds the line's beats in order with gaps left out, and stages
1 and 4 read through one-hot pointers of their own, which move when a beat leaves the stage. The waiting frame's first
three beats still stand together, so the timing of its results is unchanged.

Records dropped at admission with room to spare
===============================================

A record was admitted at its frame's first beat only if each half's staging queue could take all its words on top
of the words queued and the words reserved by records still in flight. A reservation was released only as its words
left the queue, several cycles after the frame's last beat, so two 5-word records three cycles apart exceeded the
9-word queue on paper, although the queue drains one word a cycle and never held more than a few.

Admission is now decided in the second cycle after the first beat, when every word of earlier records has reached the
queues and none of the new record's words can have. From the record's hop beats and the lanes' rule, the decision
works out when each of its words would reach its queue with the frame's beats back to back and the frame ending with
its stack. The queue then peaks at its count plus the largest m - j over the half's words, word m arriving j cycles on,
and the record is admitted when that peak fits in both halves and the record buffer has room for all its words. Later
beats only delay the words and lower the peak, and the staging queues' overflow assertion held in every bench run, on
28 more random seeds and in the lane runs at 2 and 4 lanes.

Why a new layout and not a metal-only change
============================================

The mended RTL synthesizes to 85,033 cells, 25,410 flops and 435 clock gates, 13,945.9 um2 of cells, against 83,816,
25,395, 433 and 13,819.4 um2 for release 1.3 (``make unit-sizes`` on both netlists). The admission logic lies in the
telemetry fence, which holds 12 of the 57 spare groups (24 flops, 12 clock gates, 156 logic gates and 24 ties), and
the change adds 1,217 cells overall. No metal-only change on R26's spares could carry it, so R27 is a new layout from
synthesis on, and its base layers are the start of later metal-only changes.

The bench before and after
==========================

.. list-table:: Bench runs on the RTL of release 1.3 and on the mended RTL (``tb/run_bench.sh``)
   :header-rows: 1
   :widths: 46 27 27

   * - Case
     - Release 1.3 RTL
     - Commit 1b51625
   * - 700-byte strip frame, next frame's source paused 5, 40, 400 cycles after its beat 0: first-beat latency
     - 25, 60, 420 cycles
     - 21, 21, 21 cycles
   * - Same, last output beat after the last input beat (12 cycles without a pause)
     - 16, 51, 411 cycles
     - 12 cycles
   * - Same, last record word after the last input beat (24 cycles without a pause), pause after beat 0 or beat 1
     - 29, 64, 424 cycles
     - 24 cycles
   * - 300-byte decap and pass frames, pause after the next frame's beat 0: last output beat
     - 15, 50, 410 cycles (12 and 13 without a pause)
     - 12 and 13 cycles
   * - Two back-to-back 140-byte frames of 8 one-word hops at an idle domain (and 136 bytes of 7 hops)
     - 1 record of 2, ``REC_DROP_FULL`` +1
     - 2 records of 2
   * - 2,999 back-to-back 140-byte frames, share of records sent
     - 0.500
     - 0.600
   * - 2,999 back-to-back 128-byte frames of 5 hops; 600 268-byte full-load frames
     - 0.500; all
     - 0.501; all
   * - ``test=overload`` (2,000 140-byte frames): records sent
     - 1,000 (1,000 dropped, full)
     - 1,201 (799 dropped, full)
   * - The ten runs of release 1.3
     - pass
     - pass, logs unchanged but for the two fixes' figures

The layout of the mended RTL
============================

The first whole run of the mended RTL (``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 4954ace,
with the flow of release 1.3) ended ``SIGNOFF PASS`` with 28 checks passed, but two of the project's own figures
failed. The port buffer check found ``rst_n`` behind two buffers: the placement step's repair had put
``load_slew12394`` (BUFx2) on the wire between the port's buffer ``input663`` and the two flops of the core reset
synchronizer, after the scan stitch had taken such buffers out. And the clock tree took 1,767 buffers against 1,564 on
R26, with paths of 7 to 11 levels against 6 to 9, and drew 7.51 mW (class ``clock tree``) against a budget of
7.31 mW. Synthesis left the gating as it was (435 gates against 433, the same groups), and the same settings had built
1,566 and 1,564 buffers on R25 and R26, so the rise follows the new placement.

Two changes went into the flow. A procedure folds a lone buffer behind a port's buffer into it, at the larger drive,
after the placement's repair and again in the ECO round (``flow/port_fold.tcl``); the scan ports, which the check
lists as repeated, keep their repeaters. The tree's leaves now take up to 64 sinks within 80 um at a slew of 50 ps
(sign-off's limit is 60 ps). ``make tree-trial`` compared the settings on the placement of the mended RTL:

.. code-block:: text

   trial                                 placement   tree step, ps   skew  buffers  one-pin
   release 1.3 settings (45 ps)          first       319.1 - 353.8   34.8    1,767      196
   64 sinks within 80 um, 45 ps          first       323.9 - 357.8   33.9    1,529       80
   64 sinks within 80 um, 45 ps          folded      322.7 - 359.2   36.4    1,654        -
   64 sinks within 100 um, 45 ps         folded      322.7 - 357.6   34.9    1,637       59
   80 sinks within 100 um, 45 ps         folded      322.7 - 357.6   34.9    1,637       59
   64 sinks within 80 um, 50 ps          folded      316.0 - 356.2   40.3    1,395       46
   64 sinks within 80 um, 55 ps          folded      318.2 - 357.1   38.9    1,469       32

The fold of ``load_slew12394`` moved the placement, and the same settings then took 125 more buffers, so the count
varies by about 8% between placements; leaves at 50 ps took the fewest on the placement that layout R27 keeps. Two
whole runs were stopped on the way: that of commit 0ec437f (the fold in the ECO round alone, the tree of release 1.3)
in its sign-off run, once the tree's power was known, and that of commit 225f384 (leaves of 64 sinks at 45 ps) in its
ECO round, once CI's port buffer check on the placed netlist failed on the same chain.

Layout R27 is the record run of commit d5bedeb (``make signoff SIGNOFF_FLAGS=--record`` in a clean clone), whose
layout inputs are those of commit 400ecd2; the commits between them change the bench and its guide. Its whole run
ended ``SIGNOFF PASS`` with 28 checks passed, and every own check, the drop of each rail, the 140-byte estimate and
every view check passed. The tree step built 1,395 buffers on ``clk`` and 9 on ``pclk``, as the trial above did on the
same placement.

Excerpt of the record run's whole sign-off run (``build/signoff_full``)::

  SIGNOFF PASS kamakura_tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS 0.036548 ns (at least 0), m_axis_tready to u_egress.u_skid_gate.u_icg/ENA
  hold/func/FF 0.006147 ns (at least 0), u_parser.pr_gre_seq[7]$_DFFE_PP_/QN to u_parser.s4_gre_seq[7]$_DFFE_PP_/SI
  port_skew/func/SS/clk 0.027461 ns (at most 0.05), u_stat_pipe.stage1[144]$_DFF_P_/CLK at 0.2909, mean 0.3183
  slew/func/TT 39.924 ps (at most 60), u_stat_pipe.stat_out[153]$_DFF_P_/CLK; 0 of 25315 pins over
  drop/VSS 1.0396 % (at most 2.4), 7.28 mV at u_beat_buffer.g_slice[5].u_ram.u_macro (97.464, 98.22)

The last line of the release run's whole sign-off run::

  SIGNOFF PASS kamakura_tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Layout R26 (record run of commit 67ccf6a) against R27 (record run of commit d5bedeb)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R26
     - R27
   * - Cells synthesized, placed
     - 83,816, 100,311
     - 85,033, 101,084
   * - Setup, slow corner, func and teloff
     - +65.2 ps
     - +36.5 ps (``m_axis_tready`` to the egress skid gate's enable)
   * - Hold, fast corner, every mode
     - +6.25 ps
     - +6.15 ps
   * - Clock slew, skew, port skew
     - 35.5, 46.9, 23.2 ps
     - 39.9, 52.6, 27.5 ps
   * - ``clk`` insertion delay, routed, without the derate (``make clock-breakdown CLOCK_DERATE=0``)
     - 308.2 to 362.0 ps
     - 298.0 to 355.1 ps
   * - Same, with the late derate; at the tree step
     - 323.6 to 380.1 ps; 324.8 to 353.3 ps
     - 312.9 to 372.8 ps; 316.0 to 356.2 ps
   * - Clock gate output to its registers, without the derate
     - 30.9 to 250.7 ps, median 98.4
     - 31.1 to 237.2 ps, median 103.1
   * - Clock tree (class ``clock tree``, ``make power-breakdown``)
     - 7.20 mW, 1,571 buffers
     - 6.45 mW, 1,404 buffers
   * - Power over the load window
     - 82.99 mW
     - 81.81 mW
   * - 140-byte stream: power; drop of ``VDD``, ``VDD_TEL``, ``VSS``
     - 80.71 mW; 0.93, 0.89, 1.05%
     - 80.98 mW; 0.93, 0.88, 1.04%
   * - Drop at full load, ``VDD``, ``VDD_TEL``, ``VSS``
     - 0.93, 0.92, 1.05%
     - 0.93, 0.91, 1.04%
   * - Hold buffers (tree step, global route, ECO)
     - 3,725 (3,395, 311, 19)
     - 2,987 (2,673, 303, 11)
   * - Utilization, own check and sign-off
     - 47.14%, 47.46%
     - 46.85%, 47.18%
   * - SLVT share
     - 1.19%
     - 1.99%
   * - Flops on the scan chains
     - 24,750
     - 24,765
   * - Wire length
     - 1.180 million um
     - 1.161 million um
   * - Coverage of lines and branches; mutants caught, all and control
     - 99.74%, 99.51%; 93.3%, 95%
     - 99.56%, 99.36%; 93.3%, 100%
   * - Timing model against flat timing, largest difference, slow and fast
     - 2.30, 2.18 ps
     - 2.10, 1.98 ps

Setup fell by 28.7 ps at one end. Its path runs from the input ``m_axis_tready`` to the enable of the egress skid
buffer's clock gate, whose clock input the tree reaches 199.1 ps after the ``clk`` port (derated), while the port
budgets count from the registers' mean arrival of 318.3 ps. The ECO's setup repair, which aims at 30 ps on its own
estimates, resized three cells there and stopped at the same end. The target of +30 ps is met.

The tree's leaves of 50 ps took 167 buffers and 0.75 mW off R26's tree and 7 to 10 ps off both ends of the insertion
delay, and raised the skew by 5.7 ps and the slew by 4.4 ps, within sign-off's limits. The two clock targets stay
missed, for the reason that release 1.3 gave: every register is padded to the telemetry registers behind the domain's
entry gate and a second gate.

The release run, ``make signoff`` in a clean clone of commit 39cc442 (the record of R27 on commit d5bedeb), rebuilt
R27 with the same final DEF and the same figures in 130 minutes, and its whole run with the release bars ended
``SIGNOFF PASS`` with 29 checks passed, the record's 21 figures among them; every own and view check passed.
