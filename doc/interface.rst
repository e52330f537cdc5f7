Laudanum-DCE interfaces
=======================

This document gives every port of the two levels, ``dce_top`` and ``dce_lane``,
the token and context-memory formats, and the register map. It is written so
that you can verify the block from it alone. Where two requests can meet on one
address or resource, the outcome is stated, or it is stated that the order is
free.

All signals are active high unless the name ends in ``_n``. A valid/ready
transfer happens in a cycle in which both are high at the rising clock edge.
Multi-byte fields are little endian: byte 0 is bits 7:0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 800 MHz (1.25 ns). Lanes, scheduler, arbiter, input distribution,
       output merge, core side of the register port.
   * - ``ring_clk``
     - in
     - 1.0 GHz. The two packet-ring stages only.
   * - ``cfg_clk``
     - in
     - 100 MHz. The NPU side of the register port.
   * - ``core_rst_n``, ``ring_rst_n``, ``cfg_rst_n``
     - in
     - Asynchronous, active low, one for each clock. The three clocks are
       mutually asynchronous, and any reset can be asserted while the others
       are not.

Each reset is asserted asynchronously into a two-flop synchronizer of its own
clock. The synchronizer output then passes through two plain flops of the same
clock, and only that delayed copy drives the synchronous resets of the domain.
Both the assertion and the release of the internal reset are therefore
clocked. A domain's ports are idle from the third rising edge of its clock
after its reset pin falls, and the domain leaves reset four rising edges after
the pin rises, or five when the synchronizer's first stage resolves late. The
lanes take ``core_rst_n`` one cycle later than the top's own logic, through the
column hubs. The derivation of each minimum length is given in the top-level
micro-architecture (Resets).

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Three edges of internal reset for the top (the request synchronizer
       settles before the done level is cleared), one more for the lanes,
       and margin for the NPU's context-memory port logic, which shares the
       reset.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - One edge of internal reset clears both sideband stages.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - Two cycles, so that the done level of an access made before the reset
       has fallen through its synchronizer before ``reg_ack`` is released.

Behaviour of each reset alone:

* ``core_rst_n``: every lane, the scheduler, the stream table, the event queue,
  the arbiter and its credit count, input distribution and output merge return
  to their reset state. Registers in ``core_clk`` (regions, control) return to
  their defaults. ``in_ready``, ``cm_req_valid``, ``tok_valid`` and
  ``in_credit_valid`` are low during reset. Context-memory responses and credits
  that arrive during reset are ignored, and so are those that arrive after it
  while the block has no read or request outstanding. A response that arrives
  after the block has issued a new read would be taken for that read, so the
  NPU must reset its context-memory port logic with ``core_rst_n``. A register
  access in progress completes after the core leaves reset. A read whose core-side access had completed before the reset
  returns the data it had read, because that data register has no reset.
  The ring is not affected.
* ``ring_rst_n``: the sideband bits of both ring stages are cleared, so no
  valid packet leaves while the ring is in reset. Data bits are not reset.
  The core and the register port are not affected.
* ``cfg_rst_n``: the NPU side of the register port is cleared and ``reg_ack``
  and ``reg_irq`` are low. A core-side access that was in progress completes
  inside the core, and its result is discarded. The core is not affected.
  The NPU must hold ``reg_req`` low while ``cfg_rst_n`` is low, because a
  request that is still high when the reset ends is made a second time.

Top level ports
---------------

Compressed input, north edge, ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``in_valid``
     - in
     - A beat is offered.
   * - ``in_ready``
     - out
     - Driven from a flop. High in every cycle in which the core is out of
       reset, because the input credits bound what the NPU may send.
   * - ``in_data[255:0]``
     - in
     - Up to 32 bytes of one stream, byte 0 first in the stream.
   * - ``in_stream[5:0]``
     - in
     - Stream ID, 0 to 63.
   * - ``in_bytes[5:0]``
     - in
     - Number of valid bytes, 1 to 32, counted from byte 0.
   * - ``in_last``
     - in
     - Last beat of the stream. The lane ends a stream on its last
       meta-block and padding, with or without this flag. A stream whose
       input ends (``in_last``) before its last meta-block ends with
       ``ERROR``.
   * - ``in_credit_valid``
     - out
     - Input credits are returned for a stream.
   * - ``in_credit_stream[5:0]``
     - out
     - The stream that receives the credits.
   * - ``in_credit_count[1:0]``
     - out
     - Number of credits returned, 1 or 2.

Send no byte after the stream's last meta-block. The outcome of such a byte
is free.

A stream holds two input credits while it is resident. The NPU must send a
beat of a stream only while it holds a credit for it, and spends one credit on
each beat. When a stream becomes resident (after an open or a resume), two
credits are returned for it once its lane has taken the start command, a few
cycles after the dispatch. After that one credit is returned each time its
lane empties one of its two beat buffers. A beat sent with a credit always
finds a free buffer in its lane, so the block never holds ``in_ready`` low
and a lane that stops consuming input never stops the others. Credits stop
when the stream's lane passes the safe point of a save, is told to close, or
raises its final event. Credits returned before that and not yet used are
void once the stream leaves the lane.

A beat is accepted, dropped and counted in ``DROP_COUNT`` when its stream is
not resident, is ``CLOSING``, is ``SAVING`` and its lane has been seen at the
safe point, or its lane has raised its final event. It is also dropped and
counted when it is sent before the NPU can have seen the stream's first
credit, that is up to and including the cycle in which that credit is on
``in_credit_valid``, and when its lane has no free buffer. Only a beat sent
without a credit can meet these two cases. The
first drop after ``DROP_COUNT`` is cleared raises a
``DROPPED`` event. A beat that reaches a lane after the lane has passed its
safe point, but before the top has seen it there, is discarded by the lane
and is not counted.

Context memory, north edge, ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cm_req_valid``
     - out
     - A request is issued this cycle. Requires a credit.
   * - ``cm_req_write``
     - out
     - 1 for a write, 0 for a read.
   * - ``cm_req_addr[19:0]``
     - out
     - Address of a 256-bit word.
   * - ``cm_req_tag[5:0]``
     - out
     - Read tag: lane number in bits 5:3, the lane's own tag in bits 2:0.
   * - ``cm_req_wdata[255:0]``
     - out
     - Write data.
   * - ``cm_credit``
     - in
     - One credit is returned.
   * - ``cm_rsp_valid``
     - in
     - Read data is returned.
   * - ``cm_rsp_tag[5:0]``
     - in
     - The tag of the read.
   * - ``cm_rsp_data[255:0]``
     - in
     - Read data.

The port has no ready. Each request spends one credit, and the context memory
returns one credit on ``cm_credit`` for each request once it has room again.
The credit count after reset is ``CM_CREDITS`` (default 8). The context memory
executes requests in the order issued and returns read responses in that
order, so a read issued after a write to the same word returns the written
data. Read responses cannot be refused.

Tokens, south edge, ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tok_valid``
     - out
     - At least one slot of ``tok_data`` is valid.
   * - ``tok_ready``
     - in
     - The window-copy engine takes the beat.
   * - ``tok_data[255:0]``
     - out
     - Four 64-bit token slots. Slot i is bits 64i+63:64i.

Slots are filled from slot 0 upward, and a beat carries at most one slot of
each lane. The tokens of one stream appear in stream order: in a later beat, or
in a higher slot of the same beat. An empty slot has bit 63 clear, and its
other bits carry no meaning. A lane can send one token every two cycles, and
lanes k and k + 4 together one token a cycle. Their format is given under
`Token format`_.

``tok_valid`` and ``tok_data`` are driven from registers, so ``tok_valid``
does not depend on ``tok_ready`` in the same cycle. A beat, once offered,
stays on the port unchanged until it is taken.

Packet ring, west in, east out, ``ring_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ring_in_data[511:0]``, ``ring_in_side[63:0]``
     - in
     - Packet data and sideband.
   * - ``ring_out_data[511:0]``, ``ring_out_side[63:0]``
     - out
     - The same, two ``ring_clk`` cycles later.

The ring has no handshake. The block only delays it by two cycles. Sideband
bits are zero while the ring is in reset.

Register port, west edge, ``cfg_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``reg_req``
     - in
     - Request level of the four-phase handshake.
   * - ``reg_write``
     - in
     - 1 for a write.
   * - ``reg_addr[15:0]``
     - in
     - Byte address, aligned to four bytes.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Acknowledge level.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high.
   * - ``reg_irq``
     - out
     - High while the event queue holds an event and ``IRQ_ENABLE`` is 1.

The NPU raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, waits for ``reg_ack`` high, drops ``reg_req``, and waits for
``reg_ack`` low before the next request. The request level is synchronized
into ``core_clk``, where the access is made once. Its done level is
synchronized back into ``cfg_clk`` and drives ``reg_ack``. Read data is
captured into ``cfg_clk`` flops while done is stable.

Scan and test
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_in[19:0]``
     - in
     - Chain inputs, west edge.
   * - ``scan_out[19:0]``
     - out
     - Chain outputs, east edge.
   * - ``scan_en``
     - in
     - Shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - Bypasses the reset synchronizers, so that the reset pins control the
       flops directly in test.

Chains 0 to 7 run through the north lanes ``u_lane0`` to ``u_lane3`` (chain j
of each lane, west to east), chains 8 to 15 through the south lanes
``u_lane4`` to ``u_lane7``, with a lockup latch between lanes. The flops of
each column hub join the row chains under its column, after the hub's north or
south lane, so that no top chain is longer than a row chain. Chains 16 and 17
hold the other ``core_clk`` flops of the top, chain 18 the ``ring_clk`` flops
and chain 19 the ``cfg_clk`` flops. Neither stage of a synchronizer is
scanned.

Lane ports
----------

``dce_lane`` has about 770 signal pins, all on its spine-facing edge. It uses
``core_clk`` alone and receives ``core_rst_n`` already synchronized and delayed
by the top, as a synchronous reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - Clock and synchronous reset.
   * - ``lin_valid``
     - in
     - A beat for this lane.
   * - ``lin_ready``
     - out
     - From a flop: a beat buffer is free.
   * - ``lin_data[255:0]``, ``lin_bytes[5:0]``, ``lin_last``
     - in
     - The beat, as on ``in_*``. Broadcast to all lanes.
   * - ``lin_free``
     - out
     - One-cycle pulse: a beat buffer was emptied. Returns one input credit.
   * - ``lcm_req_valid``
     - out
     - A context-memory request is pending. Held until granted.
   * - ``lcm_req_write``, ``lcm_req_addr[19:0]``, ``lcm_req_tag[2:0]``
     - out
     - Held with ``lcm_req_valid``.
   * - ``lcm_req_grant``
     - in
     - The request is taken this cycle.
   * - ``lcm_wdata[63:0]``
     - out
     - Write data, four 64-bit flits in the four cycles after the grant,
       bits 63:0 of the word first.
   * - ``lcm_rsp_valid``
     - in
     - A read response for this lane.
   * - ``lcm_rsp_tag[2:0]``, ``lcm_rsp_data[255:0]``
     - in
     - Tag and data. The data is broadcast to all lanes.
   * - ``ltok_valid``, ``ltok_ready``, ``ltok_data[63:0]``
     - out, in, out
     - One token slot, valid bit and stream ID filled in.
   * - ``lctl_cmd_valid``
     - in
     - One-cycle command pulse.
   * - ``lctl_cmd_op[1:0]``
     - in
     - 0 open, 1 resume, 2 save, 3 close.
   * - ``lctl_cmd_stream[5:0]``
     - in
     - Stream ID (open and resume).
   * - ``lctl_cmd_base[19:0]``, ``lctl_cmd_size[15:0]``
     - in
     - Region base word address and size in words (open and resume).
   * - ``lctl_busy``
     - out
     - The lane holds a stream.
   * - ``lctl_evt_valid``, ``lctl_evt_ready``
     - out, in
     - Lane event handshake.
   * - ``lctl_evt_code[3:0]``, ``lctl_evt_info[31:0]``
     - out
     - Event code and information, as in the event table.
   * - ``lctl_safe``
     - out
     - The lane takes a pending save in this cycle: the save arrived in an
       earlier cycle, and the lane is at a safe point, in the data phase
       between two symbols or at a meta-block boundary. Low while no save is
       pending, and so also in the cycle in which the save arrives.
   * - ``lreg_valid``, ``lreg_write``, ``lreg_addr[5:0]``, ``lreg_wdata[31:0]``
     - in
     - One-cycle register access.
   * - ``lreg_rdata[31:0]``
     - out
     - Read data, valid in the cycle after ``lreg_valid``.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``
     - in, out, in
     - Eight chains.

Lane commands
~~~~~~~~~~~~~

The scheduler sends ``open`` and ``resume`` only to a lane whose
``lctl_busy`` is low, and ``save`` and ``close`` only to a busy lane. A lane
ignores any other command. ``lctl_busy`` rises in the cycle after an open or
resume and falls in the cycle after the lane's final event is accepted.

* ``open``: the lane writes the stream's tail word with a count of all ones,
  which matches no count of the new stream, and reads the word back. It sends
  no token before that read has returned, except the ``EVENT`` token of a
  close, and then decodes from the first byte.
* ``resume``: the lane reads the four record words, then decodes from the
  input byte position that the record gives. All trees are non-resident and
  are rebuilt on first use.
* ``save``: the lane runs on until its next safe point, accepting input as
  needed. It then discards unread beats, writes the record, waits until its
  token queue is empty, and raises ``SAVED`` with the input byte position from
  which the NPU must resend after the resume.
* ``close``: the lane stops decoding at once, discards its input, waits for
  every context-memory read of its own in flight, drains its token queue and
  raises ``CLOSED``.

A save or close that arrives while a save is pending is ignored, except that
a close overrides a save. A save or close that arrives after the lane has
raised its final event is ignored.

The top depends on three further rules. First, once a save has reached the
lane, ``lctl_safe`` is high in a cycle only if the lane takes the save in that
cycle or has already taken it, so the top stops forwarding the stream's input
from the first such cycle it sees. Second, the lane discards every beat that
reaches it after it has taken a save, been told to close, or raised its final
event. Such beats can still arrive up to three cycles later. Third, the top
sends a beat only into a buffer that it knows to be free, from its own count
of beats sent and ``lin_free`` pulses, and does not use ``lin_ready``.

Lane events
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - ``lctl_evt_info``
   * - 1
     - ``END``
     - Input bytes consumed.
   * - 2
     - ``SAVED``
     - Input byte position to resend from.
   * - 3
     - ``FIRMWARE``
     - Input byte position of the meta-block's first byte. A record for that
       meta-block boundary has been written.
   * - 4
     - ``REGION``
     - As ``FIRMWARE``: the region was too small for the header.
   * - 5
     - ``ERROR``
     - Input byte position where the stream was found invalid.
   * - 6
     - ``CLOSED``
     - Input bytes consumed.

Each is the lane's last event for the stream. The lane raises it only once
its token queue is empty and no context-memory read of its own is in flight.
For ``SAVED``, ``FIRMWARE`` and ``REGION`` the lane first reads back the last
record word it wrote, so the record is known to be in the context memory
whatever that memory's latency (a ``REGION`` at open, with a region under 8
words, writes no record and reads nothing back). ``FIRMWARE``, ``REGION``, ``ERROR`` and
``CLOSED`` are also sent as an ``EVENT`` token at the end of the stream's
tokens, and ``SAVED`` and ``END`` are not. A lane returns no ``lin_free``
pulse for beats that it discards on a save or close. A beat that reaches the
lane after its final event may still return ``lin_free``, at most four cycles
after it arrives and never after the next open or resume.

A stream whose last beat (``lin_last``) ends inside a header field or inside
the bytes of an uncompressed meta-block ends with ``ERROR``. The lane takes no
``REGION`` or ``FIRMWARE`` stop from a field that the input does not hold in
full, and the ``LITERALS`` tokens before the ``EVENT`` token hold only bytes
that were sent.

Token format
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - Slot valid
   * - 62:57
     - Stream ID
   * - 56:54
     - Kind
   * - 53:0
     - Payload

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Payload
   * - 0
     - ``LITERALS``
     - Bits 50:48: byte count, 1 to 6. Bits 47:0: the bytes, the first in 7:0.
   * - 1
     - ``INSERT_COPY``
     - Bits 24:0: insert length. Bits 49:25: copy length.
   * - 2
     - ``DISTANCE``
     - Bit 26 clear: bits 25:0 are the backward distance, 1 or more. Bit 26
       set: a static-dictionary reference, and bits 25:0 are the distance less
       the maximum backward distance less one.
   * - 3
     - ``END_BLOCK``
     - Bits 24:0: the meta-block length. Bit 25: it was uncompressed.
   * - 4
     - ``END_STREAM``
     - None.
   * - 5
     - ``EVENT``
     - Bits 3:0: the lane event code. Bits 35:4: its information.

An ``INSERT_COPY`` token is followed by ``LITERALS`` tokens holding exactly the
insert length in bytes, and then by a ``DISTANCE`` token, or by
``END_BLOCK`` when the meta-block ends before the copy. An uncompressed
meta-block gives ``LITERALS`` tokens and ``END_BLOCK``. The stream's last
meta-block is followed by ``END_STREAM`` as soon as the lane has read the
padding bits of its last byte, whether or not that byte came with
``in_last``. A stream that stops for any other
reason ends with an ``EVENT`` token. Metadata meta-blocks give no token.

A ``LITERALS`` token holds consecutive literals of one insert run or of one
uncompressed meta-block. The lane may send fewer than six, for example while it
waits for the tail word, so you must compare literals byte by byte and not
token by token.

Context-memory region
---------------------

Each stream has a region of ``REGION_SIZE`` words at ``REGION_BASE`` in the
context memory. Word offsets:

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
   * - 0 to 3
     - Stream record
   * - 4
     - Tail word
   * - 5 to 7
     - Reserved
   * - 8 and up
     - Block-switch code lengths, context maps and saved code lengths, laid
       out as the plan's lane section gives them. The region must hold at
       least 8 words at open, 32 at each compressed meta-block header, and
       more as the header's tree counts require.

A lane reads and writes only words of its own region, also while it decodes an
invalid stream. A run of code lengths past the alphabet of its code, or of
context-map entries past the end of the map, ends the stream with ``ERROR``,
and no word after that code's or map's own words is written.

Tail word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - 191:0
     - The last 24 output bytes of the stream, byte 23 the most recent.
   * - 255:192
     - The number of ``DISTANCE`` tokens of the stream that the window-copy
       engine has completed.

The window-copy engine must write the whole word in one access after it
completes each ``DISTANCE`` token, and must not write it for a stream that has
been opened again until the lane's own write at open has been made. A lane
that needs an output byte that it does not hold reads the tail word, and
reads it again until the count equals its own count of ``DISTANCE`` tokens.

Register map
------------

Byte addresses on ``reg_addr``. Unlisted addresses read as zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x44434501
   * - 0x0004
     - ``CM_CREDITS``
     - RW
     - Bits 4:0, default 8, at least 1. Loaded into the credit counter while
       the core is in reset and on every write. Write it only while no
       request is in flight.
   * - 0x0008
     - ``COMMAND``
     - WO
     - Bits 1:0: 0 open, 1 resume, 2 save, 3 close. Bits 13:8: stream ID.
   * - 0x000C
     - ``EVENT``
     - RO
     - Head of the event queue. Bit 31: valid. Bits 27:24: code. Bits 21:16:
       stream. Bits 10:8: lane, zero for ``REJECTED``, ``DROPPED`` and a
       ``CLOSED`` of a stream without a lane. A read removes the event.
       Reads as zero when the queue is empty, and when the ``EVENT_INFO``
       read that it follows found the queue empty (see `Reading events`_).
   * - 0x0010
     - ``EVENT_INFO``
     - RO
     - Information of the head event, zero when the queue is empty.
   * - 0x0014
     - ``IRQ_ENABLE``
     - RW
     - Bit 0, default 0.
   * - 0x0018
     - ``DROP_COUNT``
     - RW
     - Beats dropped. Any write clears it.
   * - 0x001C
     - ``STATUS``
     - RO
     - Bits 7:0: busy lanes, each from the dispatch of a stream to the lane
       until its final event is queued. Bits 14:8: queued commands. Bit 16:
       event queue overflowed since the last read of ``STATUS``.
   * - 0x0100 + 8s
     - ``REGION_BASE[s]``
     - RW
     - Bits 19:0, default 0.
   * - 0x0104 + 8s
     - ``REGION_SIZE[s]``
     - RW
     - Bits 15:0, default 0.
   * - 0x0400 + 4s
     - ``STREAM_STATE[s]``
     - RO
     - Bits 2:0: state. Bits 6:4: lane in ``RESIDENT``, ``SAVING`` and
       ``CLOSING``, zero otherwise.
   * - 0x1000 + 0x100k + 4r
     - lane k register r
     - 
     - ``lreg_addr`` = r, for r from 0 to 63. Registers 9 to 63 read as zero
       and ignore writes.

Reading events
~~~~~~~~~~~~~~

Read ``EVENT_INFO`` and then ``EVENT``. If ``EVENT`` is valid, the
information belongs to that event, and you can read the next pair at once.
If it is not valid, no event waited at the ``EVENT_INFO`` read, and an event
queued since then is returned by a later pair. This needs neither
``reg_irq`` nor a delay between the reads.

A read of ``EVENT`` belongs to the last read of ``EVENT_INFO`` made since
the previous read of ``EVENT``. If that ``EVENT_INFO`` read found the queue
empty, the ``EVENT`` read returns zero and removes nothing. Otherwise it
returns and removes the head, which is the event whose information was read,
because only a read of ``EVENT`` removes an event. A read of ``EVENT`` with
no read of ``EVENT_INFO`` since the previous read of ``EVENT`` returns and
removes the head, so you can read ``EVENT`` alone when you do not need the
information. Other register accesses between the two reads do not change
the pairing. A core reset clears it, and a ``cfg_rst_n`` reset does not.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Description
   * - 0
     - ``LANE_STATUS``
     - RO
     - Bit 0: busy. Bits 13:8: the stream of the last open or resume,
       undefined before the first. Bits 19:16: decoder phase.
   * - 1
     - ``LITERAL_COUNT``
     - RW
     - Literals decoded by the literal loop. Bytes of uncompressed
       meta-blocks are not counted. Any write clears it.
   * - 2
     - ``COMMAND_COUNT``
     - RW
     - Insert-and-copy symbols decoded. Any write clears it.
   * - 3
     - ``BUILD_COUNT``
     - RW
     - Tables built. Any write clears it.
   * - 4
     - ``BUILD_MAX``
     - RW
     - Most cycles taken by one 256-symbol literal table, from the start of
       its build to the table marked ready. Any write clears it.
   * - 5
     - ``BUILD_WIDTH``
     - RO
     - Code lengths scanned per cycle by the table builder: 8, so
       ``BUILD_MAX`` is at most 512.
   * - 6
     - ``TAIL_WAIT``
     - RW
     - Cycles spent waiting for the tail word. Any write clears it.
   * - 7
     - ``INPUT_POSITION``
     - RO
     - Input bytes consumed by the current stream.
   * - 8
     - ``INPUT_WAIT``
     - RW
     - Cycles in which the lane holds fewer bits than the current step can
       need and the input has not ended. Any write clears it.

A register access by the scheduler and a counter update in the same cycle are
both applied: a write that clears a counter wins over the increment.

A region register may be written at any time. The lane takes the base and size
when the stream is opened or resumed, so a write during traffic affects only
the next open or resume.

Stream states and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Value
     - Meaning
   * - ``IDLE``
     - 0
     - Not open.
   * - ``QUEUED``
     - 1
     - Open or resume waiting for a free lane.
   * - ``RESIDENT``
     - 2
     - Decoding in a lane.
   * - ``SAVING``
     - 3
     - Save commanded. Still resident until the lane's safe point.
   * - ``SAVED``
     - 4
     - Record written, tokens drained.
   * - ``FIRMWARE``
     - 5
     - Stopped for the firmware path, record written at the meta-block start.
   * - ``CLOSING``
     - 6
     - Close commanded while resident.

.. list-table::
   :header-rows: 1

   * - Command
     - Accepted in
     - Result
   * - open
     - ``IDLE``
     - ``QUEUED``, then ``RESIDENT`` with a ``RESIDENT`` event when a lane is
       free.
   * - resume
     - ``SAVED``, ``FIRMWARE``
     - As open, but the lane restores the record.
   * - save
     - ``RESIDENT``
     - ``SAVING``, then ``SAVED`` with a ``SAVED`` event.
   * - close
     - any but ``SAVING``
     - ``IDLE`` at once with a ``CLOSED`` event (information 0), or
       ``CLOSING`` and then ``IDLE`` when resident. A close of a ``QUEUED``
       stream takes it out of the queue. A close in ``CLOSING`` changes
       nothing and raises no event of its own.

A lane's final event that arrives while its stream is ``CLOSING`` makes the
stream ``IDLE`` with a ``CLOSED`` event, whatever the lane's code. Final
events are never lost: while the event queue is full, the scheduler holds
them, and the lane stays busy.

A command in any other state is refused with a ``REJECTED`` event and changes
nothing. Queued opens and resumes are served in command order, each by the
lowest-numbered free lane, where a lane is free once the final event of its
last stream has been queued and its ``lctl_busy`` has fallen. A save that
waits for a safe point never blocks another lane.

Every final event of a lane (``END``, ``SAVED``, ``FIRMWARE``, ``REGION``,
``ERROR``, ``CLOSED``) is queued, and the lane freed, only once every token
that the lane sent has left on ``tok_``. The stream then takes the state that
the lane's event gives, so a save that meets the lane's own end is overtaken
by it and the stream reports the lane's event. A stream in ``CLOSING`` is the
exception given above: it always ends ``IDLE`` with ``CLOSED``.

Scheduler events
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - ``EVENT_INFO``
   * - 1
     - ``END``
     - Input bytes consumed. The stream is ``IDLE``.
   * - 2
     - ``SAVED``
     - Input byte position to resend from after the resume.
   * - 3
     - ``FIRMWARE``
     - Input byte position of the meta-block that firmware must decode.
   * - 4
     - ``REGION``
     - As ``FIRMWARE``, the region being too small.
   * - 5
     - ``ERROR``
     - Input byte position of the fault. The stream is ``IDLE``.
   * - 6
     - ``CLOSED``
     - Input bytes consumed. The stream is ``IDLE``.
   * - 8
     - ``RESIDENT``
     - Lane number, also in the lane field.
   * - 9
     - ``DROPPED``
     - ``DROP_COUNT`` when the event is queued. The stream field is that of
       the dropped beat.
   * - 10
     - ``REJECTED``
     - The refused ``COMMAND`` word, all 32 bits as written.

The event queue holds 16 events. When it is full, new events are lost and
``STATUS`` bit 16 is set.
