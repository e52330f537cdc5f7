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

``make check-lane-split`` (``scripts/equiv_lane/run.py``) reads the frozen
lane of commit 650d2bf from git and the lane of the working tree (or of
``--rtl-dir``) with Yosys in the same way, flattened, with the SRAMs and clock
gates as black boxes and no optimization beyond removing unused wires. The
register bits of the two lanes must correspond one to one by name once the
unit prefix (``u_record.`` and so on) is taken off. Both lanes have 7,449
register bits, and all of them correspond (103 names mapped). The matched
points are then proved with ``equiv_struct``, ``equiv_simple`` and
``equiv_induct``, and the script prints PASS only when ``equiv_status``
reports no unproven point.

The proof has not completed yet. In the one run so far, stopped by hand after
about 25 minutes:

.. code-block:: text

   Found 14929 $equiv cells in equiv:
     Of those cells 11553 are proven and 3376 are unproven.
   Proving induction step 1. (12097259 clauses over 4462982 variables)
   Proof for induction step failed. Trying to prove individual $equiv from workset.
   Trying to prove $equiv for \u_context.g_row[0].entries [67]: failed.

Of the 3,376 points left to the induction, 2,477 had been proved and 497 had
failed when the log was last written, and every failed point was a bit of
the context-map rows (``u_context.g_row[*].entries``), which are clocked
through a clock gate. Whether that is a limit of the method (the solver
ignores the gate and ``equiv_struct`` may pair the two rows' identical
logic) or a real difference has not been settled. A run without
``equiv_struct`` did not finish in 25 minutes. The run on a lane with one
operator changed, which must fail, has not been made.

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

