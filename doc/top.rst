Laudanum-DCE top level
======================

``dce_top`` holds the logic of the spine between the two rows of lanes: the
stream scheduler, the event queue, the context-memory arbiter, input
distribution, output merge, the register port, the two packet-ring stages and
four column hubs. Hub k registers every signal between the spine and its two
lanes, ``u_lane``\ k in the north row and ``u_lane``\ k+4 in the south row.
The ports, formats and registers are given in the interface specification.
This section describes how the top implements them, cycle by cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_input``
     - ``dce_input``
     - ``core_clk``
     - Holding register, stream lookup, beat broadcast, input credits, drops
   * - ``u_scheduler``
     - ``dce_scheduler``
     - ``core_clk``
     - Stream table, command queue (``dce_command_queue``), lane records,
       lane commands and events
   * - ``u_event_queue``
     - ``dce_event_queue``
     - ``core_clk``
     - 16-entry event queue and the core side of ``reg_irq``
   * - ``u_arbiter``
     - ``dce_arbiter``
     - ``core_clk``
     - Context-memory grants, credits, write assembly, responses
   * - ``u_merge``
     - ``dce_merge``, ``dce_merge_slot``
     - ``core_clk``
     - Slot packing, skid entry and ``tok_*`` port register, one
       ``dce_merge_slot`` for each slot (``u_slot0`` to ``u_slot3``)
   * - ``u_merge_queue0`` to ``u_merge_queue3``
     - ``dce_merge_queue``
     - ``core_clk``
     - Token queue of hub k and the drain counts of its two lanes
   * - ``u_register_core``
     - ``dce_register_core``
     - ``core_clk``
     - Register accesses, control registers, lane register access
   * - ``u_region_file``
     - ``dce_region_file``
     - ``core_clk``
     - ``REGION_BASE`` and ``REGION_SIZE`` of the 64 streams
   * - ``u_register_cfg``
     - ``dce_register_cfg``
     - ``cfg_clk``
     - NPU side of the register port
   * - ``u_hub0`` to ``u_hub3``
     - ``dce_hub``
     - ``core_clk``
     - One register stage between the spine and two lanes
   * - ``u_ring_stage0``, ``u_ring_stage1``
     - ``dce_ring_stage``
     - ``ring_clk``
     - Packet-ring stages at one third and two thirds of the spine
   * - ``u_core_reset_sync`` and the like
     - ``dce_reset_sync``, ``dce_reset_delay``
     - each its own
     - Reset synchronizer and the two flops after it, one pair for each clock

Spine and column hubs
---------------------

The spine is about 780 um long, so no signal crosses it and enters logic in the
same cycle. Every spine output toward a hub comes from a flop in the spine
centre and is registered again in the hub, and every lane output is registered
in its hub before it travels to the centre. A spine-to-hub wire therefore has
a whole cycle. The broadcast buses (input beat, context-memory response,
command payload, lane register payload) are registered once in each hub and
drive both of its lanes. The lane reset is a registered copy of the core reset
in each hub.

The table gives the cycles from an event at one end of a path to its effect at
the other, counted in ``core_clk`` edges with no contention.

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Cycles
   * - Compressed input
     - ``in_valid`` and ``in_ready`` high at an edge
     - ``lin_valid`` at the lane
     - 3
   * - Input credit
     - ``lin_free`` at the lane
     - ``in_credit_valid``
     - 3
   * - Context-memory request
     - Grant decision in the arbiter
     - ``cm_req_valid``
     - 8
   * - Context-memory grant
     - Grant decision
     - ``lcm_req_grant`` at the lane
     - 2
   * - Context-memory response
     - ``cm_rsp_valid`` at an edge
     - ``lcm_rsp_valid`` at the lane
     - 2
   * - Token
     - ``ltok_valid`` and ``ltok_ready`` at an edge
     - ``tok_valid``
     - 3
   * - Lane command
     - Scheduler stage C
     - ``lctl_cmd_valid`` at the lane
     - 2
   * - Lane event
     - ``lctl_evt_valid`` at the lane
     - ``lctl_evt_ready`` at the lane
     - 4
   * - Lane status
     - ``lctl_busy``, ``lctl_safe``, ``lin_free`` at the lane
     - Spine
     - 1
   * - Lane register
     - ``lreg_valid`` leaves the spine
     - Read data in the spine
     - 3

Ports
-----

Every output port is driven by a flop, through nothing but the inverter on
the flop's inverting output, so the time left after the port budget goes to
the wire. Every input port enters a flop through at most the gates in the
table. ``cm_rsp_valid`` controls a counter, and the registers behind it are
arranged to keep the port off the adders. ``tok_ready`` reaches only the port
stage of the output merge.

.. list-table::
   :header-rows: 1

   * - Input
     - Logic before the first flop
   * - ``in_data``, ``in_stream``, ``in_bytes``, ``in_last``,
       ``cm_rsp_tag``, ``cm_rsp_data``, ``ring_in_data``
     - None
   * - ``in_valid``
     - An AND2 with ``in_ready`` into the holding register's clock gate
   * - ``cm_credit``, ``ring_in_side``
     - The synchronous reset (AND2)
   * - ``cm_rsp_valid``
     - An AND2 with the outstanding-read flag into the response register and
       its clock gate. The read count takes an accepted response one cycle
       later from that register.
   * - ``tok_ready``
     - An AND2 with ``tok_valid``, then up to three gates into 12 flags and
       8 clock gates of the merge's port stage
   * - ``reg_*``
     - Capture logic in ``cfg_clk``, against a 4 ns budget

Input distribution
------------------

A beat goes through three registers on its way to a lane.

#. ``in_ready`` is a flop that is high in every cycle out of reset. A beat
   offered with it is taken into the holding register.
#. The holding register's stream ID is compared with the stream ID of each of
   the eight lanes that accept input, and the beat goes to the matching lane if
   the top's count of that lane's free buffers is not zero. The beat register
   then holds the beat and a one-hot valid of the lane.
#. The hubs register the beat, and the lane sees ``lin_valid`` in the next
   cycle.

A lane accepts input from the dispatch of its stream until the top sees the
lane at the safe point of a save, closes it, or sees its final event. Any other
beat is dropped and counted in ``DROP_COUNT``, and a drop that finds the count
at zero raises a ``DROPPED`` event, which waits in a one-entry register until
the event queue takes it.

The top keeps two counts for each lane, both set to two when a stream is
dispatched to it. The free-buffer count falls by one for each beat sent and
rises with each ``lin_free`` pulse. Because a pulse reaches the spine before
the credit that it returns leaves the block, a beat sent with a credit always
finds the count above zero, so ``in_ready`` never needs to fall. The credit
count rises with each ``lin_free`` pulse while the lane accepts input, and is
cleared when it stops. One lane a cycle, in round-robin order, returns its
credits on ``in_credit_*``, two at a time when it owes two or more.

Stream scheduler
----------------

The stream table holds a state and a lane for each of the 64 streams. The
command queue holds up to 64 opens and resumes, each a stream ID and a resume
flag. It closes the gap when an entry leaves, so that a close of a ``QUEUED``
stream removes the stream's own entry and the others keep their order. Each
lane has a record: whether it holds a stream, the stream ID, whether it
accepts input, a pending save with its wait counter, and whether its final
event has been taken.

Every change to the table goes through a read-modify-write pipeline of three
stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - Select one operation: a lane's final event (lowest lane first), a
       register operation, or a dispatch of the queue head, in that order.
       A lane event is taken only when the lane has no token left in the top
       and the event queue has room for it.
   * - B
     - Read the stream's table entry and its region registers.
   * - C
     - Compute the new entry and write it, push the queue, pop it or remove an
       entry, register a lane command and an event, update the lane records,
       and answer the register port.

Stage C writes the table at the end of its cycle, while stage B reads the
entry of the next operation. When both operations concern the same stream,
stage B takes stage C's new entry instead of the table's (the one bypass).
Operations on other streams do not interact. A dispatch is selected only when
stages B and C are both empty, because it reads the queue head and the free
lanes in stage A, and only stage C changes them (the one stall). An operation
selected after a dispatch changes the queue or the lanes only after the
dispatch's own stage C. With this stall and bypass, the pipeline gives the
same result as applying the operations one at a time in the order selected.

.. list-table::
   :header-rows: 1

   * - Operation
     - Stage C
   * - Lane event
     - The stream takes ``SAVED`` for a ``SAVED`` event, ``FIRMWARE`` for
       ``FIRMWARE`` or ``REGION``, and ``IDLE`` otherwise. The event is
       queued with the lane's code and information, and the lane is released.
       A stream in ``CLOSING`` becomes ``IDLE`` instead, and its event is
       queued as ``CLOSED`` with the lane's information, whatever the lane's
       code.
   * - Open, resume
     - ``QUEUED`` and a queue push in ``IDLE`` (open) or in ``SAVED`` and
       ``FIRMWARE`` (resume), else ``REJECTED``.
   * - Save
     - ``SAVING`` and a save command to the lane in ``RESIDENT``, else
       ``REJECTED``.
   * - Close
     - ``CLOSING`` and a close command in ``RESIDENT``. ``IDLE`` with a
       ``CLOSED`` event in ``IDLE``, ``QUEUED`` (with its queue entry
       removed), ``SAVED`` and ``FIRMWARE``. No change in ``CLOSING``.
       ``REJECTED`` in ``SAVING``.
   * - Dispatch
     - ``RESIDENT`` in the lowest free lane, a queue pop, an open or resume
       command with the region base and size, and a ``RESIDENT`` event.
   * - Register read
     - ``STREAM_STATE``, ``REGION_BASE`` or ``REGION_SIZE`` of the stream.

Stage A reads the lanes' event valid and token state from a register, which
is set for a lane whose hub shows its final event while the lane has no token
left in the top. Both signals cross the spine from the hubs, so they get a
cycle of their own. The extra cycle only delays the event, because a lane
sends no token after its final event, and the register's copy of an event
already taken is masked until the lane's next dispatch.

A lane is free when the top has released it and its ``lctl_busy`` has fallen,
as seen through the hub. A lane event is acknowledged once: stage A sends
``lctl_evt_ready`` and marks the event taken, and the lane's valid, which is
still seen for a few cycles, is ignored until the lane's next dispatch. The
lane stops accepting input as soon as its event is seen in the spine, so that
no beat arrives after the lane has become idle.

A save command leaves stage C and reaches the lane two cycles later. From the
third cycle after stage C, the spine sees ``lctl_safe`` from cycles in which
the lane has the command, and the first high value marks the stream as past
its safe point: input stops and credits end. Earlier values of ``lctl_safe``
are ignored, because they describe the lane before the save.

A save completes only when the lane's ``SAVED`` event has come and every token
of the lane has left on ``tok_``. The same rule holds for every final event, so
a stream that ends, stops or closes also leaves its lane only after its tokens.
The output merge counts each lane's tokens from the hub queue until the cycle
after they leave the port register, and a lane event is selected only when
that count is zero and the hub register is empty.

Event queue
-----------

The queue holds 16 events of 45 bits: code, stream, lane and information.
Stage C's event is written first. The ``DROPPED`` event is written in a cycle
with no scheduler event. A read of ``EVENT`` removes the head. ``reg_irq`` is
registered in ``core_clk`` from the head valid and ``IRQ_ENABLE``, synchronized
into ``cfg_clk`` and registered again.

The core side of the register port pairs the reads of ``EVENT_INFO`` and
``EVENT`` with one flag. A read of ``EVENT_INFO`` sets it when the queue is
empty and clears it otherwise, and every read of ``EVENT`` clears it. While
it is set, a read of ``EVENT`` returns zero and does not remove the head. The
flag is a register, so it adds one AND input to the ``EVENT`` read data and
to the pop, both of which start at the queue count.

A lane's final event is never lost. Stage A selects it only while the
queue's count, plus one for each of stage B, stage C and the scheduler's
event register that holds an operation, is at most 13. The three entries
left cover the event itself and two ``DROPPED`` events, which is the most
that can be written in the three cycles before it, because each needs a
write of ``DROP_COUNT`` in between. Until then the event stays in its lane,
the lane stays busy and owned, and register operations and dispatches go on.
Any other event (``RESIDENT``, ``REJECTED``, ``CLOSED`` of a stream without a
lane, ``DROPPED``) that finds the queue full is lost and sets the overflow
flag, which a read of ``STATUS`` clears.

Context-memory arbiter
----------------------

A lane's request is eligible when its hub shows it valid, the lane was not
granted in the last three cycles (its old request is still seen for that
long), a credit is free, and for a write, no other write was granted in the
last three cycles. One eligible lane is granted a cycle in round-robin order,
and the grant takes a credit. Each request then follows a fixed schedule from
its grant decision in cycle a.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - a
     - Grant decision, write flag captured into the issue pipeline
   * - a + 1
     - Grant flop in the spine, which selects the granted lane's address and
       tag from its hub register into the issue pipeline
   * - a + 2
     - ``lcm_req_grant`` at the lane
   * - a + 3 to a + 6
     - Write flits at the lane, selected by its hub
   * - a + 4 to a + 7
     - Flits on the hub's bus in the spine; flits 0 to 2 stored
   * - a + 8
     - ``cm_req_valid``, with flit 3 taken straight from the bus into
       ``cm_req_wdata``

Every request, read or write, leaves exactly eight cycles after its grant, so
requests leave in grant order. The address and tag are taken a cycle after the
decision so that their 23-bit select hangs off the grant flop instead of the
round-robin decision, whose inputs cross the spine from the hubs. The hub
still shows the request then, because the lane drops it only after it sees
its grant. A restore reads its record only after the
``SAVED`` event, which the lane raises after the grants of its record writes,
so those writes always leave first. Writes are granted at most one in four
cycles, which is what the shared flit buses and the single assembly register
allow. The tag is the lane number in bits 5:3 and the lane's own tag in bits
2:0.

The credit count is loaded from ``CM_CREDITS`` in reset and on every write of
that register. A credit on ``cm_credit`` is registered and then added, and is
ignored while no credit is out. A response is registered at the port and sent
to the hub of the lane in tag bits 5:3, which registers it for its two lanes,
with the data shared by both. The arbiter counts the reads issued and ignores
a response while none is outstanding, as happens after a core reset if the
NPU's port logic kept running. The count takes an accepted response one
cycle late, from the response register, and the outstanding test subtracts
that late response again, so ``cm_rsp_valid`` meets a single AND2.

Output merge
------------

Each hub holds one token for each of its lanes. ``ltok_ready`` is a flop that is
high when that register will be empty in the next cycle, so a lane can send a
token every two cycles. In each cycle the hub sends one held token to its
queue in the spine, alternating between its lanes when both wait, provided it
holds a credit for that queue. The spine has a three-entry queue for each hub,
because a credit takes three cycles to return: the token is written at the end
of the send cycle, taken into the port register in the next, and its credit
reaches the hub one cycle later.

The queue of hub k is an instance of its own, ``u_merge_queue``\ k, so that
the floorplan can place it beside its hub, while the slot packing and the
port register stand by the ``tok_`` pins. Each queue sends its head to the
port stage, and the port stage returns one registered signal, ``accept``.
Whenever ``accept`` is high, every queue that holds a token gives up its
head, and the heads are packed into slots from slot 0 upward, in hub order,
so a beat carries at most one token of each hub and of each lane. All
waiting hubs are served in every beat, which keeps the merge fair without a
pointer.

Each slot is a ``dce_merge_slot`` instance with its own head select, its own
63-bit port register and its own 63-bit skid register, so its select and
load nets stay inside the slot. ``tok_valid`` and every bit of ``tok_data``
come from registers.

``tok_ready`` arrives 560 ps into the cycle, so only the port stage sees it.
The port stalls when ``tok_valid`` is high and ``tok_ready`` is low. In a
cycle without a stall, the port register of each slot loads when it has a
token to take. A beat that the queues give up while the port stalls is
written into the skid entry, and ``accept`` is low in the next cycle. The
skid entry moves into the port register in the cycle in which the beat ahead
of it is taken, and ``accept`` rises again. The queues therefore never wait
on ``tok_ready``, and a stall adds no empty cycle at the port.

For each lane, the merge counts the tokens from the hub queue until the cycle
after they leave the port register. The port stage keeps the lanes of each
beat that it holds (at most two, in the port register and the skid entry) in
a two-entry list, and a taken beat lowers the counts of its lanes one cycle
later. A lane has no token left in the top when its count is zero and its hub
register is empty. A lane raises its final event only after its last token
has passed to the hub, and the hub register and the event register are
updated at the same edge, so stage A always sees the last token in the
count.

Register port
-------------

The NPU side captures ``reg_addr``, ``reg_write`` and ``reg_wdata`` into
``cfg_clk`` flops when ``reg_req`` rises, and registers the request level. The
level crosses into ``core_clk`` through a two-flop synchronizer. When the core
sees the request with its done level low, it captures the fields, which have
been stable since the request rose, and makes the access once.

.. list-table::
   :header-rows: 1

   * - Access
     - Core cycles from the captured request to done
   * - Control and status registers, ``EVENT``, region writes
     - 1
   * - ``COMMAND``, ``STREAM_STATE``, ``REGION_BASE`` and ``REGION_SIZE``
       reads
     - 4 or more, through the scheduler pipeline
   * - Lane registers
     - 5, through the hub and back

The done level is set with the read data and stays high until the request
falls. It crosses back into ``cfg_clk`` through a two-flop synchronizer, and
the edge that raises ``reg_ack`` also captures the read data into ``reg_rdata``.
A complete access takes about five ``cfg_clk`` cycles. A read of ``EVENT``
removes the event in the same cycle that sets done, so an access interrupted
by a core reset has either been made completely or not at all.

The core-side read-data register has no reset. In core reset, done keeps its
value while the synchronized request is high, and is cleared once the request
is low. An access whose done was set before the reset therefore completes with
the data it read, and an access not yet made is made after the reset.

Packet ring
-----------

Each ring stage registers 512 data bits without reset and 64 sideband bits
cleared by the ring reset. No other logic reads or drives the ring, and the
floorplan places the stages at about one third and two thirds of the spine.

Clock gates
-----------

Register groups with an enable are clocked through ``dce_clock_gate``, which
instantiates the kit's ``ICGx1_ASAP7_75t_R``, with ``scan_en`` as the test
enable. The region registers are reset through their shared data input, and
their gates are held open in reset so that the clear takes effect.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Enable
   * - Region registers, base and size of each stream
     - 128
     - Register write, or core reset
   * - Event queue entries
     - 16
     - Write of that entry
   * - Hub token queue entries
     - 12
     - Token from the hub into that entry
   * - Hub token registers
     - 8
     - Token from the lane
   * - Hub input beat and response data
     - 8
     - A valid for either lane
   * - Flit assembly and write data
     - 4
     - Flit cycles of a write
   * - Holding register, beat register, response port register
     - 3
     - Beat taken, beat sent, response accepted
   * - Token port register and skid register of each slot
     - 8
     - Slot loaded into the port register, or into the skid entry while the
       port stalls

Resets
------

Each reset pin is asserted asynchronously into ``dce_reset_sync``, a two-flop
synchronizer with an asynchronous clear, whose output ``test_mode`` replaces
with the pin. Two plain flops in ``dce_reset_delay`` follow, and only their
output drives the synchronous resets. The first of them can go metastable when
the pin falls close to a clock edge, and the second retimes it, so assertion
is clocked as well. With the pin falling between edges 0 and 1, the internal
reset is high after edge 2 and the flops are cleared at edge 3. With the pin
rising between edges n and n + 1, the internal reset falls after edge n + 4,
or n + 5 if the first synchronizer stage resolves late. An internal reset
therefore lasts the pin's low time plus about two cycles, and at least three
edges for a pin low for one cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - What must be cleared
     - Edges of internal reset needed
     - Minimum low time of the pin
   * - ``core_rst_n``
     - Every flop with a reset (one edge). The credit count, which loads
       ``CM_CREDITS`` after that register has taken its default (two edges).
       The done level, which is cleared only after the request synchronizer
       has passed a settled level (three edges). The lanes, one edge later
       through the hubs.
     - 3
     - 1 cycle for the top. The specification keeps 16 for the NPU's
       context-memory port logic, which shares the reset.
   * - ``ring_rst_n``
     - The sideband bits of both stages (one edge).
     - 1
     - 1 cycle, kept at 8
   * - ``cfg_rst_n``
     - ``reg_ack``, ``reg_rdata``, ``reg_irq`` and the request level (one
       edge). The request level is cleared at edge 3, the core clears done
       within three ``core_clk`` cycles, and the done synchronizer shows the
       low level after edge 6. The first edge out of reset, edge n + 5, must
       come after that.
     - 4
     - 2 cycles, kept at 8

A reset of one domain leaves the others running. The register port is the
only path between them, and its handshake recovers from a reset of either end
without depending on the reset's length, as described above.

While a domain is in reset, its ports are idle: ``in_ready``, ``cm_req_valid``,
``tok_valid`` and ``in_credit_valid`` are low from the third ``core_clk`` edge
after ``core_rst_n`` falls, ``reg_ack`` and ``reg_irq`` from the third
``cfg_clk`` edge after ``cfg_rst_n`` falls, and the ring sideband from the
third ``ring_clk`` edge after ``ring_rst_n`` falls. ``in_ready`` rises one cycle
after the core leaves reset.

Scan
----

The RTL has the scan ports with ``scan_out`` tied to zero. The flow inserts scan
flops, stitches the chains of the interface specification and adds the lockup
latches. The synchronizer stages are registers named ``first_stage`` and
``second_stage`` in ``dce_sync`` and ``dce_reset_sync``. The first stage of
every synchronizer and both stages of each reset synchronizer must stay out of
the chains.

Size
----

Yosys (``read_slang``, ``synth -flatten``, mapped to the ASAP7 RVT libraries,
lanes as black boxes) gives 23,919 cells of the top's own, against the plan's
estimate of 15,000 and the ceiling of 30,000. The estimate left out the hub
registers and the region registers, which hold 6,232 of the 11,973 flops.

The three wide reads of the spine (the region registers and the stream table
by stream, the event queue by read pointer) are written as a one-hot select
with an OR of the selected entries. Yosys then maps them to AND-OR cells
instead of a tree of two-input multiplexers. The logic depth is no greater,
because the select decode runs beside the first OR level. The table gives
the counts before and after that change. The flops are the same.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops
   * - Four hubs
     - 5,560
     - 5,560
     - 3,928
   * - Region registers
     - 5,976
     - 4,277
     - 2,304
   * - Scheduler, with the command queue
     - 5,814
     - 5,746
     - 1,177
   * - Output merge
     - 2,366
     - 2,366
     - 1,084
   * - Event queue
     - 1,965
     - 1,420
     - 735
   * - Context-memory arbiter
     - 1,438
     - 1,438
     - 984
   * - Input distribution
     - 1,158
     - 1,158
     - 625
   * - Ring stages
     - 1,152
     - 1,152
     - 1,152
   * - Register port, both sides
     - 1,195
     - 1,195
     - 243
   * - Top
     - 26,451
     - 23,919
     - 11,973

The port and spine timing changes described under Ports, Stream scheduler,
Context-memory arbiter and Output merge leave 23,972 cells and 11,958 flops
with the same synthesis, against 23,983 and 11,963 on the RTL before them.

The split of the output merge into queues, slots and a skid entry was
measured on the merge alone, the four queues included, with Yosys
(``read_slang --keep-hierarchy``, ``synth -noabc``, mapped to the ASAP7 RVT
slow libraries, each module on its own as the flow synthesizes it). The
fanout figures are pins on the net after flattening, and the cone of
``tok_ready`` is every gate, flop and clock gate that it reaches before a
register.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Before the split
     - After the split
   * - Cells
     - 1,987
     - 2,947 (four queues of 337, port stage 1,594)
   * - Flops
     - 1,093
     - 1,353 (four queues of 205, port stage 533)
   * - Clock gates
     - 13
     - 20
   * - Pins on ``tok_ready``
     - 9
     - 3
   * - Cone of ``tok_ready``
     - 80 gates, 5 deep, into 41 flops (queue counts and read pointers,
       credits, port flags) and 1 clock gate
     - 32 gates, 4 deep, into 12 flops and 8 clock gates, all in the port
       stage
   * - Slot selects
     - 130, 92, 69 and 66 pins, decoded from the queue counts and shared by
       the slots
     - 126 pins (slot 3, all heads valid), each select inside one slot, and
       52 to 80 pins on the head valid of each queue
   * - Skid selects
     - none
     - 65 to 66 pins, a register in each slot
   * - Queue read selects
     - 64 to 65 pins, 2 a queue
     - 64 to 65 pins, 2 a queue
   * - ``accept``
     - none
     - 28 pins, 4 to 6 in each queue

The rest is mostly flops that the spine's length requires. Every hub
register and the beat, holding and response registers are needed because
a beat or a response can arrive in every cycle. A command queue that tracks
its used entries with a flag each, instead of comparing every index with the
count, was tried and gave 2,985 cells against 2,845, so it was not kept.

Timing at placement
-------------------

The top was taken through placement and global route with the flow's
committed scripts at the slow corner, with ideal clocks and the lane's
abstract, once on the RTL before the port and spine changes and once on this
RTL. A third run on this RTL also stood every north and south output register
in the spine row nearest its pin after global placement, a step that the flow
does not have yet. The figures rest on the lane abstract and are estimates.
The table gives the worst slack of each class of path at placement, in ps.

.. list-table::
   :header-rows: 1

   * - Paths
     - Before
     - After
     - After, port registers by their pins
   * - Register to register, ``core_clk``
     - 15.5
     - 218.0
     - 89.0
   * - Into scheduler stage B (``b_word``)
     - 15.5
     - 247.9
     - 249.7
   * - Into the arbiter's issue pipeline
     - 38.6
     - 231.3
     - 234.0
   * - ``cm_*`` inputs
     - 145.3
     - 244.0
     - 245.7
   * - ``tok_ready`` into the merge
     - 138.9
     - 67.3
     - 66.9
   * - ``tok_*`` outputs
     - 42.5
     - 28.5
     - 266.2
   * - ``cm_req_wdata`` outputs
     - -54.4
     - -99.4
     - 222.8
   * - Other ``cm_req_*`` outputs
     - 200.2
     - -21.7
     - 185.0
   * - ``ring_clk``
     - 3.8
     - 26.7
     - 26.7
   * - ``core_clk`` WNS and TNS
     - -54.4, -913.1
     - -99.4, -1,423.2
     - 66.9, 0

With parasitics from the global route, the run before the changes had a
``core_clk`` WNS of -90.5 ps on the scheduler's ``b_word``, and the run after
them -121.5 ps on ``cm_req_wdata``, with every other ``core_clk`` endpoint
above 13 ps. With the port registers by their pins, ``core_clk`` kept
21.9 ps, on an ``in_data`` bit into the holding register. ``ring_clk`` was
-49.6, -58.6 and -40.5 ps in the three runs, on the east ring outputs,
because the stages stand at a third and two thirds of the width.

Every path that fails in the second run is an output of the context-memory
port. Its registers stand where the placer leaves them in the spine, up to
350 um from their pins on the north edge, and the wire then crosses a north
lane with no row for a repeater. Their slack moves by tens of ps from one
placement to the next with no change to their logic, which is one flop and
its inverter. The third run shows the cure: with the registers by their pins
the port paths keep more than 180 ps, and the flit buses that feed them still
meet the cycle with 89 ps.

On that RTL, ``tok_ready`` reached the queue counts through an OR2 with the
empty port register, which synthesis rebuilt from the prepared values. At
placement that OR2 drove 27 loads in 272 ps, and the counts kept 67 ps. The
merge has since been split as described under Output merge.

Known limits
------------

* A beat that reaches a lane after its safe point, but before the spine has
  seen the lane there, is discarded by the lane and not counted in
  ``DROP_COUNT``.
* The response and credit guards reject only what arrives while nothing is
  outstanding. A stray response that arrives while a read is outstanding is
  taken for that read.
* A lane sends at most one token every two cycles, and lanes k and k + 4
  together one a cycle.
* Writes to the context memory are granted at most one in four cycles, and
  every request waits eight cycles from its grant to the port.
* The deepest logic is in stage C of the scheduler (the command queue's search
  and the gap closing over 64 entries) and in stage B (the 64-way reads of the
  region registers and the stream table). At placement both have more than
  240 ps of slack, so neither limits the top (see Timing at placement).
* A final event held for room in the event queue also holds its lane, so a
  queue left full by the NPU stops new dispatches to lanes whose streams
  have ended.

Verification status
-------------------

The following was run on this RTL.

* ``verilator --lint-only -Wall`` reads every file of ``rtl/top/files.f``
  with the lane as a black box, and Yosys ``read_slang`` synthesizes the top
  for the cell counts above.
* The sign-off bench (``signoff run signoff/dce_top.toml --only bench``)
  passes all 17 of its items with the real lanes, both ``save_random`` runs
  included. The workload gives 4 cycles a literal, 2.811 cycles a command,
  a rebuild of 326 cycles and a ``BUILD_WIDTH`` of 8.
* ``registers``, ``resets`` and ``reset_min`` failed before these changes
  with ``in_ready`` low in the first cycle after ``core_rst_n`` rose. The
  top holds ``in_ready`` low there because its internal reset lasts four
  more edges, as the interface specification states. The bench notes the
  rise in one ``always`` block and checks ``in_ready`` in another at the same
  clock edge, so whether it sees the rise depends on the simulator's order of
  the two blocks. The runs now pass, but only because that order changed.

The four-state reset simulation (``scripts/reset_sim/run.py dce_top``) passes
on this RTL with no control output unknown after reset. The development bench
with behavioural lanes was run on the RTL before the event-queue and read
changes and has not been run again. No run of the testbench makes a lane end
its stream while the stream is ``CLOSING``, or raise a final event while the
event queue is nearly full, so those two rules have been checked by review
only.

The sign-off bench and the four-state reset simulation were run again after
the port and spine changes, and pass, with the same workload figures. The top
mutant run then caught 27 of 30 mutants over all modules and 12 of 20 in
control logic. With the later bench checks (read tags, throughput and the
short cases on lanes 5 to 7) it catches 30 of 30 and 15 of 20, as the
testbench guide gives. The flow was run through placement and global route as
described under Timing at placement.

Not run: timing with a clock tree, the fast corner, gate-level simulation and
the scan shift simulation.

The split of the output merge was checked with ``signoff run
signoff/dce_top.toml --only lock,design,bench,coverage,mutants -j 3`` on the
RTL before it and on this RTL. Every check passes in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the split
     - After the split
   * - Bench runs passed
     - 17 of 17
     - 17 of 17
   * - Cycles a literal, workload
     - 4.000
     - 4.000
   * - Cycles a command, workload
     - 2.811
     - 2.805
   * - Lines and branches covered
     - 97.7%, 95.9%
     - 97.7%, 95.9%
   * - Mutants caught, all and control
     - 30 of 30, 15 of 20
     - 30 of 30, 15 of 20

The bits of an empty slot now keep their old value, because a slot register
loads only for a token. The workload run, in which ``tok_ready`` is high in
every cycle, packs its 11,521 tokens into 6,769 beats against 6,929 and ends
16 cycles earlier. Its first difference is a token that lane 1 hands to its
hub three cycles earlier, before any token has reached the merge. The cause
was not isolated. The four-state reset simulation
(``scripts/reset_sim/run.py dce_top``) passes on this RTL. The flow has not
been run on it.
