Laudanum-DCE integration notes
==============================

The engine, ``dce_top``, is a hard block of 919.824 x 445.92 um. It holds
eight hardened lanes (``dce_lane``, 219.456 x 174.96 um) in two rows of four
and the spine logic between them, and it is fed on M9 at the NPU's bumps. The
NPU places two engines. These notes give what you need to place, connect,
time, power and test them. The ports, formats and registers are specified in
the interface specification (Laudanum-DCE interfaces), and each note below
says what it rests on: the specification, a view of the hand-off, or a named
run from the run records.

Note that the design is not signed off. The views below were built from the
top's second pass, which was routed on the lane of run R1 and is OPEN in
sign-off (run record "Top sign-off, second pass"), and the figures quoted
from it will change with the final layouts.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``
from the routed layouts and sign-off runs that ``make signoff`` leaves. It
builds nothing of the layout itself. It stops with an error when a source is
missing, when a sign-off run judged another database than the routed one it
is given, or when the lane abstract was not written from the routed lane.

.. list-table::
   :header-rows: 1

   * - View
     - Files, for each level
     - Made from
   * - GDS
     - ``gds/LEVEL.gds``
     - the flow's ``6_final.gds``. The top's GDS already holds the lanes'
       layout, which the flow merges from the lane's GDS.
   * - Netlists
     - ``netlist/LEVEL.v``, ``netlist/LEVEL.pg.v``, and
       ``netlist/dce_engine.v`` for the top
     - the netlists that sign-off exported from the routed database and
       timed, with scan, without fill, tap and decap cells. ``dce_engine.v``
       holds the lane module and then the top module, whose eight
       ``dce_lane`` instances it defines.
   * - Constraints
     - ``sdc/LEVEL_MODE_CORNER.sdc``
     - the SDC of each mode (``func``, ``shift``) as sign-off read it at
       each corner (``write_sdc`` after ``constraints/LEVEL.sdc``). The
       corners differ only in the reference register of the port budgets.
   * - Parasitics
     - ``spef/LEVEL_CORNER.spef``
     - sign-off's extraction with the platform's rules (``parasitics``
       folder of the sign-off run). The platform has one rule set, so the
       SS, TT and FF files are the same extraction.
   * - LEF
     - ``lef/LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: the outline, the pins
       and obstructions on every layer that the level uses
   * - Liberty
     - ``lib/LEVEL_CORNER.lib``
     - ``write_timing_model``, one OpenROAD session a corner, in ``func``
       mode with the built clock tree and the extracted parasitics and
       without port drivers. Setup constraints are written at an input
       slew of 320 ps and hold constraints at none, and every input has a
       ``max_transition`` of 320 ps, so the view holds for any slew up to
       that limit. The lane's views are the lane flow's abstract.
       The top's are written by ``flow/dce_top/abstract.tcl`` from the
       database and parasitics that sign-off timed, with the lanes read
       through their own views of the same corner.
   * - Scan chains
     - ``scan/LEVEL_scan_chains.txt``
     - the flow's chain report, every chain's elements in shift order
   * - Tables
     - ``tables/integration_tables.rst``, ``tables/LEVEL_pins.tsv``
     - ``scripts/handoff_tables.py``, from the LEF and Liberty views

``build/handoff/manifest.tsv`` lists every file with its checksum, its
generator, its corner or mode, its source and the source's checksum, the
run that built it and the commit of the checkout (``git rev-parse HEAD``,
with a flag when the tree had uncommitted changes). ``make handoff`` ends
with ``scripts/check_handoff.py``, which reads every view back and fails on
a missing, changed or stale file. You can run it on a delivered copy with
``--delivered``, which leaves out the comparison with the build's sources.

To build the views from layouts and sign-off runs kept elsewhere, give
their folders on the command line:

.. code-block:: sh

   make handoff LANE_RESULTS=.../results/asap7/dce_lane/base LANE_ABSTRACT=.../abstract \
     LANE_SIGNOFF=.../signoff/dce_lane TOP_RESULTS=.../results/asap7/dce_top/base \
     TOP_SIGNOFF=.../signoff/dce_top LANE_RUN="run 5" TOP_RUN="second pass"

Placement
---------

The engine may be placed in R0 or MY. Its pins lie on the top's M4, M6 and
M7 tracks, and a pin stays on the track grid only where the mirror keeps its
offset. Turned so that north and south swap (MX or R180), the west and
east M4 pins fall half a track off the M4 grid, because 445.92 um less twice the track
offset of 0.012 um is 9,289.5 pitches of 0.048 um. In R0 the origin must lie
on a multiple of 0.064 um in x and 0.192 um in y, and in MY at 0.016 um past
a multiple of 0.064 um in x. The table "Orientations of dce_top" in
``tables/integration_tables.rst`` gives this for the routed views. In MY the
packet ring enters on the east edge.

Keep a band of 1.08 um around the engine free of cells and blockages, the
margin that the top keeps along its own lanes' pin edges, so that the
NPU can reach every pin on its own layer. Nothing may be routed over the
engine. Its LEF obstructs every layer from M1 to M9, and M8 and M9 carry
only the engine's supply straps, which are its supply pins.

Pins
----

Every signal pin lies on an edge, as the top-level flow's pin plan gives
them. North and south pins are on M7, west and east pins on M4 and M6. The
table gives the edges of the second pass. The order of the pins inside a
group follows the placement and can change from run to run, so take it
from ``tables/dce_top_pins.tsv`` (pin, direction, edge, layer, centre and
order along the edge), which is written from the LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
   * - North
     - ``core_clk``, ``core_rst_n``, ``in_*``, ``cm_*``
     - 830
     - M7
     - x 334.7 to 639.9
   * - South
     - ``tok_*``
     - 258
     - M7
     - x 486.9 to 519.8
   * - West
     - ``ring_in_*``, ``reg_*``, ``scan_in``, ``scan_en``, ``test_mode``,
       ``ring_clk``, ``ring_rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - 686
     - M4, M6
     - y 182.3 to 263.9
   * - East
     - ``ring_out_*``, ``scan_out``
     - 596
     - M4, M6
     - y 182.6 to 262.8

Clocks
------

The three clocks are mutually asynchronous. Each enters at one pin and is
balanced inside the engine.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func, shift)
     - Pin
     - Serves
   * - ``core_clk``
     - 1.25 ns, 10 ns
     - north, M7, x 459.92 um
     - the lanes, through an H-tree along the spine, and the top's own logic
   * - ``ring_clk``
     - 1.0 ns, 10 ns
     - west, M4, y 263.53 um
     - the two ring stages
   * - ``cfg_clk``
     - 10 ns, 10 ns
     - west, M4, y 206.32 um
     - the NPU side of the register port

The insertion delay from each clock pin to the engine's registers is given
in each corner's Liberty as its minimum and maximum clock tree path, and
``make handoff`` tabulates it as "Clock insertion delay of dce_top". The
second pass gave these figures, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 303.9 to 826.4
     - 255.2 to 403.5
     - 227.4 to 374.1
   * - ``ring_clk``
     - 315.7 to 455.2
     - 258.6 to 387.6
     - 227.0 to 350.1
   * - ``cfg_clk``
     - 46.0 to 54.2
     - 35.0 to 40.6
     - 28.8 to 33.7

The port budgets count from the clock at the engine's registers, which
arrives the insertion delay after the clock pin. Balance your tree so that
the engine's clock pin is early by that delay against your registers that
talk to the engine, as the top does for its lanes (Top-level flow,
Clocking). You can time the engine through its Liberty, which counts from
the clock pins, or through its netlist and parasitics with its SDC.

Port budgets
------------

Each budget is the share of the clock period that lies outside the engine.
It counts from the mean clock arrival at the engine's own registers, so an
input must arrive, and an output is captured, no later than the budget after
the clock edge at those registers. The minimum delay of every port is 0, so
you must meet hold on your side with no help from the engine. The budgets
assume a ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on each output
(the constraints, Top-level flow, section Constraints).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the engine, func
     - What it must cover on the NPU's side
   * - ``in_*``
     - ``core_clk``
     - 500 ps
     - clock-to-output of your launching register and the wire to the north
       pins, less the difference of the clock arrivals
   * - ``cm_*``
     - ``core_clk``
     - 680 ps in and out
     - the wire to and from the context SRAM's port registers with their
       clock-to-output or setup. The SRAM access itself is not in it.
   * - ``tok_*``
     - ``core_clk``
     - 560 ps
     - the wire to the window-copy engine's registers and their setup
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 500 ps at each edge
     - the ring's own wire and registers outside the engine
   * - ``reg_*``
     - ``cfg_clk``
     - 4 ns
     - the register port's wires
   * - ``scan_in``, ``scan_out`` 0 to 17, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 500 ps
     - the scan controller's wires
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``ring_clk``
     - 400 ps
     - the same
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``cfg_clk``
     - 4 ns
     - the same

In shift every port has 4 ns against the same clock. The reset pins are
asynchronous. In func each is bounded by one period of its own clock and has
no hold check, because it reaches only the synchronizer of its own clock.

The second pass does not meet these budgets everywhere. Sign-off read
-38.3 ps on the output ``cm_req_wdata[134]`` and hold misses of up to
-175.4 ps at SS on scan inputs (run record "Top sign-off, second pass").

Resets
------

Each of ``core_rst_n``, ``ring_rst_n`` and ``cfg_rst_n`` is active low,
asserted asynchronously and released through a synchronizer of its own
clock. You may assert and release them in any order, alone or together.
Each must stay low for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles

A domain's ports are idle from the third rising edge of its clock after its
pin falls, and it leaves reset four or five edges after the pin rises. You
must reset your context-memory port logic with ``core_rst_n``, because the
engine discards the responses and credits of requests issued before a core
reset. Hold ``reg_req`` low while ``cfg_rst_n`` is low. ``test_mode`` must
be 0 in function, because it bypasses the reset synchronizers. These rules
are the specification's (Laudanum-DCE interfaces, Clocks and resets).

Power and static drop
---------------------

The supply enters on the engine's M9 straps (``VDD`` and ``VSS``, each
listed in the LEF as the net's pin). The specification allows 3 % static
drop on each rail. The engine's own grid takes 2 % and each lane 1 %,
because their drops add. At the 0.7 V supply of the drop analysis that is
14 mV for the top and 7 mV for a lane, on ``VDD`` and ``VSS`` alike. These
shares begin at the bumps, so each bump must hold the full supply, and any
drop in your package and grid comes on top of the engine's 3 %.

The drop analysis feeds each rail at the bump map of the top-level flow
(section Bumps), which your bumps must follow. Each net has a bump on a
50 um grid over an M9 strap of its own net, and the two nets are offset by
half a pitch in y.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump rows (y, um)
     - Bump columns (x, um)
     - Bumps
   * - ``VDD``
     - 25, 75, ... 425
     - 11.455 + 50k, k = 0 to 18
     - 171
   * - ``VSS``
     - 50, 100, ... 400
     - 8.330 + 50k, k = 0 to 18
     - 152

Sign-off gave the engine 588.8 mW on the testbench workload, of which
556.2 mW are the lanes, about 0.84 A on each rail (second pass). The lane
of run 5 drops 0.25 %, within its 1 % (run record "Lane runs 4 and 5"). The
top's second pass drops 5.16 % on ``VDD`` and 4.68 % on ``VSS``, well over
its 2 %. Lane supply pins written in pieces and M8 and M9 straps every
6.25 um gave 1.14 % and 1.88 % on a copy of that layout (run record "Top
trials for the third pass"), and are in the flow for the next top pass. The
bump columns above follow the M9 straps, so they will move with the next
pass. Take them from ``signoff/dce_top_bumps.toml``, which the flow writes
from the routed grid.

What the two engines share
--------------------------

The two engines share no signal and no clock or reset pin. Each has its own
ports, registers and interrupt, and each numbers its streams 0 to 63. They
share the context SRAM, the window-copy engine and the firmware.

Context SRAM
~~~~~~~~~~~~

Each engine has its own context-memory port (``cm_*``) with its own credits.
The SRAM lies across the die, so the 680 ps budget covers only the wire to
and from registers of your port logic near the engine. The SRAM's access
and any pipeline back to the engine are in your port logic, because the
port has no latency limit. It is credited and returns read data in issue
order. A longer latency slows only the lanes that wait for it. Your port
logic must:

* execute each engine's requests in the order issued and return its read
  responses in that order;
* return one credit on ``cm_credit`` for each request once it can take
  another (``CM_CREDITS``, default 8, sets the engine's count);
* keep the two engines apart itself, because ``cm_req_tag`` names the lane
  and its tag only, and both engines use the same tags;
* be reset with that engine's ``core_rst_n``.

Firmware must give the streams of the two engines disjoint regions
(``REGION_BASE`` and ``REGION_SIZE`` of each stream, in 256-bit words of a
20-bit address space). A region found too small stops the stream with a
``REGION`` event. The region layout is given in the interface
specification (Context-memory region).

Window-copy engine
~~~~~~~~~~~~~~~~~~

Each engine delivers four token slots a beat on ``tok_*``. For each stream
the window-copy engine must execute the tokens in order: an
``INSERT_COPY`` gives the insert and copy lengths, the ``LITERALS`` tokens
that follow give exactly the inserted bytes, and the ``DISTANCE`` token
after them gives the copy. When ``END_BLOCK`` follows the literals instead,
the copy is dropped. A ``DISTANCE`` with bit 26 set refers to the static
dictionary. Its payload is the distance less the maximum backward distance
less one, from which the word index and transform follow as RFC 7932
section 8 describes, with the copy length as the word length.

After it completes each ``DISTANCE`` token of a stream, the window-copy
engine must write the stream's tail word (word 4 of the stream's region, in
the region of the engine that decodes the stream) in one 256-bit access: the
last 24 output bytes in bits 191:0, the most recent in bits 191:184, and in
bits 255:192 the number of ``DISTANCE`` tokens of the stream completed so
far. A lane waits for this word before a literal whose context needs bytes
that a copy has produced, so a late write slows that stream and no other.

Stream IDs
~~~~~~~~~~

When a stream is opened, its lane first writes the tail word with a count of
all ones. The window-copy engine must not write the tail word of a stream ID
that has been opened again until that write has been made, and you must not
reopen an ID on an engine until the window-copy engine has finished every
token of that ID's earlier stream. The two engines' IDs are separate, so the
window-copy engine must keep the engine with the ID.

Compressed input
~~~~~~~~~~~~~~~~

Send a stream's beats only while the stream is resident, and only while you
hold an input credit for it. Two credits are returned on ``in_credit_*``
when the stream becomes resident, and one more each time its lane frees a
beat buffer. A beat for a stream that is not resident is dropped and
counted in ``DROP_COUNT``.

Firmware path
~~~~~~~~~~~~~

Each engine raises its own ``reg_irq``. After a ``SAVED`` event, resend the
stream from the input byte position that the event gives once it has been
resumed. After a ``FIRMWARE`` or ``REGION`` event, firmware decodes the
meta-block that starts at the byte position the event gives, from the
record that the lane wrote in the stream's region for that boundary. A
meta-block with more than 64 literal block types always takes this path.

Scan
----

Each engine has 20 chains, with ``scan_in`` on the west edge and
``scan_out`` on the east edge, and shifts at 100 MHz (the ``shift`` mode).
``scan_en`` is also the test enable of every clock gate, and ``test_mode``
bypasses the reset synchronizers so that the reset pins reach the flops.
Hold both at 0 in function. The two engines' chains are separate, so the
NPU has 40.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Flops, second pass
     - Lockup latches
   * - 0 to 7
     - ``core_clk``
     - chain j of ``u_lane0`` to ``u_lane3`` with the hubs, west to east
     - 3,956 to 3,964
     - 3
   * - 8 to 15
     - ``core_clk``
     - the same through ``u_lane4`` to ``u_lane7``
     - 3,956 to 3,964
     - 3
   * - 16, 17
     - ``core_clk``
     - the spine's other flops
     - 3,529, 3,530
     - none
   * - 18
     - ``ring_clk``
     - both ring stages
     - 1,154
     - none
   * - 19
     - ``cfg_clk``
     - the register port's NPU side
     - 84
     - none

Every scan flop inverts, so a chain inverts once for each flop, and a lockup
latch (``DLLx1``, open while its clock is low) does not. The order of every
chain is in ``scan/dce_top_scan_chains.txt``. All chains shifted correctly
in the scan shift simulation of the routed second pass (Project checks,
Scan shift simulation).

Registers
---------

The register map and the lane registers are given in the interface
specification (Register map, Lane registers, Stream states and commands,
Scheduler events). Each engine answers the whole map on its own register
port, so the NPU decodes the engine before ``reg_addr``.
