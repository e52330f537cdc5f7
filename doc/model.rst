Reference model and test cases
==============================

The reference model is a complete RFC 7932 decoder written in Python 3. It
reads one Brotli stream and produces what a lane must produce for it: the
token stream of the interface specification (Token format), the tail word that
the window-copy engine writes after each ``DISTANCE`` token, and the
decompressed bytes. It decodes the stream header, metadata, uncompressed and
compressed meta-blocks, simple and complex prefix codes, context maps with
run lengths and inverse move-to-front, block switches of all three categories,
the four context modes, distance codes with any ``NPOSTFIX`` and ``NDIRECT``,
the distance ring and static-dictionary references. It also applies the lane's
own limit on literal block types.

The static dictionary is an outside data set and is not kept in the
repository. The model computes the length of every dictionary word from
RFC 7932's transform table, which is typed into the model, and takes the
word's bytes from the output of the ``brotli`` package's decoder at the same
position. Every other output byte is decoded by the model itself, so a
comparison with ``brotli.decompress()`` checks the model's literal and copy
structure byte for byte.

Running the model
-----------------

You need Python 3 and the ``brotli`` package (``pip install brotli``, version
1.2.1 was used). The three entry points are:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/dce_model.py FILE.br``
     - Prints the token stream, one 64-bit token a line with its fields.
       ``--tails`` adds the tail word after each ``DISTANCE``, ``--headers``
       the meta-block headers.
   * - ``python3 tests/cases/generate.py``
     - Rebuilds every case and ``tests/cases/vectors/``. Seeds are fixed, so
       the output is identical from run to run.
   * - ``python3 model/check_model.py [CASE ...]``
     - Decodes every case, compares the output with ``brotli.decompress()``
       and the tokens and tail words with the vectors, and prints
       ``N passed, N failed``. It fails if ``brotli`` is missing.
       ``--corrupt`` flips one bit in the middle of each stream first.

``model/brotli_writer.py`` is a bit-level Brotli writer. The hand-built cases
use it to set every header field, prefix code, context map, block split and
distance code directly. Each stream that it writes is checked against
``brotli.decompress()``.

Token rules
-----------

The model sends tokens in stream order, as follows.

* Each command gives an ``INSERT_COPY`` token with the decoded insert length
  and copy length. For a dictionary reference the copy length is the word
  length (4 to 24), not the length after the transform. When the insert
  literals end the meta-block, the copy length is the one that was coded,
  although no copy is made.
* The insert literals follow in ``LITERALS`` tokens of six bytes, with a
  shorter last token. A token never holds literals of two insert runs, or of
  a run and an uncompressed meta-block.
* A ``DISTANCE`` token follows every command whose copy is made. This
  includes the implicit distance of insert-and-copy symbols 0 to 127 and every
  ring code. No ``DISTANCE`` token is sent when the insert literals end the
  meta-block, and no distance symbol is read then.
* An uncompressed meta-block gives ``LITERALS`` tokens and an ``END_BLOCK``
  token with bit 25 set. A compressed meta-block ends with ``END_BLOCK``, bit
  25 clear. The length field is ``MLEN``.
* A metadata meta-block gives no token. An empty last meta-block (``ISLAST``
  and ``ISLASTEMPTY`` set) gives no ``END_BLOCK`` either, only the
  ``END_STREAM`` that follows every stream's last meta-block.

Distances and dictionary references
-----------------------------------

The maximum backward distance before a copy is the smaller of the window
(2^WBITS - 16) and the number of bytes that the stream has produced so far.
A distance up to that value is a backward distance, and the ``DISTANCE``
payload is the distance itself with bit 26 clear. A larger distance is a
static-dictionary reference. Its payload is the distance less the maximum
backward distance less one, with bit 26 set. That payload is the word ID
(transform × 2^NDBITS + word index), which is always below 2^18, because
a valid reference has a transform below 121 and ``NDBITS`` of at most 11.

The ring holds the last four distances, 16, 15, 11 and 4 at the start of the
stream, and is kept across meta-blocks. A distance is pushed when its code is
not 0 (explicit or implicit) and it is not a dictionary reference.

Tail words
----------

Tail word k is the last 24 output bytes after the copy of ``DISTANCE`` token k
has been completed, the most recent byte in bits 191:184. Bytes from
dictionary words and from uncompressed meta-blocks count as output. Where the
stream has produced fewer than 24 bytes, the older bytes are zero.

Firmware path
-------------

A meta-block with more than 64 literal block types (``NBLTYPESL``) is beyond
the lane. The lane decides this from ``NBLTYPESL`` alone, as soon as it is
read. The expected tokens are those of every meta-block before it, ending
with that meta-block's ``END_BLOCK``, followed by one ``EVENT`` token with
code 3 (``FIRMWARE``).

The information of the ``FIRMWARE`` event is the input byte position of the
meta-block, defined as follows. Bits are numbered from 0 in stream order,
bit 8n + j being bit j of input byte n. If the meta-block's first header bit
(``ISLAST``) is bit b, the position is b / 8 rounded down, which is the first
byte that holds any bit of the meta-block. The byte may also hold the last
bits of the previous meta-block, so firmware also needs b mod 8, which the
record written at that meta-block boundary holds as its bit residue. In the case
``firmware_65_types`` the meta-block starts at bit 1473, and the event
information is 184.

Invalid streams
---------------

An invalid stream gives the tokens decoded before the fault and then an
``EVENT`` token with code 5 (``ERROR``). Benches compare only the code. The
model gives the byte position of the first bit not yet read when it finds
the fault, which is informative only. The model finds these faults:

* A reserved window size (``WBITS`` code 1 in the 7-bit form), a set
  reserved bit in a metadata header, or a zero top nibble or byte in
  ``MLEN`` or ``MSKIPLEN``.
* A nonzero padding bit before uncompressed or metadata bytes.
* A simple code with a repeated symbol or a symbol outside the alphabet.
  A code-length code or symbol code that does not fill its code space, or a
  run of code lengths past the alphabet.
* A context-map run past the end of the map.
* A code word that matches no symbol (only possible in an incomplete code).
* An insert length longer than the rest of the meta-block. The fault is
  found before the ``INSERT_COPY`` token is sent.
* A ring distance of zero or less, a dictionary reference with a copy length
  outside 4 to 24 or a transform of 121 or more, or a copy or word that runs
  past the end of the meta-block. These faults are found before the
  ``DISTANCE`` token is sent.

Non-zero padding bits after the last meta-block are a fault, and a stream
whose input ends (``in_last``) before its last meta-block ends with
``ERROR``. The model finds neither fault. It stops at the last meta-block
without reading the padding, and it ends a short stream with no token. No
case has non-zero final padding. The cut cases (``long_copy_cut_*``) are
short streams: they hold only the bytes before the cut, and their tokens are
those that the model completes from these bytes, with no ``EVENT`` token.
A bench that sends such a case with ``in_last`` on its last byte must
receive exactly these tokens and then ``ERROR``. The model emits an insert
run only once it is complete, so no cut case ends inside one. The outcome of
bytes after the last meta-block is free (interface specification, Compressed
input), and the model ignores them.

The ``REGION`` event depends on the region size in the context memory and
is not modelled.

Vector format
-------------

For every case ``NAME``, ``tests/cases/vectors/`` holds four files. The
three text files begin with one comment line starting with ``//``, which
``$readmemh`` skips. Word 0 of each is a count.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.br``
     - The Brotli stream.
   * - ``NAME.in.hex``
     - 32-bit words. Word 0 is the byte count N. Stream byte 4k + j is in
       bits 8j+7:8j of word k + 1. The last word is padded with zeros.
   * - ``NAME.tok.hex``
     - 64-bit words. Word 0 is the token count T. Words 1 to T are the
       expected token slots, valid bit set and stream ID 0. A bench puts in
       the stream ID that it used.
   * - ``NAME.tail.hex``
     - 192-bit words. Word 0 is the number D of ``DISTANCE`` tokens. Word k
       is tail word k. A bench that plays the window-copy engine writes
       {k (64 bits), word k} to region word 4 after it has taken ``DISTANCE``
       token k of that stream.

A lane may send fewer than six literals in a token, so you must compare
literals as a byte sequence and every other token exactly, per stream and in
order. ``tests/cases/vectors/index.txt`` lists each case with its byte,
token and distance counts and a one-line description.

Test cases
----------

Encoder streams
~~~~~~~~~~~~~~~

These streams come from the ``brotli`` package's compressor, on inputs that
the generator makes with fixed seeds: English-like text from a word list,
UTF-8 text with two-, three- and four-byte characters, binary records, long
runs and repeated patterns, random bytes, markup, and a mix of all of these.
Each name gives the quality, window bits, mode and input, for example
``quality5_window16_text_english``.

.. list-table::
   :header-rows: 1

   * - Quality
     - Window and mode, input
   * - 0
     - 10 text english, 16 generic records, 22 text utf8, 24 generic runs
   * - 1
     - 10 generic markup, 16 text utf8, 22 text english, 24 generic records,
       16 generic noise
   * - 2
     - 10 text records, 16 generic runs, 22 text markup, 24 text utf8
   * - 4
     - 10 generic english, 16 text markup, 22 generic utf8, 24 text runs
   * - 5
     - 10 text utf8, 16 text english, 22 generic records, 24 generic markup,
       16 text mixed
   * - 9
     - 10 generic runs, 16 text records, 22 text english, 24 generic utf8,
       22 generic mixed
   * - 11
     - 10 text english, 16 generic utf8, 22 text markup, 24 generic records,
       16 text noise, 24 text mixed

At window 10, quality 0 and 1 split the input into 9 and 12 meta-blocks.
The records and runs inputs give literal codes of 255 and 256 symbols. The two
noise cases are uncompressed meta-blocks. Quality 4 and up use the UTF8 and
signed context modes, dictionary references (644 in
``quality11_window10_text_english``) and two distance block types, and
``quality11_window24_generic_records`` has ``NPOSTFIX`` 2 and ``NDIRECT`` 28.
The mixed cases add literal and command block switches, up to nine literal
trees, and in ``quality11_window24_text_mixed`` a distance context map whose
rows are not uniform. At these sizes the encoder used at most three block
types of a category, so the hand-built streams below cover the rest.

Hand-built streams
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - What it exercises
   * - ``single_symbol_codes``
     - One-symbol (``NSYM`` 1) codes for literals, insert-and-copy, distances,
       block types and block counts of two categories. A 256-symbol literal
       code whose code-length code has one non-zero length.
   * - ``distance_trees_by_context``
     - One distance block type with ``NTREESD`` 2 and map 0 0 0 1, then
       ``NTREESD`` 4 with map 0 1 2 3. The trees have disjoint symbols, so a
       tree chosen by the wrong copy length cannot decode.
   * - ``postfix3_direct120``
     - ``NPOSTFIX`` 3 and ``NDIRECT`` 120. Two distance block types of four
       complete 520-symbol trees each and two 704-symbol command trees, more
       than the command-table pool holds.
   * - ``largest_parameters``
     - Two back-to-back meta-blocks, each with three complete 704-symbol
       command trees, eight 520-symbol distance trees and four 256-symbol
       literal trees, at ``NPOSTFIX`` 3 and ``NDIRECT`` 120.
   * - ``literal_trees_40``, ``literal_trees_256``
     - 64 literal block types in all four context modes, every type visited,
       with 40 and 256 literal trees, every tree used.
   * - ``block_types_256``
     - 256 insert-and-copy and 256 distance block types with 64 literal
       types, every type visited. Window bits 12.
   * - ``firmware_65_types``
     - An uncompressed and a compressed meta-block, then 65 literal block
       types starting mid-byte. Expected result ``FIRMWARE`` with
       information 184.
   * - ``uniform_then_far_copy``
     - A meta-block with one literal tree that ends with copies from 333 and
       400 bytes back, then a meta-block with non-uniform UTF8 rows whose
       first literals need p1 and p2 from those copies, and short copies
       (distances 3 to 9) of the same bytes. Window bits 17.
   * - ``dictionary_utf8``
     - Window bits 10. A dictionary word as the first output, eleven more
       with prefix, suffix, omit and uppercase transforms, each followed by
       UTF8 literals on non-uniform rows, and a word after the window is full.
   * - ``uncompressed_metadata``
     - Compressed, metadata (empty, 300 bytes, 3 bytes) and uncompressed
       meta-blocks in turn, with copies that reach back across them.
   * - ``empty_last``, ``empty_stream``
     - An empty last meta-block after data, and a one-byte stream that holds
       only the window size and an empty last meta-block.
   * - ``invalid_code_lengths``
     - A valid meta-block, then a literal code of lengths 1, 2 and 3 that
       leaves part of the code space unused. Expected result ``ERROR``.
   * - ``aligned_headers``
     - Meta-blocks that start on byte boundaries, and a block-count code on
       a byte boundary after a two-symbol simple block-type code, so that a
       lane fed slowly runs out of input exactly at those fields.
   * - ``near_copy_contexts``
     - LSB6 rows of four literal trees, with runs of one to six literals
       after copies from 5 to 32 bytes back.
   * - ``metadata_then_uncompressed``
     - A metadata meta-block of four skipped bytes that ends on a byte
       boundary, followed by an uncompressed meta-block, so that a lane fed
       one byte a beat writes the boundary record with an empty window.
   * - ``header_corners``
     - Window bits 16 and a first meta-block of 10 bytes, whose first seven
       bits would spell the reserved window code if the window bit were
       misread. A small compressed meta-block, then one with 17 literal
       block types on two trees (a move-to-front map), a distance map of
       three trees, distance types 0, 1, 0, 1, and a simple code for
       literal tree 1 whose ``NSYM`` field starts byte 100.
   * - ``implicit_block_ends``
     - Eleven compressed meta-blocks, each ending with two or three copies
       of 2 to 69 bytes that reuse the last distance and insert nothing
       (insert-and-copy symbols 0 to 7 and 64 to 71), or with one such copy
       after a dictionary word that transform 73 lengthens by 13 bytes. The
       last copy reaches MLEN, and the next header follows it. A short last
       meta-block ends the stream.
   * - ``code_lengths_at_end``
     - A last meta-block whose unused distance code has 64 lengths of 6
       under a one-length code-length code. Those lengths, the five literals
       and the command take no bits, so the stream ends on the last
       code-length code length, with no padding.
   * - ``long_copy_insert_fault_1`` to ``_7``
     - 64 bytes of text, then a last meta-block of copies without inserts
       that ends with command A, a copy of 119 bytes at distance 9,
       command B, a copy of 6 bytes at the explicit distance 5, and command
       C, whose insert of 32 bytes is longer than the 19 bytes left. The
       tokens end with B's ``DISTANCE`` token and ``ERROR``. Cases 2 and 3
       change A to 40 bytes at distance 9 and 250 bytes at distance 2. Case
       4 has A copy 69 bytes at distance 31 and B 12 bytes at distance 7,
       with 14 bytes left and an insert of 40. Case 5 inserts 22 bytes.
       In case 6 B reuses the last distance (9) with 84 bytes left, and C
       inserts 100. In case 7 B's distance is ring code 1 (26).
   * - ``long_copy_copy_fault``
     - As ``long_copy_insert_fault_1``, but B copies 30 bytes where 19 are
       left. The tokens end with B's ``INSERT_COPY`` token and ``ERROR``.
   * - ``long_copy_cut_command``, ``long_copy_cut_insert_bits``,
       ``long_copy_cut_switch``, ``long_copy_cut_distance_bits``
     - The stream of ``long_copy_insert_fault_1``, with as many copies
       before A as it takes (6 to 59) to put a byte boundary inside the
       field, cut at that boundary. The fields are C's insert-and-copy code,
       C's insert extra bits, a command block switch before C (C then has
       a command block type of its own) and B's distance extra bits. The
       first three end with B's ``DISTANCE`` token, the last with B's
       ``INSERT_COPY`` token.

Workload streams
~~~~~~~~~~~~~~~~

``workload_lane0`` to ``workload_lane7`` are one stream for each lane. Each
has three meta-blocks: a run of 1,600 literals in one insert, 500 commands
without literals (copies of 2 to 8 bytes with implicit, ring and explicit
distances), and a run of 1,000 literals. Each lane has its own text, context
mode and three to eight literal trees. The long literal runs give
``cycles_per_literal`` and the command run gives ``cycles_per_command``.

``workload_rebuild`` has three meta-blocks with 24, 40 and 16 complete
256-symbol literal trees and random literals spread over all 64 LSB6
contexts. It gives ``rebuild_cycles``, and its second meta-block needs more
trees than the lane holds.

Rate streams
~~~~~~~~~~~~

The rate streams test the command rate of the design plan (Main sizes and
margins, Command rate) on commands that stress it. Each opens with an
uncompressed meta-block of text, so that every distance has bytes behind it,
and then holds one compressed meta-block of commands without literals at
window bits 22, with ``NPOSTFIX`` and ``NDIRECT`` 0, one block type in each
category and one distance tree. Streams 1 to 4 of each class are long: 200
to 299 bytes of text and 300 commands. In streams 1 and 3 the command
meta-block ends the stream. In streams 2 and 4 an uncompressed meta-block of
200 bytes and an empty last meta-block follow it, so that the last commands
meet the end of the meta-block but not the end of the input.

Streams 5 to 52 of each class are short: 40 to 99 bytes of text and 30 to
120 commands. Stream ``s`` has shape ``s mod 4`` of its class (table below),
and its command meta-block ends the stream when ``s / 4`` is odd, otherwise
an uncompressed meta-block of 40 bytes and an empty last meta-block follow.
The shapes include the worst cases of the rate bound (Testbenches, Rate run).

.. list-table::
   :header-rows: 1

   * - Cases
     - Commands
   * - ``rate_short_codes_1`` to ``_4``
     - Copies of 2 to 5 bytes, each with an explicit distance from one of
       four distance codes. The four codes are drawn for each stream from
       ring codes 0 to 3 and codes 16 to 21 (distances 1 to 28), at least
       one of them from the latter. Both prefix codes have four symbols of
       two bits.
   * - ``rate_short_codes_5`` to ``_52``
     - Copies of 2 to 5 bytes on four command symbols and four distance
       codes, both simple codes of two-bit words. The command symbols mix
       explicit and implicit distances, and the distance codes include a
       ring code and one of codes 16 to 21. Shape 0 draws every command at
       random. Shape 1 ends with 24 explicit copies of 2 bytes on a ring
       code, shape 2 with 42 implicit copies of 2 bytes, and shape 3 with
       20 implicit and then 22 explicit copies of 2 bytes.
   * - ``rate_random_shapes_1`` to ``_4``
     - Copies of 2 to 21 bytes. A quarter of the distances are ring codes, a
       quarter lie between 1 and 32 and half between 33 and 3,000. No
       distance is implicit. The command and distance codes are built from
       random weights over the used symbols and a few unused ones, which
       gives about 50 code words of 2 or 3 to 14 or 15 bits in each.
   * - ``rate_random_shapes_5`` to ``_52``
     - Codes built as for streams 1 to 4, no implicit distance. Shape 0
       draws ring, near and far distances in random shares. Shape 1 holds
       near copies of 21 bytes alone. Shape 2 holds mostly far distances
       with weights over six decades, which gives distance words of up to
       15 bits. Shape 3 ends with 46 copies of 2 bytes on ring code 0,
       whose command and distance words are one bit long.
   * - ``rate_long_near_copies_1`` to ``_4``
     - Copies of 22 to 69 bytes, a third each with the implicit distance, a
       ring code and an explicit distance, every distance at most 32.
   * - ``rate_long_near_copies_5`` to ``_52``
     - As streams 1 to 4 in shape 0. Shape 1 copies 63 bytes from 32 back,
       the longest step of the history engine. Shape 2 holds copies of 22
       to 32 bytes, half of them with the implicit distance. Shape 3 copies
       ``L`` bytes above 32 from ``L - 31`` back (at most 32), which leaves
       the history engine a remainder of ``L - 32`` after its phase step.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``generate.py``
     - 238 cases, 953 files, 6.2 MB. Identical output with four different
       ``PYTHONHASHSEED`` values.
   * - ``check_model.py``
     - 238 passed, 0 failed. The dictionary words of the cases were taken
       from the reference decoder's output, and every other byte was
       decoded by the model.
   * - ``check_model.py`` without ``brotli`` installed
     - ``FAIL: the brotli package is not installed``, exit code 1.
   * - ``check_model.py --corrupt``
     - 13 passed, 225 failed, as intended. Nine of those that pass have
       the flipped bit where it changes no token: inside the firmware
       meta-blocks of ``firmware_65_types`` and ``firmware_first_block``,
       inside the metadata of ``uncompressed_metadata`` and
       ``metadata_then_uncompressed``, after the fault of
       ``map_run_past_literal_map``, ``map_run_past_distance_map`` and
       ``length_run_past_tree``, in the extra bits of the run of
       ``map_run_wide``, which stays past the map, and in a context mode
       of a meta-block of ``implicit_block_ends`` that has one literal
       tree. In ``rate_short_codes_16``, ``rate_random_shapes_13``,
       ``rate_random_shapes_43`` and ``rate_long_near_copies_14`` the
       flipped bit gives the same tokens.

The following were not checked:

* The fault positions of invalid streams other than ``invalid_code_lengths``,
  which has no case each.
* Streams with nonzero final padding, whose fault the model does not find.
  For the cut cases the model gives the tokens before the cut, and the
  ``ERROR`` after them rests on the interface specification alone.
* The model shares its reading of RFC 7932 with the writer. A shared mistake
  would still be caught for every valid case by ``brotli.decompress()``,
  but not for the invalid case, whose fault the model and the reference
  decoder are only seen to agree on.
