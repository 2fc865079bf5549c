======================
Kamakura-TSU interface
======================

This document gives what you see at the ports and registers of
``kamakura_tsu``. Formats, classes and record rules are in the specification,
and they are not repeated here.

Ports
=====

A budget is the delay outside the block, as an input or output delay against
``clk`` (or ``pclk``) at the registers. It applies to both directions of its
interface, so a returning ready has the same budget as its data. Every port of
the packet, record and power-control interfaces is registered at the block
boundary, and every output except ``scan_out`` is driven by a flop.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 8 9 41

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - north
     -
     - Core clock, 1.0 GHz
   * - ``pclk``
     - 1
     - in
     -
     - north
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - async
     - north
     -
     - Core reset, active low
   * - ``presetn``
     - 1
     - in
     - async
     - north
     -
     - APB reset, active low
   * - ``s_axis_tdata``
     - 512
     - in
     - clk
     - west
     - 450 ps
     - Input beat, byte i in bits 8i+7 to 8i
   * - ``s_axis_tkeep``
     - 64
     - in
     - clk
     - west
     - 450 ps
     - Byte enables of the input beat
   * - ``s_axis_tlast``
     - 1
     - in
     - clk
     - west
     - 450 ps
     - Last beat of a frame
   * - ``s_axis_tvalid``
     - 1
     - in
     - clk
     - west
     - 450 ps
     - Input beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - clk
     - west
     - 450 ps
     - Block takes the input beat
   * - ``m_axis_tdata``
     - 512
     - out
     - clk
     - east
     - 500 ps
     - Output beat
   * - ``m_axis_tkeep``
     - 64
     - out
     - clk
     - east
     - 500 ps
     - Byte enables of the output beat
   * - ``m_axis_tlast``
     - 1
     - out
     - clk
     - east
     - 500 ps
     - Last beat of a frame
   * - ``m_axis_tvalid``
     - 1
     - out
     - clk
     - east
     - 500 ps
     - Output beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - clk
     - east
     - 500 ps
     - Sink takes the output beat
   * - ``rec_tdata``
     - 256
     - out
     - clk
     - south
     - 550 ps
     - Record word
   * - ``rec_tlast``
     - 1
     - out
     - clk
     - south
     - 550 ps
     - Last word of a record
   * - ``rec_tvalid``
     - 1
     - out
     - clk
     - south
     - 550 ps
     - Record word valid
   * - ``rec_tready``
     - 1
     - in
     - clk
     - south
     - 550 ps
     - Exporter takes the record word
   * - ``stat_in``
     - 272
     - in
     - clk
     - south
     - 400 ps
     - Neighbour's statistics bus
   * - ``stat_out``
     - 272
     - out
     - clk
     - north
     - 400 ps
     - ``stat_in`` two cycles later
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - north
     - 4.0 ns
     - Byte address
   * - ``apb_psel``
     - 1
     - in
     - pclk
     - north
     - 4.0 ns
     - Select
   * - ``apb_penable``
     - 1
     - in
     - pclk
     - north
     - 4.0 ns
     - Access phase
   * - ``apb_pwrite``
     - 1
     - in
     - pclk
     - north
     - 4.0 ns
     - Write (1) or read (0)
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - north
     - 4.0 ns
     - Write data
   * - ``apb_pstrb``
     - 4
     - in
     - pclk
     - north
     - 4.0 ns
     - Write strobes, one for each byte
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - north
     - 4.0 ns
     - Read data
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - north
     - 4.0 ns
     - Access ends
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - north
     - 4.0 ns
     - Access ends with an error
   * - ``pwr_tel_clamp``
     - 1
     - in
     - clk
     - north
     - 500 ps
     - Clamp and hold the telemetry domain
   * - ``pwr_tel_idle``
     - 1
     - out
     - clk
     - north
     - 500 ps
     - Telemetry domain holds no record
   * - ``scan_en``
     - 1
     - in
     - clk, pclk
     - north
     - 40%
     - Scan shift enable, 0 in functional modes
   * - ``scan_in``
     - 32
     - in
     - clk, pclk
     - north
     - 40%
     - Scan chain inputs
   * - ``scan_out``
     - 32
     - out
     - clk, pclk
     - north
     - 40%
     - Scan chain outputs

The scan budgets are 40% of the period of the chain's clock, which is
4.0 ns in the ``shift`` mode, where every clock runs at 100 MHz, and 400 ps
on the ``clk`` chains in the functional modes. Chains 0 to 30 are clocked by
``clk`` and chain 31 by ``pclk``. In the functional modes ``scan_en`` is held
at 0.

Packet streams
==============

Both packet ports follow the AXI4-Stream rules, with a transfer on every edge
at which valid and ready are both high.

On the input, keep is contiguous and low-aligned, and only the last beat of a
frame may have a partial keep. A last beat with a keep of zero counts as one
byte. Frames are at most 9,216 bytes (144 beats). ``s_axis_tready`` comes
straight from a skid register. It falls when the beat buffer is full, after at
least 256 beats and the two ingress entries have been taken, and never because
of the record port.

On the output, keep is contiguous and low-aligned, only the last beat of a
frame has a partial keep, and no beat has a keep of zero. A beat on the pins
is held until it is taken. ``m_axis_tready`` goes straight into a skid
register, and while it is low the whole read side stops, including the
window into the telemetry domain.

Record stream
=============

The record port carries words of 256 bits, all valid, with ``rec_tlast`` on
the last word of each record. A record has 1 + ceil(hops / 2) words. A word
on the pins is held until it is taken, and ``rec_tvalid`` never falls
without a transfer, except in core reset. ``rec_tready`` goes straight into a
skid register. Holding it low never stops the packet path. Records that the
domain cannot store are dropped whole and counted.

APB
===

The APB port takes an access in a setup phase and an access phase, with write
strobes and without protection signals. ``apb_pready`` is registered, so every
access has wait states. The bridge passes the access to the core across the
clock boundary and back, and ``apb_pready`` is high for one cycle at its end.
``apb_pslverr`` and ``apb_prdata`` are valid in that cycle. A write returns
zero read data.

An access ends with ``apb_pslverr`` and zero read data, without effect, when
its address is unmapped or when the core is in reset. A write to a read-only
register or to a counter's high word is ignored, without an error.

Registers
=========

Registers are 32 bits wide at word addresses, and address bits 1:0 are
ignored. Write strobes are honoured on the read-write registers. Bits not
listed read as 0, and writes to them are ignored. Every register in this map
is in the ``clk`` domain, so a core reset returns it to its reset value. The
telemetry registers also return to their reset values while the domain is
clamped.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 52

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5453_0001
   * - 0x004
     - ``CTRL``
     - RW
     - Packet path enables
   * - 0x008
     - ``INT_PORT``
     - RW
     - UDP destination port of INT
   * - 0x00C
     - ``STATUS``
     - RO
     - Clamp, idle and buffer state
   * - 0x100 to 0x147
     - counters
     - RO, clear
     - Nine 48-bit packet counters
   * - 0x200
     - ``TEL_CTRL``
     - RW
     - Record enable
   * - 0x204
     - ``TEL_STATUS``
     - RO
     - Record buffer state
   * - 0x210 to 0x22F
     - counters
     - RO, clear
     - Four 48-bit record counters

Every other address from 0x000 to 0x1FF, and every address from 0x300, is
unmapped. Addresses from 0x200 to 0x2FF belong to the telemetry domain. Those
that name no register read as 0 and ignore writes, without an error, because
the domain's register bus carries no error.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 8 12 38

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``CTRL``
     - 0
     - ``DECAP_EN``
     - RW
     - 1
     - 0 makes every frame pass
   * - ``CTRL``
     - 1
     - ``STRIP_EN``
     - RW
     - 1
     - 0 makes INT frames decap only
   * - ``INT_PORT``
     - 15:0
     - ``INT_PORT``
     - RW
     - 0x1388
     - Inner UDP destination port that marks INT (5000)
   * - ``STATUS``
     - 0
     - ``CLAMP``
     - RO
     - 1
     - Registered state of ``pwr_tel_clamp``
   * - ``STATUS``
     - 1
     - ``TEL_IDLE``
     - RO
     - 0
     - Value of ``pwr_tel_idle``
   * - ``STATUS``
     - 2
     - ``BB_EMPTY``
     - RO
     - 1
     - Beat buffer and its read stages are empty
   * - ``TEL_CTRL``
     - 0
     - ``REC_EN``
     - RW
     - 1
     - 0 stops making records
   * - ``TEL_STATUS``
     - 8:0
     - ``WORDS``
     - RO
     - 0
     - Record buffer words in use, 0 to 256
   * - ``TEL_STATUS``
     - 12
     - ``IDLE``
     - RO
     - 1
     - Domain holds no record or record word

``CTRL`` and ``TEL_CTRL`` take byte strobe 0. ``INT_PORT`` takes strobes 0
and 1 for its two bytes. The reset column of ``STATUS`` gives its state at the
end of a core reset. ``CLAMP`` then follows the pin from the first edge.

Counters
--------

Each counter is 48 bits wide and wraps at 2^48. Its low word (bits 31:0) is at
the address in the table and its high word (bits 15:0 hold counter bits 47:32)
at that address plus 4.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Address
     - Counter
     - Counts
   * - 0x100
     - ``FRAMES``
     - Every frame, at its first beat on the read side
   * - 0x108
     - ``STRIP``
     - Strip frames, including those that end inside their stack
   * - 0x110
     - ``DECAP``
     - Decap-only frames
   * - 0x118
     - ``PASS``
     - Pass frames
   * - 0x120
     - ``INT_REJECT``
     - Frames whose inner UDP destination port is ``INT_PORT``, whose inner
       IPv4 is not a fragment, and that fail an INT or strip rule, counted
       only while ``STRIP_EN`` is 1. The rules are a malformed shim or
       metadata header, more than 8 hops, a stack that ends past byte 640,
       an outer IPv4 total length that does not cover the stack, and a frame
       that holds fewer than E + H + 16 bytes. Only frames that are not pass
       and hold at least E + H bytes are counted. A fragment counts in
       ``FRAGMENT`` alone, whatever its INT holds.
   * - 0x128
     - ``FRAGMENT``
     - Every frame that is not pass and whose complete inner IPv4 header
       (version 4, IHL 5) has MF set or a non-zero fragment offset, including
       a frame cut before its UDP header. Such a frame is decap only.
   * - 0x130
     - ``TRUNCATED``
     - Pass frames that hold fewer than E + 14 bytes but reach the ERSPAN
       version field, with every outer field up to it accepted
   * - 0x138
     - ``SHORT_STACK``
     - Strip frames that hold fewer than E + H + S bytes
   * - 0x140
     - ``REC_CUT``
     - Records that the record port completed with zero words after the
       clamp rose
   * - 0x210
     - ``REC_SENT``
     - Records that left the telemetry domain
   * - 0x218
     - ``REC_DROP_FULL``
     - Records dropped at admission for lack of space
   * - 0x220
     - ``REC_DROP_LANE``
     - Records dropped because the lanes could not take every hop
   * - 0x228
     - ``REC_CANCEL``
     - Records cancelled because the frame ended inside its stack

Once traffic has drained, ``FRAMES`` equals ``STRIP`` + ``DECAP`` +
``PASS``. While ``REC_EN`` is 1 and the domain is not clamped, every strip
frame that reaches the telemetry domain adds exactly one to ``REC_SENT``,
``REC_DROP_FULL``, ``REC_CANCEL`` or ``REC_DROP_LANE`` once its record has
left or been dropped. A record that is not admitted counts only in
``REC_DROP_FULL``. Of the admitted records, one whose frame
ends inside its stack counts in ``REC_CANCEL``, one whose hops the lanes
could not all take counts in ``REC_DROP_LANE``, and the rest in
``REC_SENT``. A strip frame with zero hops sends a record of one word.

Reading a low word returns counter bits 31:0 and copies bits 47:32 of the same
counter into a hold register. Reading any high word returns the hold
register, not the live count, so if you read the low word and then the high
word, you get one consistent 48-bit value. The packet counters share one
hold register, and the telemetry domain has its own. Only low-word reads load
a hold register, and it resets to 0. To clear a counter, you write its low
word, with any data and strobes.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - APB access during core reset
     - The bridge sees the core reset through its own synchronizer, which
       asserts at once. Every access that is open then, or whose access phase
       comes before the reset has been released in ``pclk``, ends with ``apb_pslverr`` and
       zero data and has no effect. After its reset the core ignores the
       request line until it has seen it low, so a cut access is never
       carried out late.
   * - APB access during ``presetn``
     - While ``presetn`` is low ``apb_pready`` is 0 and no access completes.
       An access whose access phase the bridge sampled at a ``pclk`` edge
       before ``presetn`` fell is carried out by the core exactly once, and the
       master gets no completion for it. An access that had not reached its
       access phase is not carried out. The core keeps running.
   * - Counter clear and event in the same cycle
     - The clear comes first and the event is counted after it, so the
       counter then reads 1.
   * - Counter read and event in the same cycle
     - The read returns the count before the event, and the event is
       counted.
   * - High word of a counter
     - It returns the hold register, which holds bits 47:32 of the counter
       whose low word was read last in the same block. Reading another
       counter's low word in between replaces it.
   * - Telemetry registers while clamped
     - Reads return 0 and writes are ignored, both without an error, and the
       domain is not accessed. An access that was waiting on the domain when
       the clamp rose ends the same way.
   * - Clamp rising mid-record with ``rec_tready`` low
     - The word on the pins stays there until it is taken. The port completes
       the record on the pins and, if it already holds the first word of the
       next record, that record too. Each counts in ``REC_CUT``, once when its
       last word is taken. The words it holds leave in order whenever they are
       taken, also after the clamp has fallen again, and the remaining words
       of each record are sent as zeros with ``rec_tlast`` on the last. ``rec_tvalid``
       never falls without a transfer. A clamp that rises between records
       cuts nothing and counts nothing.
   * - Record admission and the record buffer filling
     - Admission is decided in the second cycle after the frame's first beat
       reaches the domain. A record is admitted only if each staging queue
       would hold all its words with the frame's remaining beats back to back,
       and the record buffer has room for all of them next to the records it
       holds and those admitted, so an admitted record is never cut. A word
       that leaves the record buffer counts as free from the next cycle. A
       cancelled or lane-dropped record gives its space back when it closes,
       after its frame's last beat.
   * - Back-pressure on both sinks
     - ``m_axis_tready`` low stops the read side, and with it the window into
       the telemetry domain. ``rec_tready`` low stops only the record port,
       and records that cannot be stored are dropped whole. With both low,
       input stops once the beat buffer is full. The two sinks may return in
       any order.
   * - Configuration change during traffic
     - ``CTRL`` and ``INT_PORT`` take effect from the next frame whose first
       beat reaches the parser, which may be a frame already held in the beat
       buffer. A frame whose first beat is parsed in the cycle of the write
       uses the old setting, and no frame is parsed with two settings.
       ``REC_EN`` is sampled at the first beat of each frame in the domain,
       so a write takes effect from the next frame start there. Write
       ``INT_PORT`` in one access with both strobes, or a frame between two
       byte writes uses half a change.
   * - First cycle after ``rst_n``
     - The core leaves reset on the second ``clk`` edge after the pin rises,
       and ``s_axis_tready`` can rise on the edge after that. The first beat
       taken starts a new frame, and the first beat and the first record
       word sent start a new frame and a new record. The clamp register
       samples the pin from the first edge. In ``pclk`` the reset is
       released later, and accesses end with an error until then. The first
       access after that is carried out normally.
   * - First cycle after ``presetn``
     - The bridge starts from idle and raises no request until it has seen
       the core's acknowledge low, so the first access may take a few more
       ``pclk`` cycles. It is carried out once.
   * - First cycle after the clamp falls
     - The domain leaves reset with ``REC_EN`` at 1, its counters at 0 and
       the record sequence at 0. Every strip frame whose first beat is taken
       at the input after the clamp register falls is recorded, and a frame
       taken earlier may or may not be.
