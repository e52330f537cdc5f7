Lane micro-architecture
=======================

A lane (``dce_lane``) decodes one RFC 7932 stream at a time. It reads the
compressed bytes from its two-beat input buffer, parses every header in a
sequencer of its own, decodes prefix symbols from canonical tables held in
fifteen SRAM macros, and sends literal runs, insert-and-copy lengths and
distances as tokens. The window itself is not in the lane. The window-copy
engine of the NPU resolves every copy, and the lane keeps only the last 32
output bytes that it needs for literal contexts and for the stream record.

This section describes the lane as built. Its ports, commands, events,
registers and the token, region and tail-word formats are those of the
interface specification. The macro layouts are those of the design plan,
Lane memory maps.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Input buffer
     - ``dce_input_buffer``
     - Two 256-bit beat registers, each on its own clock gate, a byte offset
       into the head beat, ``lin_ready`` and ``lin_free``.
   * - Bit reader
     - ``dce_bit_reader``
     - A 96-bit window filled with up to four bytes a cycle, one advance of
       up to 48 bits a cycle (an early advance or the late extra-bit advance),
       the count of bytes loaded and the bit position.
   * - Symbol decoder
     - ``dce_symbol_engine``, ``dce_prefix_decoder``
     - The four-stage prefix decoder shared by literal, insert-and-copy,
       distance, block-switch and context-map symbols.
   * - Code-length decoding
     - ``dce_length_code``, ``dce_length_writer``
     - The 18-symbol code-length code in flops, and the row writer that
       collects code lengths and context-map entries in a 256-bit flop row
       with the histogram of the lengths.
   * - Table builder
     - ``dce_table_builder``
     - Canonical tables from the code-length buffer, ``BUILD_WIDTH`` lengths
       a cycle.
   * - Tree cache
     - ``dce_tree_cache``
     - Residency of literal slots with their pseudo-LRU order,
       insert-and-copy rows and distance slots, the table pool, rebuilds from
       the region, and the build requests.
   * - Context model
     - ``dce_context_model``
     - Context modes of 64 literal block types, the context-map rows of two
       literal block types in flops, the context ID and the 64-way select.
   * - Distance unit
     - ``dce_distance_unit``
     - The distance ring, the distance of a code and its extra bits, and the
       static-dictionary test with the transformed word length.
   * - History
     - ``dce_history``
     - The last 32 output bytes with a valid bit each.
   * - Token queue
     - ``dce_token_queue``
     - The literal packer and a four-entry token FIFO.
   * - Memory port
     - ``dce_memory_port``
     - The context-memory request, the region base added to the offset of
       each requester, the write staging row and the read response register.
   * - Registers
     - ``dce_lane_registers``
     - The lane registers of the interface specification.
   * - Stream record
     - ``dce_stream_record`` (``u_record``)
     - Open, resume, the boundary record, save, the final event and the
       lane event, the safe points, the four record words and the faults.
   * - Header decoder
     - ``dce_header_decoder`` (``u_header``)
     - The stream header and the meta-block header fields, the region
       layout, the tree loop and the prefix-code reader.
   * - Context-map decoder
     - ``dce_map_decoder`` (``u_map``)
     - Context-map symbols and runs, and the move-to-front pass.
   * - Command sequencer
     - ``dce_command_sequencer`` (``u_sequencer``)
     - The data phase (commands, literals, distances and their commit, row
       loads, tree misses, tail-word reads), uncompressed and metadata
       bytes, block and stream ends, and the block-switch reader with the
       block types and counts.
   * - Decoder control
     - ``dce_lane``
     - The decoder state register, the merge of the unit strobes, the
       macro port muxes and the status phase.

Each macro stands behind a wrapper: ``dce_ram_bank`` (``fakeram7_128x64``),
``dce_ram_command`` (``fakeram7_256x32``) and ``dce_ram_row``
(``fakeram7_64x256``). The wrappers are placed as ``u_bank0`` to ``u_bank7``,
``u_command0`` to ``u_command3``, ``u_limit``, ``u_offset`` and
``u_length``. Large register groups with an enable (beat registers, the
context-map rows, the code-length flop row, the write staging row and the
response register) are clocked through ``dce_clock_gate``, whose test enable
is ``scan_en``. ``scan_out`` is tied low in the RTL, and the chains are
stitched by the flow.

Macro ports
~~~~~~~~~~~

Every macro has one port. While ``build_busy`` is high, the table builder owns
the write side of the banks, the command macros, ``u_limit`` and ``u_offset``,
and the decoder issues no symbol. A build is only started while no symbol is
in flight. ``u_length`` is shared in this order of priority: builder reads,
rows of a rebuild, rows from the row writer, then the move-to-front list.

.. list-table::
   :header-rows: 1

   * - Macro
     - Written by
     - Read by
   * - ``u_bank0`` to ``u_bank7``
     - builder
     - literal stage 2, one bank a symbol
   * - ``u_command0`` to ``u_command3``
     - builder
     - insert-and-copy, distance and context-map stage 2, one macro a symbol
   * - ``u_limit``, ``u_offset``
     - builder
     - stage 0 of every symbol, and stage 2 of a block-switch symbol
   * - ``u_length``
     - row writer, rebuilds, move-to-front list
     - builder, move-to-front list

Block-switch tables use fixed slot bases. Rows 48 to 63 of ``u_limit`` hold
slots 0 to 399 and rows 48 to 63 of ``u_offset`` hold slots 400 to 799. A
table of the upper half is built with its base less 400, and the lane enables
only the write of ``u_offset`` for its rows, so the builder needs no knowledge
of the split.

.. list-table::
   :header-rows: 1

   * - Table
     - Limit and offset row
     - Slots
   * - Literal block types (up to 66 symbols)
     - 42
     - 275 to 349
   * - Literal block counts
     - 43
     - 350 to 399
   * - Insert-and-copy block types (up to 258 symbols)
     - 44
     - 0 to 274
   * - Insert-and-copy block counts
     - 45
     - 675 to 724
   * - Distance block types (up to 258 symbols)
     - 46
     - 400 to 674
   * - Distance block counts
     - 47
     - 725 to 774

Symbol pipeline
---------------

Every prefix symbol passes through the same four stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - Row address to ``u_limit`` and ``u_offset``. For a literal this is
       L0: the context ID from the last two bytes, the 64-way select of the
       current context-map row, and the slot number as the row address.
   * - S1
     - The row read, 15 compares of the limits against the window head, the
       code length, the window advance and the offset select. A
       single-symbol row gives its symbol with no advance.
   * - S2
     - Index = code + offset, then the table address: bank ``index[5:3]``
       row ``4t + index[7:6]`` for a literal, macro ``(index / 3) mod 4`` row
       ``base / 12 + index / 12`` for a pool table, and row ``48 + slot / 25``
       for a block-switch table.
   * - S3
     - The table read and the field select. The symbol is used in the same
       cycle: a literal is registered as the last byte, an insert-and-copy or
       distance symbol gives its extra-bit count and the second window
       advance, so a symbol never stalls between S1 and S3. A block-switch
       symbol is registered after its 25-way select and used one cycle
       later.

Before S0 the control checks that the window holds enough bits for S1 and S3
together (15 for a literal or a block type, 31 for a context-map symbol, 39
for a distance or block count, 63 for an insert-and-copy symbol), or that the
input has ended. A window with fewer bits at the end of the input reads as
zeros, and an advance past the last bit is an error.

The last symbols of a stream usually need fewer bits than these counts, and
``lin_last`` may never come. A literal, insert-and-copy, distance or
block-switch symbol that finds a shorter window while the input buffer is
empty therefore runs first as a trial. The trial passes S0 to S3 without
advancing the window or raising a fault. One cycle after its S3 the lane adds
the code length from S1 to the symbol's extra-bit count and compares the sum
with the bits that the window held when the trial started. If they are all
there, the symbol starts again for real, provided that the decoder is still in
the state that started the trial. A literal whose tree is not resident starts
at once and takes the miss path in L1. A trial and its real start take about
twice the cycles of the symbol alone, and trials run only while the input
buffer is empty. A context-map symbol and the header fields that read ahead
(block-type and tree counts, context modes) wait for their full count,
because at least 36 bits of the meta-block's prefix codes always follow them.

Literal loop
~~~~~~~~~~~~

A literal takes exactly four cycles (L0 to L3 are S0 to S3). L0 of the next
literal follows L3, because its context needs the byte that L3 produced. L0
also registers whether the selected slot is resident. A missing tree aborts
the symbol in L1 before the window advances, and the lane rebuilds the tree
and starts the literal again.

A literal under a context-map row that is not uniform needs the last byte
(modes LSB6 and MSB6) or the last two bytes (UTF8 and signed). If one of them
is not valid in the history, the lane first reads the tail word (see
`History and tail word`_).

Commands
~~~~~~~~

An insert-and-copy symbol and a distance symbol take three cycles each in a
steady command run, so every command symbol starts S0 in S3 of the symbol
before it.

* The insert-and-copy row read (S0) overlaps S3 of the previous distance.
* In S3 of an insert-and-copy symbol whose insert length is zero, the copy
  code gives the distance context, and the distance symbol starts S0 in the
  same cycle. The row address, pool base and residency of the distance tree
  of each of the four contexts of the current type are registered one cycle
  ahead, and the context is decoded from the cell and the low symbol bits
  without an adder, so S3 only makes a one-hot select among four.
* After the last literal of an insert run, the distance symbol starts S0 in
  L3 of that literal.
* The distance is resolved in two cycles after its S3 (R1: ring, direct
  code or extra-bit distance; R2: window limit, dictionary test,
  transformed length, length checks) and committed in the third: the
  ``DISTANCE`` token, the ring, the history copy and the positions.
* The next insert-and-copy symbol starts in S3 of the distance, before the
  distance is committed, when the meta-block has at least 14 bytes left after
  the copy. A dictionary word can lengthen the copy by at most 13 bytes (a
  transform adds a prefix and a suffix of up to 13 bytes together), so the
  next command is certain to exist. The lengths of that command wait for the
  commit, so the tokens stay in order.
* A command that reuses the last distance (insert-and-copy symbols 0 to 127)
  and inserts nothing resolves that distance straight after its S3, and the
  next insert-and-copy symbol starts in that same S3. The checks use bounds
  that hold for every symbol of cells 0 and 1, because the symbol arrives
  late in S3: at least 83 bytes left in the meta-block (a copy of at most 69
  bytes and the 14-byte rule), at least 67 bits in the window (at most 4
  extra bits now and 63 for the next symbol), and a block count of the
  insert-and-copy category above 1. When the previous command's distance
  commits in the same S3, its copy is not yet taken off the bytes left, so
  the bound is then that copy plus 83 bytes. The 13 bytes of the 14-byte
  rule then cover a dictionary word of that distance, because the implicit
  command produces at most 69 bytes even as a dictionary word. When a check
  fails, the next command starts after the commit as usual.

A command with an explicit distance and no insert therefore takes six cycles
for its two symbols, and a command with an implicit distance takes three. A
command with literals takes a few cycles more, because the lengths of an
insert-and-copy symbol are added one cycle after S3.

The extra bits of an insert-and-copy or distance symbol are advanced in its
S3, straight from the table read. The insert and copy codes are formed from
the cell and the symbol bits by concatenation. A distance table holds each
symbol less the distance unit's bias, the first code with extra bits less
2^(NPOSTFIX+1), modulo 1024, written so by the lane as the builder writes the
pool and the single-symbol field of the limit row. The extra-bit count is then
the stored value shifted right by NPOSTFIX + 1, or zero when bit 9 is set, and
the bias is added back when the symbol is registered for R1. The bit reader
shifts its window by the early advance and by the extra-bit advance in two
shifters and picks one with a select that comes from flops.

Block switches
~~~~~~~~~~~~~~

When the block count of a category reaches zero before its next symbol, the
block-switch reader decodes the block type symbol and the block count symbol
through the same pipeline (rows 42 to 47, tables in rows 48 to 63) and adds
the extra bits of the count. A block switch takes about twelve cycles. The
literal context-map row, the insert-and-copy tree and the distance map row of
the new type are then made ready before the next symbol of that category.

The lane holds the distance context-map rows of two distance block types in
flops, the row in use and the one used before it. A distance of either type
reads nothing from the region. A distance of a third type reads its row (one
word of the distance context map) into the flops of the older one. Both rows
are dropped at every meta-block header and at a resume.

Headers
~~~~~~~

Header fields are read one field a cycle from the window. The code-length
code lengths are read one a cycle, the code-length code is built in 18
cycles, and code lengths are then decoded one symbol a cycle. A repeat code
(16 or 17) takes a second cycle for its run length and the code space it
uses, because that arithmetic does not fit behind the decode. A code-length
code length normally waits for 4 bits in the window and a code length for 8
(five for the code and three for a repeat). With fewer bits either goes on
once a check one cycle later has found its own length within the bits held,
and no bit has been taken since. This matters when the data after the
stream's last prefix code take no bits, so that a code length ends the stream
(test case ``code_lengths_at_end``). A run of zeros
skips to the end of the row in one cycle, a run of a non-zero length writes
one length a cycle. Simple prefix codes write their two to four lengths row by
row. Each finished row is written to ``u_length`` and, for a saved tree, to
the stream's region.

The lengths of a tree go to one half of ``u_length`` while the builder builds
the previous tree from the other half. The histogram of the lengths is counted
in the row writer and handed to the builder with the start. The next tree is
begun only once the builder has taken the start.

A context map is decoded with its own prefix code (built in the pool as a
table of row 32) into the region, 32 entries a word. Each map symbol is
registered after its table read and applied in the next cycle, to keep the
run arithmetic off the read, so a map symbol takes five cycles. When the inverse
move-to-front bit is set, the lane makes a second pass over the map words in
the region. The move-to-front list is kept in rows 0 to 7 of ``u_length``,
one byte an entry. An entry below 32 takes three cycles, and an entry in row
``r`` takes about ``2r + 4`` cycles.

State machines
--------------

Decoder control
~~~~~~~~~~~~~~~

The decoder control is one state machine with two helper machines, the
prefix-code reader (in ``u_header``) and the block-switch reader (in
``u_sequencer``). The state register stays in ``dce_lane``. Every state
belongs to one of the units ``u_record``, ``u_header``, ``u_map`` and
``u_sequencer``, which works out the next state while the lane is in it. A
fault or a close then takes precedence, as before. The groups below are
those of ``LANE_STATUS`` and do not follow the units.

.. list-table::
   :header-rows: 1

   * - Group
     - States
     - Work
   * - Stream
     - ``S_OPEN*``, ``S_RESUME_*``, ``S_STREAM_HEADER``
     - Open writes the tail word with a count of all ones and reads it
       back. Resume reads the
       record, skips the bit offset and rebuilds the block-switch tables.
       The stream header gives WBITS.
   * - Meta-block header
     - ``S_BLOCK_START`` to ``S_HEADER_WAIT``
     - Writes the boundary record, then ISLAST, MNIBBLES, MLEN, metadata and
       uncompressed headers, the block types and counts of the three
       categories, NPOSTFIX and NDIRECT, context modes, the two context maps
       and all prefix codes.
   * - Data phase
     - ``S_COMMAND`` to ``S_COMMIT_WAIT``
     - Insert-and-copy symbols, literals, distances, block switches, row
       loads, tail-word reads and rebuilds.
   * - Uncompressed and metadata
     - ``S_UNCOMPRESSED``, ``S_METADATA``
     - One byte a cycle.
   * - Ending
     - ``S_BLOCK_END``, ``S_STREAM_END``, ``S_SAVE*``, ``S_FAIL``,
       ``S_STOP``, ``S_CLOSE``, ``S_FINAL``, ``S_EVENT``
     - End tokens, the record of a save, the final ``EVENT`` token, the
       token drain and the lane event.

``LANE_STATUS`` bits 19:16 report the group of the current state.

.. list-table::
   :header-rows: 1

   * - Value
     - Decoder phase
   * - 0
     - Idle
   * - 1
     - Open, resume or stream header
   * - 2
     - Meta-block header
   * - 3
     - Data phase of a compressed meta-block
   * - 4
     - Uncompressed meta-block
   * - 5
     - Metadata
   * - 6
     - Saving
   * - 7
     - Ending: stream end, fault, firmware path, close or final event

``LITERAL_COUNT`` counts literals of the literal loop, that is the literals
of insert runs. Bytes of uncompressed meta-blocks are not counted.
``INPUT_WAIT`` counts the cycles in which the lane is busy and not in a final
state, and the window holds fewer bits than its current step can need while
the input has not ended. Cycles of a trial decode count.

Other units
~~~~~~~~~~~

* Row writer: idle, set (one length of a simple code), run (zero runs skip,
  other runs write one entry a cycle), flush (the row to ``u_length`` and to
  the region), finish (the rows left and the histogram word). A run ends at
  the last row of its tree or map, because a run past the alphabet or the map
  is found as a fault only in the cycle in which the writer takes it.
* Tree cache: idle, reload (read the rows of the saved tree into
  ``u_length``, then its histogram word, which stays in the response register
  until the build starts), choose (pick the target and give it up), place
  (pool allocation), start, wait (for ``build_done``).
* History: idle, phase (the copy length modulo the distance), copy (four
  bytes a cycle).
* Memory port: one request at a time, held until ``lcm_req_grant``. A write
  sends its four flits from the staging row in the four cycles after the
  grant, and no request is made until the last flit has left. Reads carry
  tags 0 to 7 in issue order, and responses are taken in order. Every unit
  requests with a word offset in the region, and the port adds the region
  base once as it takes the request.

Context-memory region
---------------------

Words 0 to 4 hold the stream record and the tail word. The lane uses no
word between 5 and 7. From word 8 up the region holds what the lane writes
during a meta-block header and reads back after a save or on a tree miss.

.. list-table::
   :header-rows: 1

   * - Word offset
     - Contents
   * - 8 + 8c
     - Block-type code of category c (0 literal, 1 insert-and-copy, 2
       distance): its histogram word, then up to five length rows
   * - 14 + 8c
     - Block-count code of category c: its histogram word, then one row
   * - 32
     - Literal context map, 64 entries of one byte a literal block type,
       32 entries a word (2 x NBLTYPESL words)
   * - 32 + 2 NBLTYPESL
     - Distance context map, four entries a distance block type
       (ceil(NBLTYPESD / 8) words)
   * - M = 32 + 2 NBLTYPESL + ceil(NBLTYPESD / 8)
     - Literal trees, five words each: the histogram word and four rows
   * - M + 5 NTREESL
     - Insert-and-copy trees, twelve words each: the histogram word and 11
       rows
   * - M + 5 NTREESL + 12 NBLTYPESI
     - Distance trees, 1 + ceil(A / 64) words each, where A = 16 + NDIRECT +
       (48 << NPOSTFIX)

A length row holds 64 four-bit code lengths in the layout of ``u_length``. A
histogram word holds the number of symbols of code length L in bits
10L-1 : 10L-10, for L from 1 to 15. A single-symbol code is saved as that
symbol with length 1 and all others 0.

The region must hold at least 8 words at open (the record and the tail
word), at least 32 words at the start of each compressed meta-block header,
at least M words once NTREESL is read, and at least

  M + 5 NTREESL + 12 NBLTYPESI + (1 + ceil(A / 64)) NTREESD

words once NTREESD is read. A region that is too small ends the stream with
``REGION``. The largest meta-block (64 literal types, 256 types and trees
elsewhere, A = 520) needs 7,104 words.

Stream record
-------------

The record is four context-memory words. Word 0 holds the 32 history bytes,
byte 31 (the most recent) in bits 255:248. Multi-byte fields are little
endian, and packed arrays put entry 0 in the lowest bits.

.. list-table:: Word 1
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Valid bit of each history byte. Bytes before the stream start are
       valid zeros. A record written by firmware must set their bits too,
       because otherwise a stream that has output fewer than two bytes and
       no ``DISTANCE`` token waits for ever on the tail word.
   * - 127:32
     - Distance ring, four 24-bit distances, the last in 55:32
   * - 159:128
     - Input byte position of the next unread bit
   * - 162:160
     - Bit offset of that bit in its byte
   * - 194:163
     - Output position (bytes)
   * - 226:195
     - ``DISTANCE`` tokens sent
   * - 231:227
     - WBITS
   * - 234:232
     - Phase (table below)
   * - 235
     - ISLAST of the current meta-block
   * - 237:236
     - Bytes output since the last ``DISTANCE`` token (0, 1, or 2 for two
       or more). It is 2 before the stream's first ``DISTANCE`` token.
   * - 255:238
     - Zero

.. list-table:: Word 2
   :header-rows: 1

   * - Bits
     - Field
   * - 24:0
     - Meta-block bytes left after the current insert run (bytes left to copy
       or skip in an uncompressed or metadata meta-block)
   * - 49:25
     - Literals left in the current insert run
   * - 74:50
     - Copy length of the current command
   * - 75
     - The command uses the last distance (insert-and-copy symbols 0 to 127)
   * - 99:76
     - NBLTYPES less one, 8 bits each for literals (83:76), insert-and-copy
       and distances
   * - 123:100
     - Current block type of each category
   * - 147:124
     - Previous block type of each category
   * - 222:148
     - Block count left in each category, 25 bits each (a category with one
       type holds 2^24)
   * - 230:223
     - NTREESL less one
   * - 238:231
     - NTREESD less one
   * - 240:239
     - NPOSTFIX
   * - 244:241
     - NDIRECT >> NPOSTFIX
   * - 255:245
     - Zero

Bits 75:25 of word 2 are not used in phases 2, 5 and 6.

.. list-table:: Word 3
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - Context mode of literal block type t in bits 2t+1 : 2t
   * - 152:128
     - MLEN of the current meta-block
   * - 255:153
     - Zero

.. list-table:: Phases
   :header-rows: 1

   * - Value
     - Phase
     - Resume continues with
   * - 0
     - Stream start
     - the stream header
   * - 1
     - Meta-block boundary
     - the meta-block header (words 2 and 3 are not used)
   * - 2
     - Command boundary
     - an insert-and-copy symbol, or first its block switch
   * - 3
     - Insert run
     - the next literal of the run
   * - 4
     - Distance
     - the distance of the current command
   * - 5
     - Uncompressed meta-block
     - the next byte to copy, also with no byte left. The resume then goes on
       to the block end.
   * - 6
     - Metadata
     - the next byte to skip, also with no byte left. The resume then goes on
       to the block end.

Safe points, save and resume
----------------------------

A safe point is a state in which the lane has consumed a whole number of
symbols and holds nothing that the record cannot express: before the stream
header, at a meta-block boundary before the boundary record is written, and
in the data phase before an insert-and-copy symbol, a literal or a distance
(before or after the block switch that it needs), and between bytes of an
uncompressed or metadata meta-block. A header is never a safe point.
``lctl_safe`` is high in a safe state only while a save is pending, that is
in the cycle in which the lane takes the save. A save that arrives on
``lctl_cmd`` is noted one cycle later, when the lane may already have left
the safe state for a header or a block switch that needs more input, so a
safe state in the cycle of the command is not shown.

A save is taken at the next safe point. Until then the lane keeps accepting
and decoding input. A busy lane always takes a beat into a free buffer, also
after its safe point, so a credited beat never waits. At the safe point it
waits for the history and the
pending distance commit, flushes the literal packer, writes the four record
words, discards every unread beat (without ``lin_free``), waits until the
token queue is empty and the read-back of record word 3 has returned (see
`Context-memory ordering`_), and raises ``SAVED`` with the
byte position of the next unread bit. The record keeps the bit offset in
that byte, so the NPU resends from that byte and the lane skips the offset on
resume.

A resume reads the record, restores the state, marks every tree non-resident
and rebuilds the block-switch tables of the current meta-block from the
region before it continues. Beats are taken while the record is read, but the
window is filled only once the input position has been restored. Literal
rows, distance map rows, literal trees,
insert-and-copy trees and distance trees are loaded again on first use.

The lane writes the record for the boundary at the start of every meta-block,
before it reads ISLAST. If the header then asks for the firmware path (more
than 64 literal block types) or the region is too small, that record already
holds the input position, history, distance ring and positions as they were
at the boundary. The lane then sends the ``EVENT`` token, drains its tokens
and raises ``FIRMWARE`` or ``REGION`` with the byte position of the meta-block's
first bit, once the read-back of record word 3 has returned.

Context-memory ordering
-----------------------

The context memory executes requests in order but has no latency bound, so
the lane uses a read as a fence wherever another agent acts on what it wrote.

* At open the lane writes the tail word with a count of all ones, then reads
  the tail word back and starts the stream header only when the response has
  arrived. No token can leave before it, except the ``EVENT`` token of a
  close, so the window-copy engine cannot write a count that the open write
  then overwrites.
* Before ``SAVED``, ``FIRMWARE`` and ``REGION`` the lane reads back word 3 of
  the record, after the last record write has left the port, and raises the
  event only when the response has arrived. The record is then in the
  context memory whatever its latency. A ``REGION`` at open with a region of
  fewer than 8 words has no record and no read-back.
* A close, like every other final event, waits until no context-memory
  request is pending and no read response is outstanding, so a late
  response (a tail-word read, for example) never reaches the next stream of
  the lane.

These are rules of the protocol models (Decisions). The testbench cases M5,
M9 and M10 taken from the models would show them on the RTL, but neither
testbench holds context-memory writes or responses back long enough to run
them yet, so the read-backs have been run only with the lane testbench's own
grant and answer delays.

Trees and tables
----------------

Literal trees
~~~~~~~~~~~~~

With NTREESL up to 32, tree ``t`` always lives in slot ``t``. The context-map
rows then hold tree numbers as slot numbers, and a slot that is not valid
(after a resume) is rebuilt on use. All trees are built during the header.

With NTREESL above 32, trees 0 to 31 are built during the header into slots 0
to 31. A row load then looks every entry up in the 32 slots, one entry a
cycle in three registered steps (the tree number, the slot, the entry write),
and marks the entries whose tree is not resident. A tree is resident in one
slot at most, so the matching slot is OR-encoded. A literal on an entry that
is not resident reads the tree number from the map in the region, and the
tree cache rebuilds the tree from the region into the slot that a 31-bit
pseudo-LRU tree names. Each use of a slot points the five nodes on its path
at the other half. After every rebuild both context-map rows are loaded again,
because an entry may point at the slot just replaced.

Command and distance tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows 32 and 33 hold the insert-and-copy trees of two block types. The tree of
type 0 is built during the header, and other types are rebuilt from the
region on their first command, into the row that does not hold the previous
type. Rows 34 to 41 hold up to eight distance trees, named by tree number.
Distance trees are built on the first distance that uses them. A new distance
tree takes a free slot first, then a slot whose tree the current type does
not use, then the next slot in turn.

Pool
~~~~

Command and distance tables share the 3,072-slot pool, allocated in units of
12 slots by a bump pointer. A single-symbol code takes no space. When a table
does not fit, the tree cache drops tables in up to three passes and moves the
pointer to the end of the highest table left after each, found by a scan of
one table a cycle (12 cycles a pass): first every table
not used by the current block types, then all but the current
insert-and-copy table, then all. A dropped table is rebuilt on use, which
costs rate and never correctness. The pool is emptied at every meta-block
header.

History and tail word
---------------------

Each history byte has a valid bit. A literal or an uncompressed byte is valid.
A copy with a distance of at most 32 copies bytes and their valid bits from the
history, four bytes a cycle. A copy longer than 32 bytes first finds its phase
(the length less 32, modulo the distance, two quotient bits a cycle) and then
copies the last 32 to 63 bytes. A copy with a longer distance, or a dictionary
word, writes invalid bytes, 16 or 8 a cycle while that many are left and then
up to four, so it takes at most four cycles and fits within a command. The
engine takes at most about 30 cycles for a long near copy, and the next
literal and the next commit wait for it.

When a literal needs a byte that is not valid, the lane flushes its literal
packer, reads the tail word, and repeats the read 16 cycles later until the
count in bits 255:192 equals its own count of ``DISTANCE`` tokens. It then loads the 24
bytes into the history: bytes 8 to 31 if no byte has been output since the
last ``DISTANCE`` token, or bytes 7 to 30 if one literal has. Cycles spent on
this are counted in ``TAIL_WAIT``.

Tokens and events
-----------------

Literals are packed up to six to a ``LITERALS`` token. A partly filled token
is sent at the end of each insert run and uncompressed meta-block, before a
tail-word read, and when the lane stops. ``END_STREAM`` is sent as soon as
the padding bits of the last byte of the last meta-block have been read,
without waiting for ``lin_last``. ``END`` follows the ``END_STREAM``
token. ``FIRMWARE``, ``REGION``, ``ERROR`` and ``CLOSED`` are each preceded by
an ``EVENT`` token with the same code and information. ``SAVED`` has no token,
so the token stream continues without a break after the resume.

.. list-table::
   :header-rows: 1

   * - Event
     - Information
   * - ``END``
     - Stream length in bytes (the position after the padding of the last
       byte)
   * - ``SAVED``
     - Byte that holds the next unread bit
   * - ``FIRMWARE``, ``REGION``
     - Byte that holds the meta-block's first bit (0 for a region of fewer
       than 8 words at open, which leaves no record)
   * - ``ERROR``
     - Byte that holds the next unread bit when the fault was found
   * - ``CLOSED``
     - Byte that holds the next unread bit

A fault is acted on one cycle after it is found, to keep the fault logic off
the decode paths. The lane starts nothing in that cycle, so the ``EVENT``
token follows the last token sent before the fault. A command whose distance
was decoded before the fault still sends its ``DISTANCE`` token: when the
fault is found while that distance waits for its commit (for the history
engine or token room), the commit is made in the failing state and the
``EVENT`` token follows it. Because of that delay, a
``REGION`` or ``FIRMWARE`` stop is held while a fault is pending, and the
``FIRMWARE`` stop is taken one cycle after NBLTYPESL is read, from the
registered count. A field read past the end of the input then ends the
stream with ``ERROR``. An uncompressed byte is sent only while the window
holds a whole byte. The lane finds a stream
invalid, and sends an ``EVENT`` token with code 5, on: a reserved WBITS value, a zero top nibble or top byte in MLEN or MSKIPLEN, a
set reserved bit, non-zero padding bits, a simple-code symbol out of range or
repeated, a code-length code that is neither complete nor single, a prefix
code whose lengths over- or under-fill the code space or repeat past the
alphabet, a context-map run past the map, an insert length larger than the
bytes left in the meta-block (before its ``INSERT_COPY`` token), a ring
distance below 1, a dictionary reference with a copy length outside 4 to 24
or a transform above 120, a copy or dictionary word longer than the bytes left
(before its ``DISTANCE`` token), and an advance past the end of the input.
Input bytes after the last meta-block also end the stream with ``ERROR`` when
they reach the lane before its ``END_STREAM`` token, an outcome that the
interface specification leaves free.

Decisions
---------

These choices were made in the lane where the plan or the interface leaves
room.

* The insert-and-copy and distance rows are read from ``u_limit`` and
  ``u_offset`` like every other row, not kept in flops. The row read overlaps
  the last stage of the previous symbol, so the three-cycle symbol rate holds
  without about 1,900 flops of row copies.
* Literal trees 0 to 31 and the insert-and-copy tree of type 0 are built
  during the header, from the lengths already in ``u_length``. Distance trees
  and other insert-and-copy trees are built from the region on first use.
* Every saved tree has a histogram word, so that a rebuild does not have to
  count 64 lengths a cycle.
* The boundary record is written at every meta-block start (four writes), so
  the firmware path needs no snapshot registers.
* The context modes and MLEN are in record word 3, so the region needs no
  header word.
* The ``DISTANCE`` count in the record is 32 bits. The lane compares it with
  the 64-bit tail count, whose upper half must be zero.
* The input position is kept as bytes loaded into the window less the bits
  still in it, so no adder sits on the advance path.
* ``lin_free`` is pulsed for a beat that decoding has emptied, not for beats
  that a save or close discards.
* A command that follows a distance starts before the distance is committed
  only when at least 14 bytes are left, so no speculative advance needs to be
  undone.
* A close is taken at once in any state but the final ones, and work already
  in flight (a build, a reload, a record write) finishes before ``CLOSED``.
* A symbol at the end of a stream is found to fit with a trial decode, not
  with a compare of its code length between the S1 row read and the window
  advance, where the lane has no slack. The trial adds registers on the code
  length and the extra-bit counts only.
* The block-switch tables are rebuilt as soon as a stream is resumed into a
  compressed meta-block, because every block switch needs them. All other
  tables wait for first use.
* Read responses are taken in the order of the reads. ``lcm_rsp_tag`` is not
  used, because the context memory answers in order and the lane has reads
  of one unit in flight at a time.
* Each history step copies four bytes. Two bytes a step would save about a
  thousand cells, but a copy longer than twelve bytes would then delay the
  next command of a steady run. The invalid bytes of a far copy need no
  source byte, so they are shifted in 16 or 8 at a time, at a cost of about
  500 cells (Yosys on ``dce_history`` alone), and a far copy of 16 to 31
  bytes no longer holds up the next commit.
* ``BUILD_WIDTH`` is 8, the smallest builder, because the lane is far above
  its cell estimate. A 256-symbol literal tree then takes at most 512 cycles
  to build (the table builder specification gives the figures).
* A command with an implicit distance and no insert starts the next command
  in its own S3 on bounds that hold for every such symbol, rather than on its
  actual copy length, so that the late symbol stays off the start logic. A
  command with a copy close to the end of the meta-block falls back to the
  start after the commit.
* Distance tables are stored biased, so the extra-bit count needs no
  subtractor between the table read and the window advance. The bias is
  fixed for a meta-block, and the pool is emptied at every header, so no
  table outlives its bias.
* Literal slots are replaced in pseudo-LRU order (31 bits) rather than true
  LRU order (32 five-bit ages). The choice affects only which slot a rebuild
  takes, never the tokens.

Size and timing
---------------

The cell counts below come from the synthesis step of the lane flow
(ORFS yosys with the lane configuration, hierarchical, ASAP7 slow corner, all
three threshold voltages), before placement buffering. The first column is the
lane as it stood before the rate, timing and area work, with ``BUILD_WIDTH``
16. The second is the present RTL with ``BUILD_WIDTH`` 8. Both include the
fifteen macros in the total.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
   * - Decoder control
     - 21,675
     - 22,172
   * - Table builder
     - 10,656
     - 8,564
   * - Tree cache
     - 9,064
     - 6,392
   * - History
     - 7,160
     - 7,070
   * - Context model
     - 6,032
     - 5,865
   * - Row writer
     - 4,466
     - 4,400
   * - Symbol decoder
     - 4,181
     - 4,177
   * - Distance unit
     - 3,829
     - 3,746
   * - Bit reader
     - 3,176
     - 3,128
   * - Input buffer
     - 3,153
     - 3,153
   * - Memory port
     - 2,583
     - 2,743
   * - Code-length code
     - 1,673
     - 1,733
   * - Token queue
     - 1,518
     - 1,518
   * - Lane registers
     - 1,221
     - 1,232
   * - Lane
     - 80,409
     - 75,915

The lane area falls from 18,016 to 17,463 um2, of which 8,690 um2 are the
macros. The savings are the builder at width 8 (2,100 cells), the tree cache
(2,670 cells: pseudo-LRU order, a serial scan for the top of the pool, and
the reload histogram taken from the response register) and the region base
added once in the memory port. The decoder control grew by about 500 cells
for the registered distance candidates, the symbol bias on the pool writes,
the pipelined row lookup and the read-backs. The lane is still about three
times the plan's 26,000 cells, so the outline must be sized from these
figures. The remaining cuts with a known saving are listed in `Open items`_.

Setup timing was measured with OpenROAD on the lane flow placed through
detailed placement (``3_place``, estimated placement parasitics, ideal
clocks, slow corner, 30 ps uncertainty, the lane SDC), before any timing
repair. The before figures are from the lane flow's placement of the earlier
RTL. The after figures are from a placement of the present RTL with the same
flow configuration in a private work area.

.. list-table::
   :header-rows: 1

   * - Placed lane
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - Before
     - -628
     - -191,066
     - 1,758
   * - After
     - -154
     - -14,676
     - 246

Before, the worst path ran from the command table read through the field
select, the distance extra-bit subtraction, the advance gating and the window
shifter (1,824 ps against 1,197 ps required). The pre-biased distance
symbols, the insert-and-copy extra-bit table, the late select in the bit
reader, the registered distance candidates, the split fault register, the
three-step row lookup, the registered map symbol and the one-hot code-space
cost removed those paths. The worst path left is the same table read into the
window shifter through the insert-and-copy extra-bit table (1,345 ps against
1,191 ps). The next are the start of a symbol in S3 of the one before (about
-55 ps at the row address and -45 ps at the stage 1 registers of the symbol
pipeline), the distance of R1 (-36 ps) and the token queue entries (-23 ps).
These figures come before the flow's timing repair, and no later stage has
been run on this RTL.


Verification status
-------------------

Every change was run on all 56 cases of the test vectors with a scratch bench
that models the context memory and writes the tail word after each
``DISTANCE`` token, once with ``ltok_ready`` always high and once with
``ltok_ready`` at 70%, input gaps and a save and resume every 19 tokens. All
pass. The scratch bench is not part of the repository.

.. list-table::
   :header-rows: 1

   * - Figure (scratch bench, workload cases)
     - Before
     - After
   * - Cycles per literal in literal runs
     - 4.00
     - 4.00
   * - Cycles per command, explicit distance, no insert
     - 6
     - 6
   * - Cycles per command, implicit distance, no insert
     - 4
     - 3
   * - Cycles per command symbol over the command runs
     - 3.16
     - 3.03

The figure over the runs includes the few commands that wait for a block
switch, a tree or the end of the meta-block. Every other command symbol takes
three cycles.

The lane testbench passes all nine of its runs (vectors, hand, stalls with
seeds 1 and 2, save with seeds 1 and 2, special, registers and history), and
the four-state reset simulation of the lane passes. The top-level testbench
passes its workload, trees, history and credits runs on the present lane,
with ``cycles_per_literal`` 4.000, ``cycles_per_command`` 2.811 at ``tok_``,
``rebuild_cycles`` 326 and ``build_width`` 8. The other top-level runs were
not run. A resume from a record written by firmware has not been run.

Open items
----------

* Setup timing at the slow corner still fails at placement, on the window
  advance after an insert-and-copy symbol. A later placement of the RTL
  before the masked row fields, with the present flow configuration, gave
  -95.6 ps and -8,569 ps over 161 endpoints, its worst paths starting at a
  command table read. RTL that moves the late symbol behind a last 2:1
  select (the start, row address and pool base of
  S3, stage 1 and literal registers loaded without the start, a second pick
  of the symbol for the extra bits, the direct-code bounds of R1 in
  registers, and three forms of the window shifter) passed both testbenches
  and the mutants check, but four placements of it gave -134 to -228 ps and
  -14.6 to -20.2 ns, so it is not in the RTL. Synthesis maps every module
  with its inputs taken as early, so it does not keep a late signal behind
  the last select, and the same S3 logic reached the row address with
  slacks from -6 to -112 ps in those four placements. A change of this kind
  can be judged only with timing repair at placement or a synthesis that
  sees the macro and module arrival times.
* The read-back rules have not been run against a context memory that holds
  writes or responses back (model cases M5, M9 and M10).
* Area cuts not made, with their estimated saving: a circular history with a
  head pointer (about 1,000 cells, but the record and the context bytes then
  need a rotation), write data held by each requester until its last flit
  instead of the 256-bit staging row (about 700 cells, and the row writer and
  record writes then wait for the flits), and the context modes kept with the
  row tags instead of 128 flops (about 350 cells, but the modes must then be
  saved in the region during the header).
