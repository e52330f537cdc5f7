Lane split into units
=====================

The decoder control of ``dce_lane`` held 22,101 of the lane's 75,570
synthesized cells (29%) in the lane module itself, so the floorplan could not
place the header decoding, the command sequencing or the save and restore
logic as units, and the area report could not say where those cells went. It
was split into four modules with no change of function: ``u_record``
(``dce_stream_record``), ``u_header`` (``dce_header_decoder``), ``u_map``
(``dce_map_decoder``) and ``u_sequencer`` (``dce_command_sequencer``). The
decoder state register, the merge of the units' strobes, the macro port muxes
and ``nibbles`` stay in ``dce_lane``. ``nibbles`` keeps its name because the
sign-off configuration lists it as a register that synthesis trims. No
register named by the flow scripts, the constraints or the benches moved.

Equivalence
-----------

The split is proven equivalent to the lane just before it. ``make
check-lane-split`` (``scripts/equiv_lane/run.py``) reads the reference lane of
commit e96ba91 from git and the lane of the working tree, or of the folder
given by ``--rtl-dir``. Commit e96ba91 is main just before the split was
merged, so it already holds the history engine's wider steps for far copies
(commit 1984e91) and the two sides differ only by the split. The frozen lane
of commit 650d2bf is no longer a usable reference, because that history
change alters the lane's behaviour on purpose.

Both lanes are read by Yosys in the same way, flattened and with the SRAMs as
black boxes. Every register bit of the new lane must pair with exactly one
bit of the reference by name once the unit prefix (``u_record.`` and so on)
is taken off, and all 7,449 bits pair. Each lane is then cut at its
registers and macros. A register bit becomes an input for its state and an
output for its next state, and a macro's read data becomes an input and its
other pins outputs. A register behind a clock gate loads only when the
gate's ``ENA`` or ``SE`` is high, as the ICG's latch and AND gate allow. Both
cut lanes are written as AIGER and compared by ABC's ``cec``, with inputs and
outputs matched by name. When every next state, every macro pin and every
lane output are the same function of the inputs, macro read data and
register states, the two lanes step through the same states from any common
start state, so the proof holds for every input sequence and not only from
reset. The script prints PASS only when ABC reports the networks equivalent,
and it fails on a time-out, an undecided output or any unpaired name.

.. list-table::
   :header-rows: 1

   * - Run
     - Method
     - Result
     - Time
   * - Before, reference 650d2bf
     - ``equiv_struct``, ``equiv_simple``, ``equiv_induct``
     - not finished, 497 points failed, all in ``u_context.g_row[*].entries``
     - stopped after 25 min
   * - After, reference e96ba91, lane of commit 8d5e64f
     - register and macro cut, ABC ``cec``
     - PASS, 9,480 inputs and 9,243 outputs on each side
     - 158 s (``cec`` 19.5 s), 3.2 GB peak

The lines of the passing run:

.. code-block:: text

   equiv_lane: 7449 reference and 7449 new register bits, 7449 paired
   equiv_lane: 9480 inputs and 9243 outputs on each side
   equiv_lane: abc: Networks are equivalent.  Time =    19.48 sec
   equiv_lane: PASS: the lane is equivalent to the reference lane (158 s)

The earlier failures were a limit of that method, not a difference in the
design. The rows' next state is the same function in both lanes, and it stays
the same when the proof is repeated with the gated registers loading on
every cycle, which is how Yosys's SAT-based passes treat a register on a
gated clock. Which step of the earlier flow produced the 497 failures was not
isolated. The same lane on both sides (e96ba91 against itself) passes in 131
s, where ABC finds the two networks equal after structural hashing.

To see the check fail, a copy of the lane was given by ``--rtl-dir`` with one
operator changed in ``dce_map_decoder.sv``. The value written for a repeated
map symbol, ``map_symbol - {5'd0, map_run_limit}``, was made a sum. The run
exits with status 1:

.. code-block:: text

   equiv_lane: abc: Networks are NOT EQUIVALENT.  Time =     7.83 sec
   equiv_lane: abc: Verification failed for at least 3 outputs:  next:u_writer.histogram_value[1] next:u_writer.histogram_value[2] next:u_writer.row_value[6]
   equiv_lane: abc: Output next:u_writer.histogram_value[1]: Value in Network1 = 1. Value in Network2 = 0.
   equiv_lane: FAIL: equivalence not proven, see .../cec.log

A run with a 20 s limit on each tool also fails, at the first tool that
overruns it.

The proof has these limits. It is made on the elaborated RTL, not on a
netlist. The SRAMs stay black boxes, so their contents are not compared,
only every pin that drives them. The clock gate is taken to be the kit's
ICG, a latch on ``ENA`` or ``SE`` followed by an AND gate, and every register
must be on ``core_clk`` or on such a gate of it. Undefined values (a case
default, a shift out of range) are taken as zero on both sides, because
AIGER has no X.

Function checks
---------------

``signoff run ... --only lock,design,bench,coverage,mutants -j 4``, before on
commit 650d2bf and after on the split lane:

.. list-table::
   :header-rows: 1

   * - Check
     - Lane before
     - Lane after
     - Top before
     - Top after
   * - Bench
     - 13 of 13, 4 cycles a literal, 2.773 a command, 326 rebuild cycles
     - 13 of 13, 4, 2.773, 326
     - 17 of 17, 4, 2.811, 326
     - 17 of 17, 4, 2.811, 326
   * - Coverage, lines and branches
     - 98.8%, 95.5%
     - 98.8%, 95.5%
     - 97.7%, 95.9%
     - not run
   * - Mutants, all and control
     - 27 of 30, 14 of 20
     - 24 of 30 (FAIL, at least 26), 15 of 20
     - 30 of 30, 15 of 20
     - not run

The baseline ran in a worktree outside the project's checkout, where the
``lock`` check found no lock to compare (N/A). It passes on the split lane.
Only ``lock``, ``design`` and ``bench`` were run on the top after the split,
to keep within the time set for this change.

The mutants are drawn from each expression's text, so the new files gave a
new draw. Five survivors lie in the new modules and have no test yet:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - What a test needs
   * - 2
     - ``dce_header_decoder.sv``, the bit count of ``S_UNCOMPRESSED_BIT``
       in the next state (1 read as 5)
     - the window holding one to four bits at that field with the input not
       ended, so that the bit is taken twice
   * - 10
     - ``dce_stream_record.sv``, ``final_code == EVENT_REGION`` in
       ``needs_readback`` (4 read as 5)
     - a check that ``REGION`` waits for the read-back of record word 3, and
       that ``ERROR`` sends no read
   * - 31
     - ``dce_header_decoder.sv``, the ``S_TREE`` match of the header
       registers with state bit 0 stuck at 1
     - none found: the neighbouring state ``S_ORDER_FINISH`` then loads
       the prefix-code fields, which every later state loads again
   * - 96
     - ``dce_command_sequencer.sv``, ``distance_map_valid[1]`` stuck at 0 in
       ``distance_map_other``
     - a check of the context-memory reads, since the lane then reloads a
       distance map row that it already holds
   * - 112
     - ``dce_map_decoder.sv``, ``map_symbol == 10'd0`` stuck at 0
     - none: symbol 0 then takes the run branch with a run of one zero
       and no advance, which writes the same entry

Mutant survivors
----------------

The survivors were answered with better tests in the lane bench, written
from the interface specification and the lane micro-architecture: a check
that ``SAVED``, ``FIRMWARE`` and ``REGION`` follow the answer to a read of
the last record word written, a count of distance context-map reads in the
two cases with two distance block types, and a run (``+test=bytes``) that
feeds six short cases one byte a beat, among them the new case
``metadata_then_uncompressed``. The mutated netlist showed that mutant 2 is
the ``S_UNCOMPRESSED_BIT`` state match of the return state (state 15 read as
11), not the bit count, so it shows only when an uncompressed meta-block
starts with an empty window after a metadata meta-block. The draw of this
run differs from the one above in the mutants that its proofs replaced, so
112 did not come back and 5, 16, 104, 105 and 106 are survivors.

``signoff run signoff/dce_lane.toml --only lock,design,bench,coverage,mutants
-j 4`` on the split lane, with the ``dce_lane:mutants:all`` row taken out of
``signoff/pending``:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 518 s

.. list-table::
   :header-rows: 1

   * - Check
     - Bench of the split
     - Bench with the new tests
   * - Mutants, all modules
     - 25 of 30 (FAIL, at least 26)
     - 27 of 30
   * - Mutants, control
     - 16 of 20
     - 17 of 20
   * - Coverage, lines and branches
     - 98.98%, 95.18%
     - 98.98%, 96.70%

Mutants 2, 10 and 96 are caught (bytes, special and hand). The survivors 5,
16, 31, 104, 105 and 106 are judged in the testbench document (Testbenches,
Mutant check), which also gives the report of each catch. Gate-level
simulation and the other checks were not run.

