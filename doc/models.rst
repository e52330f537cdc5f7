Protocol models
===============

Two Murphi models check the protocols that several units of the block share.
The stream protocol model follows streams as messages between the NPU, the
scheduler, two lanes, the context memory and the window-copy engine. The
stream-table model follows the scheduler's read-modify-write of its stream
table cycle by cycle. Both are written from the design plan and the interface
specification, and each rule that a model needed beyond them is listed under
`Decisions`_ so that it can be carried into the specification.

In both models a message that its receiver does not expect in its current state
is an error, and so is every failed assertion.

Running the models
------------------

``make model`` runs ``model/murphi/run.sh``. The script needs the Debian
package ``rumur`` (it installs it with ``apt-get`` when it runs as root), and a
C compiler. For each run it writes a copy of the model with the run's
constants, generates the verifier, compiles it with ``cc -O2 -mcx16``, and runs
it on four threads with a limit of five minutes. It prints one line for each
run and ends with ``N passed, N failed``. The exit status is nonzero when a
run finds an error, when a tool is missing, when a build fails or when a run
passes the time limit. The whole set takes about seven minutes. The generated
files and the logs, with the full counterexample traces, are placed in
``build/model/`` (set ``MODEL_BUILD`` to change it).

Every rule that a model checks is also removed once, through the constant
``FAULT``, and the run passes only if the model then gives the expected
counterexample. These runs show that each check can fail.

Stream protocol model
---------------------

``stream_protocol.m`` contains the following agents.

.. list-table::
   :header-rows: 1

   * - Agent
     - Modelled behaviour
   * - NPU
     - Register commands (open, resume, save, close), input beats sent only
       against input credits, reading of the event queue, and the firmware
       path.
   * - Scheduler
     - Stream table, dispatch of queued streams to free lanes, lane events
       into a two-entry event queue, input credits (two at residency, one per
       emptied beat buffer).
   * - Input distribution
     - Holding register and lookup of the stream's lane. A beat for a stream
       that is not resident, or whose lane has passed its safe point, is
       dropped.
   * - Lanes
     - Two lanes with two beat buffers, a one-token queue, the tail-word
       write at open, the record read at resume, the tail-word wait, the save
       at a safe point, close, end of stream and the firmware-path stop.
   * - Context memory
     - Arbiter and an in-order queue of two credits. Responses go to the
       requesting lane and cannot be refused.
   * - Window-copy engine
     - Takes tokens from the lanes in any interleaving, completes each
       ``DISTANCE`` token later and then writes the whole tail word at once.

Every stream has the same four beats, and a position is the number of beats
consumed. Beat 0 ends the first header and holds a command with a distance,
so position 0 is the only point inside a header. Beat 1 holds a literal that
needs the tail word and ends the meta-block. Beat 2 is the last meta-block or,
on the firmware path, a meta-block with more than 64 literal block types.
Firmware decodes that meta-block with one distance of its own, and beat 3 is
the last meta-block after it. A stream is opened at most twice, and every
value that is not in use is undefined.

The model checks these properties.

.. list-table::
   :header-rows: 1

   * - Class
     - Property
   * - Ownership
     - A stream is held by at most one lane, and the table names that lane.
       A record is not read while a write of it has not been sent. A read
       response reaches a lane that is waiting for it.
   * - Data
     - A resumed lane reads the record of the stream's own last save, whose
       count matches its position. Firmware reads the record written at the
       meta-block boundary. When the tail word's count equals the lane's, the
       bytes belong to the lane's own stream.
   * - Order
     - The window-copy engine receives each stream's tokens exactly once and
       in order, firmware's tokens included. Every beat that a lane decodes
       is the one at its position, so the position reported by ``SAVED`` or
       ``FIRMWARE`` is where decoding continues.
   * - Credits
     - The NPU never holds more than two credits of a stream, and a beat
       always finds a free beat buffer.
   * - Deadlock
     - A state with nothing to do is a deadlock unless all work has finished.
       From every state, all work can still finish (a liveness property). The
       NPU can stop issuing commands at any time, so a stall that only a
       later command would clear is also reported.

The model is run in the configurations below.

.. list-table::
   :header-rows: 1

   * - Run
     - Streams
     - Opens, saves, resumes, closes
     - Firmware path
     - Purpose
   * - ``protocol_two``
     - 2
     - 2, 1, 1, 1
     - yes
     - Save, resume, close and the firmware path together
   * - ``protocol_reopen``
     - 2
     - 3, 1, 1, 1
     - no
     - A stream ID opened again, with a save and a close
   * - ``protocol_three``
     - 3
     - 3, 1, 1, 0
     - no
     - A stream waiting for a free lane

What the stream protocol model leaves out:

* The four record words and the four write flits are one access. They come
  from one lane in order, so only their completion matters.
* The output merge is the window-copy engine taking from any lane's token
  queue. The merge itself keeps order, so it adds no interleaving of its own.
* ``REGION`` and ``ERROR`` are not modelled. They end a stream like
  ``FIRMWARE`` and ``END``.
* A close sends no ``EVENT`` token. That token carries no distance, so the
  window-copy engine writes no tail word for it, and it may leave before the
  read-back at open.
* Lost events, ``DROPPED``, ``REJECTED`` and ``RESIDENT`` are not modelled.
  The NPU in the model only issues commands that the current state accepts,
  and it learns residency from its credits.
* Window contents, history valid bits, trees and rebuilds are not modelled.
* Timing is not modelled, so every delay can be as long as the model allows.
  Some of the decisions below are therefore met by timing in the hardware.
* Three streams are run without the firmware path and without close, and
  the full set of commands is run with two streams only, to stay under five
  minutes.

Stream-table model
------------------

``stream_table.m`` is synchronous. One rule is one ``core_clk`` cycle, and its
arguments are what the NPU and the lanes do in that cycle: a new register
command, each lane's stop (normal or firmware path), a beat, and the NPU
reading a final event. It has two lanes, two streams and at most four
commands before it must finish and start again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - Selects a lane event (and asserts its ready), else a register command,
       else a dispatch of the queue head to the lowest free lane.
   * - B
     - Reads the stream-table entry, with the write of stage C bypassed to it.
   * - C
     - Applies the operation to the entry read, writes the entry, pushes or
       removes queue entries, releases or claims a lane, sends the lane
       command and raises the event.
   * - Input
     - The holding register is matched against each lane's stream register,
       where the lane accepts input, and the beat reaches the lane in the next
       cycle.

The model holds the stream table, the command queue, the lane records (owned,
accepting, stream), the pending register command, the lane commands in
flight, the holding register and the beat registers. A lane frees itself in
the cycle after its event is taken.

A reference copy of the scheduler applies every operation atomically in the
cycle in which stage A selects it. The model checks that stage C's result
(written entry, lane command, event, queue change) equals the reference
result, so no update is lost and no decision is made on a stale entry. It also
checks that a dispatch takes the reference's queue head and a lane that is free
in the reference, that open and resume reach only a free lane, that a beat
reaches only the lane that holds its stream, that no beat of a stream held by a
running lane is dropped, and that a stream is held by at most one lane.
Deadlock detection treats a state whose every cycle leads back to itself as a
deadlock. Once all work has finished, the model starts again, so only a stall
with work pending is reported.

What the stream-table model leaves out:

* The region registers. They are written only by the register port and read
  once at dispatch, so they have no read-modify-write.
* The event queue's depth. Final events are flags that the NPU clears.
* Register reads of the table, which only read.
* Commands closer than two cycles apart. The register port spaces them far
  more.
* The lanes' safe points and record writes. A lane stops, raises its event
  and stops accepting input in one cycle.
* The hub registers. In the model a lane sees its command one cycle after
  stage C and its ready in the cycle of selection, and a beat reaches it one
  cycle after the lookup. The hubs add cycles to each of these paths.

Decisions
---------

The rules below were needed for the models to pass. Each one is removed by the
fault number shown, and the model then gives the counterexample described.

.. list-table::
   :header-rows: 1

   * - Rule
     - Counterexample without it
   * - After its safe point a lane returns no input credit. Every credit owed
       to a residency is sent on ``in_credit_*`` before the lane's final event
       enters the event queue, or is cancelled. The NPU forgets the credits
       of a stream when it reads the stream's final event.
     - Fault 1: the NPU keeps two credits from before a close and receives
       two more at the next residency. Fault 7: a credit of a saved stream
       arrives after ``SAVED`` and the next residency starts with three.
   * - A stream is not dispatched while the holding register holds a beat of
       it.
     - Fault 2: a beat sent before ``SAVED`` was read waits in the holding
       register, reaches the resumed lane and is followed by the same beat
       sent again.
   * - A lane raises its final event only when its token queue is empty.
     - Fault 3: the resumed lane's token overtakes the saved lane's last
       token.
   * - At open the lane writes the tail word with a count of all ones.
     - Fault 4: the region's old tail word has the count of the lane's first
       wait, and the lane takes its bytes.
   * - At open the lane reads the tail word back and sends no token before
       the response, except the ``EVENT`` token of a close.
     - Fault 11: the open write is still queued when the window-copy engine
       writes the first count, then overwrites it, and the lane waits
       forever.
   * - For ``SAVED``, ``FIRMWARE`` and ``REGION`` the lane reads back the last
       record word and raises the event only after the response.
     - Fault 5: firmware reads the record after ``FIRMWARE`` while its write
       is still queued in the context memory.
   * - The NPU opens a stream ID again only after the window-copy engine has
       completed every token of the earlier stream.
     - Fault 6: the earlier stream's last tail write lands after the lane's
       write at open and matches the new stream's count.
   * - The NPU restarts the window-copy engine's count of a stream when it
       opens the stream. A stream closed while not resident ends with no
       token, so the engine cannot see its end.
     - Fault 8: after a reopen the engine's count runs one ahead of the
       lane's, and the lane waits forever.
   * - A saving stream keeps its input until its lane passes the safe point.
     - Fault 9: beats of a saving stream are dropped, and a stream saved
       inside its first header never reaches a safe point.
   * - A lane with a context-memory read in flight frees itself only after
       the response, on close as well as on save.
     - Fault 10: a close frees the lane, and the tail-word response reaches
       a lane that no longer waits for it.
   * - Stage B reads the table with stage C's write bypassed to it.
     - Table fault 1: a save selected in the cycle after its stream's
       dispatch reads ``QUEUED`` and is refused.
   * - A dispatch is selected only while stages B and C are empty.
     - Table fault 2: two dispatches in consecutive cycles take the same
       queue head, because the first pops it in stage C.
   * - Input distribution matches the beat against each lane's own stream
       register, qualified by the lane accepting input, and not against the
       stream table.
     - Table fault 3: a beat looked up in the table between the event's
       ready and the table write reaches a lane that is already free.

The models also fixed these points, which the interface specification leaves
open:

* A lane event for a stream in ``CLOSING`` makes it ``IDLE`` and is reported
  as ``CLOSED`` with the lane's information. ``END`` or ``FIRMWARE`` for a
  stream in ``SAVING`` is reported as it is, and the save has no effect.
* A save or close can reach a lane in the cycle after its final event was
  taken, so the scheduler cannot keep to the rule that these commands go only
  to a busy lane. A free lane ignores save and close.
* Before firmware resumes a stream from ``FIRMWARE``, it must read the record,
  wait until the window-copy engine has received the stream's ``EVENT``
  token, send its own tokens for the meta-block, and write the record for the
  next boundary with that boundary's input position and a count that includes
  its own ``DISTANCE`` tokens. The record format must therefore be published
  for firmware.
* The models assume that no final event is lost. The event queue loses events
  when it is full, and a lost ``SAVED`` or ``FIRMWARE`` loses the position to
  resend from and the point at which the NPU forgets its credits. A lane
  event should wait while the queue is full.

The holding-register rule is met by timing in the hardware. The holding
register never waits, so a beat leaves it in the cycle after it arrives, while
a resume needs a register read and a register write after the NPU has stopped
sending. The two read-back rules are met by timing in practice as well,
because the open write and the record writes execute long before the
window-copy engine or firmware can use the tail word or the record. The
interface gives the context memory no latency bound, however, so only the
read-backs make them hold for every memory.

Comparison with the top level
-----------------------------

The scheduler described in Laudanum-DCE top level (Stream scheduler) has the
pipeline of the stream-table model: the same three stages and selection order,
the bypass from stage C to stage B, the stall of a dispatch until stages B and
C are empty, and input matched against the lanes that accept input. Its input
credits are cancelled when a lane stops accepting input, which meets the
credit rule. The top and the lane now also follow the three rules on which
they first differed from the models: a final event of a lane whose stream is
``CLOSING`` ends the stream ``IDLE`` with ``CLOSED``, the scheduler holds a
lane's final event while the event queue lacks room, and the lane reads the
tail word back at open and record word 3 back before ``SAVED``,
``FIRMWARE`` and ``REGION``. The top bench's ``+test=credits`` run executes
context-memory requests on lanes 4 to 7 up to 300 cycles late and checks the
read-backs there, and ``+test=slow_credits`` checks them with one credit and
reads answered up to 99 cycles after issue.

Results
-------

The figures are from one run of ``make model`` on four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - State size (bits)
     - States
     - Time (s)
   * - ``protocol_two``
     - no error
     - 267
     - 4,111,204
     - 107
   * - ``protocol_reopen``
     - no error
     - 268
     - 2,461,111
     - 58
   * - ``protocol_three``
     - no error
     - 315
     - 2,281,429
     - 83
   * - ``table``
     - no error
     - 200
     - 398,064
     - 34

Each of the fourteen fault runs gave its expected counterexample within three
seconds. A stream-table run with five commands (1,734,294 states, 163 s) also
found no error. It is not part of ``make model`` because it comes close to
the time limit on a loaded machine.

Each counterexample is described as a testbench case in
``tests/cases/model_cases.txt``.
