Project checks
==============

The sign-off command judges each level on its own, and leaves five questions
to the project: the SLVT share at each level, the lane's utilization, whether
every control output is known after reset, whether every scan chain shifts,
and whether the design meets timing once the lanes and the top are timed
together. Each has a short script, and a sixth reads the hand-off views
back. A seventh holds the lane to the command rate on streams of commands
without literals, which the workload run does not cover. Every script
prints its progress as it runs, ends with a ``PASS`` or ``FAIL`` line and
exits non-zero on failure. A missing input, tool or report section, a crash
or a time-out is a failure, never a pass.

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
     - Passes when
   * - ``scripts/check_vt_share.py``
     - One level's netlist or DEF
     - SLVT cells are at most 25% of the level's standard cells
   * - ``scripts/check_utilization.tcl``
     - The lane's OpenROAD database
     - Utilization is within the band around 52% (50 to 54% by default)
   * - ``scripts/reset_sim/run.py``
     - RTL, or synthesized netlists, of ``dce_lane`` or ``dce_top``
     - No checked output is unknown after the minimum resets
   * - ``scripts/scan_shift/run.py``
     - A stitched netlist (at the top, with the lane's)
     - Every chain shifts with exactly the length and polarity that the
       netlist gives it
   * - ``scripts/flat_timing.tcl``
     - Both levels' final netlists and parasitics, the top constraints
     - Every loaded net is annotated and setup and hold slack are not
       negative
   * - ``scripts/check_handoff.py``
     - ``build/handoff``, its manifest and the sources it names
     - Every view is present, unchanged, no older than its source and of
       the manifest's commit, and reads back as the database gave it
       (GDS top cell and outline, instance count, Liberty pins against the
       LEF, clocks of each SDC, design of each SPEF, the lanes merged in
       the top's GDS)
   * - ``scripts/check_rate.sh``
     - The lane bench's rate run (``make check-rate``)
     - Every rate stream lies within its class bound and at or below 3.0
       counted cycles a command symbol (Testbenches, Rate run)

SLVT share
----------

Run it once for each level::

   python3 scripts/check_vt_share.py build/signoff/dce_lane/layout/final.v
   python3 scripts/check_vt_share.py build/signoff/dce_top/layout/final.v

The script reads a Verilog netlist or a DEF, gzipped or not. In a
hierarchical netlist each module's cells are multiplied by its number of
instances below the top module, which is found as the one module that nothing
instantiates (give ``--top`` otherwise). In a DEF it reads the
``COMPONENTS`` section. A cell is sorted by the suffix of its ASAP7 name
(``_L``, ``_R``, ``_SL``, ``_SRAM``). Tap, fill and decap cells are left out
of both counts, and so is every instance that is not an ASAP7 cell: the SRAM
macros in the lane and the lanes in the top. Give each level its own netlist,
so that the top's share is that of the top's own cells. The limit can be
changed with ``--max``. An unreadable file, a netlist without a module, or a
level without standard cells fails.

Lane utilization
----------------

OpenROAD passes no arguments to a script, so the database and the band are
given in the environment::

   UTILIZATION_DB=build/flow/dce_lane/results/asap7/dce_lane/base/6_final.odb \
     openroad -exit scripts/check_utilization.tcl

Utilization is the area of the standard cells (taps included) plus the area
of the macros, over the core area. Fill and decap cells are left out because
they only occupy space that placement left free. The target is 52%.
``UTILIZATION_BAND`` is the allowed difference in percentage points. Its
default of 2 gives a pass band of 50 to 54%. A missing database, a block
without a core or without standard cells, and an instance that is neither a
cell nor a macro fail.

Four-state reset simulation
---------------------------

To simulate the RTL of one level::

   python3 scripts/reset_sim/run.py dce_lane
   python3 scripts/reset_sim/run.py dce_top

The RTL comes from ``rtl/lane/files.f``, and for the top also from
``rtl/top/files.f``. Icarus Verilog 13 cannot read all of the RTL (it
rejects a variable index into the packed array port ``lane_stream`` of
``dce_input``), so the script elaborates the RTL and the SRAM models of
``models/`` with slang in Yosys and writes them out as plain Verilog under
``build/reset_sim/LEVEL_rtl/``. Only ``proc`` runs between the two, to avoid
an optimization that turns an unknown into a constant. That file is generated
and is not committed. Assertions are left out of the converted design.

To simulate synthesized netlists, give them with ``--netlist``, the top's and
the lane's for ``dce_top``. The SRAMs are then simulated with the models of
``models/``. The cell models are the kit's own Verilog under
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, read in place as libraries,
without the two-state ``dff.v`` beside them. The kit has models of the RVT
cells only, so the script generates a wrapper for every LVT, SLVT and SRAM
cell that the design uses, around its RVT twin.

No flop or memory has an initial value, and all of them start unknown. Every reset is asserted at time zero and released after its minimum
length from the interface specification (Minimum reset lengths). The clocks
run at their functional periods with unrelated phases.

.. list-table::
   :header-rows: 1

   * - Reset
     - Low for
     - Released at
     - Outputs then sampled for
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - 20 ns
     - 64 ``core_clk`` cycles
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - 8 ns
     - 64 ``ring_clk`` cycles
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - 80 ns
     - 16 ``cfg_clk`` cycles

The lane receives ``core_rst_n`` as a synchronous reset from the top and is
held in it for the same 16 cycles. Control inputs are idle throughout: every
valid, request, grant and credit is low, every ready is high, and ``scan_en``
and ``test_mode`` are low with ``scan_in`` at zero. Every data input is
unknown throughout, which also finds a control output that depends on data it
has not been given. Each output is sampled in the middle of every cycle of
its own clock from the release of its reset.

A control output must be 0 or 1 in every sample. A data bus that the
interface specification qualifies with a valid signal must be known in every
sample in which its qualifier is high, and its qualifier must itself be known.
With idle inputs no qualifier rises after reset, and those rows count no
samples.

.. list-table:: Outputs of ``dce_top``
   :header-rows: 1

   * - Output
     - Rule
   * - ``in_ready``, ``in_credit_valid``, ``cm_req_valid``, ``tok_valid``,
       ``ring_out_side``, ``reg_ack``, ``reg_irq``
     - Known in every sample
   * - ``in_credit_stream``, ``in_credit_count``
     - Known while ``in_credit_valid`` is high
   * - ``cm_req_write``, ``cm_req_addr``, ``cm_req_tag``, ``cm_req_wdata``
     - Known while ``cm_req_valid`` is high
   * - ``tok_data``
     - Known while ``tok_valid`` is high
   * - ``reg_rdata``
     - Known while ``reg_ack`` is high
   * - ``ring_out_data``
     - Not checked. The ring's data bits have no reset, and they repeat
       ``ring_in_data``, which the bench leaves unknown.
   * - ``scan_out``
     - Not checked. It is defined only in shift mode, and in a netlist it is
       the last flop of a chain, which may be a data flop without reset.

.. list-table:: Outputs of ``dce_lane``
   :header-rows: 1

   * - Output
     - Rule
   * - ``lin_ready``, ``lin_free``, ``lcm_req_valid``, ``ltok_valid``,
       ``lctl_busy``, ``lctl_evt_valid``, ``lctl_safe``
     - Known in every sample
   * - ``lcm_req_write``, ``lcm_req_addr``, ``lcm_req_tag``
     - Known while ``lcm_req_valid`` is high
   * - ``ltok_data``
     - Known while ``ltok_valid`` is high
   * - ``lctl_evt_code``, ``lctl_evt_info``
     - Known while ``lctl_evt_valid`` is high
   * - ``lcm_wdata``
     - Not checked. It is defined only in the four cycles after a grant,
       and the bench gives none.
   * - ``lreg_rdata``
     - Not checked. It is defined only in the cycle after ``lreg_valid``,
       and the bench makes no access.
   * - ``scan_out``
     - Not checked, as at the top.

The bench prints a table of samples and unknown samples for each row, and the
first time each output was seen unknown. Logs and generated files are in
``build/reset_sim/LEVEL_rtl`` or ``LEVEL_netlist`` (``--work`` moves them).
``--files`` replaces the level's file lists, for example to simulate a changed
copy of one module. The lane's RTL takes about 10 seconds and the top's about
a minute, most of it in the Icarus compile.

Scan shift simulation
---------------------

Give the stitched netlist of the lane, or the top's and the lane's for the
top::

   python3 scripts/scan_shift/run.py dce_lane --netlist LANE.v
   python3 scripts/scan_shift/run.py dce_top --netlist TOP.v --netlist LANE.v

A placed database gives its netlist with ``write_verilog`` in OpenROAD.

The script first traces every chain in the netlist, from ``scan_in[i]``
through the ``SI`` pin of each scan flop, through buffers, hold cells,
inverters and lockup latches, and at the top into each lane's ``scan_in``
and out of its ``scan_out``, until it reaches ``scan_out[i]``. It counts the
scan flops and the inversions on the way. Every ``SDFH`` flop inverts,
because it has ``QN`` only. A chain that forks, breaks, loops or leaves at
another port fails here.

It then builds a bench with Verilator. The cell models are generated from the
kit's Liberty by Yosys into the work folder. Yosys leaves the clock gates out,
and the script writes their model: a latch that is open while ``CLK`` is low
and holds ``ENA | SE``, ANDed with ``CLK``. It passes the clock whenever
``scan_en`` drives ``SE`` high. The SRAM models come from ``models/``.

The bench holds ``scan_en`` high (and ``test_mode`` at the top), keeps the
resets inactive and the functional inputs at zero, and clocks every clock
together at 10 ns from a random start state. Each chain receives its own
pseudo-random bit stream for twice the longest chain plus 256 cycles. A
chain's measured length is the smallest delay after which ``scan_out``
repeats ``scan_in``, inverted or not, in every remaining cycle, and at least
64 cycles must remain. The check passes when every chain's measured length
equals its count of scan flops and its polarity matches the parity of its
inversions. For every chain the script prints the netlist's flop count, the
measured length, whether the netlist inverts, whether the shift was seen
inverted, and the number of lockup latches, which add no cycle. The placed
lane (about 86,000 cells) takes about 4 minutes and a top with eight lanes
about 7, most of it in the Verilator build.

Flat timing
-----------

Run one corner and one mode in each session::

   FLAT_CORNER=slow FLAT_MODE=func sta -exit scripts/flat_timing.tcl

By default the script reads the sign-off outputs of both levels:
``build/signoff/LEVEL/layout/final.v`` and
``build/signoff/LEVEL/parasitics/CORNER.spef``. ``FLAT_LANE_NETLIST``,
``FLAT_LANE_SPEF``, ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF`` and ``FLAT_SDC``
override them. It loads only the corner's libraries (the SS or FF views of the
RVT, LVT and SLVT cells and the three SRAM views), links ``dce_top`` with the
lane's netlist under ``u_lane0`` to ``u_lane7``, reads the top's SPEF and
then the lane's once for each instance with ``-path``. It reads
``constraints/dce_top.sdc`` in the mode given, with the clocks propagated.
The port budgets count from the register that the top's own sign-off timing
chose at that corner and mode (the ``nearest`` rows of
``build/signoff/dce_top/timing/MODE/CORNER/sta.tsv``, or ``FLAT_REFERENCE``).
Left to itself, the flat view would take the mean over the lanes' registers
too, which are clocked from other branches of the tree, and so give every port
a budget that the top does not have. A missing table, a clock without a row
or a pin that is not in the flat design fails the run.
The top's constraints do not name the SRAMs, so the script gives them the
same 10% derate as the lane's constraints do.

It reports the worst setup and hold paths, and the worst slack and TNS of
each. It fails on a missing input, a read or link error, a loaded net without
parasitics, constraints under which no path is timed, or negative setup or
hold slack. A port or pin that drives nothing has no wire to extract, so it is
counted and left out. Negative slack fails because a flat run that passes with
misses would hide the paths it exists to find. ``FLAT_IDEAL_CLOCKS=1`` keeps the clocks ideal, and serves
only for databases placed before clock tree synthesis.

Failure on bad inputs
---------------------

Each check was run once on a planted bad input in the scratch folder and
failed as shown.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - SLVT share
     - Lane netlist with every RVT cell renamed to SLVT
     - ``SLVT share 87.8% against at most 25%``, FAIL
   * - SLVT share
     - Empty file, and a file that does not exist
     - ``no module in the netlist`` and ``cannot read``, FAIL
   * - Utilization
     - A database path that does not exist
     - ``cannot read``, FAIL
   * - Utilization
     - A stand-in lane placed at 49.07%
     - FAIL, and PASS with ``UTILIZATION_BAND=3``
   * - Reset simulation
     - ``dce_register_cfg`` changed so that ``reg_irq`` has no reset and is
       only ever set
     - ``reg_irq unknown at 83.170 ns``, 16 of 16 samples unknown, FAIL
   * - Reset simulation
     - ``FLOW_HOME`` unset, so no cell models
     - FAIL before simulating
   * - Reset simulation
     - ``--timeout 1``
     - ``yosys ran past 1 s``, FAIL
   * - Scan shift
     - Lane netlist with the ``SE`` pin of one scan flop tied low
     - ``chain 5 shows no pattern``, FAIL
   * - Scan shift
     - Lane netlist with the ``SI`` pin of one scan flop left open
     - ``chain 6 ... reaches 0 elements``, FAIL
   * - Flat timing
     - Top SPEF with the net between two scan flops removed
     - ``1 loaded nets have no parasitics, first: top_flop_16_3/QN``, FAIL
   * - Flat timing
     - A top SPEF path that does not exist
     - ``missing input``, FAIL
   * - Flat timing
     - An empty constraints file
     - ``no constrained setup or hold path``, FAIL

The hand-off check has a committed self-test,
``scripts/check_handoff_selftest.sh``, which plants seven faults in a linked
copy of ``build/handoff`` (a SPEF removed, a LEF pin removed, a netlist
instance removed, an SDC older than its source, another commit on a
manifest row, an unlisted file, a renamed GDS top cell) and passes only
when the check fails and reports each of them. Its run is recorded in
``runs/handoff_trial.rst``.

Results so far
--------------

No level has been routed yet, so no check has run on a final layout. The
results below are on the RTL, on both levels' synthesized netlists, on the
lane placed with its scan chains stitched and repaired by the placement step,
on the top placed before repair, and on scratch stand-ins where no real input
exists yet. Parasitics were estimated from placement and the clocks were
ideal, so the timing figures are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - SLVT share
     - Lane, synthesized netlist
     - 24.0% (19,757 of 82,491 cells), PASS
   * - SLVT share
     - Lane, placed and repaired
     - 17.4% (14,941 of 85,747 cells), PASS
   * - SLVT share
     - Top, synthesized netlist
     - 21.2% (8,147 of 38,412 cells), PASS
   * - Utilization
     - Lane, after global placement
     - 73.05%, FAIL
   * - Utilization
     - Lane, placed and repaired
     - 74.44% (10,485 um2 of cells and 8,962 um2 of macros on a core of
       26,124 um2), FAIL
   * - Reset simulation
     - ``dce_lane`` RTL, ``dce_top`` RTL
     - PASS, PASS
   * - Reset simulation
     - ``dce_lane`` synthesized netlist, and placed netlist with scan
     - PASS, PASS
   * - Reset simulation
     - ``dce_top`` synthesized netlist with the lane's
     - PASS
   * - Scan shift
     - Lane, placed and repaired
     - Eight chains of 938, 939, 939, 939, 938, 939, 939 and 939 flops,
       PASS
   * - Scan shift
     - Top, placed
     - No chain is stitched yet, FAIL at ``scan_in[0]``
   * - Scan shift
     - A stitched stand-in top with eight placed stand-in lanes and lockup
       latches between them
     - 20 chains, 1,228 to 1,232 flops through the lanes, PASS
   * - Flat timing
     - Lane placed and repaired, top placed, slow corner, func
     - Setup -890.6 ps (``ring_rst_n`` to its synchronizer), TNS -8,054 ns,
       hold 32.8 ps, FAIL
   * - Flat timing
     - The same, shift
     - Setup 1,092.5 ps, hold 32.8 ps, PASS

The lane has about three times the 26,000 cells of the estimate, so its
utilization is far above the target. The chain lengths of the lane are
balanced within one flop.

These have not been run yet: the scan shift on a stitched top and the chain
lengths at the top, flat timing at the fast corner, and every check on routed
levels with extracted parasitics. The stand-in top for the scan shift was
stitched by hand in the scratch folder, around a stand-in lane that the lane
flow had placed.
