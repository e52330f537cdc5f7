Laudanum-DCE design plan
========================

Laudanum-DCE decodes eight RFC 7932 (Brotli) streams at once, one in each of
eight identical lanes, and sends literals and insert, copy and distance
commands to the NPU's window-copy engine. It runs at 800 MHz in ASAP7 and is
built as two levels: ``dce_lane``, hardened once and placed eight times, and
``dce_top``, which holds the spine logic between the two rows of lanes. The
ports, formats and registers are given in the interface specification. This
document gives the pipeline, the memories, the floorplan and the clocking.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Literal loop
     - p1 and p2 select the tree of the next literal, so one literal needs
       context ID, row read, index and bank read in turn
     - 4 cycles a literal
   * - Command symbols
     - compare and advance, table read, extra bits
     - 3 cycles a symbol
   * - Table build, 256 symbols
     - at most 15 passes of 256 / ``BUILD_WIDTH`` cycles, plus 6
     - 486 cycles at ``BUILD_WIDTH`` = 8, bound 512
   * - Lane macros
     - 8 x 361 + 4 x 351 + 3 x 1,556 um2
     - 8,962 um2
   * - Lane standard cells
     - lane flow synthesis, about 76,000 cells
     - about 9,300 um2
   * - Lane outline
     - (cells + macros + repair and hold margin) / 0.52
     - 219.456 x 174.96 um
   * - Die
     - 4 lanes, 3 channels of 10 um and 6 um edges wide; 2 lanes, the
       84 um spine and 6 um edges high
     - 919.8 x 445.9 um (2.06 : 1)
   * - Spine
     - 1,680 east-west wires on M4 and M6 at 55 % track use
     - 84 um
   * - Port budgets
     - from the mean clock arrival at the port registers, as the
       specification's limits give them
     - ``in_`` 500 ps, ``cm_`` 680 ps, ``tok_`` 560 ps, ring 500 ps,
       register port 4 ns
   * - Setup margin
     - period less uncertainty (30 ps core, 25 ps ring, 200 ps cfg) and 5 %
       OCV on cells and nets, 10 % on the typical-only SRAM views
     - about 1,160 ps of the core period for logic and wire

The plan of record sized the lane at about 26,000 cells and 184 x 145 um.
The first synthesis of the full lane gave about three times that cell count,
so the outline has been sized again from the placed lane, and the die has
grown with it.

Command rate
~~~~~~~~~~~~

A lane must sustain one command or distance symbol in three cycles. The rate
is taken over the steady command runs of a stream at ``ltok_``. A run is at
least 16 consecutive ``INSERT_COPY`` and ``DISTANCE`` tokens with no literal
between them, and it lasts from the cycle after its first token is taken to
the cycle in which its last token is taken. Each token counts as one symbol,
so a command whose distance is implicit counts two symbols for the one that
it decodes. The rate of a stream is the counted cycles of its runs divided by
their tokens after the first, and it must be at most 3.0.

Every cycle of a run is counted except the stalls below, which wait on other
agents or have their own limit. A cycle with more than one of them is left out
under the first in the table.

.. list-table::
   :header-rows: 1

   * - Stall
     - Cycles left out
   * - Output
     - ``ltok_valid`` is high and ``ltok_ready`` is low.
   * - Tail word
     - From the request of a tail-word read to the answer that carries the
       lane's count of ``DISTANCE`` tokens. The read-back at open is not a
       stall.
   * - Input
     - ``INPUT_WAIT`` counts while the lane holds no unread beat.
   * - Rebuild
     - From the request of the first word of a saved tree to the cycle in
       which ``BUILD_COUNT`` counts its table.

The counted cycles therefore include block switches, distance map rows read
from the region, the history steps of each copy, the refill of the bit
window, and the three cycles of each rebuild in which the tree cache starts
the reload and hands the table back.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from commit 9032049 on, the RTL of the first full pass at
both levels. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded with it under RTL changes after the freeze.

The outline is derived from the routed lane of that pass (run R1), which
holds 10,519 um2 of standard cells, taps and repair buffers included, and
8,962 um2 of macros in a core of 37,549 um2:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Lane core
     - (10,519 + 8,962) um2 / 0.52, on the site and track grid, with a
       1.08 um margin
     - 217.3 x 172.8 um, 51.9 % routed
   * - Lane outline
     - core and margins, 0.432 um grid in x, 2.16 um in y
     - 219.456 x 174.96 um
   * - Die
     - 4 x 219.456 + 3 channels of 10 um + 2 edges of 6 um wide;
       2 x 174.96 + 84 um spine + 2 edges of 6 um high
     - 919.824 x 445.92 um (2.06 : 1), channels 10 um

RTL changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The decoder control of ``dce_lane`` was split into four modules
  (``u_record``, ``u_header``, ``u_map``, ``u_sequencer``) with no change of
  function. It held 22,101 of the lane's 75,570 synthesized cells (29%) in
  one module, which the floorplan could not place as units and the area
  report could not break down. ``make check-lane-split`` proves the new
  lane equivalent to the lane of commit e96ba91, the last before the split,
  which already has the history change listed below. The proof has
  completed (run record Lane split into units, Equivalence).

* The history engine shifts in the invalid bytes of a far copy or a
  dictionary word 16 or 8 at a time (``dce_history``), so that a far copy
  takes at most four cycles and no longer delays the commit of the next
  distance. The lane bench's vectors run read 3.044, 3.001 and 3.019 cycles a
  command symbol before it on ``quality5_window24_generic_markup``,
  ``quality9_window24_generic_utf8`` and ``quality11_window16_generic_utf8``,
  and 2.947, 2.980 and 2.996 after it.

* The output merge is split into a queue instance beside each hub and a port
  stage by the ``tok_`` pins, which takes ``tok_ready`` alone and holds a
  skid entry (Laudanum-DCE top level, Output merge). In the top's second
  routed pass (Top sign-off, second pass), 4,034 cells with 20,614 pins stood
  in one 50 x 25 um patch beside the ``tok_`` pins, with 2,473 router
  violations, 549 shorts, 349 DRC markers and 108 LVS shorts there. The
  queues, the slot packing and the port register all stood at that point,
  and ``tok_ready`` reached every queue register.

* The arbiter's response port registers (``rsp_tag``, ``lane_rsp_data``)
  take the context-memory port in every cycle, without a clock gate. Their
  gate was enabled from ``cm_rsp_valid`` and was clocked ahead of its
  registers by its own branch of the tree, so the enable missed setup in
  every top pass (-341.9, -189.9 and -78.6 ps at SS, design review C10).
  The lanes read the data only with ``lane_rsp_valid``, so nothing changes at
  the ports.

* The input distribution holds a new stream's first credits until its lane
  has taken the start command (``lane_busy`` seen), and drops and counts the
  stream's beats up to the cycle after its first credit leaves the port. Before
  the change, a beat sent without a credit that reached the holding register
  one cycle after the dispatch went to a lane that did not yet take input, was
  discarded uncounted and left the lane's free-buffer count one low, so a
  later credited beat was dropped (design review C17, the top bench's
  dispatch run at the time). The interface guide gives the rule.

* The input distribution drops a new stream's beats one cycle longer
  (register ``credit_seen``, commit dc7e83e). The first credit is on
  ``in_credit_valid`` in the cycle after ``credit_out`` is set, so the beat
  that the NPU sends in that cycle reached the holding register after
  ``starting`` had cleared and was passed to the lane without a credit. The
  lane's two buffers then held it, and the two credited beats that followed
  competed for the second one. The credits run's resume sweep (top
  testbench, Runs) failed on that beat and passes with the change
  (design review C17).

Clocking and resets
-------------------

The three clocks (``core_clk`` 1.25 ns, ``ring_clk`` 1.0 ns, ``cfg_clk``
10 ns) are mutually asynchronous. ``core_clk`` enters at the north edge
centre and runs a balanced trunk along the spine to four column taps, one for
each hub and its north and south lane. The SRAMs' clock pins are on the lane's
register tree. ``ring_clk`` has its own trunk to the two ring stages, and
``cfg_clk`` serves the register port at the west end. Every crossing between
clocks goes through a two-flop synchronizer of the receiving clock, and every
reset is asserted asynchronously into a synchronizer followed by two plain
flops, so that both its assertion and its release are clocked.

Exit criteria
-------------

The specification's four exit criteria are shown on the released design by
these checks and runs. ``make signoff`` runs the first three and ``make
handoff`` the fourth, each on the layouts of the release.

.. list-table::
   :header-rows: 1

   * - Exit criterion
     - Shown by
     - Passes when
   * - No netlist or DEF at any level holds the withdrawn shape
     - ``scripts/check_withdrawn.py`` in ``make signoff``, over every
       netlist, DEF, database and layout of both levels and the platform
       copy
     - it finds ``fakeram_256x64`` nowhere
   * - One literal per four cycles per lane
     - the sustained workload of the testbench in the ``bench`` check of
       ``signoff run`` at both levels
     - ``bench_cycles_per_literal`` is 4.0 at each level
   * - All targets met at lane and top level
     - ``signoff run`` of ``signoff/dce_lane.toml`` and
       ``signoff/dce_top.toml`` on the final layouts, and the project's own
       checks in ``make signoff`` (Project checks)
     - both levels give SIGNOFF PASS and every own check passes, with
       ``signoff/pending`` empty
   * - Hand-over of GDS, netlists, constraints, extracted parasitics and
       lane abstracts, with both levels closed on the rebanked memories
     - ``make handoff`` and its ``scripts/check_handoff.py`` on the layouts
       and sign-off runs of the third criterion
     - the check passes on every view of both levels (Laudanum-DCE
       integration notes, Hand-off views)

Documents
---------

This plan is the specification together with these documents, which you
should read by title:

.. list-table::
   :header-rows: 1

   * - Title
     - Contents
   * - Laudanum-DCE interfaces
     - ports, token and record formats, registers, reset behaviour
   * - Lane micro-architecture
     - the lane's pipeline, units, record and region layout
   * - Table builder
     - passes, build time and its bound
   * - Laudanum-DCE top level
     - scheduler, arbiter, input, merge, register port, hubs, resets
   * - Laudanum-DCE lane flow, Top-level flow
     - floorplans, power grids, clock and scan plans, constraints
   * - Reference model and test cases, Testbenches, Protocol models
     - verification
   * - Design review
     - the review table
   * - Project checks
     - the project's own checks

Lane memory maps
----------------

Each lane holds fifteen SRAM macros. Every macro has one port, a synchronous
read with the data registered on the next clock edge, and no write mask, so
every write replaces a whole word.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Instances
   * - Literal symbol banks
     - 8 x ``fakeram7_128x64``
     - ``u_bank0`` to ``u_bank7``
   * - Command tables
     - 4 x ``fakeram7_256x32``
     - ``u_command0`` to ``u_command3``
   * - Limit rows
     - 1 x ``fakeram7_64x256``
     - ``u_limit``
   * - Offset rows
     - 1 x ``fakeram7_64x256``
     - ``u_offset``
   * - Code-length buffer
     - 1 x ``fakeram7_64x256``
     - ``u_length``

Canonical decode rows
~~~~~~~~~~~~~~~~~~~~~

A prefix code of up to 15 bits is decoded with one limit row and one offset
row at the same address. The decoder forms the window head: the next 15 input
bits in the order they are read, the first bit read as the most significant
bit (Brotli sends each code word first bit first). The code length is the
smallest ``L`` for which ``head < limit[L]``, and the symbol's index in the
table is ``(head >> (15 - L)) + offset[L]``.

.. list-table::
   :header-rows: 1

   * - Bits of a limit row
     - Contents
   * - 16L-1 : 16L-16, for L = 1 to 15
     - ``limit[L]``: the first code of length ``L + 1``, left-justified in 16
       bits (the 15-bit code value shifted left by ``15 - L`` and counted
       past the last code of length ``L``). An unused length repeats the
       previous limit. ``limit[15]`` is 0x8000 for a complete code.
   * - 249:240
     - Symbol of a single-symbol code.
   * - 250
     - Single-symbol flag. The code has one symbol and a zero-length code
       word, so it is decoded with no advance.

.. list-table::
   :header-rows: 1

   * - Bits of an offset row
     - Contents
   * - 16L-1 : 16L-16, for L = 1 to 15
     - ``offset[L]``: the number of symbols with a shorter code, less the
       first code of length ``L``, modulo 2^16.

.. list-table::
   :header-rows: 1

   * - Rows of ``u_limit`` and ``u_offset``
     - Code
   * - 0 to 31
     - Literal tree slots 0 to 31
   * - 32, 33
     - Insert-and-copy trees of the current and previous block type
   * - 34 to 41
     - Distance trees (up to four for each of the current and previous type)
   * - 42 to 47
     - Block-type and block-count codes of literals, insert-and-copy and
       distances
   * - 48 to 63
     - Block-switch symbol tables, 25 ten-bit symbols a row in bits 249:0 of
       both macros (800 slots)

Literal symbol banks
~~~~~~~~~~~~~~~~~~~~

Tree slot ``t`` (0 to 31) holds up to 256 symbols in canonical order. Symbol
index ``i`` is byte ``i mod 8`` of word ``w = i / 8``, and word ``w`` lies in
bank ``w mod 8`` at row ``4t + w / 8``. Eight
consecutive words therefore lie in eight different banks, so the table
builder can write several words in one cycle.

Command tables
~~~~~~~~~~~~~~

The four ``fakeram7_256x32`` macros form one pool of 3,072 ten-bit slots.
Slot ``s`` is field ``s mod 3`` (bits 10f+9 : 10f) of word ``s / 3``, and
that word lies in macro ``(s / 3) mod 4`` at row ``s / 12``. Every table
starts on a multiple of 12 slots and holds its used symbols in canonical
order. Distance tables, and the single-symbol field of distance limit rows,
hold each symbol less the bias 16 + NDIRECT - 2^(NPOSTFIX+1), modulo 1024, so
that the extra-bit count of a distance code needs no subtraction after the
table read.

Code-length buffer
~~~~~~~~~~~~~~~~~~

``u_length`` holds two halves of 32 rows. A row holds 64 four-bit code
lengths, symbol ``64r + k`` of the code in bits 4k+3 : 4k of row ``r`` of
its half. Lengths are collected in a flop row and written whole. The table
builder has priority on the port.
