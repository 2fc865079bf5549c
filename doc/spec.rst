==========================
Kamakura-TSU specification
==========================

Kamakura-TSU terminates ERSPAN mirror traffic for one 400G port of the packet
broker. Every frame that arrives on the 512-bit packet input is parsed, its
outer ERSPAN encapsulation is removed, and where the inner UDP datagram carries
an INT-MD stack, the INT shim, metadata header and hop stack are removed as
well. The inner IPv4 and UDP headers are then rewritten so that the frame
leaves with correct lengths and checksums. The hop metadata of every stripped
frame becomes a telemetry record, which leaves on a separate 256-bit port. The
broker holds 16 copies of the block.

The block is built flat in ASAP7 and runs at 1.0 GHz. The telemetry extractor
(instance ``u_tel``, module ``tsu_telemetry``) sits in its own fenced power
domain, ``PD_TEL``, on the rail ``VDD_TEL``, which the chip switches off when
no collector is attached. Everything else is in ``PD_MAIN`` on ``VDD``, which
is always on. Both share ``VSS``.

Data path
=========

The packet path is one ordered pipeline. Parsing happens on the read side of
the beat buffer, so the buffer needs no per-frame queue and can hold 256 beats
of any mix of frames.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Module
     - Function
   * - Ingress
     - ``tsu_ingress``
     - Two-entry skid buffer on the packet input. Converts keep to a byte
       count for the last beat.
   * - Beat buffer
     - ``tsu_beat_buffer``
     - Eight two-port 256x64 memories, one 64-bit slice of each beat, with the
       frame-end marks (last flag and byte count) in flops beside them. The
       read side trails the write side by two cycles when nothing is backed
       up.
   * - Parser
     - ``tsu_parser``
     - Works on the first ten beats of each frame as they are read. Yields
       the class, the hop count, the strip offset E + H and the strip length
       S.
   * - Checksum
     - ``tsu_csum``
     - Adds the removed INT bytes as 16-bit words. A two-stage carry-save
       tree, then a stage that adds its two rows, feeds a 32-bit binary
       accumulator, and the end-around carries are folded in two steps after
       the last stack beat.
   * - Realigner
     - ``tsu_realign``
     - A delay line, so that the parse results are ready when the first beat
       arrives, then one byte-granular funnel shift over a two-beat window.
       The delay line keeps its beats in a ring of five entries and a final
       stage (``tsu_window_delay``).
   * - Rewrite
     - in ``tsu_realign``
     - Patches four 16-bit fields of the first output beat.
   * - Egress
     - ``tsu_egress``
     - Two-entry skid buffer on the packet output. Drives the global stall
       ``advance``.

One global stall, ``advance``, is registered in the egress. Every read-side
stage moves only when it is 1, and a stage that holds a beat keeps it while it
is 0. The delay line also keeps a frame's first beats while its first three
beats are still arriving, so that its parse results are ready when its first
beat reaches the telemetry window. The beats ahead of them keep moving, so a
frame never waits for the next frame's source.

The statistics bus (``tsu_stat_pipe``) passes through two stages of plain
flops on the main rail, without reset or enable and on no scan chain, so its
latency is exactly two cycles in every mode, shift included. The APB bridge (``tsu_apb_bridge``, ``pclk`` domain) hands each
access to the register block (``tsu_regs``, ``clk`` domain) by a four-phase
handshake. Power control (``tsu_power_ctrl``) and the record port's output
stage (``tsu_rec_port``) are on the main rail.

The accumulator cannot overflow before the fold, because at most 10 beats of
32 words each are added, so the 32-bit binary sum folded twice gives the same
ones' complement sum as an end-around-carry adder. The loop that must close
every cycle is then a plain 32-bit add.

Frame formats
=============

You see the frame as the wire carries it. Byte 0 is the first on the wire and sits in ``tdata[7:0]`` of its
first beat. Multi-byte fields are big-endian on the wire. Frames are at most
9,216 bytes.

Outer encapsulation
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Header
     - Bytes
     - Accepted
   * - Ethernet
     - 14, or 18 with one tag
     - At most one 0x8100 tag. EtherType 0x0800.
   * - IPv4
     - 4 x IHL (20 to 60)
     - Version 4, IHL 5 to 15, MF 0 and fragment offset 0, protocol 47.
   * - GRE
     - 8
     - First two bytes 0x1000 (only the sequence bit set, version 0),
       protocol 0x88BE or 0x22EB, then the sequence number.
   * - ERSPAN Type II
     - 8
     - GRE protocol 0x88BE, version field 1.
   * - ERSPAN Type III
     - 12
     - GRE protocol 0x22EB, version field 2.
   * - Platform subheader
     - 8
     - Type III only, present when O (bit 0 of header byte 11) is 1.

The session ID is the low 10 bits of ERSPAN header bytes 2 and 3. The GRE
header with its sequence number is that of Key and Sequence Number Extensions
to GRE, section 2. The ERSPAN headers are those of Cisco Systems' Encapsulated
Remote Switch Port Analyzer (ERSPAN), in its sections on the Type II and
Type III formats.

The encapsulation length E is the sum of the four outer headers::

   E = (14 | 18) + 4 x IHL + 8 + (8 | 12 | 20)

E therefore lies between 50 (no tag, IHL 5, Type II) and 106 (tag, IHL 15,
Type III with subheader). Every term is even, so E is even, and E is 2 more
than a multiple of 4.

Inner frame
-----------

The inner frame starts at byte E. It must be Ethernet with at most one tag,
IPv4 with IHL 5 (no options) and protocol 17, and UDP. The inner header length
is therefore::

   H = (14 | 18) + 20 + 8 = 42 | 46

H is also 2 more than a multiple of 4, so E + H is a multiple of 4. Every hop
word of the stack is then 4-byte aligned in the beat, and no 32-bit field of a
hop straddles two beats.

INT shim and metadata header
----------------------------

INT is present when the inner UDP destination port equals ``INT_PORT``. The
shim (4 bytes) and the INT-MD metadata header (12 bytes) follow the UDP
header, as In-band Network Telemetry (INT) Dataplane Specification, version
2.1, sections "INT over TCP/UDP" and "INT-MD Metadata Header Format" define
them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Place and accepted value
   * - Shim type
     - Shim byte 0, bits 7:4. Must be 1 (INT-MD).
   * - Shim length L
     - Shim byte 1. Length of the metadata header and the stack in 4-byte
       words, without the shim. Must be at least 3.
   * - Version
     - Metadata header byte 0, bits 7:4. Must be 2.
   * - Hop ML
     - Metadata header byte 2, bits 4:0. Words per hop, at least 1.
   * - Instruction bitmap
     - Metadata header bytes 4 and 5. Bit 15 of the 16-bit value is
       instruction 0.

From these follow the strip length, the stack and the shift of later beats::

   S     = 4 + 4 x L                  (shim, metadata header and stack)
   words = L - 3                      (stack words)
   hops  = (L - 3) / ML               (must divide exactly)
   A     = E + S                      (bytes removed ahead of the payload)

Hop 0, the first hop in the stack, starts at byte E + H + 16.

Frame classes
=============

The parser puts every frame in one of three classes.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Class
     - Frames
     - Output
   * - strip
     - ERSPAN frames whose INT stack meets the strip rule below
     - encapsulation and INT removed, headers rewritten, one record
   * - decap only
     - other ERSPAN frames, including INT stacks that fail the strip rule
     - encapsulation removed, inner frame unchanged
   * - pass
     - not ERSPAN, or holding fewer than E + 14 bytes
     - unchanged

A frame is classed pass if any outer rule fails, or if it holds fewer than E + 14
bytes. A frame that meets the outer rules is decap only if the inner rules
fail or it holds fewer than E + H bytes. It is strip only if all of the
following hold:

* INT is present, shim type 1, version 2, L at least 3, ML at least 1, and
  L - 3 is a multiple of ML.
* The stack holds at most 8 hops.
* The stack ends within the first 640 bytes (E + H + S at most 640), which is
  within beat 9.
* The inner IPv4 is not a fragment (MF 0 and fragment offset 0).
* The outer IPv4 total length covers the stack. It must be at least
  E - U + H + S, where U is the outer Ethernet length (14 or 18).
* ``STRIP_EN`` is 1.

If you clear ``DECAP_EN``, every frame is pass, and if you clear
``STRIP_EN``, INT frames are decap only. The inner IPv4 total length and UDP
length are not checked against the frame.

Output frames and rewrite
=========================

For an input frame of L bytes (the frame length, not the shim field):

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Class
     - Output bytes
     - Output length
   * - strip
     - rewritten inner header (bytes E to E + H - 1), then bytes E + H + S
       to the end
     - L - E - S
   * - strip, ending inside its stack
     - inner header (bytes E to E + H - 1), unchanged
     - H
   * - decap only
     - bytes E to the end
     - L - E
   * - pass
     - the whole frame
     - L

The block does not pad a short output frame.

Field rewrite
-------------

Only strip frames are rewritten, and only four 16-bit fields of the first
output beat change. With T the inner Ethernet length (14 or 18), they sit at
these offsets of the output frame:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Offset
     - New value
   * - IPv4 total length
     - T + 2
     - old value - S
   * - IPv4 header checksum
     - T + 10
     - updated for the length change
   * - UDP length
     - T + 24
     - old value - S
   * - UDP checksum
     - T + 26
     - see below

The IPv4 header checksum is updated as in Computation of the Internet
Checksum via Incremental Update, section 3, equation 3, with m the old total
length and m' the new one::

   HC' = ~(~HC + ~m + m')

The UDP checksum is updated without reading the payload. Let R be the ones'
complement sum of the S removed bytes taken as big-endian 16-bit words. Then,
in ones' complement arithmetic::

   C' = C + R + S + S

A checksum of zero means that the sender computed none, so it stays zero. A
result of 0x0000 is sent as 0xFFFF, as User Datagram Protocol, section
Fields, requires.

S counts twice because the UDP checksum covers the UDP length twice, once in
the pseudo-header and once in the UDP header, and both fall by S. The payload
loses the S removed bytes, whose sum is R. The checksum field is the
complement of the sum over all of these, and complementing is negation in
ones' complement arithmetic, so::

   C' = ~(sum - R - S - S) = ~sum + R + S + S = C + R + S + S

The removed bytes start right after the 8-byte UDP header, at an even offset
of the datagram, and S is a multiple of 4. The removed bytes are therefore
whole 16-bit words, and every byte after them keeps its place in its word.

A frame that ends inside its stack
----------------------------------

A strip frame can hold fewer than E + H + S bytes although its outer IPv4 total
length covers the stack, for example when it was cut on the way. Its output
is the inner header alone, unchanged and marked with ``tlast``. The frame is
counted in ``SHORT_STACK``, and its record is cancelled, so nothing of it
leaves the record port.

Throughput and latency
======================

The block takes one input beat per cycle, sustained, for every class, when
the source is always valid and both sinks are always ready. That is 512 Gb/s
at 1.0 GHz.

Latency is counted from the edge that accepts the first input beat of a frame
to the edge that accepts its first output beat, with ``m_axis_tready`` high.
It is at most 24 cycles for every class when the source sends the frame's
first eleven beats, or all of them if fewer, on consecutive cycles, whatever
it sends after them. The worst case is a strip frame whose stack ends in
beat 9 (E + H + S = 640), because the UDP checksum needs the whole stack. Edge n is the nth edge after the one that accepted beat 0.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Edge
   * - Beat 9 accepted into the ingress register
     - 9
   * - Beat 9 written, read and in the read register
     - 12
   * - Carry-save tree
     - 14
   * - Add the two carry-save rows
     - 15
   * - Accumulate and end-around fold
     - 17
   * - Patched fields ready
     - 18
   * - Header merge and field patch on the first output beat (its funnel
       shift was done while the checksum finished)
     - 19
   * - Egress register, first output beat valid at the pins
     - 20
   * - First output beat accepted
     - 21

This leaves 3 cycles of margin. The stage that adds the two carry-save rows
delays the first output beat by one cycle for every stack that ends in beat 3
or later. Any stage added later comes out of the margin. The testbench's
latency run measured 21 cycles (``first_beat_latency_cycles``).

Two rules keep the realigner at one beat per cycle. While the window covers
the inner header the shift is E, and the H header bytes are captured in a
header register. Every later output beat uses the shift A, and the first
output beat is the header register followed by the shifted bytes. Beats that
lie wholly inside the removed bytes produce no output. Leading beats that lie
wholly inside the encapsulation (beat 0 when E is 64 or more) never enter the
window, which gives back the cycle that the header capture and the first
output beat would otherwise spend on one window.

Telemetry records
=================

The domain receives each beat of the read side once, with the parse results
of its frame, and follows the egress stalls. It has no back-pressure of its
own. ``TEL_LANES`` lanes (``tsu_tel_lane``) each take one hop per cycle, and
``TEL_LANES`` is 3.

Record format
-------------

A record is one 256-bit header word followed by 1 entry word for every two
hops, so it has 1 + ceil(hops / 2) words, and ``rec_tlast`` marks the last.
Multi-byte fields hold the big-endian value of the frame as a number. Bits not
listed are 0.

.. list-table:: Header word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - Record sequence
   * - 19:16
     - Hop count (0 to 8)
   * - 20
     - ERSPAN Type III (1) or Type II (0)
   * - 28:24
     - Hop ML
   * - 47:32
     - Instruction bitmap
   * - 57:48
     - ERSPAN session ID
   * - 95:64
     - GRE sequence number
   * - 127:96
     - Inner IPv4 source address
   * - 159:128
     - Inner IPv4 destination address
   * - 175:160
     - Inner UDP source port
   * - 191:176
     - Inner UDP destination port
   * - 207:192
     - Inner IPv4 identification

Entry word k (k from 1) holds hop 2(k - 1) in bits 127:0 and hop 2k - 1 in
bits 255:128. A half with no hop is 0. Each 128-bit entry holds:

.. list-table:: Hop entry
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Instruction
     - Field
   * - 31:0
     - 0
     - Switch ID
   * - 63:32
     - 2
     - Hop latency
   * - 95:64
     - 3
     - Queue ID and occupancy
   * - 127:96
     - 5
     - Egress timestamp, low 32 bits (the second word of its 8 bytes)

A field starts at the word offset within its hop that equals the sum of the
sizes of the set instructions ahead of it. Instructions 4, 5 and 6 take 2
words, and every other instruction takes 1. A field whose instruction bit is
0, or whose word lies beyond the hop's ML words, is 0.

A stack of zero hops (shim length 3) is a strip frame, and its record is the
header word alone.

``REC_EN`` is sampled at the first beat of each frame in the domain. The
record sequence counts only the strip frames seen while ``REC_EN`` is 1,
whether their records are sent, dropped or cancelled, so a gap in the
sequence shows a lost record. It starts at 0 after the domain's reset and
wraps at 16 bits.

Admission, drop and cancel
--------------------------

No partial record ever leaves the domain, and records leave in frame order.
While ``REC_EN`` is 1, the record of each strip frame that reaches the domain
ends in exactly one of these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Outcome
     - Cause
     - Counter
   * - sent
     - The record was admitted and every hop was taken.
     - ``REC_SENT``
   * - dropped, full
     - At admission, a staging queue or the record buffer could not be sure
       to store all 1 + ceil(hops / 2) words.
     - ``REC_DROP_FULL``
   * - cancelled
     - The frame ended inside its stack.
     - ``REC_CANCEL``
   * - dropped, lanes
     - The lanes could not take every hop while it was in the window.
     - ``REC_DROP_LANE``

Admission comes first. It is decided in the second cycle after the frame's
first beat reaches the domain. A record that does not fit is dropped then and
counts only as dropped, full, whatever happens to its frame later. An
admitted record whose frame ends inside its stack counts as cancelled.
Otherwise, an admitted record whose hops the lanes could not all take counts
as dropped for the lanes. A cancelled or lane-dropped record gives back its
record buffer space when it closes, after the last beat of its frame.

An admitted record never loses a word later. Each half of a record word
passes through a staging queue of ``STAGE_DEPTH`` entries (9 at present, set
at RTL freeze) on its way to the record buffer, which is made of the two
256x128 memories and holds 256 words. A staging queue writes one word a cycle
into the record buffer, the rate at which the port reads it. With
``rec_tready`` high the record buffer therefore never fills, and only the
staging queues take up a burst of record words.

When admission is decided, the words of every earlier record have reached the
staging queues and none of the new record's words can have. A record is
admitted when both of these hold:

* In each half, the staging queue would never hold more than ``STAGE_DEPTH``
  words if the frame's remaining beats came back to back and the frame ended
  with its stack. Hop k then reaches its queue two cycles after the step in
  which the lanes take it (see Lanes and TEL_LANES), and the header word, with
  the pad word of an odd hop count, two cycles after the step that follows the
  frame's last beat.
* The record buffer has room for all the record's words next to the words of
  the records that it holds and of those admitted and not yet read.

Beats that come later than back to back only delay the record's words, which
never raises a queue's peak. Space that a word frees when it leaves the
record buffer counts from the cycle after it leaves.
With ``REC_EN`` at 0 no record is made and nothing is counted.

Loss under load
---------------

The record port and the record buffer's write port each move one word per
cycle. Records are therefore lost, dropped whole, when the frames bring more
record words than beats for long enough to fill a staging queue, or when your
collector holds ``rec_tready`` low long enough to fill the record buffer. Full load is back-to-back minimum-size 8-hop frames carrying the
four extracted fields. Each hop is 5 words (20 bytes), so the frame has
50 + 42 + 16 + 160 = 268 bytes, which is five beats, and its record is five
words. That stream uses exactly 100% of the record port and of the record
buffer's write port.

Streams with fewer words per hop over-subscribe the port:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 16 20

   * - Stream (back to back, E + H = 92)
     - Beats
     - Words
     - Port load
     - Records sent
   * - 8 hops of 5 words, 268 bytes (full load)
     - 5
     - 5
     - 100%
     - all
   * - 8 hops of 1 word, 140 bytes
     - 3
     - 5
     - 167%
     - about 3 in 5
   * - 5 hops of 1 word, 128 bytes
     - 2
     - 4
     - 200%
     - about 1 in 2

Once a staging queue has filled, the share of records sent tends to beats
divided by words, with ``rec_tready`` held high. The testbench compares each drop
counter with the reference model's, not with this share.

Lanes and TEL_LANES
-------------------

Every field that a record takes lies in the first eight words of its hop, so a
hop can be taken only while its first min(ML, 8) words lie in the two-beat
window. The lanes work in steps. Step b is the cycle in which the window holds
beats b - 1 and b, and one more step follows the last beat of the frame, with
the last beat alone in the window. In each step the lanes take up to
``TEL_LANES`` hops in stack order. A hop that starts before beat b and has not
been taken by the end of step b has left the window, so it is lost and the
record is dropped whole and counted in ``REC_DROP_LANE``. A hop whose first
words lie in one beat can therefore be taken in two steps, and one whose first
words cross a beat boundary in one step only. The testbench's reference model
applies the same rule frame by frame.

With 2 lanes the 268-byte full-load frame loses its record. Its hop 7 crosses
from beat 3 to beat 4 and can be taken only in step 4, in which hops 5 and 6,
which start in beat 3, must be taken too.

The supported stacks are every hop-0 offset E + H + 16 from 108 to 168 in
steps of 4, with 0 to 8 hops of ML 1 to 31, whose stack ends by byte 640. Of
these 3,719 cases, the rule above drops the record in the following:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``TEL_LANES``
     - Cases dropped
     - Stacks
   * - 2
     - 214
     - among them the full-load frame
   * - 3
     - 33
     - 7 or 8 hops of ML 1 at hop-0 offsets of about 124 to 164, and of ML 2
       at about 116 to 140
   * - 4 to 8
     - 0
     -

The design review counted 141 failing cases of 224 at two lanes and 36 at
three, on a different set of cases and under an earlier form of the rule. The
figures above are those of the rule given here.

``TEL_LANES`` is set by the size rule. After the first full-size synthesis
it is chosen within 2 to 8 to come nearest the size estimate of about 48,000
cells, and no logic is added to reach it. The first synthesis, with four
lanes, came to 85,522 cells and a later one, also with four lanes, to 81,436.
Each lane removed saves about 2,300 cells. Every count lies far above the
estimate, so the rule points to the fewest lanes. Two lanes would drop the
record of every full-load frame, which the full-load definition of the
requirements (one record for each frame) forbids, so ``TEL_LANES`` is 3, the
nearest acceptable count. You lose the records of the 33 stacks above, and
``REC_DROP_LANE`` tells you how many. The planned size at three lanes is given
under Sign-off targets.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 17 35

   * - State
     - VDD
     - VDD_TEL
     - pwr_tel_clamp
     - Timing mode
   * - Both on
     - on
     - on
     - 0
     - ``func``
   * - Telemetry off
     - on
     - off
     - 1
     - ``teloff``

The UPF names both domains, the three supplies, these two power states and the
isolation on the outputs of ``PD_TEL``. The isolation is the RTL's own clamps,
and no tool inserts isolation cells.

Every signal that leaves ``u_tel`` passes a clamp (``tsu_clamp``) built from
ordinary AND and OR gates on the main rail. While the clamp is on, the record
words, record valid and last, register read data, ``tel_idle`` and the
domain's scan outputs are 0, and the register-bus ready is 1. Inputs to the
domain need no clamp.

``pwr_tel_clamp`` is registered on the main rail. The register resets to 1
(clamped), and its output is forced off while ``scan_en`` is high, so that
shift through the domain's chains is never cut. The registered clamp drives
the clamps, holds the domain in synchronous reset, and gates the window so
that the domain starts at a frame boundary.

The power controller follows these sequences.

Power-down:

#. Raise ``pwr_tel_clamp``.
#. Wait at least two ``clk`` cycles.
#. Cut ``VDD_TEL``.

Power-up:

#. Restore ``VDD_TEL`` with ``pwr_tel_clamp`` still high, and wait until the
   rail is stable.
#. Keep ``pwr_tel_clamp`` high for at least 4 more ``clk`` cycles.
#. Lower ``pwr_tel_clamp``.

Keep ``pwr_tel_clamp`` high for at least 6 ``clk`` cycles each time you raise
it, also when ``VDD_TEL`` is not cut.

The wait of two cycles covers a pin change that just misses an edge. Such a
change is registered on the next edge, and the clamps are on before the rail
starts to fall. The domain's flops are reset synchronously while the clamp is
raised. While the domain is held, by the clamp or by the core reset, its own
clock gate at the clock entry still passes clock edges, so that the
synchronous reset reaches every flop from any power-up state. The wait of 4
cycles after the rail is restored lets the reset reach every flop before the
clamp falls. Every strip frame whose first beat is taken at the input after
the clamp register falls is recorded, and a frame taken earlier may or may
not be.

When the clamp rises while a record is leaving, the port completes the record
on the pins and, if it already holds the first word of the next record, that
record too. Each counts in ``REC_CUT``. The words it holds leave in order
whenever they are taken, also after the clamp has fallen again, and the rest
of each record is sent as zero words with ``rec_tlast`` on the last.
Records that had not started to leave are lost with the domain. To avoid
losing any, the power controller can wait for ``pwr_tel_idle`` before it
raises the clamp.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 1.0 GHz
     - Packet path, telemetry domain, registers, power control, statistics
       bus
   * - ``pclk``
     - 100 MHz
     - APB bridge. Asynchronous to ``clk``, which must run at least four
       times as fast in the functional modes.

In the ``shift`` mode every clock runs at 100 MHz.

Both reset pins are asynchronous. Each reaches only its reset synchronizer
(``tsu_reset_sync``), which asserts at once and releases on the second edge of
its clock. Every other flop is reset synchronously, because the kit's scan
flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Synchronizer
     - Clock
     - Output
   * - ``u_core_reset``
     - ``clk``
     - Core reset of all ``clk`` logic
   * - ``u_apb_reset``
     - ``pclk``
     - APB reset, from ``presetn``
   * - ``u_core_reset_pclk``
     - ``pclk``
     - Tells the bridge that the core is in reset, from ``rst_n``

The telemetry domain is held in reset whenever the core is in reset and
whenever it is clamped.

Clock tree
----------

The tree of ``clk`` starts at its pin in the middle of the north edge and is
built after placement, of LVT buffers from BUFx4 to BUFx16f, with a skew bound
of 50 ps. Its leaves drive groups of up to 64 sinks within 80 um and aim at a
slew of 50 ps at the slow corner. Only the trunk gets the wide routing rule. The memories' clock pins are taken off the tree
while it is built and then hung on the leaf of the nearest register of their
own domain, so that each memory is clocked with the registers that feed and
read it. The 58 clock gates of more than 64 flops each sit near the centre of
their flops, one gate to each enable, and are not copied. Spare flops and the
spare clock gates are on no tree.

The tree builder places the whole tree, its top included, and balances every
register to its longest branch within the skew bound. That branch is the
telemetry domain's: its entry gate (``u_tel.u_clock_gate``), the second cell
from the pin, drives the domain's own registers and 63 gates inside the
domain, and the registers behind these, in groups that span up to 195 um of
the fence, take two or three more levels. Every other branch is padded up to
it. A top of the tree placed by hand and a telemetry branch built by hand both
made the tail later and the skew larger, so the tree builder places the whole
tree. The grid's M5 straps stand so that every row's end lies within 3.6 um of
a via stack.

.. list-table:: Clock tree targets
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Value
   * - Insertion delay of ``clk``, slow corner, every register and memory
       clock pin
     - At most 280 ps
   * - From a clock gate's output to its registers, slow corner
     - At most 120 ps
   * - Power of the tree of both clocks, full load
     - At most 7.31 mW
   * - Clock slew, skew and port skew
     - The sign-off command's limits

The chip balances its own tree to the reference arrival that the integration
notes give for each corner.

Reset of one domain alone
-------------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - All ``clk`` state is cleared, registers and counters included, and the
       telemetry domain is reset and clamped. From the first ``clk`` edge
       after ``rst_n`` falls, ``s_axis_tready``, ``m_axis_tvalid``,
       ``rec_tvalid`` and ``pwr_tel_idle`` are 0. A transfer at that edge
       belongs to the frame or record that the reset cuts. Every APB access
       ends with ``apb_pslverr`` and zero data while the reset lasts. The first beat accepted after the reset
       starts a new frame, the first beat sent starts a new frame, and the
       first record word sent starts a new record. A frame or record that the
       reset cut is not completed, so the source, the packet sink and the
       record exporter must each discard the part that they had sent or
       received. The statistics bus is not reset.
   * - ``presetn``
     - The bridge returns to idle and drops its request. The core keeps
       running and keeps its registers. No access is left half done on either
       side. An access in progress either completes in the core exactly once
       or does not happen.
   * - Telemetry
     - With the core reset and while clamped. Records held in the domain are
       lost, its counters and ``TEL_CTRL`` return to their reset values, and
       the record sequence restarts at 0.

The bridge learns of a core reset through its own synchronizer, which asserts
at once. Any access that is open then, or whose access phase comes before
the core reset has been released in ``pclk``, ends with an error. After its reset the core
ignores the request line until it has seen it low, so an access that the reset
cut is never carried out late.

Crossings
---------

``clk`` and ``pclk`` are asynchronous. The only crossings are these:

* The APB request, from ``pclk`` to ``clk``, through a two-flop synchronizer.
  Address, write data, strobes and direction are held stable while it is
  high.
* The APB acknowledge, from ``clk`` to ``pclk``, through a two-flop
  synchronizer. Read data and error are held stable while it is high.
* The reset pins, through their reset synchronizers.

Crossing paths are bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk`` period (1.0 ns), with ``set_false_path -hold``.

Test
====

Full scan is inserted after synthesis by the project's own scripts. Flops are
swapped for scan flops after the floorplan and stitched by location after the
first global placement. Every flop of the design is scanned except the 544
flops of the statistics bus, which stay plain so that the bus keeps its latency
of two cycles in shift, and the six flops of the three reset synchronizers,
which have an asynchronous clear. The 114 spare flops are not counted as the
design's flops and are on no chain. A chain never mixes clocks or power domains, and
no chain holds more than 1,000 flops. The scan ports stand in the RTL from
the start.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 14 34

   * - Scan bits
     - Chains
     - Flops
     - Clock
     - Flops a chain, placed run
   * - ``[24:0]``
     - 25
     - main rail
     - ``clk``
     - about 760
   * - ``[30:25]``
     - 6
     - ``PD_TEL``
     - ``clk``
     - about 930
   * - ``[31]``
     - 1
     - APB bridge
     - ``pclk``
     - 66

The 32 chains are fixed (``SCAN_CHAINS``). The placed run with three lanes
stitched 24,620 flops, and layout R25 24,750, spare flops not included. In the RTL the main and ``pclk`` scan outputs are
tied to 0, and the telemetry scan outputs come from ``u_tel`` through the
clamp. Each chain ends on a flop with a reset, so that every ``scan_out`` is
known after reset, and no chain ends on a synchronizer's first stage. Shift
needs ``VDD_TEL`` on. The flop count of each chain is set at RTL freeze.

The 114 spare flops (see Spare cells) are not scanned. Their clock, data,
scan enable and scan input are tied low, so shift could load and read nothing
useful in them, and a chain through a spare flop would tie its scan input and
output to its neighbours, so that a fix taking it into use would have to
rethread the chain in metal as well. The scan shift check takes them from the
spare list and requires each to be on no chain.

The kit's scan flop has only an inverted output, and each chain links that
output to the scan input of the next flop, so the data is inverted at every
flop. A chain of N flops returns its input N cycles later, inverted when N is
odd. A 0011 flush therefore reads 0011 at ``scan_out`` after an even number
of flops and 1100 after an odd number, which is the same pattern two cycles
later.

Every register group with an enable is clock-gated through
``tsu_clock_gate`` (the kit's ICG cell), one gate for each group of at most
about 600 flops, with ``scan_en`` on the gate's test enable. The telemetry
domain also has its own gate at its clock entry.

Floorplan and power grid
========================

Data enters on the west edge, passes the beat buffer and the read side, and
leaves on the east edge, and the floorplan follows that flow. The ingress band
runs the full height of the west side, with the two memory columns of the beat
buffer east of it. The parser, checksum, realigner and rewrite fill the read
side further east, the telemetry region lies in the south of the read side,
and the egress band runs the full height of the east side. The statistics bus
crosses the beat-buffer columns from south to north.

The floorplan script derives every size from the netlist, but for the core
height, which is fixed at 173.340 um from RTL freeze, so that a small change of
cell area cannot move the core by a row pair and the bump rows with it. The
floorplan prints the derived height beside the fixed one.

Outline
-------

The core must hold the standard cells and the memories at 48% utilization,
the die must be twice as wide as it is tall, and its area must not exceed
61,600.5 um2. With A the area of cells and memories and m the core margin, the
die height h solves::

   (2h - 2m) (h - 2m) = A / 0.48

The core height is then rounded to an even number of rows, so that both core
edges lie on a ``VSS`` rail, and the die width is set to exactly twice the die
height. The fixed outline takes A from the routed layout R19 after its ECO
round, 18,068.1 um2 of cells and 10,945.2 um2 of memories. With m = 1.08 um
this gives a core height of 173.30 um, which rounds to 173.34 um (642 rows),
so the core is 348.84 x 173.34 um and the die 351.00 x 175.50 um, exactly
61,600.5 um2. Before the outline is fixed, the floorplan script takes A as the
memories and the synthesized cells grown by 1.37 (scan flops, taps, repair,
the clock tree and hold buffers), which now gives 173.88 um.

The outline stays fixed after RTL freeze. Layout R23 of release 1.0 met 48%
with 48.33% of the core after its ECO, and that stays the outline's record.
Release 1.1 recovered cells, chiefly hold buffers, and so utilization fell in
the same outline from 48.33% to 46.60% (layout R24, by the own check). No
cell was added to fill the core. The spare cells then added 0.24 points, and
the first layout with them read 47.00% before its ECO round. The outline check holds the die and core to
the frozen outline and the 2:1 aspect, reports the utilization beside the
freeze figure, and fails when utilization rises above 48.5%, since the
outline would then be too small.

The margin is 1.08 um (four rows) on every side. There is no core ring,
because the M8 and M9 mesh is fed from bumps over the whole block, and a ring
on M5 and M6 would compete with the pin layers at the edges. The pads of the
outermost bump rows reach 0.33 um into the margin (see Power grid).

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Quantity
     - Plan estimate
     - Layout R19
     - Fixed outline, routed without an ECO round
   * - Standard cells, synthesized
     - about 48,000 cells, 6,700 um2
     - 81,883 cells, 13,424.6 um2
     - 81,893 cells, 13,424.6 um2
   * - Standard cells, final
     -
     - 113,516 cells, 18,068.1 um2 (growth 1.35)
     - 111,987 cells, 18,091.7 um2 (growth 1.35)
   * - Memories, 8 x 256x64 (42.0 x 21.7 um) and 2 x 256x128 (42.0 x 43.5 um)
     - 10,945.2 um2
     - 10,945.2 um2
     - 10,945.2 um2
   * - Die
     - about 274 x 137 um
     - 353.160 x 176.580 um (62,361.0 um2)
     - 351.000 x 175.500 um (61,600.5 um2)
   * - Core
     - about 272 x 135 um
     - 351.000 x 174.420 um (646 rows of 0.27 um)
     - 348.840 x 173.340 um (642 rows of 0.27 um)
   * - Utilization of the final layout
     - 48%
     - 47.39%
     - 48.02% (the own check's limit is 48.5%)

Regions
-------

Bands are sized for a cell density of 45% from the area of their own logic,
so that scan insertion, repair and the clock tree still fit. Rows beside a
memory get a tap only when they are at least 14 um long, so every gap between
a memory and a core edge, a fence or another memory is either a pin channel
without rows or at least 14 um of rows plus the 2.16 um halo.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Region
     - Box (x, y in um)
     - Contents
   * - Ingress band
     - 1.080 to 28.944, full height
     - ``u_ingress`` and the beat buffer's logic
   * - Beat buffer
     - 28.944 to 117.600, 43.200 to 130.708
     - eight ``tsu_ram2p_256x64``, two columns of four
   * - ``STAT_IN`` fence
     - 28.944 to 117.600, 30.240 to 41.040
     - first statistics stage
   * - ``STAT_OUT`` fence
     - 28.944 to 117.600, 133.380 to 144.180
     - second statistics stage
   * - ``PD_TEL`` fence
     - 135.216 to 334.800, 17.280 to 96.120
     - ``u_tel`` and both ``tsu_ram2p_256x128``
   * - Record strip
     - 135.216 to 334.800, 1.080 to 16.200
     - the lowest row of ``VDD`` bumps, the tree's buffers for the record port
   * - ``REC_STRIP`` fence
     - 135.216 to 334.800, 1.080 to 6.480
     - ``u_rec_port`` and the record clamps
   * - ``CLAMP_NORTH`` fence
     - 135.216 to 334.800, 97.200 to 102.600
     - clamps of the register bus, idle and scan outputs
   * - Egress band
     - 335.880 to 349.920, full height
     - ``u_egress`` and a column of ``VDD`` bumps

Against the 174.42 um core of layouts R16 to R19, the ingress band is 0.432 um
wider, because its width is its area over the core height, so the beat buffer,
the statistics fences and the west edge of ``PD_TEL`` lie 0.432 um further
east. The east edge of ``PD_TEL`` lies 2.16 um further west, because the core
is 2.16 um narrower and the egress band keeps its least width of 14.04 um.
The narrower domain needs more height for its cells, which now sets its north
edge rather than its upper ``VDD_TEL`` bump row, so ``CLAMP_NORTH`` lies
0.54 um higher. The record memories, centred in the domain, lie 0.864 um
further west.

Slice k of the beat buffer is placed in memory row k / 2, in the west column
for even k and in the east column for odd k, so that each memory row holds 128
bits of the beat. All eight memories are in orientation R0, with their write
pins facing west and their read pins facing east. The memories of a column are
stacked on a pitch of 21.744 um, which keeps every origin on the 0.048 um M4
track grid. A 4.656 um channel without rows separates the two columns and
carries the read pins of the west column and the write pins of the east
column.

The two record memories sit side by side along the south edge of ``PD_TEL``,
centred in it. The low half is in orientation R0 and the high half in MY, so
both read ports face the 4.656 um channel between them, and the record data
runs straight down into ``REC_STRIP`` and the record pins below. The write
ports face the domain's rows on either side.

``PD_TEL`` is an exclusive fence and a voltage domain, and its rows are cut
1.08 um clear of the main rows on every side. The record strip below it is as
tall as the lowest row of ``VDD`` bumps needs, but only its lower 5.4 um are
fenced. With the whole strip fenced, the tree builder's legalizer pushed
every clock buffer of the record port to the strip's ends, 90 um from its
flops (layout R14). ``REC_STRIP``, ``CLAMP_NORTH``,
``STAT_IN`` and ``STAT_OUT`` are exclusive fences on the main rail, so every
clamp sits in main-rail rows just outside ``PD_TEL`` on the side where its
output leaves. The statistics fences keep
at least 40 rows, because global placement does not converge on a thinner
fence around a few hundred flops. The APB bridge, registers and power control
are not fenced, and their pins on the north edge draw them there.

The realigner's shift selects fan out across 512 bits. The shift select is
computed one cycle ahead and registered in copies, each driving at most 64
data bits, and the statistics bus crosses over the memory columns, away from
the read side where those wires run.

Spare cells
-----------

Spare cells are placed in the base layers so that a late fix can be made in
metal only. They stand in groups, and every group holds the cells that a small
functional fix needs, all RVT and of at least unit drive.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Kind
     - Cell
     - Use
   * - ``inv``, ``buf``
     - ``INVx1``, ``BUFx2``
     - inversion, repowering
   * - ``nand2``, ``nand3``, ``nor2``, ``nor3``
     - ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``
     - inverting gates
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``
     - non-inverting gates
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - AND-OR-invert and OR-AND-invert
   * - ``xor2``, ``xnor2``
     - ``XOR2x1``, ``XNOR2x1``
     - compare and parity
   * - ``mux2``
     - ``AO22x1``
     - 2:1 select, with the select on one AND pair and its complement on the
       other, because the kit has no multiplexer
   * - ``flop1``, ``flop2``
     - ``SDFHx1``
     - registers, the scan flop that the design uses
   * - ``icg``
     - ``ICGx1``
     - clock gate, as the design uses
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - constants

All cells carry the suffix ``_ASAP7_75t_R``. A group holds 18 spares in a
block of four rows, 2.808 um wide, and its instances are named
``spare_g<N>_<kind>``. Every input of the group's spares, the clock pins of
the flops and of the clock gate included, is tied low by a ``TIELOx1`` of its
own (``spare_g<N>_input_tie`` on net ``spare_g<N>_low``), which is not a spare.
Every output is left open, the spare tie cells' outputs too. No spare is on a
scan chain or a clock net.

Each domain has its own grid of groups. The main grid has 9 x 5 points over the
core, a pitch of 38.760 x 34.668 um, and its groups are on ``VDD``. The
``PD_TEL`` grid has 6 x 2 points over the fence, a pitch of 33.120 x 39.825
um, and its groups are members of the domain, so they are on ``VDD_TEL``. Each
group is centred on its grid point. Where the block has no free rows of the
group's domain there, a group moves to the nearest free block of that
domain. A memory with its 2.16 um halo, a pin channel, the rows cut between the
domains, the other domain, a fence of other logic and another group are not
free. The main grid points that fall inside ``PD_TEL`` therefore move to the
record strip, to the rows north of ``CLAMP_NORTH`` and to the bands on either
side of the domain, and the points on the beat-buffer columns move around them.

Every point of a standard-cell row must lie within 40 um of the centre of a
group of its own domain. Distance is Manhattan, because a fix is routed in x
and y, and it is taken from the row edge farther from the group. Away from the
edges the farthest point of a row lies half a pitch from a group in both
directions, which is 19.38 + 17.33 = 36.7 um on the main grid and 16.56 +
19.91 = 36.5 um on the ``PD_TEL`` grid. The rest of the 40 um is left for the
groups that move.

The groups are created after the first global placement, once the scan chains
are stitched, since the stitch removes every tie and buffer without loads.
They are placed on free sites at once and fixed there, and they and their tie
nets are set ``dont_touch``, so that no repair, legalization or ECO step
resizes, moves, removes or reuses them. On the router in use a ``dont_touch``
flop does not stop the clock tree step. The placement checks allow exactly the
spare flops' clock pins as unclocked register pins. The flow lists every spare
with its group, kind, cell, domain and place (``spares.tsv`` in the placement
reports), and the hand-off views carry that list.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Spares, first layout with them
     - Main
     - ``PD_TEL``
   * - Groups, of them moved over 1 um from their grid point
     - 45, 25
     - 12, 4
   * - Spares
     - 810
     - 216
   * - Farthest row point from a group, placed and final
     - 37.3 um
     - 36.9 um

The 1,026 spares take 147.10 um2, 0.89% of the placed standard cells (16,533.1
um2) and 0.84% of the final ones (17,474.2 um2), and their 57 ties 2.49 um2
more. They add 0.24 points to the utilization of the frozen core.

Pins
----

Signals use M1 to M7. Side pins alternate between M4 and M6, and north and
south pins alternate between M5 and M7. Every pin is placed on a track of its
layer, fully inside the die.

.. list-table::
   :header-rows: 1
   :widths: 10 42 24 24

   * - Edge
     - Ports
     - Span (um)
     - Tracks on both layers
   * - West
     - ``s_axis_*`` (579), data bits in beat order, level with their memory
       row
     - 43.2 to 130.7
     - 3,191
   * - East
     - ``m_axis_*`` (579)
     - 1.1 to 174.4
     - 6,320
   * - South
     - ``stat_in[271:0]``
     - 28.9 to 117.6
     - 3,233
   * - South
     - ``rec_*`` (259)
     - 190.5 to 279.2
     - 3,232
   * - North
     - ``stat_out[271:0]``, each above its ``stat_in`` bit
     - 28.9 to 117.6
     - 3,233
   * - North
     - ``clk``, ``rst_n``
     - 174.5 to 176.5
     - 72
   * - North
     - ``pclk``, ``presetn``, ``apb_*`` (87)
     - 119.8 to 173.5
     - 1,960
   * - North
     - ``pwr_*``, ``scan_*`` (67)
     - 177.5 to 347.8
     - 6,207

The densest span, packet in, uses 579 of 3,191 tracks, under a fifth, so the
pin rows leave room for the wires behind them.

Power grid
----------

Both domains use the same layer stack. ``PD_TEL`` has its own grid on
``VDD_TEL`` and ``VSS``, and the main grid on ``VDD`` and ``VSS`` covers the
rest of the core. M8 and M9 carry only the grid.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 20 40

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Purpose
   * - M1
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row, joined to M5
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, joined to the memories' M4 stripes
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.6
     - 10
     - power and ground alternate every 5 um
   * - M9
     - vertical
     - 1.6
     - 40
     - one strap under each bump column

The vias between M6 and M7 use a cut pitch of 0.078 um, and those between M8
and M9 a cut pitch of 0.114 um, because the default via arrays break the cut
spacing of the rule deck there.

An M5 strap takes the rails down through its via stack only where a row lies
under its whole width, so the straps' offset decides how far a row's end lies
from its first stack. From release 1.3 the grid step chooses the offset on the
site step so that the ends of all rows lie as close as they can to a stack of
either net: no row end lies farther than 3.6 um from one, and the 340 rows
that begin east of the beat buffer memories get their first stack 1.9 um in.
At the former offset of 0.3 um those rows' first 5.3 um hung on their rails
from one side, and the clock buffers that stood there made the worst drop of
``VDD`` and ``VSS`` until release 1.2.

Bumps sit on M9 at a 40 um pitch for each net, with pads of 7 um radius. The
power lattice's easternmost column lies one pad radius and one core margin
(8.08 um) inside the east die edge, and its rows are centred on the die's
height. The ground lattice is offset from it by 20 um in both directions, so
the M9 columns alternate between power and ground every 20 um. Every site
whose pad lies on the die is used. A power site whose pad lies wholly inside
``PD_TEL`` is a ``VDD_TEL`` bump, one wholly outside is a ``VDD`` bump, and one
across the fence edge is left out. The floorplan keeps ``PD_TEL`` 0.5 um clear
of the easternmost column and the record strip tall enough for the lowest row,
so that both get ``VDD`` bumps of their own, because the domain's M8 and M9
straps cannot feed them, and it fails when no row of ``VDD`` bumps lies within
27 um of the core's north edge.

.. list-table::
   :header-rows: 1
   :widths: 12 32 32 12 12

   * - Net
     - Columns, x (um)
     - Rows, y (um)
     - Pad radius (um)
     - Bumps
   * - ``VDD``
     - 22.92 to 342.92, every 40 um (9 columns)
     - 7.75, 47.75, 87.75, 127.75, 167.75, but not rows 47.75 and 87.75 in
       the columns from 142.92 to 302.92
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

The telemetry region's west edge follows the ingress band and the beat-buffer
columns, and on layout R23 it lies at x 136.08 um, across the pads of the power
column at 142.92 um. Its two sites in the region's rows are left out, so
``VDD_TEL`` has 8 bumps in four columns. The specification's pitch is kept,
and the drop of ``VDD_TEL`` is checked with these 8 bumps.

Five power rows of 14 um pads span 174 um, which is more than the core height
of 173.34 um, so the rows are centred on the die and keep their 40 um pitch.
The pads of the rows at 7.75 and 167.75 um then reach from 0.75 to 14.75 um
and from 160.75 to 174.75 um, 0.33 um over the core margin at each end and
0.75 um inside the die edge. The columns stay inside the core. The main grid's
M9 straps run on to the die edge, so every pad lies on a strap of its own net
over its whole area, which the grid step checks. The grid step prints every
site, and ``make bump-sources`` writes them into the sign-off configuration as
five feed points a bump across its pad.

``VSS`` is one net in metal. Each ``VSS`` strap on M8 and M9 that stops at the
fence is continued into its twin on the other side. Every cell inside
``PD_TEL``, taps and fill included, is connected to ``VDD_TEL`` by script, and
that connection is run again after every step that adds cells.

Static drop
-----------

The requirement limits the static drop of each rail to 3% at 1.25 times the
full-load power. Static drop is proportional to current, so at full load the
limit is 3% / 1.25 = 2.4% of the supply, which is 16.8 mV at the typical
corner's 0.7 V. Sign-off checks 2.4% on each rail with the power of the
full-load workload. Memory power for the drop is taken as 3 mW for each 256x64
and 5 mW for each 256x128 memory, as estimates. Power is taken over the window
in which the workload run measures the input rate, which it prints as
``FIGURE load_from_ns`` and ``FIGURE load_to_ns``, so that reset and drain do not
dilute full load. The drop is also estimated on the 140-byte stream of the
overload run, over its own window, as a cross-check::

   signoff run signoff/kamakura_tsu.toml --only power,ir -D power_test=overload

Sign-off targets
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - ``clk``
     - 1.0 ns in ``func`` and ``teloff``, setup at SS (0.63 V, 100 C), hold
       at SS and FF, 5% OCV
   * - ``pclk``
     - 10.0 ns in ``func`` and ``teloff``
   * - Every clock in ``shift``
     - 10.0 ns
   * - Clock uncertainty
     - 30 ps setup, 10 ps hold
   * - Port budgets
     - See the interface document. Each applies to both directions of its
       interface.
   * - Crossing bound
     - 1.0 ns
   * - Top signal layer
     - M7
   * - Static drop, each rail, full load
     - 2.4%
   * - SLVT cells
     - At most 28% of cells
   * - Utilization and aspect
     - 48%, width twice the height
   * - Cells, ceiling of the size check
     - 96,000, with the synthesized netlist at most 1.5 times that
   * - Throughput (``ingress_beats_per_kcycle``)
     - 1000
   * - Latency (``first_beat_latency_cycles``)
     - At most 24
   * - Scan
     - 32 chains, at most 1,000 flops each, every chain shifts and ends on a
       flop with a reset
   * - Four-state checks
     - No control output unknown after reset. With the telemetry rail off,
       stripping continues and no main-rail flop or output goes unknown.
   * - Isolation
     - No unclamped net leaves ``PD_TEL``

The sign-off command checks the timing, drop and bench goals. The project's
own scripts measure utilization, aspect ratio, the SLVT share, scan shift
through every chain, the four-state checks and the clamping of
``PD_TEL``.

Planned size
------------

The requirements estimate about 48,000 cells. The size check's ceiling of
96,000 cells is twice that, because synthesis settings alone move a count by
half. The planned size is the measured one: with three lanes the design
synthesizes to 82,235 standard cells and 10 memories, with 25,295 flops
(commit e95f62e). The table gives each unit's part of the synthesized netlist,
as ``make unit-sizes`` writes it. The synthesized netlist holds no spare
cells, which placement adds. Flops and clock gates are counted by name.
Synthesis flattens the design and keeps module paths on registers and kept
cells only, so every other cell is given to the unit that reaches it first
through the netlist, and the cell counts of the units are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 11 9 11 15 10 10

   * - Unit
     - Cells
     - Share
     - Flops
     - Clock-gated flops
     - Clock gates
     - Area (um2)
   * - Ingress
     - 2,995
     - 3.6%
     - 1,157
     - 1,154
     - 2
     - 468.1
   * - Beat buffer (8 memories)
     - 7,063
     - 8.6%
     - 2,604
     - 2,567
     - 258
     - 1,286.6
   * - Parser and checksum
     - 14,633
     - 17.8%
     - 3,716
     - 3,674
     - 39
     - 2,307.9
   * - Realigner and egress
     - 27,548
     - 33.5%
     - 10,435
     - 10,308
     - 46
     - 4,798.6
   * - Statistics pipe
     - 1,088
     - 1.3%
     - 544
     - 0
     - 0
     - 182.4
   * - APB, registers, resets and power control
     - 2,863
     - 3.5%
     - 728
     - 640
     - 21
     - 408.4
   * - Telemetry extractor ``u_tel`` (2 memories)
     - 24,087
     - 29.3%
     - 5,586
     - 5,586
     - 62
     - 3,741.4
   * - Record port and clamps
     - 1,919
     - 2.3%
     - 525
     - 514
     - 2
     - 273.9
   * - Not reached by connection
     - 39
     - 0.0%
     - 0
     - 0
     - 0
     - 4.6
   * - Total
     - 82,235
     - 100%
     - 25,295
     - 24,443 (96.6%)
     - 430
     - 13,471.9

Flops set the size. The realigner holds a third of the cells, most of them in
its beat delay line (3,984 flops, which holds beats until their parse result
and checksum arrive and presents them to the telemetry window), its six-entry
beat ring (3,072 flops) and the funnel shift behind it. The telemetry
extractor holds 29%, most of it in the two record staging queues (2,410
flops) and the two-beat window (1,024 flops). Of the flops, 96.6% are behind
a clock gate. The rest are the 544 flops of the statistics bus, which load
every cycle, and flops that synthesis leaves with a multiplexer, in sets of
fewer than eight that share an enable or in sets whose enable arrives late in
the cycle.

Release 1.1 keeps the beats of the window delay line in a ring. Up to release
1.0 the line was six 512-bit stages that shifted every beat through 3,072
data flops, which drew 9.56 mW of the workload's power on layout R23
(``runs/r12-power-recovery.rst``). Stages 0 to 4 are now five 512-bit
entries, each behind its own clock gate, that hold the line's beats in order
with gaps left out. A beat is written once, into the entry under a one-hot
write pointer, as it enters the line. Stages 1 and 4 are read as an AND-OR of
the entries under one-hot pointers of their own, which move on when a beat
leaves that stage, so the stages ahead of a waiting frame move while its
first beats stay. The final stage stays a register of its own, loaded from the
stage 4 read, because its output crosses into the telemetry fence and a read
through the pointer there would leave that path without slack. At full load
1,024 data flops load per beat instead of 3,072. The beat details that the
realigner's look-ahead needs (first, last, byte count, index and length of
stage 1, index of stage 0) stay registers, loaded as before. An empty
stage 1 can show another beat, but the realigner takes stage 1 only for a
push, which needs a valid stage. No port sees a
difference: the bench, coverage and mutant checks pass on the ring unchanged,
a unit bench holds it to a six-stage shifting model in every cycle
(``tests/unit/tsu_window_delay_tb.sv``), and the placed netlist is proven
equal to the new RTL. In the synthesis of the release 1.1 RTL the line has
9,007 cells, 4,086 flops (3,984 before) and 20 clock gates, 1,714.0 um2, and
the design 83,816 cells with 25,395 flops and 13,819.4 um2 of cells, against
the 82,235 cells of the table above (``make unit-sizes``, with ``--part`` for
the line). On layout R24 the line draws 6.34 mW.

Figures set at RTL freeze
=========================

These figures come only from runs. The RTL is frozen at commit 2da5543 and has
changed four times since, three times because one of the project's
four-state checks failed on a final netlist and once, for release 1.1, to
save power without a change at the ports. At commit e125d5a two enables of the
checksum unit gained a reset (``scan_out[11]`` unknown after reset on layout
R17). At commit 4fe8344 the realigner's shift, size and selects load only for
a beat that leaves, and its window reads only entries that hold a beat (main-rail
flops going unknown with the telemetry rail off on layout R19). At commit
e95f62e the checksum's last-beat flag loads only for a taken main beat
(``scan_out[9]`` unknown after reset on layout R22). At commit 04223fb the
window delay line became a ring (above). The final column gives the
synthesis of the RTL of commit e95f62e and layout R23 of release 1.0, with
the figures of release 1.1 (layout R24) where they differ, and the placed run
with three lanes is shown for orientation.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Placed run
     - Final
   * - Synthesized cell count
     - 80,809 (estimate about 48,000)
     - 82,235, with 25,295 registers; release 1.1 83,816, with 25,395
   * - ``TEL_LANES``
     - 3
     - 3
   * - Die and core outline
     - 321.840 x 160.920 um die, 47.9% at the outline, 53.1% placed
     - 351.00 x 175.50 um die (61,600.5 um2), core 348.84 x 173.34 um, the
       outline reported at RTL freeze for 48%; R23 reads 48.33% after its
       ECO, R24 46.60% in the same outline, because cells were recovered
   * - Bumps of each net
     - 20 ``VDD``, 8 ``VDD_TEL``, 24 ``VSS``
     - 35 ``VDD``, 8 ``VDD_TEL``, 32 ``VSS``, pads of 7 um radius
   * - Flops in each scan chain
     - about 760 main, about 930 ``PD_TEL``, 66 ``pclk``
     - 23 x 760 and 2 x 759 main, 6 x 931 ``PD_TEL``, 66 ``pclk`` (24,650
       in all, R23); 23 x 764 and 2 x 763 main, 6 x 931, 66 (24,750, R24)
   * - ``STAGE_DEPTH``
     - 9
     - 9
