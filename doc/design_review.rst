==========================
Kamakura-TSU design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets. They found sound the core size (about 271 by 136 um at
48% with 10,945 um2 of memory), the pins of each edge against the M4 and M6
tracks, the port budgets after clock uncertainty, the bound on the checksum
accumulator and its two-step fold, E always even with E + H a multiple of 4,
and the drop limit of 2.4% at full load as 3% at 1.25 times that load.

Every fault they showed is listed below with the fix that you now find in the
specification. A second review of the revised plan found four more, listed as
R2-1 to R2-4. Runs named ``+test=...`` are runs of the top-level testbench.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A frame with E = 66, H = 42 and one 20-byte hop has A = 102, so the
       header capture and the first output beat both need window (1, 2) and
       the shift takes two cycles there. Back-to-back 4-beat frames of this
       kind fell to 800 input beats in 1,000 cycles, and the 14th frame
       passed 24 cycles of latency.
     - critical
     - Leading beats that lie wholly inside the encapsulation (beat 0 when E
       is 64 or more) never enter the window, which gives back the cycle.
     - ``+test=latency``, back-to-back E = 66 short-stack frames at 1000
       input beats in 1,000 cycles, and the latency figure within 24 (21
       measured in the release run on layout R23, commit b316578)
   * - DR-2
     - The smallest 8-hop frame with one-word hops is 140 bytes (3 beats)
       but brings a 5-word record, 167% of the record port, and 128-byte
       5-hop frames reach 200%. With ``rec_tready`` high the buffer never
       filled, so words were lost in mid-record.
     - critical
     - Full load is the 268-byte frame with the four extracted fields (100%
       of the port). A record is admitted only if all its words can be stored
       in the staging queues and the record buffer, otherwise it is dropped
       whole and counted. The specification states the loss rate.
     - ``+test=overload``, back-to-back 140-byte 8-hop frames, 1000 input
       beats in 1,000 cycles, every record complete, drops equal to the
       model's. ``+test=workload`` on the full-load stream, which also gives
       the activity for power and drop.
   * - DR-3
     - 8 hops of 31 words with E = 106 and H = 46 end the stack at byte
       1,159 in beat 18, so the first output beat left at edge 28. The plan
       also parsed only nine beats, so 8 hops of 13 words at E + H = 152
       were left in place although they fit the budget.
     - critical
     - A frame is stripped only if its stack ends within the first 640 bytes
       (beat 9). Longer stacks are decap only and counted. Parse and checksum
       windows are ten beats.
     - ``+test=latency``, 8 hops of 24, 25 and 31 words at both header
       extremes (decap only), and 8 hops of 13 words at E + H = 152 and 7
       hops of 19 words at E + H = 92 (strip, correct checksum), all within
       24 cycles. The first output beat of the worst strip frame is accepted
       at edge 21, and the release run on layout R23 (commit b316578)
       measured 21.
   * - DR-4
     - The clamp register was an ordinary scan flop. A 0011 flush made it 1
       in half the shift cycles and forced the telemetry scan outputs to 0.
       Reset to 0, it would release the clamps through a core reset while
       ``VDD_TEL`` is off.
     - major
     - The register resets to 1 (clamped), and its output is forced off
       while ``scan_en`` is high.
     - Scan shift simulation with a 0011 flush through every chain.
       Four-state simulation with ``VDD_TEL`` off and ``rst_n`` pulsed, in
       which the record port and ``pwr_tel_idle`` stay 0 and no main-rail
       flop goes unknown (``check-teloff-x``). Both pass on the final netlist
       of layout R23, commit b316578.
   * - DR-5
     - At full load the record port is never idle. The clamp rising with
       word 2 of a record on the pins and ``rec_tready`` low dropped
       ``rec_tvalid`` without a transfer and lost words 3 and 4 and
       ``rec_tlast``, so the collector joined the next record to the cut
       one. A plain registered ready would also have halved the port.
     - major
     - The record port's output stage is on the main rail after the clamps,
       a two-entry skid buffer with a word counter. It holds a pending word
       until taken, completes a cut record with zero words and
       ``rec_tlast``, and counts it.
     - ``+test=clamp``, the clamp raised at each of the five word positions
       with ``rec_tready`` low at the clamp edge, and a 1, 0, 1, 0 ready
       pattern
   * - DR-6
     - With 2 lanes the 268-byte frame's hop 7 is in the window for one
       cycle only, when hops 5 and 6 leave too, so one hop is lost. Over its
       own set of supported stacks the review counted 141 of 224 cases
       failing at 2 lanes and 36 at 3, and the sizing rule could pick 2 or 3.
     - major
     - A lane never loses a hop silently. A frame whose hops cannot all be
       taken has its record dropped whole and counted. The specification
       states the lane rule, under which 214 of its 3,719 supported stacks
       drop at 2 lanes, 33 at 3 and none at 4 or more. ``TEL_LANES`` is 3,
       because 2 lanes would drop every full-load record.
     - ``+test=lanes`` at 3 lanes, in which the lane drops (the 33 stacks)
       equal the model's. ``+test=lanes +tel_lanes=2`` and ``+test=random
       +seed=3 +tel_lanes=2`` on a build with ``TEL_LANES`` = 2, run outside
       sign-off, with every record complete and the lane drops equal to the
       model's.
   * - DR-7
     - The first fragment of a 4,000-byte inner UDP datagram with INT met
       every strip condition, so S bytes were removed while the later
       fragments kept their offsets, and reassembly failed. A middle
       fragment whose payload looks like a shim lost payload bytes.
     - minor
     - Strip only if the inner IPv4 has MF 0 and fragment offset 0. Other
       fragments are decap only and counted.
     - ``+test=random`` (seeds 1 and 2), first fragments and middle
       fragments that imitate a shim, decap only with the inner bytes
       unchanged
   * - DR-8
     - A 32-frame descriptor queue stopped input after 32 one-beat frames
       with ``m_axis_tready`` low, so the buffer held 32 beats, not 256.
     - minor
     - Parsing moved to the read side of the buffer and frame ends are
       marked for each beat, so there is no per-frame queue.
     - ``+test=buffer``, 64-byte pass frames with ``m_axis_tready`` held
       low, 256 beats and the skid entries taken before ``s_axis_tready``
       falls

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2-1
     - A frame that ends inside its declared INT stack was classed strip and
       never produced a proper output.
     - major
     - Fixed. The outer IPv4 total length must cover the stack, and a strip
       frame that still ends inside it leaves as its inner header alone. It
       is counted in ``SHORT_STACK`` and its record is cancelled.
     - ``+test=random``, frames cut inside their stack and frames whose
       outer length falls short of it. ``+test=registers``, short-stack
       frames at an idle record port, each adding one to ``REC_CANCEL``.
   * - R2-2
     - The UDP checksum update left out the change of the UDP length, which
       the checksum covers twice, so every stripped frame with a checksum
       would have left with a wrong one.
     - critical
     - Fixed. The update adds R and 2S to the old checksum.
     - Every run. The testbench checks each stripped frame against a full
       recomputation of its checksums.
   * - R2-3
     - A core reset in mid-frame left the packet and record framing
       undefined.
     - major
     - Fixed in the specification. The first beat after the reset starts a
       new frame or record, and the neighbours discard the cut part.
     - ``+test=resets``
   * - R2-4
     - The APB bridge could not give the promised error response while the
       core is in reset.
     - major
     - Fixed. The core reset is synchronized into ``pclk`` with
       asynchronous assertion, any open access ends with an error, and the
       core ignores the request after its reset until it has seen it low.
     - ``+test=resets``, with a short ``rst_n`` pulse
