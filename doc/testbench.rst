Testbenches
===========

The block has two self-checking testbenches. ``dce_top_tb`` plays the NPU
around one ``dce_top``: it drives the compressed input, serves the context
memory, consumes tokens as the window-copy engine, drives and checks the
packet ring, and works the register port. ``dce_lane_tb`` plays the top around
one ``dce_lane`` through its ``lin_``, ``lcm_``, ``ltok_``, ``lctl_`` and
``lreg_`` ports. Both are written from the interface specification, the
design plan and the test vectors, and neither reads a signal inside the
design.

Each run compares every token with the vectors of its case, checks the
protocol of every port in every cycle where the specification defines it,
and ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and the
error count. An error line starts with ``ERROR`` and gives the simulation time
and what differed. A run stops after ten errors.

Running a bench
---------------

Both benches are built once with Verilator and run from the repository root,
one run for each plusargs entry. The sign-off tool builds and runs them from
``design.json``. By hand you can build and run the top bench with:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -Itb --top-module dce_top_tb \
     -Mdir build/top_tb -o sim tb/dce_tb_pkg.sv tb/dce_tb_ring.sv \
     <macro models> <lane and top RTL> tb/dce_top_tb.sv
   build/top_tb/sim +test=workload +period_ns=1.25

The lane bench is built the same way with ``--top-module dce_lane_tb``, the
package, the macro models, the lane RTL and ``tb/dce_lane_tb.sv``. The file
lists are in `Files`_.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run. An unknown name fails.
   * - ``+seed=N``
     - Seed of every random choice, 1 by default. In the top bench each
       model and each stream's test thread draws from a random stream of its
       own, started from this seed, so a draw does not depend on the order
       in which the simulator runs the processes of one clock edge.
   * - ``+period_ns=P``
     - Period of ``core_clk``, 1.25 by default. The sign-off tool appends it.
       ``ring_clk`` runs at 1.0 ns and ``cfg_clk`` at 10 ns, started 0.37 ns
       and 3.17 ns after ``core_clk`` so that no two edges meet.
   * - ``+verbose``
     - Prints every context-memory request and, in the lane bench, every beat
       and credit.
   * - ``+drop_open_write``
     - The top bench's context memory loses a lane's write at open when the
       tail word has been written before, as a lane that skips that write
       would. ``+test=reopen`` then fails.

Test vectors
------------

Every case comes from ``tests/cases/vectors/``: the stream bytes
(``NAME.in.hex``), the expected tokens (``NAME.tok.hex``) and the tail word
after each ``DISTANCE`` token (``NAME.tail.hex``). The benches name their
cases in the source. A case that cannot be read fails the run.

Tokens are compared per stream and in order. ``LITERALS`` tokens are unpacked
into bytes and compared byte by byte, because a lane may send fewer than six
literals in a token, and a token whose byte count is 0 or above 6 is an error.
Every other token is compared in all 64 bits, with the stream ID that the
bench used. For an ``EVENT`` token with code 5 (``ERROR``) only the kind and
the code are compared.

Top-level bench
---------------

The top bench is ``tb/dce_top_tb.sv``, with its runs in
``tb/dce_top_tests.svh``, the ring model in ``tb/dce_tb_ring.sv`` and the
shared code in ``tb/dce_tb_pkg.sv``. Its models and what each checks are:

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
     - Checks
   * - Register driver (``cfg_clk``)
     - A four-phase handshake that raises ``reg_req`` with address and data,
       waits for ``reg_ack``, drops ``reg_req`` and waits for ``reg_ack`` low.
       A busy flag serialises the event reader and the runs, and each
       request is passed to the driver while ``cfg_clk`` is low.
     - ``reg_rdata`` stable while ``reg_ack`` is high after a read.
       ``reg_ack`` rises only after a request and falls only after the
       request has fallen. No handshake takes more than 400 ``cfg_clk``
       cycles.
   * - Event reader
     - With ``IRQ_ENABLE`` set, reads ``EVENT_INFO`` and then ``EVENT``
       while ``reg_irq`` is high at a falling edge of ``cfg_clk``, and waits
       four ``cfg_clk`` cycles after each pair, because ``reg_irq`` still
       shows an event just read for a few cycles. In ``+test=event_pairs``
       it polls with ``IRQ_ENABLE`` clear instead, reading the next pair at
       once after a valid ``EVENT`` and two ``cfg_clk`` cycles after a pair
       that finds the queue empty.
     - Follows every stream through the states of the specification and
       checks each event against it (see `Scheduler checks`_).
   * - Input driver
     - Sends 32-byte beats (1 to 32 bytes in some runs, one byte for chosen
       streams, some of them with a fixed gap between beats) round robin over
       the streams that hold a credit, with random bytes beyond
       ``in_bytes``. Counts ``in_credit_*`` per stream. Can inject beats
       without a credit, with random bytes or with the stream's own next
       bytes, for streams that are not resident.
     - ``in_credit_count`` is 1 or 2, no stream holds more than two credits,
       and no credit arrives for a stream that the events read so far leave
       without a lane (``IDLE``, ``SAVED`` or ``FIRMWARE``).
   * - Context memory
     - Stores every write. Answers reads in order after 4 to 12 cycles
       (10 to 40 in the credit run), with the data of the word when the read
       was issued, and other data on ``cm_rsp_*`` between answers. Returns
       one credit per request after 2 to 6 cycles (20 to 60 in the credit
       run), one a cycle. In its slow mode it executes every request, write
       or read, 20 to 300 cycles after issue and in issue order, and answers
       a read one to three cycles after executing it. In the slow-credit run
       it executes a write 0 to 64 cycles after issue, answers a read 0 to
       96 cycles after issue, and returns each credit 0 to 64 cycles after
       issue, all in issue order. It can hold one read of a chosen stream for
       1,000 cycles, and the requests behind it wait.
     - Requests in flight never exceed ``CM_CREDITS``. Every address lies in
       the region of an open stream. Each region starts at word
       ``0x400 + 16s`` of one of 16 blocks of 64K words, for stream *s*, so
       that a base taken from another stream or a lost base bit moves the
       addresses. A read tagged by a lane carries that
       lane's number while the bench knows the stream's lane, and the lane's
       own tag counts 0 to 7 in the order of its reads. No word is read
       before it is written. A write to a tail word carries a count of all
       ones and comes before the engine's first write of that stream.
   * - Window-copy engine
     - Takes ``tok_*`` beats with ``tok_ready`` always high, random, in
       bursts, or held low. After ``DISTANCE`` token *k* of a stream it
       writes ``{k, tail word k}`` to region word 4, in order per stream,
       after 6 to 12 cycles, or 30 to 60 for a far copy (a dictionary word or
       a distance over 32). Some runs hold one stream's tail words for a long
       time.
     - Slot 0 valid in every beat, valid slots contiguous from slot 0, a
       beat not taken offered again unchanged, and every token against the
       vectors of its stream.
   * - Ring driver and checker (``ring_clk``)
     - Drives random data and sideband every cycle.
     - Outputs equal the inputs of two cycles before, away from a ring reset.
       Sideband is zero while the ring is in reset.

Checks in every run
~~~~~~~~~~~~~~~~~~~

A domain's ports are idle from the third rising edge of its clock after its
reset pin falls, and the domain leaves reset four or five edges after the pin
rises. Counting the first edge that sees the pin low as edge 0, the bench
requires from edge 3 to the third edge after the pin rises. Every run except
``+test=reset_min`` drives the three pins high at time zero and lowers them
0.1 ns later, so that the first reset also begins with a falling edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports that must be low
   * - ``core_rst_n``
     - ``in_ready``, ``in_credit_valid``, ``cm_req_valid``, ``tok_valid``
   * - ``cfg_rst_n``
     - ``reg_ack``, ``reg_irq``
   * - ``ring_rst_n``
     - ``ring_out_side``

Out of reset, ``in_ready`` must be high in every cycle from the seventh edge
after ``core_rst_n`` rises. While ``core_rst_n`` is low the bench offers an
input beat, holds ``tok_ready`` high and sends random credits and responses
on ``cm_*``, so a port that takes a transfer in reset is seen. Outputs are judged only after the
first reset has acted. At the end of each run the bench waits for every stream
to finish and checks that every expected token has arrived, that every
refusal it provoked was reported, that no lane was given a stream while it
held another, that ``STATUS`` shows no busy lane and no queued command, and
that the ring was checked.

The context-memory model follows the requests of every stream, for the
read-back rules of the interface specification. A token of a stream must come
after the lane's read of the tail word at open has been answered. The bench
applies this to the ``EVENT`` token of a close as well, although the
interface specification lets that token leave earlier. When a
stream is opened over a tail word whose count is not all ones, no read of the
tail word before the engine's first write may return that word, because the
lane's write at open must have replaced it. A final
event must find no read of the stream's region in flight. ``SAVED``,
``FIRMWARE`` and ``REGION`` must find every record write of the residency
executed and the last record word written read back after it, except a
``REGION`` at open with a region under 8 words, which writes no record. Since
the bench can only read an event some time after the scheduler queues it,
these checks have force only where memory writes execute late, as in the slow
phase of ``+test=credits``.

Scheduler checks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Checked
   * - ``RESIDENT``
     - The stream was queued. Information equals the lane field. The first
       eight streams opened with every lane free take lanes 0 to 7 in command
       order.
   * - ``END``
     - Information equals the stream's byte count, and the vectors end with
       ``END_STREAM``.
   * - ``FIRMWARE``
     - Information equals that of the vectors' ``EVENT`` token, and
       ``STREAM_STATE`` then reads ``FIRMWARE``.
   * - ``ERROR``
     - The vectors end with an ``ERROR`` token, and the information is
       within the stream.
   * - ``SAVED``
     - Information is at most the bytes sent. After a save commanded inside a
       header, it is beyond the bytes sent before the save.
   * - ``CLOSED``
     - Information is at most the bytes sent. A stream closed in its lane
       ends its tokens with an ``EVENT`` token of code 6.
   * - ``REJECTED``
     - Information is the refused ``COMMAND`` word and the stream field is
       its stream. Only commands that the bench knows to be refused, and
       saves that may cross the stream's end, may be refused. The first save
       of a residency, or a close with no save before it, must not be refused
       once the stream's ``RESIDENT`` event has been read, because events are
       read in the order in which the scheduler handled them.
   * - ``DROPPED``
     - After a clear, information 1 and the stream of the first dropped beat.

Every final event names the lane that the stream's ``RESIDENT`` event gave,
and is read only after every token of the stream has left on ``tok_``: all of
them for ``END``, up to the ``EVENT`` token for ``FIRMWARE``, ``ERROR``,
``REGION`` and ``CLOSED``. No token of a stream may arrive between its
``SAVED`` event and its resume. A ``CLOSED`` event of a stream that was not in
a lane carries information 0. A close that meets the stream's own end is
either overtaken by the ``END`` event or answered by a later ``CLOSED`` with
information 0, and both are accepted. An empty queue reads zero in ``EVENT``
and ``EVENT_INFO``, and ``STREAM_STATE`` carries the lane only in
``RESIDENT``, ``SAVING`` and ``CLOSING``.

Runs
~~~~

A run simulates about 10,000 ``core_clk`` cycles a second, so the long
hand-built cases are closed after a set number of tokens, and the tokens up to
the close are checked. The sign-off tool takes at most twelve runs from
``design.json``, so the last five runs below are listed as an extra bench of
the same top in ``signoff/dce_top.toml``. The coverage and mutant checks run
them with the twelve, and the bench check runs the twelve only. The runs
are:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Main checks beyond those above
   * - ``+test=workload``
     - Eight workload streams, one a lane, with ``tok_ready`` high; the
       rebuild stream queued behind them and closed 4,000 cycles into its
       first header of 24 complete 256-symbol literal trees.
     - Lanes given in command order, ``BUILD_COUNT`` above zero on every
       lane after the run, the steady rates of every lane (see
       `Throughput figures`_), and the four figures.
   * - ``+test=trees``
     - R1 (four distance trees chosen by copy length, NPOSTFIX 3 and
       NDIRECT 120), R5 (one-symbol codes, saved and resumed twice), R8 (three
       704-symbol command trees back to back at the largest parameters), a
       dictionary reference before UTF8 literals, and the uncompressed,
       metadata and empty cases. R10 and more than 32 literal trees run in
       the lane bench only (see `Not covered`_).
     - ``BUILD_MAX`` of every lane within 4096 / ``BUILD_WIDTH``.
   * - ``+test=scheduler``
     - R2 (ten streams: a save commanded inside a header with its input held
       back, a queued stream closed, beats of a saved and a never-opened
       stream dropped), R6 (65 literal block types while seven streams
       decode), closes of a queued, a saved, a firmware and an idle stream,
       refused commands, and an event-queue overflow. Then a stream that ends
       and a stream saved while the queue is full of refusals. Then eight
       saves of a queued stream, each written 10 to 45 cycles after the input
       of the stream whose lane it will take is released, so that the saves
       meet the dispatch at different points, and two lanes freed in the same cycle with three
       opens queued.
     - No ``SAVED`` while the header lacks input, a resend position beyond
       the header, other lanes progress, ``STATUS`` with eight busy lanes and
       two queued opens, ``DROP_COUNT`` 5, the full queue keeps its first 16
       events, ``STATUS`` bit 16 and ``reg_irq``. ``END`` and ``SAVED`` kept
       while the queue is full, with both lanes busy in ``STATUS``. A save is
       either refused before the ``RESIDENT`` event or ends the stream with
       ``SAVED`` at byte 0. The two lanes freed together go to the first two
       queued streams in command order and the third stays ``QUEUED``.
   * - ``+test=history``
     - R3 (a uniform row ending in a far copy, then a non-uniform row, and a
       short copy of invalidated bytes), with every tail word of that stream
       held back while four other streams with far copies and dictionary
       words run to their ends or to a close; 3% of far copies get their
       tail word after 800 cycles.
     - The held stream cannot finish, ``TAIL_WAIT`` of its lane is not zero,
       and it finishes once the tail words are written.
   * - ``+test=backpressure``
     - R4: ``tok_ready`` random and in bursts, then held low while a save is
       commanded; a new stream takes the freed lane and the saved stream
       resumes on another lane.
     - ``STREAM_STATE`` ``SAVING`` while the tokens are held, the resume on
       another lane, no token between ``SAVED`` and the resume, and token
       order per stream across the move.
   * - ``+test=credits``
     - The resume sweep (see `Drop window at a resume`_). Then
       ``CM_CREDITS`` 1 with credits and answers returned slowly, then 31
       with both returned at once. Then the slow memory on lanes 4 to 7
       (lanes 0 to 3 held by streams without input): a stream opened over a
       stale tail word with a count of 1, reopened after its ``END`` once its
       last tail word is written, a ``FIRMWARE`` stop, a save and resume of
       the one-symbol case on lane 7, a lane closed while it reads the tail
       word again and again, with the stream ID reopened on the same lane,
       and a stream saved after its first ``DISTANCE`` token, closed while
       ``SAVED`` and its ID reopened with a stream that needs the tail word.
       Tail words are written 100 to 300 cycles after their ``DISTANCE``
       token.
     - Every beat of the sweep taken up to the cycle of the stream's first
       credit is dropped, counted in ``DROP_COUNT`` and reported by
       ``DROPPED``, the beat taken in the next cycle is passed to the lane,
       and the stream decodes after every step. Requests in flight never
       exceed the credits, and the read-back rules (see `Checks in every
       run`_).
   * - ``+test=registers``
     - Every top register, read and write fields, read-only registers,
       a distinct ``REGION_BASE`` and ``REGION_SIZE`` written to all 64
       streams and the bases read back, unlisted addresses, lane registers at
       rest and in traffic, a region moved under a running stream, and R11 (a
       core reset started in each of 72 cycles of a read of ``ID``). Every
       stream ID from 0 to 63 is opened without input, eight into the lanes
       and 56 into the command queue. Two queued streams are closed, at
       entry 45 and, after that, at entry 51. Each other queued stream s is
       then given lane s mod 8 by freeing that lane alone, alternately by a
       close and by the end of its stream. During this sweep the event reader
       reads ``EVENT`` alone, to halve its register traffic, so the
       information of these events is not checked.
     - Defaults, masks, ``STREAM_STATE`` with its lane for every stream ID
       while it is resident, ``STATUS`` with 56 and then 54 queued commands,
       every queued stream given the one free lane in command order, and no
       lane to a closed one. In traffic, ``STREAM_STATE`` of every stream
       while its input is held at half of its bytes (stream 24 on lane 1),
       ``COMMAND_COUNT`` and ``LITERAL_COUNT`` against the case each lane
       ran, and every read under a core reset returning ``ID``, which a
       cleared read-data register would not.
   * - ``+test=resets``
     - Each reset alone while five streams decode, with a register access and
       an input beat in the first cycle after it ends.
     - The ring reset stops nothing else, a ``cfg_rst_n`` reset stops no
       token, the read right after it is correct, a core reset returns every
       register and stream to its default, and the beat after it is dropped
       and counted.
   * - ``+test=reset_min``
     - Random inputs (``scan_en`` and ``test_mode`` too) before the first
       reset, each reset at its minimum length alone and all together, a
       ``cfg_rst_n`` reset in each of 12 ``cfg_clk`` cycles of a write, a
       ``core_rst_n`` reset in every third cycle of 72 of a write, and all
       resets together in each cycle of a read.
     - Defaults after every reset, no handshake lost, and a stream decoded
       after the first reset and after the last.
   * - ``+test=save_random +seed=1`` and ``+seed=2``
     - Nine streams, so that streams move between lanes, each saved once or
       twice at random points and resumed after a random delay, with
       random ``tok_ready``, beat sizes and input gaps. After half the
       resumes the resend is held back for 50 to 400 cycles from the first
       credit of the resume, so that the lane waits for input at its resume
       point. The two resumes of R5 in
       ``+test=trees`` are treated the same way. Then eight long streams
       with dictionary references, half of them fed one byte a beat, the two
       with a 1 KB window on lanes whose moves cover all eight, are saved
       together, each after 1 to 200 more tokens, three times, and resumed
       in an order that moves the stream of lane k to lane k + 3, k + 6 and
       k + 1 (modulo 8), so that every lane restores records. Each resume is
       written with a beat of the stream, sent without a credit, offered 0
       to 2 cycles after the request reaches the register port. The streams
       are closed 100 tokens after the last resume.
     - Token order per stream across every move, each resumed stream on the
       lane its resume order gives, and no beat sent without a credit
       reaching a lane.
   * - ``+test=errors``
     - An invalid stream, a region of 8 words (too small for a header) and
       the resume of that stream with room, an empty stream, the
       uncompressed and empty-last cases, and ``header_corners`` on lanes 5
       and 6, the next free lanes. Then every lane is held by a stream
       without input, lanes 2 and 5 to 7 are freed, and four short cases
       are opened onto them in turn: ``header_corners`` on lane 2, whose
       input is held after byte 99 until ``INPUT_WAIT`` shows the lane
       waiting at the NSYM field of a simple code, ``aligned_headers`` on
       lanes 5 and 7, fed one byte a beat with 60 cycles between beats, and
       ``near_copy_contexts`` on lane 6, whose ``TAIL_WAIT`` must not grow
       since every copy lies within the last 32 bytes. Once they have
       ended, ``uncompressed_metadata`` runs on lane 5.
     - ``REGION`` only at a meta-block boundary, at byte 0 for the first
       meta-block, ``STREAM_STATE`` ``FIRMWARE`` after it, and the stream
       decoded correctly after the resume. Each short case on the lane it
       was opened for. The slow feed leaves the lane with an empty window
       where a meta-block header (bytes 7, 8 and 74) and the first
       block-count code (byte 12) start, and the lane must wait there for
       the next byte.
   * - ``+test=reopen``
     - S4. A stream ID ends with ``aligned_headers``, whose last tail word
       has count 3, and is opened again in the same region with
       ``uniform_then_far_copy``, whose first literal that needs the tail
       word follows its third ``DISTANCE`` token. Tail words are written 100
       to 300 cycles after their ``DISTANCE`` token. It runs once on the
       same lane with the memory answering in 4 to 12 cycles, and once on
       another lane with every request executed 20 to 300 cycles late.
     - The old tail word holds count 3 and the old stream's bytes before the
       open, the new stream gets the old base, no read returns the old word,
       the lane's ``TAIL_WAIT`` grows, and the new stream's literals match.
   * - ``+test=races``
     - M12 and M13. Every lane is held by a stream without input. Two lanes
       are freed with three opens queued, six times, with the second lane's
       input released 5 cycles before the first's up to at the same time.
       Then, three times, one lane's stream ends with the next stream queued
       for it, and from the cycle its ``END_STREAM`` token is taken the
       bench offers a beat of the ended stream without a credit in each of
       100 cycles.
     - The two freed lanes go to the first two queued streams in command
       order, the third stays ``QUEUED``, and ``STREAM_STATE`` shows each
       dispatched stream on its own lane. After the flood, ``DROP_COUNT``
       lies between 1 and 100, the queued stream is on the freed lane, and
       its tokens match.
   * - ``+test=slow_credits``
     - The read-back rules at the fewest credits, ``CM_CREDITS`` 1, with the
       slow-credit memory: eight streams at once with a stale tail word at
       open, a save and resume, ``FIRMWARE``, ``REGION`` at open and its
       resume, two closes in mid-stream, then a lane closed while it waits
       for its tail word, with one of its reads held for 1,000 cycles, and
       the ID opened again.
     - Requests in flight never exceed one, the read-back rules, ``CLOSED``
       only after the held read is answered, and answers spread from 8
       cycles or less to 64 cycles or more after issue (the held read left
       out).
   * - ``+test=dispatch``
     - M11 in the cycle of a dispatch. Every lane is held by a stream
       without input, and 12 times a lane's input is released while a save
       of the stream queued for that lane is written at a set ``cfg_clk``
       edge, the release one cycle later each time.
     - The saves are accepted up to a step and refused from the next, the
       dispatch moves one cycle a step while the saves are accepted, and no
       first save is refused after ``RESIDENT``.
   * - ``+test=event_pairs``
     - Forty streams of 117 to 412 bytes (``empty_last``,
       ``header_corners``, ``single_symbol_codes`` and
       ``uniform_then_far_copy`` in turn) opened as fast as the 16 region
       blocks allow, with the event reader polling in pairs.
       Then a save of an idle stream refused between the ``EVENT_INFO`` read
       of an empty queue and the ``EVENT`` read after it.
     - Every event carries its own information (the lane for ``RESIDENT``,
       the byte count for ``END``). The ``EVENT`` read after the
       ``EVENT_INFO`` read of an empty queue reads zero, and the next pair
       returns the ``REJECTED`` event with the refused command.

The dispatch run sees a dispatch only through the stream's first credit.
Stage C of the dispatch sets the lane's credit count at the next edge and
``in_credit_*`` at the one after, so the stream's first credit is sampled
three rising edges after the edge that starts stage C, as long as no other
lane owes credits. The run gives no other lane input, and it fails when
another stream's credit comes within eight cycles before that one. The last
step whose save is accepted puts the save in stage B while the dispatch is
in stage C, so only the bypass gives it ``RESIDENT``. The next step meets
the dispatch in stage A, where the register operation goes first. The
``cfg_clk`` period is exactly eight ``core_clk`` periods, so a register
request always reaches ``core_clk`` at the same phase. The save sweep
therefore moves the input release against a fixed request, not the request.

Drop window at a resume
~~~~~~~~~~~~~~~~~~~~~~~

The resume sweep at the start of ``+test=credits`` reads the input
distribution's drop window (the plan, RTL changes after the freeze) at the
ports. Stream 12 (``empty_last``) is opened without input, saved at byte 0
and resumed again and again. At each resume its first 32 bytes are offered
once without a credit, one cycle later than at the resume before, from just
after the resume request is seen on the register port. One ``always`` block
counts the rising edge at which the beat is taken and the edge at which
``in_credit_valid`` is first sampled high for the stream, so both are read
at the same edge as the design reads them. The beat's position is the
difference. At position 0 the beat was sent in the cycle in which the first
credit was on ``in_credit_*``. After every step the stream is decoded to its
end, and for the next step it is opened again and saved at byte 0. The sweep
ends with the step at position 1.

.. list-table::
   :header-rows: 1

   * - Position of the beat
     - Required outcome
   * - Up to 0
     - Dropped. ``DROP_COUNT`` reads 1 after the step, one ``DROPPED`` event
       names the stream, and the stream then decodes from its credited
       beats.
   * - 1
     - Passed to the lane as the stream's first bytes and charged to the
       first credit. ``DROP_COUNT`` stays 0, no ``DROPPED`` event is raised,
       and the stream decodes.

A beat up to position 0 was sent before the NPU could see the credit, so it
carries none. The beat at position 1 could have used that credit. The run
also fails when the first credit moves against the request from one step to
the next, when a step does not move the beat by exactly one cycle, and when
another stream's credit comes within eight cycles before the first credit.

The test thread queues the beat at a falling edge of ``core_clk``, and the
input driver takes it at the next rising edge. Queued at a rising edge, the
beat's cycle would rest on the order in which the simulator runs the thread
and the driver at that edge.

Protocol model cases
~~~~~~~~~~~~~~~~~~~~

The counterexamples of the protocol models (Protocol models, Decisions) are
repeated at the top as follows. The bench sees an event only when it reads
it, some cycles after the scheduler queues it, so a rule about the moment an
event is queued is checked at the moment it is read.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - How it is driven and checked
   * - M1
     - every run
     - No input credit for a stream that the events read so far leave
       without a lane, at most two credits held, and the count starts again
       from zero at each open or resume.
   * - M2
     - ``+test=save_random``, ``+test=credits``
     - A beat of the stream sent without a credit 0 to 2 cycles after each
       resume request of the rotation reaches the register port. It must be
       dropped, or the resumed lane decodes it and its tokens differ. In
       ``+test=credits`` the beat holds the stream's own first bytes and is
       moved one cycle a resume up to the cycle after the stream's first
       credit (see `Drop window at a resume`_).
   * - M3
     - ``+test=backpressure``
     - As R4.
   * - M4, M10
     - ``+test=credits``, ``+test=slow_credits``, ``+test=reopen``
     - A tail word with a count of 3, the count at which
       ``uniform_then_far_copy`` first waits, is left in the region before
       the open. The engine's tail words 1 and 2 replace it before the lane
       first reads the tail word, about 950 cycles after the third
       ``DISTANCE`` token, so the old word is caught at the read-back at
       open instead (see `Checks in every run`_). Requests execute up to 300
       cycles late in ``+test=credits`` and in the second half of
       ``+test=reopen``, and at one credit in ``+test=slow_credits``. No
       token may come before the tail word is read back at open, and the
       literals after the first far copy must match.
   * - M5
     - ``+test=credits``
     - ``FIRMWARE`` and ``SAVED`` with record writes executed late. Both
       must come after the writes have executed and the last record word has
       been read.
   * - M6, M7
     - ``+test=credits``, ``+test=reopen``
     - A stream ID reopened after ``END`` once the engine has written its
       last tail word, and one closed while ``SAVED`` after its first
       ``DISTANCE`` token and reopened with a stream that needs the tail
       word. The engine's count starts again at each open. In
       ``+test=reopen`` the ID is opened again in its old region over a
       tail word whose count is the one at which the new stream first
       waits.
   * - M8
     - ``+test=scheduler``
     - As R2.
   * - M9
     - ``+test=credits``, ``+test=slow_credits``
     - A lane waiting for its tail word, with its reads executed late, is
       closed. ``CLOSED`` must find no read in flight, and the ID reopened on
       that lane must decode correctly. In ``+test=slow_credits`` the close
       meets a read held for 1,000 cycles, longer than the bench takes to
       read the event.
   * - M11
     - ``+test=scheduler``, ``+test=dispatch``
     - A save of a queued stream written 10 to 45 cycles, in steps of 5,
       after the stream whose lane it will take is let run to its end (one
       byte). The save's request reaches ``core_clk`` at a fixed phase, so
       these steps move the save against the dispatch by whole ``cfg_clk``
       periods. On the RTL in this tree two of them fall in the cycle after
       the dispatch's stage A. ``+test=dispatch`` moves the dispatch one
       cycle a step across the save instead. The save must be refused before
       the ``RESIDENT`` event or accepted after it.
   * - M12
     - ``+test=scheduler``, ``+test=races``
     - Two lanes freed with three opens queued. In ``+test=races`` the
       second lane's input is released 5, 4, 3, 2, 1 and 0 cycles before
       the first's, so that the two ends move against each other by up to
       five cycles. The lanes' ``END_STREAM`` tokens reach ``tok_`` 4 cycles
       apart in every step, so the ports do not show whether two dispatches
       met.
   * - M13
     - ``+test=races``
     - A beat of the ended stream without a credit in each of 100 cycles
       from its ``END_STREAM`` token on, across the final event and the
       dispatch of the queued stream to that lane. A beat that reaches the
       lane is not charged to the bench's credit count. The flood cannot
       start earlier, because the lane reports bytes that reach it before
       its end step as input after the last meta-block (``ERROR``).
   * - M14
     - ``+test=scheduler``
     - A stream ends and another is saved while the event queue holds 16
       refusals.

Throughput figures
~~~~~~~~~~~~~~~~~~

The workload run prints the four figures. Throughput is measured at the
``tok_`` port with ``tok_ready`` held high, from the cycle in which the bench
takes each token.

* ``cycles_per_literal``: for each insert run of at least 64 literals, the
  cycles from the beat that carries the run's first token to the beat that
  carries its last, divided by the literals after the first token. The runs of
  each lane are added up, and the figure is the worst lane.
* ``cycles_per_command``: the command rate of the design plan (Main sizes
  and margins, Command rate), taken at ``tok_`` over the same runs. The top
  bench cannot see a lane's stalls, so it counts every cycle of the runs and
  its figure lies at or above the rate. The figure is the worst lane.
* ``rebuild_cycles``: the largest ``BUILD_MAX`` read from the eight lanes
  after the run. The rebuild stream's first meta-block has 24 complete
  256-symbol literal trees.
* ``build_width``: ``BUILD_WIDTH``, which must read the same on every lane.

A lane whose stream has no run long enough fails the run rather than being
left out. The run also fails when a lane's steady rate is more than 1% above
one literal in four cycles or one command symbol in three. The margin covers
the merge, which can hold a lane's token for a cycle at either end of a run
(lane 0 takes 10,353 cycles for 2,588 literals on the RTL, and 10,352 on the
netlist that the mutant check builds).

Lane bench
----------

The lane bench is ``tb/dce_lane_tb.sv`` with ``tb/dce_tb_pkg.sv``. It plays
the top and the window-copy engine around one lane.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
     - Checks
   * - Input
     - Counts two free buffers at open or resume and one more for each
       ``lin_free``, and sends a beat as a one-cycle ``lin_valid`` only into a
       free buffer, as the top does. Stops sending once the lane takes a
       save (the first cycle with ``lctl_safe`` high from the cycle in which
       the save is on ``lctl_cmd``), is told
       to close, or raises its final event. Puts random data on ``lin_*``
       between beats because the bus is shared. In the bytes run it sends
       one byte a beat, 60 cycles apart. It raises ``lin_last`` with the
       stream's last byte, except in the no_last run.
     - ``lin_ready`` high when a beat is sent into a buffer free for more than
       two cycles, ``lin_free`` never beyond the beats sent and never while
       idle.
   * - Context memory
     - Grants a request after 0 to 6 cycles, takes four write flits in the
       four cycles after the grant, and answers reads in order.
     - Requests held unchanged until granted. The first request after an
       open is the tail-word write at region word 4 with a count of all
       ones, and no later write goes there. The first four requests after a
       resume read region words 0 to 3. Every address lies within the region.
       No word is read before it is written. ``postfix3_direct120`` and
       ``largest_parameters`` read their distance context map (region word
       34, for one literal block type and two distance block types) at most
       twice in each meta-block. ``eight_distance_trees`` reads the
       histogram word of each of its eight distance trees exactly once
       (see `Residency run`_).
   * - Tokens
     - ``ltok_ready`` always high or random, and tail words written as at
       the top.
     - Tokens held until taken, valid bit and stream ID set, and each token
       against the vectors.
   * - Control
     - Sends commands and takes events with ``lctl_evt_ready`` always high
       or random.
     - ``lctl_busy`` in every cycle: high from the cycle after an open or
       resume to the cycle after the final event is taken. Events held until
       taken. An event raised by an idle lane, raised while a token waits,
       raised before the stream's last token, or (``SAVED``, ``FIRMWARE``,
       ``REGION``) raised before the four record words were written or
       before the answer to a read of the last record word written, is an
       error. ``SAVED`` must follow a cycle with ``lctl_safe`` high, and its
       position must not lie beyond the bytes delivered in that cycle.
   * - Registers
     - One-cycle accesses, read data taken in the next cycle. In the vectors
       and stalls runs, every cycle of a stream without another access reads
       ``INPUT_WAIT`` while the lane holds fewer than two beats and
       ``BUILD_COUNT`` otherwise.
     - Counters clear on a write, read-only registers ignore writes,
       counters never fall or exceed what the stream can give, and
       ``LANE_STATUS`` shows the stream while it runs. After a stream that
       ran to its end with no copy beyond 32 bytes and no dictionary
       reference, ``TAIL_WAIT`` reads zero, and so it does after
       ``far_copies_refilled``, whose literals take no byte of a far copy.

In reset, no lane output may be high from the second cycle on.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=vectors``
     - The 15 encoder streams of even index in turn, with ``COMMAND_COUNT``,
       ``LITERAL_COUNT`` and ``BUILD_MAX`` checked after each, then the eight
       workload streams of the top bench and the rebuild stream, closed after
       200 tokens. Prints the throughput figures.
   * - ``+test=hand``
     - The hand-built cases but ``literal_trees_256`` and
       ``aligned_headers``, and the rebuild stream. ``postfix3_direct120`` is closed after 900 tokens,
       ``largest_parameters`` after 1,100 (past its second header) and the
       rebuild stream after 200; R10's ``block_types_256`` runs to its end.
   * - ``+test=stalls +seed=1`` and ``+seed=2``
     - The odd-index encoder streams, half in each run, with ``ltok_ready``
       at 60%, input gaps, beats of 1 to 32 bytes, slow grants and answers,
       late events and late tail words. Prints the command runs by cause.
   * - ``+test=save +seed=1`` and ``+seed=2``
     - A sixth of the encoder streams each, saved three times at random
       points, with a short stream decoded on the lane between each save and
       its resume.
   * - ``+test=save_hand``
     - Hand-built cases saved four times each, early enough to land in the
       stream header, in uncompressed and metadata meta-blocks, and among
       the block switches of 64 literal block types.
   * - ``+test=special``
     - Commands an idle or busy lane must ignore, a close in mid-data, a
       close over a save that waits for input in a header, a save in a
       header with a second save ignored, a region of 8 words and its
       resume, regions of 12, 45 and 90 words that stop a stream at a later
       meta-block and are resumed with room, a reset in mid-stream, the
       firmware and invalid cases, a ring code that gives distance 0
       (``zero_distance``, which must end with ``ERROR``), and a stream
       after each.
   * - ``+test=registers``
     - Read-only registers, counter clears, every register polled while a
       stream runs with its input held back for 3,000 cycles, a clear of
       ``COMMAND_COUNT`` in mid-stream, ``INPUT_WAIT`` and ``BUILD_COUNT``
       after the stream, and ``BUILD_MAX`` after the rebuild stream.
   * - ``+test=history``
     - The far-copy case with its first tail word held for 6,000 cycles
       (``TAIL_WAIT`` at least 1,000), the dictionary case, and far-copy
       streams with input gaps of 85%.
   * - ``+test=bytes``
     - ``empty_last``, ``single_symbol_codes``, ``aligned_headers``,
       ``invalid_code_lengths``, ``uncompressed_metadata`` and
       ``metadata_then_uncompressed`` fed one byte a beat, 60 cycles apart,
       so that the lane waits at every header field with only the rest of a
       byte in its window (for example one bit at ISUNCOMPRESSED of
       ``empty_last``, byte 2), and writes the boundary record of an
       uncompressed meta-block with an empty window. ``INPUT_WAIT`` must
       reach at least the stream's byte count.
   * - ``+test=block_ends``
     - ``implicit_block_ends``, whose meta-blocks end with copies that reuse
       the last distance and insert nothing, right after another such copy
       or after a dictionary word that its transform lengthens by 13 bytes.
       Each meta-block must end with its ``END_BLOCK`` token. The stream is
       then run with a memory latency of 4 cycles and beats of 4 bytes, and
       saved in each of the first 64 cycles after the open and in each cycle
       from 8 before to 32 after each of the first two ``END_BLOCK`` tokens.
       Every save must give ``SAVED`` within 4,000 cycles, and is resumed
       and closed 8 tokens later. The sign-off tool takes at most 12 runs
       from the design's own list, so this run is an extra bench of the same
       top in ``signoff/dce_lane.toml``, like ``+test=residency``.
   * - ``+test=no_last``
     - Ten streams sent in beats of 1 to 32 bytes without ``lin_last``, each
       of which must end with ``END`` at its byte count and every token. The
       steps that need fewer bits than their longest form at the end are a
       code length (``code_lengths_at_end``), insert-and-copy, literal,
       distance and block-count symbols, and the stream end after an empty
       last or an uncompressed meta-block. Then ``dictionary_utf8``
       with its last byte held back, saved while the lane waits for it and
       resumed, so that its last literals find their trees not resident.
       It is an extra bench of the same top in ``signoff/dce_lane.toml``,
       like ``+test=residency``.
   * - ``+test=residency``
     - ``eight_distance_trees`` and ``far_copies_refilled`` (see
       `Residency run`_). It is listed as an extra bench of the same top in
       ``signoff/dce_lane.toml``, so the coverage and mutant checks run it
       and the bench check does not.
   * - ``+test=rate``
     - The 156 rate streams of the test cases, each held to the bound of its
       class and to 3.0 cycles a command symbol (see `Rate run`_). It is in
       no run list of the sign-off tool, and ``make check-rate`` runs it.
   * - ``+test=faults``
     - Invalid and cut streams, each under the region check of the context
       memory model. ``map_run_past_literal_map`` ends its literal context
       map with a run of 511 zeros where 54 entries are left, in a region of
       exactly M (41) words. ``map_run_past_distance_map`` asks for 5,000
       zeros in a distance map of four entries, and ``length_run_past_tree``
       repeats zero lengths from symbol 139 to 1,098 of a 400-symbol distance
       tree, each in a region of exactly the meta-block's need (56 and 60
       words). ``map_run_wide`` asks for 8,193 zeros (RLEMAX 13) in a
       distance map of four entries; read with the run's low 13 bits alone,
       the rest of it is a valid meta-block of 100 literals. All four must
       end with ``ERROR`` and no request outside the region. The other streams are cut, with ``lin_last`` on the beat of
       the last byte sent. ``quality1_window16_generic_noise`` is cut after
       100 bytes, 97 of them in its uncompressed meta-block, and
       ``dictionary_utf8`` after 2 bytes (inside MLEN, region of 16 words),
       5 bytes (inside NTREESL, 33 words) and 27 bytes (before NTREESD, 38
       words). ``firmware_first_block`` runs whole, which must give
       ``FIRMWARE``, and cut after 4 bytes, inside its NBLTYPESL of 65. A cut
       stream must give exactly the tokens and literals of the bytes before
       the cut and then ``ERROR``. Last come the long-copy cases, with the
       context memory answering in 1 to 3 cycles, in which the distance of
       command B waits for the long near copy of command A while the next
       field is read. The seven insert faults of command C and B's copy
       fault run whole, and the four cut cases are sent with ``lin_last``
       on their last byte. B's ``DISTANCE`` token must come before
       ``ERROR``, except where the fault lies in B's own distance (the copy
       fault and the cut in its extra bits), where it must not. The eight
       cases that run whole are then repeated with ``ltok_ready`` high one
       cycle in five, so that B's commit can also wait for token room.

Residency run
~~~~~~~~~~~~~

The residency run checks what the lane keeps between symbols, through the
context-memory reads that the lane makes when it lacks something.

``eight_distance_trees`` has two distance block types whose four copy-length
contexts name eight different trees, and three insert-and-copy block types.
Both distance types are used before insert-and-copy types 1 and 2 are first
used, and distance type 0 is used again after them. The eight distance slots
hold all eight trees, and loading an insert-and-copy tree must not take a
distance slot, so each distance tree must be read from the region once. The
bench counts reads of each tree's histogram word. The distance trees start
at region word 76: 32, two words of the literal map, one of the distance
map, one literal tree of five words and three insert-and-copy trees of
twelve. Each tree of 64 symbols takes two words. No table is dropped from
the pool, because the case's tables hold few symbols.

``far_copies_refilled`` runs UTF8 literals on rows of four trees, so every
literal needs p1 and p2. Each far copy is followed by a near copy of bytes
that the lane holds, and literals then move the unknown bytes of the far
copy through the history, until a copy from about 25 bytes back brings the
bytes beside them into p1 and p2. Each round also has a dictionary word of
four bytes under transform 34, which omits all four, straight after a
literal. The case generator checks that no literal takes a byte of a far
copy, so ``TAIL_WAIT`` must read zero after the stream.

Lane throughput figures
~~~~~~~~~~~~~~~~~~~~~~~

The vectors run prints the same four figures as the top's workload run, with
the definitions of `Throughput figures`_, measured at the ``ltok_`` port with
``ltok_ready`` held high and no input gaps. Unlike the top bench, it leaves out
the stalls that the command rate excludes, and finds them from the ports:

.. list-table::
   :header-rows: 1

   * - Stall
     - How the bench finds it
   * - Output
     - ``ltok_valid`` high and ``ltok_ready`` low.
   * - Tail word
     - A read of region word 4 after the first one of the stream, until an
       answer to such a read carries the number of ``DISTANCE`` tokens taken.
   * - Input
     - ``INPUT_WAIT`` read in consecutive cycles rises while the lane holds no
       beat that it has not returned with ``lin_free``.
   * - Rebuild
     - ``BUILD_COUNT`` rises. The stall starts at the request of the tree's
       first word, found by walking back from the last read before the count
       (the histogram word, at the lowest address) over reads at most 11
       words above it. A read of another kind ends the walk, and a write
       empties the log, so a table built during a header from the lengths
       in ``u_length`` adds no stall.

The bench reads ``INPUT_WAIT`` in every cycle in which a beat buffer is free
and more input can come, and ``BUILD_COUNT`` in the others. Once the last
beat has gone with ``lin_last`` the lane cannot wait for input, so a rebuild
after that is still seen. A read answers with the count of two cycles
before, which the bench allows for. A build counted while the bench reads
``INPUT_WAIT`` is placed in the first cycle after the last read of
``BUILD_COUNT``, which makes the rebuild stall shorter, never longer. The bench was compared with the lane's own
states in a copy under ``build/`` that reads them. It gave the same class in
every cycle of the runs but three cycles of each rebuild (the tree cache
state before the first read and after the count) and the first cycle of
each tail-word wait (the state before the read request), which the bench
counts as pipeline.

The run prints one line for each stream and a table of the command runs by
cause, in cycles a symbol. The column ``counted`` is the rate, and ``all``
counts every cycle of the runs as the top bench does. The worst stream's
rate is printed beside the figures as ``worst stream``. The stalls runs
print the same table for their streams, in which the output column is large
because ``ltok_ready`` is low 40% of the time. The lane decodes on into its
token queue while a token waits, so their counted rates lie below the
lane's own rate. Each stream runs on the lane by
itself, so the worst lane of the top becomes the worst of the eight workload
streams (``workload_lane0`` to ``workload_lane7``), and a workload stream with
no run long enough fails the run. ``rebuild_cycles`` is the largest
``BUILD_MAX`` read after any stream of the run. The rebuild stream is closed
after 200 tokens, when the 24 literal trees of its first meta-block have been
built.

The encoder streams are not part of the workload. Their rates are printed with
their ``TAIL_WAIT`` count but left out of the figures. You can find them in the
run's log by the words "cycles a literal" and "cycles a symbol".

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane bench
     - Limit
   * - ``cycles_per_literal``
     - 4.000
     - at most 4.0
   * - ``cycles_per_command``
     - 2.699 (``workload_lane4``)
     - at most 3.0
   * - ``rebuild_cycles``
     - 326
     - times ``build_width``, at most 4,096 (2,608)
   * - ``build_width``
     - 8
     - 8 to 32

Three encoder streams read above 3.0 cycles a command symbol before the
history change listed in the design plan (RTL freeze and outline), all of it
in the lane's own pipeline. The vectors run (``signoff run
signoff/dce_lane.toml --only lock,design,bench``) printed:

.. code-block:: text

     stream                               symbols counted   input    tail rebuild  output     all
     quality5_window24_generic_markup     1038      3.044   0.000   0.000   0.000   0.000   3.044
     quality9_window24_generic_utf8       1690      3.001   0.000   0.000   0.044   0.000   3.044
     quality11_window16_generic_utf8      1853      3.019   0.000   0.000   0.000   0.000   3.019
     workload_lane4                        999      2.699   0.000   0.000   0.075   0.000   2.774

The commands of these streams have explicit distances, which take six cycles
each with none to spare. A far copy of 16 to 28 bytes, frequent in the markup
stream, kept the history engine busy for five to seven cycles at four bytes a
cycle, and the commit of the next distance waits for the engine. The next
insert-and-copy symbol then found that distance uncommitted in its S3, could
not start its own distance there, and went through ``S_IC_LENGTHS``,
``S_DISTANCE`` and ``S_DIST_1``, two cycles more than the fast path besides
the wait. This happened at 46 commands of
``quality5_window24_generic_markup``. The history engine now shifts in the
invalid bytes of a far copy 16 or 8 at a time, so no far copy takes more than
four cycles, and the same run prints:

.. code-block:: text

     stream                               symbols counted   input    tail rebuild  output     all
     quality5_window24_generic_markup     1038      2.947   0.000   0.000   0.000   0.000   2.947
     quality9_window24_generic_utf8       1690      2.980   0.000   0.000   0.044   0.000   3.025
     quality11_window16_generic_utf8      1853      2.996   0.000   0.000   0.000   0.000   2.996
     workload_lane4                        999      2.699   0.000   0.000   0.074   0.000   2.773

The rebuild in the runs of each workload stream, about 75 cycles, falls out
of the rate, so the figure reads 2.699 where every cycle gives 2.773. The
tail-word waits of the utf8 streams lie outside their command runs. The other
encoder streams of the run read 2.736 to 2.949 cycles a symbol and 4.000
cycles a literal.

The odd-index encoder streams run only in the stalls runs, where
``ltok_ready`` is low 40% of the time. A copy of the bench under ``build/``
that runs all 30 encoder streams in the vectors run read at most 2.996 on
every stream but ``quality11_window22_text_markup``, which reads 3.016. Its
runs are short and hold explicit distances only, so every command takes six
cycles, and the cycles over that come from the bit window. After a
distance's extra bits the next command starts at once only with 87 bits in
the window, and a distance starts in S3 of its insert-and-copy symbol only
with 63, otherwise the lane goes through ``S_COMMIT_WAIT`` and
``S_COMMAND`` or the slow path above. Both checks use fixed bounds so that
the late symbol stays off the start logic (Lane micro-architecture,
Decisions), so they were left as they are, and this stream is a known miss
of the command rate outside the workload.

The vectors run was seen to fail with a short hand-built case put in place of
``workload_lane0`` in a copy of the bench under ``build/``. It reported that
the case had no steady literal run and no steady command run to measure. The
check that some 256-symbol literal table was built has not been seen to fail.
The bench's runs took 17.8 s of simulation in the sign-off tool's bench check,
against 40 s allowed, and the vectors run took 4.7 s of that for 661 us. The
polled counters and the stall log added about 1.7 s to the runs.

Rate run
~~~~~~~~

The rate run holds the lane to the command rate of the design plan (Main
sizes and margins, Command rate) on the rate streams (Reference model and
test cases, Rate streams), 52 of each class. Their commands carry no
literals, so each stream gives one command run. The run measures as the
vectors run does (`Lane throughput figures`_), with ``ltok_ready`` held
high, a full beat sent whenever a buffer is free, every grant at once and
read answers after 1 to 3 cycles. Table rebuilds fall out, and history steps
and window refills are counted.

Each stream is held to the bound of its class (`Rate bound`_) and to 3.0
counted cycles a command symbol. The run prints each stream's rate and
bound, the lowest, highest and mean rate of each class, the stream closest to
its bound and the command runs by cause. It ends with at most two errors.
``FAIL bound`` names every stream above its bound, and ``FAIL limit`` counts
the streams above 3.0.

You can run it with ``make check-rate``. It builds the lane bench under
``build/lane_bench`` (about 15 minutes at ``-j 3``) with the model of the
clock-gate cell from the platform's cell Verilog, and runs
``scripts/check_rate.sh`` through ``scripts/own_check.sh``, with the run in
``build/check_rate.log``. The item ``limit`` is the listed miss
``command_rate/limit`` in ``signoff/pending``, so the check ends OPEN while
that is its only failure. The item ``bound``, any other error of the bench
and a run that does not end fail it. ``make signoff`` runs the check too.
The run simulates 392 us in under 3 seconds.

Rate bound
^^^^^^^^^^

The bound adds up the cycles that the lane can take from one ``DISTANCE``
token to the next, and what a stream can take once. It follows from the
command sequencer, the history engine and the distance unit (Lane
micro-architecture, Commands, and History and tail word), and it holds for
streams with one block type in each category, one distance tree,
``NPOSTFIX`` and ``NDIRECT`` 0, and full beats.

* Steady commands. A command with an explicit distance and no insert
  commits six cycles after the one before, because its distance starts in
  S3 of its insert-and-copy symbol and the next insert-and-copy symbol starts
  in S3 of the distance. A command with an implicit distance starts the next
  command in its own S3 and commits three cycles after the one before. Six
  cycles a command is 3.0 a symbol with no cycle to spare, so only implicit
  distances bring a stream below 3.0.
* History. A distance also commits no sooner than the history engine allows
  after the copy before it. The gap ``h`` from that copy's commit is given
  in the table below.
* Held-up commands. A command whose S3 finds the commit before it still
  waiting goes through ``S_IC_LENGTHS`` and ``S_DISTANCE``. It commits eight
  cycles after that commit with an explicit distance and five with an
  implicit one, and the command after an implicit one then starts only after
  its commit, which puts an explicit distance eleven cycles after it.
* End of the meta-block and of the input. A command stops, so that the next
  one starts only five cycles after its commit, when its copy leaves fewer
  than 14 bytes in the meta-block or its distance word leaves fewer than 87
  bits in the input (explicit distance), or when fewer than 83 bytes are left
  from its copy or fewer than 67 bits after its word (implicit distance). A
  stop costs the next command five cycles if its distance is explicit and
  two if implicit. An explicit command whose insert-and-copy word leaves
  fewer than 63 bits also takes the held-up path, two cycles more. The
  checks use fixed bounds so that the late symbol stays off the start logic
  (Lane micro-architecture, Decisions).
* Refill. The window takes at most four bytes a cycle, all from one beat, so
  in the last cycle of a beat it can take fewer than it has room for. When
  that cycle falls just before S3 of a distance whose word is 11 bits or
  longer, the window holds fewer than 87 bits there and the command stops.
  This happens at most once in each 32-byte beat, and never with two-bit
  words.
* First distance. A meta-block starts with no distance map row and no
  distance tree, so its first explicit distance goes through
  ``S_IC_LENGTHS``, ``S_DISTANCE`` and ``S_DMAP_LOAD`` (one distance tree
  needs no map word) and reloads its tree. The reload, from the request of
  the tree's first word to the count in ``BUILD_COUNT``, is a rebuild and is
  left out. Eight cycles are counted: four in the sequencer, the tree
  cache's cycle before its first read, two after the count, and the
  distance's own S0, which no longer overlaps S3 of its insert-and-copy
  symbol. A copy of the bench under ``build/`` that reads the decoder state
  found these 8 cycles at the first distance of 154 of the 156 streams. In
  the other two an implicit distance whose commit waits comes first, and
  the cycles could not be told apart.
* Start of the run. The run is timed from its first ``INSERT_COPY`` token,
  five cycles before its ``DISTANCE`` token.

.. list-table:: History gap ``h`` of a copy of ``L`` bytes at distance ``d``
   :header-rows: 1

   * - Copy
     - ``h`` (cycles)
   * - ``d`` at most 32, ``L`` at most 32
     - ``ceil(L / 4) + 1``, 2 to 9
   * - ``d`` at most 32, ``L`` above 32
     - ``14 + ceil((32 + (L - 32) mod d) / 4)``, 22 to 30 (13 cycles of
       phase division, then 32 to 63 bytes four at a time)
   * - ``d`` above 32, or a dictionary word
     - one more than the steps of 16, 8 and at most 4 bytes over
       ``min(L, 32)`` bytes, 2 to 5

The bound of a stream of ``N`` commands with gaps ``h(1)`` to ``h(N)`` is

   ``5 + 8 + T + sum over j = 2 to N of max(p(j), h(j - 1))``

plus 5 cycles for every 32 bytes of input for the random code shapes.
``p(j)`` is 6, or 8 when ``h(j - 2)`` is 7 or more in a stream without
implicit distances, or 11 when ``h(j - 2)`` or ``h(j - 3)`` is 4 or more in
a stream with them. ``T`` is the worst tail of the class.
``scripts/rate_tail.py`` finds it by a search over the last commands of
every shape that the class allows (words, extra bits, copies and kinds of
distance) against the stops above.

.. list-table::
   :header-rows: 1

   * - Class
     - ``T``, meta-block ends the input
     - ``T``, input goes on
   * - Short codes
     - 187
     - 117
   * - Random code shapes
     - 277
     - 30
   * - Long near copies
     - 24
     - 0

In the long near copies every ``h`` is 7 or more, so ``p`` is 11 from the
third command on and covers every stop, a refill among them, and ``T`` holds
only the explicit commands in the last 63 bits. The short codes meet no
refill stop. For each class the bound comes to:

.. list-table::
   :header-rows: 1

   * - Class
     - Per symbol
     - Per stream
   * - Short codes (copies of 2 to 5 bytes, two-bit words, ``h`` at most 3)
     - 3.0
     - 197 cycles (127 when the input goes on)
   * - Random code shapes (copies of 2 to 21 bytes, words of 1 to 15 bits,
       distances up to 3,000, none implicit)
     - 3.0, plus 3 cycles for each copy of 21 bytes at a distance of 32 or
       less, at most 4.0
     - 287 cycles (40 when the input goes on), plus 5 for every 32 bytes of
       input
   * - Long near copies (copies of 22 to 69 bytes at distances up to 32)
     - ``max(11, h)`` cycles for each command but the last, at most 30 (15.0
       a symbol, copies of 63 bytes from 32 back)
     - 37 cycles (13 when the input goes on)

Over every stream of a class, and with the input ending after the run, the
bound is at most 3.0 cycles a symbol plus 197 cycles a stream for the short
codes, 4.0 a symbol plus 286 cycles and 5 for every 32 bytes of input for
the random code shapes, and 15.0 a symbol plus 22 cycles for the long near
copies.

Results
^^^^^^^

On the RTL of commit dfa0bdb the run printed, for the four long streams of
each class:

.. code-block:: text

     stream                               symbols counted   input    tail rebuild  output     all
     rate_short_codes_1                   599       3.159   0.000   0.000   0.050   0.000   3.209
     rate_short_codes_2                   599       3.042   0.000   0.000   0.048   0.000   3.090
     rate_short_codes_3                   599       3.179   0.000   0.000   0.050   0.000   3.229
     rate_short_codes_4                   599       3.042   0.000   0.000   0.050   0.000   3.092
     rate_random_shapes_1                 599       3.102   0.000   0.000   0.197   0.000   3.299
     rate_random_shapes_2                 599       3.058   0.000   0.000   0.204   0.000   3.262
     rate_random_shapes_3                 599       3.087   0.000   0.000   0.207   0.000   3.294
     rate_random_shapes_4                 599       3.080   0.000   0.000   0.197   0.000   3.277
     rate_long_near_copies_1              599       9.960   0.000   0.000   0.092   0.000  10.052
     rate_long_near_copies_2              599      10.347   0.000   0.000   0.095   0.000  10.442
     rate_long_near_copies_3              599      10.189   0.000   0.000   0.093   0.000  10.282
     rate_long_near_copies_4              599      10.364   0.000   0.000   0.092   0.000  10.456
   ERROR [391937000] rate: FAIL limit 141 of 156 streams above 3.0 cycles a command symbol
   BENCH FAIL (1 errors)

.. list-table::
   :header-rows: 1

   * - Class
     - Streams 1 to 4
     - Streams 5 to 52
     - Above 3.0
     - Bound a symbol
     - Closest to the bound
   * - Short codes
     - 3.042 to 3.179
     - 2.373 to 4.864
     - 37 of 52
     - 3.212 to 5.432
     - 95.5% (stream 3)
   * - Random code shapes
     - 3.058 to 3.102
     - 3.079 to 5.256
     - 52 of 52
     - 3.484 to 6.906
     - 94.3% (stream 15)
   * - Long near copies
     - 9.960 to 10.364
     - 4.207 to 14.987
     - 52 of 52
     - 5.529 to 15.338
     - 100.0% (streams 9, 17, 25, 33, 41, 49)

The worst shapes come close to the bound. The short codes with 24 explicit
commands at the end of the input read up to 4.864 (stream 5, 81 symbols,
89.5% of its bound) and those with implicit and then explicit commands at the
end up to 91.1%. The random code shapes that end with 46 one-bit commands
read 89.5 to 94.3% of their bound. Copies of 63 bytes from 32 back read 14.969
to 14.987, each command exactly its gap of 30 cycles, and the streams among
them that do not end the input meet the bound exactly. The same run with
seeds 2 to 6 gave the same rates and the same closest streams.

Before the bench read ``BUILD_COUNT`` after the last beat, the 12 short
streams whose input was all sent before their first distance counted the
reload of their distance tree (29 to 34 cycles) as pipeline cycles.
``rate_long_near_copies_5`` and ``_37`` then read 1,007 and 1,247 counted
cycles against bounds of 997 and 1,237, and ``rate_short_codes_5`` read
5.247 where it now reads 4.864. The bound check was also seen to fail in a
copy of the bench under ``build/`` with no cycles allowed for the first
distance: the run named the six streams of 63-byte copies that do not end
the input, each 8 cycles over its bound, and ``scripts/own_check.sh`` failed
on the item ``bound`` while it held ``limit`` as OPEN.

The run does not cover block switches in a command run, more than one
distance tree (whose map words the first distance of each type reads from
the region), ``NPOSTFIX`` or ``NDIRECT`` above 0, beats of fewer than 32
bytes, ``ltok_ready`` low, nor the top bench, where the merge can add a cycle
at either end of a run.

Readings of the specification
-----------------------------

Where the specification leaves a point open, the benches take the reading
below. A design that reads it otherwise fails the check named.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading
   * - Token at a save
     - A save does not end the stream, so it adds no token. A close does, so
       a stream closed in its lane ends with an ``EVENT`` token of code 6.
       ``REGION`` puts an ``EVENT`` token of code 4 at the meta-block
       boundary, and tokens continue after a resume.
   * - ``LITERAL_COUNT``
     - Either all literals of the stream or only those of insert runs, that
       is without the bytes of uncompressed meta-blocks.
   * - Record at a region or firmware stop
     - A resume from ``FIRMWARE`` after ``REGION``, with a larger region,
       decodes on from that meta-block.
   * - Field bits
     - Bits outside a register's field read as zero.
   * - Lane ``lin_ready``
     - The top does not use it, but it is still checked as its port
       description gives it, high once a buffer has been free for two cycles.
   * - Event and token holding
     - A raised lane event and an offered token stay unchanged until taken.
   * - Region words
     - A lane reads only words that its stream wrote, so a read of a word
       never written is an error.
   * - Save inside a header
     - It completes at the next safe point after the header, never by going
       back to the start of the meta-block.
   * - Tail word for near copies
     - A lane holds the last 32 output bytes, so a stream whose copies all
       lie within 32 bytes never waits for the tail word.
   * - Empty dictionary word
     - A dictionary word whose transform omits every byte adds nothing to
       the output, so the bytes before it keep their valid bits and the
       next literal does not wait for the tail word.
   * - Save at the start of a stream
     - A save of a stream that has received no input completes at once with
       ``SAVED`` at byte 0, the start of the stream being taken as a
       meta-block boundary.
   * - Beat before a dispatch
     - A beat taken by ``in_ready`` before the register port has handled the
       resume command, or held in the holding register up to the cycle of
       the dispatch, is for a stream that is not resident and is dropped.
   * - Record read back
     - The last record word written is the last one issued to the context
       memory, whatever its offset.
   * - Reads of a lane
     - A read belongs to the stream in whose region its address lies, so the
       rule that a final event waits for the lane's own reads is checked per
       region.
   * - Lane read tags
     - The lane micro-architecture gives the lane's own tag (``cm_req_tag``
       bits 2:0) as 0 to 7 in issue order. The count runs on across streams
       and starts again from 0 only after a core reset.
   * - Steady rates
     - One literal in four cycles and one command symbol in three hold at
       the ``tok_`` port for every workload stream, within the 1% of
       `Throughput figures`_.

Results
-------

The top bench was last run through the sign-off tool's function checks
(``signoff run signoff/dce_top.toml --only
lock,design,bench,coverage,mutants -j 4``, run ``build/so_c17``), which
build it with ``--x-initial unique`` and ``--x-assign unique``, on commit
4b55327 (the bench of commit bcf9225 and the RTL of commit dc7e83e). Every
run passed, and the table gives the simulated time of each. The sixteen runs
also passed on the mutated netlist of the mutant check with no mutant
selected, from the bench's own start and from all ones. The lane bench
(``signoff/dce_lane.toml``) passed its eleven runs, 2.88 ms of simulated
time, in 10.2 s of simulation on a machine with a load average of about 10,
in the bench check of the last run of `Mutant check`_. The residency run,
which the bench check does not run, simulates 8 us in under 0.1 s.

The bench of commit 990a24b, with its own random stream for each model and
the reset pins lowered after time zero, passed the bench check of
``signoff run signoff/dce_top.toml --only lock,design,bench -j 2`` (run
``build/so_weak``): 17 of 17 items, 4.000 cycles a literal, 2.818 cycles a
command symbol (2.811 in run ``build/so_c17`` with the shared random stream)
and 326 cycles for the rebuild. The four runs of the extra bench passed in
hand builds of the same commit. Coverage and mutants were not run on it.

.. list-table::
   :header-rows: 1

   * - Top-level run
     - Simulated
     - Result
   * - ``+test=workload``
     - 31 us
     - pass
   * - ``+test=trees``
     - 39 us
     - pass
   * - ``+test=scheduler``
     - 70 us
     - pass
   * - ``+test=history``
     - 18 us
     - pass
   * - ``+test=backpressure``
     - 17 us
     - pass
   * - ``+test=credits``
     - 122 us
     - pass
   * - ``+test=registers``
     - 93 us
     - pass
   * - ``+test=resets``
     - 25 us
     - pass
   * - ``+test=reset_min``
     - 35 us
     - pass
   * - ``+test=save_random +seed=1``
     - 51 us
     - pass
   * - ``+test=save_random +seed=2``
     - 50 us
     - pass
   * - ``+test=errors``
     - 29 us
     - pass
   * - ``+test=reopen``
     - 24 us
     - pass
   * - ``+test=races``
     - 42 us
     - pass
   * - ``+test=slow_credits``
     - 44 us
     - pass
   * - ``+test=dispatch``
     - 25 us
     - pass

The sign-off tool's bench check runs only the twelve runs of
``design.json``, which took 37.9 s of simulation in that run, against 40 s
allowed, 7.7 s of it ``+test=credits``. By hand on a machine with a load
average of about 2, they took 37.6 s. The four runs of the extra bench are
run by the coverage and mutant checks, and took 11.1 s under coverage, 2.1 s
of it ``+test=dispatch``. In ``+test=races`` the
``END_STREAM`` tokens of the two freed lanes reached ``tok_`` 4 cycles apart
in every step, the second lane's first in the five steps where its input was
released first, and 99 of the 100 beats of each flood were dropped. In
``+test=slow_credits`` 128 reads were answered 0 to 99 cycles after issue,
44 of them after 64 cycles or more, besides the read held for the close. In
``+test=dispatch`` the saves were accepted in steps 0 to 4 and refused from
step 5. The resume sweep of ``+test=credits`` is given in `Resume sweep on
both input distributions`_. Before the slow-credit run held a read, it reported
127 reads answered 1 to 99 cycles after issue, 50 of them after 64 cycles or
more, and 3 to 112 cycles on the netlist of the mutant check.

Earlier versions held back the resend after a resume only once the resume's
register write had been acknowledged. The credits of the resume come before
that, and the beats had already been sent, so no lane ever waited at its
resume point. The hold now starts from the first credit.

The twelve top-level runs simulate 591 us in all, 73 us of it the resume
sweep of ``+test=credits``. The short cases on
lanes 5 to 7 added 17 us to ``+test=errors``, most of it the slow feed of
``aligned_headers`` (94 bytes, one every 60 cycles). The sign-off tool
reported 35.4 s of simulation for the twelve runs, against 40 s allowed, on
a machine with a load average of 12 to 15 on its 15 cores. The same runs
without those 17 us took 26.0 s earlier, on a lighter load. Verilator runs
the top bench at 10 to 20 us of simulated time a second, depending on the
load of the machine, so the 40 s holds only while the machine is not much
busier than that. An earlier version that
simulated 522 us took 51.4 s on a loaded machine, and the runs were then
shortened (the sweep reads ``EVENT`` alone, eight saves in the dispatch
race, the rotated streams closed sooner). The workload run gave these
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``cycles_per_literal``
     - 4.000
     - at most 4.0
   * - ``cycles_per_command``
     - 2.811
     - at most 3.0
   * - ``rebuild_cycles``
     - 326
     - times ``build_width``, at most 4,096 (2,608)
   * - ``build_width``
     - 8
     - 8 to 32

Each check was seen to fail on a bad input. With a copy of the vectors in
which one literal, one ``DISTANCE`` token and the tail words of one case were
changed and one file was removed, the lane bench reported a literal mismatch,
a distance mismatch, a wrong literal decoded from the changed tail word, and
the missing file, and failed each run. On earlier RTL the top bench failed on
lanes that never raised ``END``, on a ``DISTANCE`` decoded wrongly after a
save and resume, and on ``cycles_per_command`` above 3.0; the
lane bench failed on a compressed stream that stalled after an ``ERROR``, on
``INPUT_WAIT`` that did not count and on ``lin_ready`` held low while a
resumed lane read its record.

The checks added with the lane sweep, the slow memory and the scheduler
cases were seen to fail on faulty RTL, either a mutant of the sign-off tool
or a copy of the RTL with a fault put in by hand under ``build/``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Report
   * - Lane field of stream 24 stuck at 1 in bit 2 (mutant)
     - ``STREAM_STATE[24] reads 00000042 in state 2, lane 0`` (registers)
   * - Command-queue match of entry 45 inverted (mutant)
     - ``input credit for stream 60 in state 0, which has no lane``
       (registers), the closed stream having been dispatched
   * - Carry of lane 2's bit reader stuck at 0 (mutant)
     - ``token 8940000000000005 of stream 4 before its tail word was read
       back at open`` (errors)
   * - The lane raises ``SAVED``, ``FIRMWARE`` and ``REGION`` without the
       record read-back (by hand)
     - ``FIRMWARE event of stream 9 before record word 60493 was read back``
       and ``SAVED event of stream 11 before its record writes were
       executed`` (credits), and seven such reports in ``+test=scheduler``

The checks added against the last survivors were seen to fail in the same
way:

.. list-table::
   :header-rows: 1

   * - Fault
     - Report
   * - Bit 1 of lane 7's next read tag stuck at 0 (mutant)
     - ``read 704a2 of lane 7 tagged 38, expected lane tag 2``
       (backpressure)
   * - Lane 5's fast distance path waits for the previous commit (mutant)
     - ``lane 5: 3.548 cycles a command symbol in a steady run, above 3``
       (workload)
   * - The rate check without its 1% margin, on the RTL
     - ``lane 0: 4.000 cycles a literal in a steady run, above 4``
       (workload), for 10,353 cycles and 2,588 literals
   * - A copy of the bench under ``build/`` that expects the short cases on
       lanes 5, 7 and 6
     - ``stream 51 went to lane 6, the lowest free lane was 7`` (errors)

The reopen, race, slow-credit and dispatch runs were seen to fail as
follows. Each copy under ``build/`` made for the last seven faults changed
one term.

.. list-table::
   :header-rows: 1

   * - Fault
     - Report
   * - The context memory loses a lane's write at open over a matchable tail
       word (``+drop_open_write``)
     - ``stream 5: tail word 00454 read back with the count 3 that was there
       before the open`` and the same for stream 6 (reopen).
       ``stream 8: tail word 50484 read back with the count 3`` for streams
       8, 11 and 12 (credits)
   * - Stage A selects a dispatch while stage B or C holds an operation (a
       copy of the RTL, which also had a lane that skips the record
       read-back)
     - ``stream 20 holds 4 input credits`` (races) and ``stream 1 holds 4
       input credits`` (slow_credits), both at the first dispatches, before
       the steps of M12
   * - Stage B reads the stream table without the bypass from stage C (RTL)
     - ``first save of stream 36 refused after its RESIDENT event``
       (dispatch, step 4) and ``first save of stream 37 refused after its
       RESIDENT event`` (scheduler)
   * - ``DROP_COUNT`` does not count (RTL)
     - ``DROP_COUNT 0 after 100 beats without a credit around the end of
       stream 36`` (races)
   * - ``DROP_COUNT`` counts two for each drop (RTL)
     - ``DROP_COUNT 198 after 100 beats without a credit around the end of
       stream 36`` (races)
   * - The bench expects the queued stream on the lane after the freed one
       (bench)
     - ``stream 50 went to lane 3, the only free lane was 4`` (races)
   * - ``TAIL_WAIT`` does not count (RTL, ``dce_lane_registers``)
     - ``reopened stream 5 never waited for its tail word on lane 0``
       (reopen)
   * - The slow-credit memory answers reads at most 40 cycles after issue
       instead of 96 (bench)
     - ``read answers spread over 0 to 55 cycles, not from 8 or less to 64
       or more`` (slow_credits), the answers in order pushing some of them
       later
   * - The lane leaves its close state at once and raises ``CLOSED``
       without waiting for the memory port (RTL, ``dce_stream_record``)
     - ``CLOSED event of stream 9 with 1 context-memory reads of its region
       in flight`` (slow_credits)

Without the check of the old tail word, a lost open write went unseen in
both runs, because the engine's tail words 1 and 2 replace the old word
before the lane first reads it. The lane fault that skips the record
read-back was built into the same copy as the dispatch fault, so the
slow-credit run stopped at the dispatch fault first, and that fault has been
seen to fail only in ``+test=credits`` and ``+test=scheduler`` (above).

The close fault passed ``+test=slow_credits`` and ``+test=credits`` before
the slow-credit run held a read of the closing stream. The bench reads an
event about 250 cycles after the lane raises it, and by then the one read in
flight at a close (in ``+test=credits``) had been answered. The held read of
1,000 cycles now outlasts that delay. A copy of the RTL without the bypass
fails both runs because two of the eight saves of the scheduler run's
dispatch race also fall in the cycle after the dispatch's stage A on this RTL.

The lane of the queued stream after a flood has been seen to fail only on a
copy of the bench. With one lane free, a dispatch fault can send the stream
to another lane only by breaking the choice of lane for every dispatch, and a
copy of the RTL whose dispatch always takes lane 0 failed at the eight opens
that fill the lanes (``stream 20 (empty_stream) item 0 of 1: literal 52 where
END_STREAM was expected``). The check would need a fault that moves a
dispatch only while beats are being dropped to fail on its own.

The sign-off tool's coverage check over the sixteen top-level runs
(``signoff run signoff/dce_top.toml --only lock,design,bench,coverage -j
3``) reached 98.06% of lines (4,088 of 4,169) and 95.43% of branches (2,090
of 2,190), against 90% for each, on the bench and RTL in this tree. The
tool gave the twelve runs of ``design.json`` alone the same figures to a
tenth of a percent (98.1% and 95.4%), so the four runs of the extra bench
add few or no points. The same
check gave 97.7% (3,799 of 3,888) and 95.9% (1,850 of 1,930) on the RTL
before the lane's split into units, the history change and the merge split.
The same check on the lane bench (``signoff/dce_lane.toml``) reached 98.98%
of lines (3,390 of 3,425) and 96.70% of branches (1,844 of 1,907) on the
split lane (see `Mutant check`_).

Not run: the gate-level checks (the sign-off tool's ``gatesim``).

Mutant check
~~~~~~~~~~~~

The sign-off tool's mutant check (``signoff run CONFIG --only mutants``) draws
single-bit mutants in the RTL and needs 26 of 30 caught over all modules and
14 of 20 in control logic. The draw follows the text of each expression, so
with the RTL frozen the same mutants come back in every run, and a survivor
can only be answered by a better test.

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all modules
     - Before, control
     - After, all modules
     - After, control
   * - ``dce_lane``
     - 25 of 30
     - 14 of 20
     - 26 of 30
     - 14 of 20
   * - ``dce_top``
     - 28 of 30
     - 12 of 20
     - 30 of 30
     - 15 of 20

The top's figures are both on the frozen RTL. "Before" is the bench without
the read-tag check, the rate check and the short cases on lanes 5 to 7 of
``+test=errors``, and "after" is the bench with them. The check took 1,230 s
with three jobs.

The split of the output merge (the plan, RTL freeze and outline) moved the
draw. On the new RTL the bench of that time caught 30 of 30 and 14 of 20,
with a new survivor on lane 5 (the last row of the next table). With the
``uncompressed_metadata`` case added on lane 5, the bench in this tree
catches 30 of 30 and 15 of 20 (``signoff run signoff/dce_top.toml --only
lock,design,bench,coverage,mutants -j 3``, 1,928 s for the mutants).

Most of the survivors are mutations of the lane, and the tool mutates one
lane instance at a time, so a test must put the right stream on the right
lane. The mutation that the tool names was read in its mutated netlist. A
stuck term of an ``if`` condition drives every assignment under that
``if``, not only the signal that the tool names. The two mutants of
``have()`` below therefore also move the decoder state and the bit reader,
which is what the new cases show. The new stimulus caught these former
survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - Lane 7: ``next_tag[1]`` stuck at 0 (``dce_memory_port.sv`` line 75)
     - The read-tag check, at the third read of lane 7 in whichever run
       the tool tries first: ``read 704a2 of lane 7 tagged 38, expected lane
       tag 2`` (backpressure).
   * - Lane 6: ``step == count[2:0]`` stuck at 0 for history byte 27 and a
       one-byte step (``dce_history.sv`` line 85)
     - ``near_copy_contexts`` on lane 6. Each literal leaves byte 27 of the
       history behind, a copy that ends five or more bytes back brings a
       stale byte into p1, and the next literal is decoded with the wrong
       tree:
       ``literal 2c, expected 77`` (errors).
   * - Lane 7: ``window_fill >= need`` stuck at 1 in the ``ISLAST`` step
       (``dce_lane.sv`` line 616, in the logic of ``last``)
     - ``aligned_headers`` on lane 7. The lane reads ``ISLAST`` from an
       empty window at byte 7 and stops with ``ERROR``: ``token
       e940000000000075 (EVENT), expected e84000000c000010 (INSERT_COPY)``
       (errors).
   * - Lane 5: ``input_done`` stuck at 1 in the ``HSKIP`` step of a prefix
       code (``dce_lane.sv`` line 616, in the logic of the code-length
       clear)
     - ``aligned_headers`` on lane 5. The lane advances two bits past an
       empty window at the block-count code in byte 12 and stops with
       ``ERROR`` (errors).
   * - Lane 5: ``commit`` stuck at 0 in ``!commit_pending || commit_fire``
       (``dce_lane.sv`` line 1831, the fast distance path)
     - The rate check of ``+test=workload``: ``lane 5: 3.548 cycles a
       command symbol in a steady run, above 3``.
   * - Lane 5: the condition of the metadata step stuck at 0
       (``dce_lane.sv`` line 2335, in the logic of ``metadata_step``)
     - ``uncompressed_metadata`` on lane 5. The lane does not skip the
       metadata bytes, reads them as the next meta-block and stops with
       ``ERROR``: ``token eb40000000002ad5 (EVENT), expected
       ea40000050000005 (INSERT_COPY)`` (errors).

These survivors change nothing that the specification defines at the ports,
or only what no run within the budget can reach. Each was judged by reading
the RTL and the mutated netlist, not by a proof, because the tool's own
analysis of unused differences does not finish on a design of this size.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - Lane 4: ``limit_write || symbol_start`` stuck at 1 in
       ``limit_enable`` (``dce_lane.sv`` line 1118)
     - The limit macro then reads in every cycle. Its output is used only in
       the cycle after a read that the unmutated enable also makes (stage 1
       of a prefix symbol, stage 3 of a block-switch symbol), so the extra
       reads reach no output.
   * - Lane 4: ``insert_left[24]`` stuck at 0 while it is held
       (``dce_lane.sv`` line 3703)
     - Needs an insert of 2^24 literals or more. A valid one fills a
       meta-block of the largest size, about 67 million cycles of literals.
       A longer one is an invalid stream, and the lane stops it with
       ``ERROR`` at its insert-and-copy code before any of its literals.
   * - Lane 6: the match of ``S_RESUME_SKIP`` stuck at 1 in the logic of
       ``resume_waiting`` (``dce_lane.sv`` line 3097)
     - ``resume_waiting`` is then cleared in every state but
       ``S_RESUME_SWITCH`` once the resume bits are in the window. It is
       read only in ``S_RESUME_SWITCH``, whose own assignment takes
       precedence there, and it is clear whenever that state is entered.
   * - Lane 1: ``return_state[6]`` stuck at 1 when a save is pending in
       ``S_COMMAND`` (``dce_lane.sv`` line 3608)
     - The lane goes on to ``S_SAVE`` and ends the stream with ``SAVED``.
       ``return_state`` is read only in ``S_ALIGN``, ``S_SWITCH`` and
       ``S_CACHE_WAIT``, and every way into them writes it first, also on a
       resumed lane.
   * - Lane 6: ``pool_write_q`` stuck at 0 in the clear of ``pool_word_q``
       (``dce_table_builder.sv`` line 474)
     - Stale symbols stay in the unused fields of a table's last pool word.
       Tables start on a multiple of 12 slots and a complete code never
       indexes past its symbol count, so no decode reads them.

The history change in the design plan's list of RTL changes after the freeze
(RTL freeze and outline) altered the text of ``dce_history``, so both levels
drew some mutants afresh. On that RTL the check caught:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
   * - ``dce_lane``, bench without ``near_copy_contexts``
     - 26 of 30
     - 14 of 20
   * - ``dce_lane``, bench with ``near_copy_contexts``
     - 27 of 30
     - 14 of 20
   * - ``dce_top``
     - 29 of 30
     - 15 of 20

The lane survivor ``unknown`` stuck at 1 at the start of a copy
(``dce_history.sv``, ``unknown <= copy_unknown``) marks the bytes of every near copy invalid.
The lane then reads the tail word before the next literal that needs them,
so its tokens stay right. The lane bench's hand run now includes
``near_copy_contexts``, whose literals after near copies must not wait for
the tail word. A copy of the RTL under ``build/`` with that mutation failed
with ``near_copy_contexts: TAIL_WAIT 4928, though every copy lies within the
last 32 bytes`` (hand).

The lane's split into units (run record Lane split into units) changed the
text of the new modules, so the lane drew new mutants there. The draw also
moves a little from run to run, because a mutant is replaced only when its
proof of equivalence finishes in time. On the bench of the split (commit
8d5e64f) one run caught 25 of 30 over all modules and 16 of 20 in control
logic, and the run of the split record caught 24 and 15. ``signoff run
signoff/dce_lane.toml --only lock,design,bench,coverage,mutants -j 4`` gave
the first two rows below. The last row is the bench in this tree, from
``--only lock,design,bench,coverage -j 3`` and then ``--only mutants -j 3``
(592 s), on the same RTL:

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control
     - Lines
     - Branches
   * - Split (commit 8d5e64f)
     - 25 of 30
     - 16 of 20
     - 98.98% (3,390 of 3,425)
     - 95.18% (1,815 of 1,907)
   * - Commit f132a8f
     - 27 of 30
     - 17 of 20
     - 98.98% (3,390 of 3,425)
     - 96.70% (1,844 of 1,907)
   * - This tree, with the residency run and ``zero_distance``
     - 28 of 30
     - 19 of 20
     - 99.07% (3,393 of 3,425)
     - 96.75% (1,845 of 1,907)

The bench of commit f132a8f caught these survivors of the split's bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - 10: ``final_code == EVENT_REGION`` in ``needs_readback`` compares
       with 5 (``dce_stream_record.sv`` line 179), so ``REGION`` is raised
       without the read-back and ``ERROR`` reads record word 3
     - The read-back check: ``event REGION raised before the read-back of
       record word 3 returned`` (special), three times, at the regions of
       8, 12 and 45 words.
   * - 2: the ``S_UNCOMPRESSED_BIT`` match of the header's next state reads
       state 11 (``S_BLOCK_RECORD``) instead of 15 (``dce_header_decoder.sv``
       line 643, as the mutated netlist has it), so the return state is
       loaded in the boundary record, and only if a bit is in the window
     - ``metadata_then_uncompressed`` in the bytes run. Its uncompressed
       meta-block starts with an empty window after a metadata meta-block,
       and the lane skips its bytes as metadata: ``token da4000001800000a
       (INSERT_COPY), expected da0100000000006c (literal)`` (bytes).
   * - 96 (control): ``distance_map_valid[1]`` stuck at 0 in
       ``distance_map_other`` (``dce_command_sequencer.sv`` line 510), so
       the lane reloads a distance map row that it holds
     - The map read count: ``postfix3_direct120: distance context map read
       6 times, at most 2 for two distance types`` (hand).

Each was first shown on a copy of the RTL under ``build/`` with the fault put
in by hand, with the report above. A copy in which the bit count of
ISUNCOMPRESSED is 5 instead of 1 fails the bytes run at ``empty_last``, whose
flag is the last bit of byte 2.

The six survivors of commit f132a8f (5, 16, 31, 104, 105 and 106) were each put
by hand into one copy of the RTL under ``build/``, where a plusarg selects
the fault, and the copy ran every run of the lane bench. For mutant 5 the
elaborated design that the tool mutates has one multiplexer that clears
``distance_valid``, selected by the ``CLASS_DISTANCE`` match alone, so the
inverted match makes every build but a distance build clear the distance
slot that a distance build would take. The residency run catches three of
the six:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - 5: the ``CLASS_DISTANCE`` match inverted in the logic of
       ``distance_valid`` (``dce_tree_cache.sv`` line 478). The load of an
       insert-and-copy or literal tree clears a distance slot, which with
       eight trees resident drops a tree of the other distance type
     - The tree-load count: ``eight_distance_trees: distance tree 0 loaded
       2 times, expected once with eight slots for eight trees`` and the
       same for tree 4 (residency). Insert-and-copy types 1 and 2 drop tree
       0, and the return of type 0 drops tree 4.
   * - 104 (control): ``step == 1`` stuck at 1 for valid bit 31
       (``dce_history.sv`` line 103). A history step of 0 bytes, which only
       a dictionary word that its transform empties makes, then marks p1
       invalid
     - ``far_copies_refilled: TAIL_WAIT 384, though no literal takes a byte
       of a far copy or a dictionary word`` (residency). The hand copy,
       which changes the valid bit alone, read 366.
   * - 105 (control): ``step == 8`` inverted for valid bit 7
       (``dce_history.sv`` line 115). Bit 7 takes bit 15 in steps of one to
       four bytes, so a literal marks byte 7 invalid while byte 15 is
       unknown and byte 8 is known
     - ``far_copies_refilled: TAIL_WAIT 166, though no literal takes a byte
       of a far copy or a dictionary word`` (residency)

The mutant check of this tree gives the same three reports and leaves 16,
31 and 106 as its only survivors. These change nothing at the ports. Their
hand copies passed every run, and the runs reach the mutated logic of each:
``zero_distance`` (special) the distance of 16, the context maps with
move-to-front coding of ``literal_trees_40`` (hand) the state of 31, and
``single_symbol_codes`` (hand, bytes) the single-symbol literal code of
106.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - 16: ``copy_length[9]`` stuck at 1 in ``produced`` when the distance
       is not positive (``dce_distance_unit.sv`` line 300)
     - ``produced`` and ``fault`` are loaded in the same register stage, and
       that branch sets ``fault``. ``produced`` is read only by the commit
       (``remaining`` and ``output_position``) and by the history copy,
       which both happen only on ``commit_fire``, and ``commit_fire``
       requires ``fault`` low (``dce_command_sequencer.sv`` lines 583 and
       933 to 940), so the lane stops with ``ERROR`` either way.
   * - 31: ``state[0]`` stuck at 1 in the ``S_TREE`` match of
       ``code_alphabet`` (``dce_header_decoder.sv`` line 1089)
     - ``S_ORDER_FINISH`` (50), the last state of a context map, then also
       loads ``code_alphabet`` as ``S_TREE`` (51) does. ``code_alphabet`` is
       read only by the prefix-code reader and as the length writer's entry
       count, at the start of a code, and every code is started after a
       load of its own (``S_TYPES``, ``S_TYPE_BUILD``, ``S_TREE`` or the map
       code).
   * - 106 (control): ``~single`` stuck at 1 in ``literal_consume``
       (``dce_table_builder.sv`` line 443)
     - The builder then writes the symbol of a single-symbol literal code
       into the bank words of the slot being built, and nowhere else. A
       single-symbol code is decoded from the limit row with no bank read
       (``dce_symbol_engine.sv`` line 127), and no literal is decoded while
       a literal tree is built, so nothing reads those words.

At the top, ``step == count[4:0]`` stuck at 1 in the steps of 8 and 16 for a
byte of lane 6 has no test yet. Such a fault moves one history byte, which
only a near copy whose source is that byte, or a literal whose context takes
it, would show.

The top's figures of 30 of 30 and 15 of 20 above were taken on the RTL
before the lane's split into units, whose new modules the tool draws afresh.
With the bench and RTL in this tree, ``signoff
run signoff/dce_top.toml --only mutants -j 3`` (3,446 s) caught 26 of 30
over all modules and 14 of 20 in control logic, which are the bars. The
tool gave the same figures for the twelve runs of ``design.json`` alone, so
the four runs of the extra bench caught no mutant that the others missed.
The sixteen runs passed on the mutated netlist with no mutant selected, and
``+test=dispatch`` met the dispatch at the same steps there. These survivors
are open, and each needs a test that puts the fault on the lane that it
names:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - 3: lane 4, the case match of the map step stuck at 0
       (``dce_map_decoder.sv`` line 193, in the logic of
       ``symbol_pool_base``)
     - no test yet
   * - 4: lane 6, ``window[0]`` stuck at 1 in ``if (!window[0])``
       (``dce_header_decoder.sv`` line 283, in the logic of
       ``window_bits_fault``)
     - no test yet
   * - 7: lane 6, ``step == count[4:0]`` stuck at 1 (``dce_history.sv``
       line 114)
     - the history survivor above, no test yet
   * - 10: lane 2, ``state[4]`` stuck at 0 in ``if (memory_accept)``
       (``dce_stream_record.sv`` line 412, in the logic of
       ``state_owned``)
     - no test yet
   * - 91 (control): lane 4, ``limit_write || symbol_start`` stuck at 1
       (``dce_lane.sv`` line 722)
     - judged above as reaching no output
   * - 92 (control): lane 5, the condition of ``if (distance_map_other)``
       stuck at 0 (``dce_command_sequencer.sv`` line 1460)
     - no test yet
   * - 94 (control): lane 2, the end condition of a code-length run stuck at
       0 (``dce_header_decoder.sv`` line 1203)
     - no test yet
   * - 96 (control): lane 2, ``window_fill >= need`` stuck at 1 in the logic
       of ``simple_count`` (``dce_lane_pkg.sv`` line 238)
     - no test yet
   * - 98 (control): lane 2, bit 4 of ``mode_index`` after ``have(fill,
       input_done, 7'd32)`` stuck at 0 (``dce_header_decoder.sv`` line 1052)
     - no test yet
   * - 102 (control): lane 6, ``pool_write_q`` stuck at 0 in the clear of
       ``pool_word_q`` (``dce_table_builder.sv`` line 474)
     - judged above as reaching no output

Not covered
-----------

* The lane bench counts distance context-map reads only for
  ``postfix3_direct120`` and ``largest_parameters``, whose layout it is
  given, and only while they run without a save.
* The lane bench counts distance-tree loads only for
  ``eight_distance_trees``, and requires ``TAIL_WAIT`` to read zero after a
  stream with far copies only for ``far_copies_refilled``, because it does
  not follow the region layout or the history's valid bits of other cases.
* Lane registers 9 to 63 and the bits of ``LANE_STATUS`` other than busy and
  stream (the decoder phase) are not checked.
* The empty-window waits of ``aligned_headers`` rely on the 60 cycles between
  beats being longer than the lane's work from one byte to the next wait
  point, of which the record writes at a meta-block start (about 30 cycles)
  are the most. A lane that took longer there would still pass, and the case
  would then no longer test the wait. The case runs on lanes 5 and 7 only,
  and ``near_copy_contexts`` on lane 6 only, so the same faults in another
  lane are left to the encoder streams and the lane bench, which runs
  ``near_copy_contexts`` in its hand run and ``aligned_headers`` in its
  bytes run. The lane's bytes run relies on the same 60 cycles.
* The rate check covers the workload streams only. The lane bench prints
  the rate of every encoder stream of its vectors run but checks only the
  workload streams, and ``quality11_window22_text_markup`` (3.016 cycles a
  command symbol) runs only with ``ltok_ready`` at 60%.
* Event-queue order between streams is checked only where the bench knows
  it: ``RESIDENT`` after the final event of a lane's previous stream, queued
  streams given lanes in command order, and no refusal of a first save after
  ``RESIDENT``.
* Each stream ID is resident on one lane in the lane sweep (stream s on lane
  s mod 8), so a stuck bit of one stream's lane field is seen only when that
  lane's bit differs. Other runs put some IDs on further lanes.
* The read-back rules are judged when the bench reads an event, some tens of
  cycles after the scheduler queues it, so a read-back missing by less than
  that is not seen.
* M12 sweeps the spacing of two lanes' ends, but when two lanes owe credits
  at once the round robin can delay either stream's first credit, so the
  bench does not know which step made two dispatches meet. M13 starts its
  beats at the ``END_STREAM`` token, a few cycles after the lane raises its
  final event.
* The cycle of a dispatch is seen only through the stream's first credit,
  while no other lane owes credits. The save sweep of ``+test=dispatch``
  rests on the top's credit path from stage C to ``in_credit_*``, so if that
  path changed by a cycle its steps would move against the dispatch unseen.
  The resume sweep of ``+test=credits`` measures the beat from the credit
  itself and does not rest on that path.
* A beat without a credit for a resident stream later than position 1 is
  not tried, because the interface specification (Compressed input) does
  not allow it.
* Before commit 862cbad, a run of the top bench from a random start
  (``+verilator+rand+reset+2 +verilator+seed+7``) stopped at 4 ns with
  "ring_out_side ... while the ring is in reset". The bench set the reset
  pins low at time zero. A pin whose start value was already low has no
  falling edge, so the asynchronous clear of the reset synchronizer did not
  act, and a synchronizer that started at one was cleared only by the first
  ``ring_clk`` edge. The sideband was then cleared one edge late, after
  edge 3 instead of edge 2. The interface specification (Clocks and resets)
  counts the idle window from the pin's fall, and on silicon the clear acts
  on the low level, so the bench was at fault and not the design. The ring
  path alone (synchronizer, delay flops, both ring stages and the bench's
  ring checker) failed from 4 of 60 random starts with the old stimulus,
  each with the synchronizer's second stage at one at edge 0, and from none
  with the new one. Since commit 862cbad the bench raises every pin at time
  zero and lowers it 0.1 ns later. Seed 7 from a random start now passes
  ``+test=workload``. A copy of the RTL whose ring stages clear the sideband
  one edge late fails ``+test=resets`` (two errors, one for each ring reset
  in traffic) and the random start of seed 7, and passes
  ``+test=workload`` from the bench's own start, whose first reset finds
  the sideband at zero. These were hand builds of commit 990a24b under
  ``build/`` with the sign-off tool's options. The same level-versus-edge difference remains in
  the simulation model for any pin that is low from time zero, which the
  bench no longer drives.
* Before commit d38fbcd, the design as Yosys reads it for the mutant check
  reported register-port events at other times than the plain and coverage
  builds. Every model of the bench drew from one ``$urandom`` stream, and
  the input driver, the context memory, the window-copy engine and the test
  threads draw at the same ``core_clk`` edge. Verilator orders those
  processes differently for the Yosys netlist, so each model received other
  numbers from the first cycles on (the random responses on ``cm_rsp_*``
  during the first reset already differed at 2 ns). Memory latencies and
  credit times then moved, and ``reg_irq`` with them. In ``+test=credits``
  the second event read began one ``cfg_clk`` cycle later in the Yosys
  build, because the read-back of the save was answered 4 cycles later, and
  154 of the run's 159 events were read at other times, from 200 ns earlier
  to 1,320 ns later. The register port itself behaved the same in both
  builds. Since commit d38fbcd each model and each stream's test thread has
  a random stream of its own. Register requests are also passed to the
  driver while ``cfg_clk`` is low, and the event reader samples ``reg_irq``
  at the falling edge, because at a rising edge the order of a caller and
  the driver is not defined either. That commit also served callers in the
  order of their calls, with the turn number in a task local, which
  Verilator shared between concurrent callers, so ``+test=scheduler`` and
  both ``+test=save_random`` runs stalled at the register port. Commit
  990a24b went back to the busy flag. On that commit the verbose log of
  ``+test=credits``, 3,539 lines with every register access and memory
  request, is the same in the plain and the Yosys build (hand builds under
  ``build/``). The other runs were not compared between builds. Test
  threads that wait for the register port at the same edge still take it
  in the order in which the simulator runs them.
* The exact ``DROP_COUNT`` after a save is not predicted, because beats sent
  after the safe point are dropped.
* Scan chains and ``test_mode`` are driven only before the first reset; scan
  shift is checked by the project's own scan script.
* The rebuild figure covers the tables built in the first 4,000 cycles of
  the rebuild stream, a few of the 24 in its first header.
* R10 (256 command and 256 distance block types) and more than 32 literal
  trees (``literal_trees_40``) are not run at the top. Their headers alone
  take about 75,000 and 46,000 cycles, and the second added 8 s to the runs
  under the sign-off tool, which must finish all runs in 40 s. The
  block-switch tables and the tree slots they test lie inside the lane, so
  the lane bench runs both to their end. The top's part in them, the
  rebuild of a tree from its saved code lengths through the context-memory
  port, is exercised at the top by every resume, since a resumed lane
  rebuilds each tree on first use. The other long hand-built cases
  are closed soon after their first compressed header at the top, so a
  second back-to-back 704-symbol header runs in the lane bench only, and the
  256-tree case runs nowhere to its end.

Files
-----

.. list-table::
   :header-rows: 1

   * - Bench
     - Files in compile order
   * - ``dce_top_tb``
     - ``tb/dce_tb_pkg.sv``, ``tb/dce_tb_ring.sv``, ``tb/dce_top_tb.sv``
       (which includes ``tb/dce_top_tests.svh``, so ``tb`` is an include
       directory)
   * - ``dce_lane_tb``
     - ``tb/dce_tb_pkg.sv``, ``tb/dce_lane_tb.sv``

Survivors of the input distribution's change
--------------------------------------------

The top mutants of commit 302f7cd's RTL drew survivors 3, 4, 7, 10 and 18
over all modules (25 of 30 caught, the bar is 26) and 91, 92, 94, 96, 98 and
102 in control logic (14 of 20). The test case ``header_corners`` (a first
meta-block at window bits 16, two literal trees by block type, a distance
map of three trees, and a simple code whose NSYM field lies at byte 100) and
the ``TAIL_WAIT`` check of ``near_copy_contexts`` are aimed at survivors 4,
7, 92, 96 and 98 on the lanes that the tool names. They were seen to catch
those mutants on commit bdaa126's RTL when they stood in a run of their
own. With these checks in ``+test=errors``, ``signoff run
signoff/dce_top.toml --only lock,design,bench,coverage,mutants`` on the
bench of commit 07b4fa9 and commit 302f7cd's RTL passes: the 17 bench items, coverage of
98.1% of lines and 95.5% of branches, and mutants 27 of 30 over all modules
and 17 of 20 in control logic, by the design's own bench alone. Survivors 3,
10, 18, 91, 94 and 102 remain. Read from the RTL and the mutated netlist,
not proved, none of them reaches a port: survivor 3 because the map pool's
first word is cleared both on entry to a compressed meta-block and when the
map ends, survivor 10 because the stuck bit only matches a state that the
header decoder owns and whose next state takes priority, and 91, 94 and 102
because the values that they change are never read.

Survivor 18 inverts bit 2 of the reset value of ``wait_busy`` in the input
distribution. The register only acts on a lane that accepts input, and the
scheduler sets a lane's accept only together with its start command, which
also sets ``wait_busy``. No sequence at the ports can show it.

The same run on commit 4b55327 (the bench of commit bcf9225 and the RTL of
commit dc7e83e, run ``build/so_c17``) gave the same figures by the design's
own bench: 27 of 30 over all modules and 17 of 20 in control logic, with
survivors 3, 10, 18, 91, 94 and 102, and coverage of 98.06% of lines (4,101
of 4,182) and 95.54% of branches (2,097 of 2,195). The only mutant drawn in
the input distribution is still survivor 18, now at line 94 after commit
dc7e83e added ``credit_seen``.

Resume sweep on both input distributions
----------------------------------------

The resume sweep (see `Drop window at a resume`_) was run on two versions of
``rtl/top/dce_input.sv``: that of commit a666bec, which is unchanged in
commit cf65e52, and that of commit dc7e83e. Each was run in three builds of
the top bench with the sign-off tool's options: the plain build of its bench
check, the build with ``--coverage-line`` of its coverage check, and the
design as Yosys reads it for its mutant check, with no mutant. Commit
a666bec's version also ran in each build from all ones
(``+verilator+rand+reset+1``) and from a random start, and commit dc7e83e's
from all ones in the plain and Yosys builds and from a random start in the
plain build. The first credit came 23 cycles after the resume request in
every step of every run.

.. list-table::
   :header-rows: 1

   * - Position of the beat
     - Commit a666bec
     - Commit dc7e83e
   * - -21 to -1
     - dropped and counted
     - dropped and counted
   * - 0
     - passed to the lane
     - dropped and counted
   * - 1
     - passed to the lane
     - passed to the lane
   * - Result
     - fails in all three builds
     - passes in all three builds

On commit a666bec every build reports this error, the Yosys build 20 ns
later::

   ERROR [67888000] credits: beat of stream 12 without a credit passed to the lane, taken 0 cycles from its first credit

The Yosys build read the stream's events up to two ``cfg_clk`` cycles
later than the other builds (its first ``SAVED`` event 10 ns later), which
moved no position of the sweep. This came from the bench's shared random
stream, which commit d38fbcd replaced (see `Not covered`_).

The figures for commit dc7e83e come from run ``build/so_c17``, where the
bench check, the coverage check and both runs of the mutant check each took
the beat at position 0 as a drop and passed the one at position 1. The
figures for commit a666bec come from builds by hand under ``build/`` with the
same options.

The sweep of commit cf65e52, then in ``+test=dispatch``, seemed to pass in
the sign-off tool's plain bench build and to fail in its coverage and mutant
builds. The difference did not come from the builds. ``+test=dispatch``
is a run of the extra bench in ``signoff/dce_top.toml``, and the bench check
runs only the twelve runs of ``design.json``, so it never ran the sweep. Run
by hand on commit a666bec's input distribution with the bench of commit
cf65e52, the plain, coverage and Yosys builds gave the same steps and all
failed at position 0 (offered 22 cycles after the request, ``taken 0 cycles
from its first credit``). The bench reads the beat and ``in_credit_valid``
in one ``always`` block at the rising edge, before the design's nonblocking
updates, so the measured cycle does not rest on the build. The sweep now
runs in ``+test=credits``, which all three checks run.

One race of the bench was found and removed on the way. The test thread
queued the beat at a rising edge, where the input driver also reads the
queue. Verilator ran the thread first in every build, so the beat's cycle
did not differ, but another order would have moved every beat one cycle
later against its offset. The beat is now queued at a falling edge, which
moves every step of the sweep one cycle later than in commit cf65e52 (from
position -22 to -21 at the first step, 22 steps up to position 0 instead of
23).
