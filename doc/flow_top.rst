Top-level flow
==============

The top, ``dce_top``, places the eight hardened lanes as macros in two rows
of four and puts its own logic in an east-west spine between the rows. The
spine holds the stream scheduler, the context-memory arbiter, input
distribution, output merge, the register port, the four column hubs and the
two packet-ring stages. This section gives the outline and how it follows
from the lane, the placement of lanes, pins and the spine's logic, the power
grid, the clock and scan plans, and the constraints. The flow is
OpenROAD-flow-scripts on the ASAP7 platform, with the scripts under
``flow/dce_top/``.

Outline
-------

The outline is derived from the lane's outline with the margins of the
plan: 6 um edges, 10 um channels between the lanes of a row, and an 84 um
spine between the rows. ``flow/dce_top/config.mk`` reads the lane's size
from the abstract's LEF and computes ``DIE_AREA`` and ``CORE_AREA``, so the
outline follows the lane until it is fixed at RTL freeze. With the current
lane abstract (219.456 x 174.96 um) the outline is this:

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - Die width
     - 6 + 4 x 219.456 + 3 x 10 + 6
     - 919.824 um
   * - Die height
     - 6 + 174.96 + 84 + 174.96 + 6
     - 445.92 um (2.06 : 1)
   * - Core
     - die less 1.08 um on each side
     - 1.08 to 918.744, 1.08 to 444.84 um
   * - Spine
     - between the lane rows
     - 180.96 to 264.96 um
   * - Spine rows
     - spine less 1.08 um at each lane edge
     - 182.04 to 263.88 um (303 rows)

Note that the plan's outline of about 778 x 386 um assumed a lane of
184 x 145 um. The lane's first synthesis gave about 82,500 cells against
the planned 26,000, the lane's outline has grown, and the die has grown
with it.

The spine height comes from the wires that cross it east to west. A cut
west of the die centre is crossed by about 1,680 wires. M4 (0.048 um pitch)
and M6 (0.064 um pitch) give 36.5 tracks a micron together, so at 55 % use
the spine needs 1,680 / (0.55 x 36.5) = 84 um. The ring may also run on M6
over the lanes, which use nothing above M5.

The lane script (``lanes.tcl``) derives the channels and the spine again
from the die and the lane's LEF, and stops if a channel leaves the range 2
to 12 um or the spine drops below 60 um.

Lanes
-----

The lanes are found by their master, ``dce_lane``, and placed by instance
name. The north row holds ``u_lane0`` to ``u_lane3`` west to east in R0. The
south row holds ``u_lane4`` to ``u_lane7`` west to east, mirrored about the x
axis (MX), so that every lane's pins, which lie on its south edge, face the
spine. Lane k of the north row and lane k + 4 of the south row form column k,
which is served by hub k.

``place_macro`` is called without ``-exact``, so each lane is moved onto the
routing tracks. The mirrored lanes keep their M3 and M5 pins on track in the
same way. The lanes are FIRM, and the macro placer then finds no free macro
and leaves them.

.. list-table::
   :header-rows: 1

   * - Lane
     - Orientation
     - Lower left (um)
   * - ``u_lane0``, ``u_lane4``
     - R0, MX
     - (6.048, 264.96), (6.048, 6.0)
   * - ``u_lane1``, ``u_lane5``
     - R0, MX
     - (235.440, 264.96), (235.440, 6.0)
   * - ``u_lane2``, ``u_lane6``
     - R0, MX
     - (464.976, 264.96), (464.976, 6.0)
   * - ``u_lane3``, ``u_lane7``
     - R0, MX
     - (694.368, 264.96), (694.368, 6.0)

Spine
-----

Standard cells are placed in the spine, apart from the buffers and
repeaters of the north and south ports, which stand in the edge strips
above the north lanes and below the south lanes. This is done mostly with
the rows. The tap-cell step cuts the rows 5.4 um to either side of every
lane, which removes them from the 10 um channels and the 6 um side edges,
and 1.08 um above and below, which keeps a band along each lane's spine edge
free so that the lane pins can be reached on M2 to M4. The spine keeps 303
rows from 182.04 to 263.88 um, and each edge strip 13.

The edge strips carry soft placement blockages (``edges.tcl``), so the
global placer keeps the spine's logic out of them. Without them, about 600
of the arbiter's and 260 of the input's registers were drawn to the north
pins. After global placement, ``port_buffers.tcl`` moves the buffer of each
north and south port into the edge row next to its pin, so that every port
wire that crosses a lane is driven from the spine and ends at a buffer
beside the pin. The script also pulls back every other cell that the global
placer left over a lane (35 in the third pass, 14 of them arbiter registers)
to the median of the spine cells that it connects to. Left there, such a
cell was legalized into an edge strip up to 180 um from its unit, and the
tree builder cloned its clock gate out to it.

The resizer puts repeaters on those crossing wires where they lie, over a
lane, and legalization then moves them up to 90 um to the nearest row
(``DETAIL_PLACEMENT_ARGS``). ``repair_place.tcl`` therefore repairs slew
and capacitance once more after legalization, repairs setup with ideal
clocks, and legalizes again.

The two ring stages split the ring into three segments whose lengths
follow their time. An edge segment has the 1,000 ps period less the 500 ps
port budget, the uncertainty and one register's delay, about 435 ps, and the
middle segment the period less the uncertainty and both registers' delays,
about 895 ps. The stages therefore stand at 24.6 % and 75.4 % of the width
(226.7 um and 693.1 um), and the edge segments are about 227 um long and the
middle one 466 um. ``ring.tcl`` finds the 576 registers of each stage by
instance path (``u_ring_stage0``, ``u_ring_stage1``), orders them by bus and
bit, and fixes them in two columns, one register a row, with room for each
register's output inverter beside it. Each register keeps four sites clear
of the tap cells to its east, because the resizer may widen it later and
the legalizer does not move a FIXED or FIRM cell. The placer places the
rest of the stage.

The column hubs carry no placement constraint. Each hub's registers connect
to the pins of its own two lanes, and the placer puts them under their
column. The placement report gives the centre of each hub, so that you can
check this after every run.

Note that the placer's fences (``odb::dbRegion``) and hard placement
blockages were tried for both and rejected. The global placer counts every
hard blockage against each fence's own area and then diverges, and tap
cells in rows under a hard blockage fail the detailed placer's row check.
Routability-driven global placement did not converge either (its
overflow stayed near 0.87), so it is off. The placer runs on to an
overflow of 0.02, because at the stock 0.1 about 500 cells were left over
the lanes, out of the legalizer's reach.

Pins
----

Pins are placed by ``place_pins`` within regions set by ``pins.tcl``. The
north and south groups lie over the two middle lanes, so that their wires
descend on M7 straight to the spine centre. The token pins span the centres
of the two middle south lanes, under hubs 1 and 2, which puts about one
token wire on every other free M7 track over the south row. Packed into
120 um, they took 0.65 of those tracks, and the merge's output patch beside
them overflowed in global route. The west and east groups lie within the
spine height, so that the ring runs straight along the spine.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
   * - North
     - ``core_clk`` (at the centre, x 459.92), ``core_rst_n``, ``in_*``,
       ``cm_*``
     - 830
     - M7
     - x 279.91 to 639.91
   * - South
     - ``tok_*``
     - 258
     - M7
     - x 345.17 to 574.70
   * - West
     - ``ring_in_*``, ``reg_*``, ``scan_in``, ``scan_en``, ``test_mode``,
       ``ring_clk``, ``ring_rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - 686
     - M4, M6
     - y 181.96 to 263.96
   * - East
     - ``ring_out_*``, ``scan_out``
     - 596
     - M4, M6
     - y 181.96 to 263.96

Power grid and IR drop
----------------------

The top's grid is a mesh of M6 to M9 over the whole die, with M1 and M2
rails and M5 straps in the rows. M8 and M9 carry the supply across the die
from the NPU's bumps. M7 and M6 distribute it to the lanes and the spine.
M6 crosses every lane's M5 supply straps, which are the lane's supply pins,
and is joined to them through V5 in a macro grid of its own. In the spine,
M6 is joined to the M5 straps, and these reach the rails through stacked
vias.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each supply (um)
     - Where
   * - M1, M2
     - east-west
     - 0.018
     - 0.54 (rails)
     - rows
   * - M5
     - north-south
     - 0.12
     - 5.4
     - outside the lanes
   * - M6
     - east-west
     - 0.288
     - 5.4
     - whole die
   * - M7
     - north-south
     - 0.544
     - 10.8
     - whole die
   * - M8
     - east-west
     - 1.6
     - 6.25
     - whole die
   * - M9
     - north-south
     - 1.6
     - 6.25
     - whole die, block pins

M8 and M9 carry no signals, and the straps of each net repeat there every
6.25 um, eight to a bump pitch. The two nets are 1.525 um apart, over the
deck's 1 um for long wide wires (M8.S.8, M9.S.8). Wider straps were not
used, because M8 and M9 must stay within 2 um (M8.W.5, M9.W.5). In the
spine the supply straps cover 9.8 % of the M5 tracks, 15.2 % of M6 and
13.6 % of M7, counting each track that passes within the wide-wire spacing
of a strap. M8 and M9 take none of the signal tracks.

The V6 arrays between the M6 and M7 straps have a cut pitch of 0.34 um
across the M7 strap and 0.08 um along it, and the V8 arrays 0.114 um. Denser
arrays break the deck's V6 spacing rules and the GDS wire rules, which only
the sign-off deck checks. The platform gives M8 and M9 no resistance, and
the drop analysis stops on them (PSM-0021), so ``final_pre.tcl`` sets them
to the extraction rules' 8.4e-3 and 8.9e-3 kohm/um before the final report.

Bumps
~~~~~

The grid is fed at the NPU's bump sites on M9. Their coordinates have not
been given, so the flow assumes a map that it can meet and that the NPU can
follow. Each supply has a bump on a square grid of 50 um, and the ground
grid is offset from the supply grid by half a pitch in y, so that the
nearest pads of the two nets are 28 um apart. Each bump stands over an M9
strap of its own net (every eighth strap, as the straps of one net repeat
every 6.25 um) and keeps its 16 um pad inside the die. A bump feeds its strap
at three points, at its centre and 6 um to either side along the strap,
because a single point per bump overstates the drop on the thin M9.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Bump pitch, each supply
     - 50 um in x and y
   * - Pad
     - 16 um
   * - ``VDD`` rows
     - y = 25, 75, ... 425 um
   * - ``VSS`` rows
     - y = 50, 100, ... 400 um
   * - Columns
     - every eighth M9 strap of the net, 8 um or more from the die edge
   * - Feed points
     - 3 a bump, 6 um apart along the strap

``bumps.tcl`` finds the M9 straps of each net in the database and builds
the points from ``BUMP_PITCH`` and ``BUMP_PAD``, so the map follows the grid
if the outline changes. ``final_post.tcl`` writes them as voltage sources
for the drop analysis (``top_bumps_VDD.loc``, ``top_bumps_VSS.loc``) and as
the ``[power]`` sources of the sign-off configuration
(``reports/.../top_power_sources.toml``).

Static drop
~~~~~~~~~~~

The static drop in the top must stay under 2 % of the supply, the lane's
own 1 % coming on top. The flow's drop analysis runs at the slow corner on
the final database, with the top's own cells at the flow's default activity
and each lane at ``LANE_POWER_MW``. The lane abstract carries no power, so
each lane is given 85 mW: 21.9 mW for its twelve small and three large
SRAMs at the specification's figures, and about 63 mW for its logic, which
is the top's own power (25 mW for 7,700 um2 of cells) scaled to the lane's
19,300 um2. This is an estimate. Sign-off computes power from the
testbench's workload and takes each lane's power from the lane's own run.

The analysis draws a hardened block's current at the centre of each of its
pin shapes. The lane's abstract therefore writes each M5 supply strap as
eight pieces of 21.6 um (``LANE_SUPPLY_PIECE``). With one shape a strap, a
lane's whole current was drawn on its middle row, and the top's figure
included up to 86 um of the lane's own 0.12 um straps. The lane's own
analysis feeds the straps over their whole length, and the pieces draw the
lane's current in the same way. The second pass was built with one shape a
strap and M8 and M9 at 25 um.

The table gives the drop on copies of the second pass's routed database,
with the grid removed and built again by ``pdn.tcl``, each cell at its
sign-off workload power and each lane at 69.5 mW, and each supply fed at
the points of ``bumps.tcl``. The layers had sign-off's resistances (0.38
ohm a square on M6, 0.401 on M7 to M9, and 11.8, 8.2, 8.2 and 6.3 ohm a
cut on V5 to V8). Before the change, most of the drop came from carrying
the lanes' current north and south to their middle rows. With every layer
from V6 to M9 made ideal, ``VDD`` still dropped 11.5 mV (1.64 %), so the
top's grid alone cannot meet 1.7 % with one pin shape a strap.

.. list-table::
   :header-rows: 1

   * - M8 and M9 pitch
     - Lane supply pins
     - ``VDD``
     - ``VSS``
   * - 25 um
     - one shape a strap
     - 36.1 mV (5.15 %), lanes
     - 32.7 mV (4.68 %), lanes
   * - 6.25 um
     - one shape a strap
     - 21.5 mV (3.08 %), lanes
     - not run
   * - 25 um
     - 21.6 um pieces
     - 10.2 mV (1.46 %), north edge
     - 17.8 mV (2.54 %), north edge
   * - 6.25 um
     - 21.6 um pieces
     - 8.0 mV (1.14 %), north edge
     - 13.1 mV (1.88 %), north edge

With the pieces and M8 and M9 at 6.25 um, the lanes drop 3.3 mV on
``VDD`` and 3.7 mV on ``VSS``, and the spine less than 4 mV. The worst
point lies in the top row of the north edge strip at x 600 to 640 um.
About 250 ``BUFx2`` input buffers stand in that row between x 560 and
660 um, and their current runs along the M1 and M2 rails to M5 straps
5.4 um apart. With the rails made ideal, ``VSS`` there dropped 5.3 mV.
Moving three in four of those buffers two, four or six rows down, which
was done on the database for the analysis only, gave 8.5 mV (1.21 %) on
``VSS``. ``port_buffers.tcl`` still puts them in one row, so ``VSS`` will
read about 1.9 % until it spreads them. At the flow's 85 mW a lane,
``VDD`` reads 8.2 mV (1.17 %).

Clocking
--------

``core_clk`` enters at the north edge centre and drives two structures from
its port: the register trees of the top's own flops, which the tree builder
makes, and a trunk to the lanes, which ``cts_post.tcl`` builds by query
after the tree. ``cts_pre.tcl`` finds every pin of a hardened block on a
clock port's net, records it and takes it off the net, so that the tree
builder sees only the top's flops and clock gates. Left on, the lanes would
get a macro tree of the builder's own making, balanced on its own terms.

The trunk is an H-tree of ``BUFx12f`` buffers along the spine. The lanes'
clock pins are grouped into columns by their x position, and each column
gets a tap at the spine centre below its two lanes. The root stands at the
centre of the four taps, one buffer at the centre of each half, and one tap
buffer per column, so that every tap is 345 um of wire from the root. Each
tap drives the north and the south lane of its column through a
``BUFx24`` of its own, placed halfway to the lane's pin, so the two lanes of
a column see the same wire and load.

The trunk is then balanced against the hubs. A hub register and the lane
register that it talks to must see the same edge, so the lane's pin must be
early by the lane's own insertion delay. ``cts_post.tcl`` reads that delay
from the ``max_clock_tree_path`` of the lane's clock pin in the slow view of
the lane abstract (the mean of rise and fall), unless ``LANE_CLOCK_INSERTION``
(ps) gives it. It compares the mean slow-corner arrival at the lane pins
plus that delay with the mean arrival at the hubs' registers, and adds a
chain of ``BUFx12f`` delay buffers (``CLOCK_ROOT_DELAY_BUFFER``), placed at
the centre of the side's roots, at the root of whichever side is early:
the register trees when the lanes are late, else the trunk. The step of one
buffer is measured and the chain is counted from it, in up to six rounds,
until the two sides are within half a step. All of the top's ``core_clk``
registers move with the hubs, because the hubs talk to the scheduler,
merge and arbiter as much as to the lanes.

The flow stops if the two sides are more than ``LANE_CLOCK_MAX_DELAY``
(600 ps) apart. A lane abstract written before the lane's tree gives its
clock pin the whole internal clock net (2,877 fF) and a clock tree path of
1,008 ps, which put the lanes' registers 2.9 ns after the hubs' and asked
for a chain of 144 buffers. Such an abstract must not be used for the
top's clock tree.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``CTS_BUF_LIST``
     - ``BUFx12f_ASAP7_75t_L``
     - strong LVT buffer for the spine's long branches
   * - ``set_wire_rc -clock -layer``
     - M6
     - the trunks run east-west on M6, and the platform's default clock
       wire is the M1 figure
   * - ``LANE_CLOCK_DRIVER``
     - ``BUFx24_ASAP7_75t_L``
     - one driver per lane clock pin
   * - ``CLOCK_DELAY_BUFFER``
     - ``BUFx2_ASAP7_75t_L``
     - about 24 ps a stage at the slow corner, ahead of clock gates
   * - ``CLOCK_ROOT_DELAY_BUFFER``
     - ``BUFx12f_ASAP7_75t_L``
     - about 18 ps a stage; its last stage drives the roots of a whole
       side, which a ``BUFx2`` did at 245 ps of slew in the fifth pass
   * - ``SKIP_CTS_REPAIR_TIMING``
     - 1
     - the SDC is read again after the trunk, so that port budgets count
       from the built tree, and timing is then repaired in ``cts_post.tcl``
   * - ``HOLD_SLACK_MARGIN``
     - 20 ps
     - the same margin as the lane's
   * - ``CLOCK_SLEW_TARGET``
     - 80 ps
     - slow-corner slew above which a clock net is buffered again, about
       sign-off's 60 ps at the typical corner
   * - ``ENABLE_SLEW_LIMIT``
     - 250 ps
     - slew target of the gates' enables and test enables
   * - ``TEST_ENABLE_COLUMN``, ``TEST_ENABLE_BUFFER``
     - 50 um, ``BUFx4_ASAP7_75t_R``
     - one test-enable branch for each column of the die
   * - ``LIBRARY_SLEW_LIMIT``
     - 320 ps
     - the platform's ``max_transition``, from which both slew targets
       are set as margins

``ring_clk`` enters at the west end of the spine. The tree builder gives it
a tree of its own over the two ring stages, each a column pair of 576
registers, and the ring's reset synchronizer. ``cfg_clk`` enters at the
west end and serves only the register port's NPU side, which sits there.
The top has no SRAM of its own. Its clock gates are the ``ICGx1`` cells
inside the clock-gate wrapper, and the tree builder gives every gate's
output a tree of its own.

The tree builder balances a gate's clock pin, not the registers behind it,
against the ungated registers, whose tree is several levels deeper. Before
the lane trunk is balanced, ``cts_gates.tcl`` walks each gate's output
through the tree's buffers to its registers, compares their mean
slow-corner arrival with that of the ungated registers of the same clock,
and puts a chain of ``BUFx2`` buffers (``CLOCK_GATE_DELAY_STEP``, 24 ps a
stage) ahead of every gate whose registers are early. In the second pass it
delayed 29 of the 193 gates by 47 buffers, and left the worst gate 48 ps
late, which a chain can't mend. The spread inside one gate's tree remains:
the arbiter's flit gates drive registers strewn along the spine, up to
190 ps apart at the fast corner.

The tree builder gives a gate with few registers no leaf buffers. A gate
whose registers are strewn along the spine then drives them over long wires,
and the builder's own repair puts single repeaters on them, which left the
arbiter's flit registers of the 990c6ef top with up to 192 ps of slew at the
slow corner. Before the gates and the lanes are balanced, ``cts_post.tcl``
therefore buffers again, net by net, every clock net on which a register's
or a gate's clock pin sees more than ``CLOCK_SLEW_TARGET``, so that the
balance counts the stages that this adds. The tree builder also puts a
double-spacing rule on each root net, which the hook takes off. Confined to
M6 and M7, such a net found too few free tracks in one layer beside the
region file and global route charged it 200 a gcell.

The tree builder clones a gate for each distant group of its registers and
moves the clone to its group, so the gate's enable and test enable stretch
with it. The gates' test enables are taken off the
scan flops' enable tree and get a tree of their own from the ``scan_en``
port buffer, which drives the ``SE`` pin of every clock gate in the RTL:
one ``TEST_ENABLE_BUFFER`` at the centre of the gates of each
``TEST_ENABLE_COLUMN`` of the die. Every gate's enable and test-enable net,
and the test-enable trunk, is then repaired net by net to
``ENABLE_SLEW_LIMIT``. The same target on every net of the design added
4,976 buffers after the tree in the third pass's first trial, and
legalization pushed port buffers up to 184 um from their pins.

In shift a reset pin is budgeted from the registers' mean clock arrival
with a minimum delay of 0, so the removal check at its synchronizer is live,
while func exempts the reset pins from hold. The synchronizers' clocks
arrive after that mean, and the resizer's hold repair does not mend a
removal check. The hook therefore reads the constraints in shift, measures
the removal slack at every asynchronous pin of a reset synchronizer, and
puts a chain of ``CLOCK_DELAY_BUFFER`` ahead of each pin that misses, in up
to three rounds, before it reads the func constraints again.

Routing
-------

Signals are routed on M2 to M7 and the clock nets on M6 and M7
(``MIN_CLK_ROUTING_LAYER``), the layer that the tree builder's wire
estimate assumes. From the platform's M4, the first full pass routed its
clock nets on M4 and M5 almost throughout, and their delay at global route
no longer matched the tree's. Over the lanes only M6 and M7 are free, so every
wire that crosses a lane, the north and south port wires and the ring's
and clock trunks' jogs, uses them there.

Before global route, ``grt_pre.tcl`` clears the edge strips above the north
lanes and below the south lanes of every cell but the port buffers. The
resizer places its repeaters on the port wires, and the hold buffers on the
inputs, over the lanes, and legalization moves about half of them into the
3.5 um strip beside the pins, where global route then overflowed on M6 over
the lane edge (see the run record "Top clock tree and routing"). The hook
moves each of these cells straight to the nearest spine row below or above
it, and keeps a cell in the strip only if one of its signal pins is on a
port's net. The cells moved lie on the same long nets as before, so the
wire length does not change, and a repeater then drives the long wire from
the spine end.

Global route runs up to 50 extra iterations to remove overflow and writes a
congestion report every tenth. ``grt_post.tcl`` then repairs slew,
capacitance, setup and hold and routes the changed nets again. It replaces
the flow's own repair (``SKIP_INCREMENTAL_REPAIR``), because that kept
adding hold buffers without end on an endpoint that it could not mend.

On the global route's parasitics the resizer routes every changed net again
after its moves, so the setup pass on them stops after
``GRT_REPAIR_ITERATIONS``. That option does not bound the resizer's hold
repair, which only the buffer cap below stops (about 3 s an iteration and
2.2 buffers each in the third pass). Slew, capacitance and setup are
repaired on the global route's parasitics. Hold is repaired first on
placement parasitics, with the clock wires estimated on M6 as the tree was
built, which finds nearly every hold miss at no routing cost. A second pass
on the routed layers followed until the fifth pass, where it ran 127 minutes
over 4,303 endpoints for 21 buffers, so the hold left after global route is
mended by the routed ECO on extracted parasitics. Global route enters its incremental mode
before the pass on placement parasitics, so that it routes the new buffers'
nets. Hold repair may add at most ``GRT_HOLD_BUFFER_PERCENT`` (1.7 %, about
1,000) of the cells as buffers. The resizer then stops with RSZ-0060, and
the hook keeps the buffers and goes on. The hook runs by default
(``TOP_GRT_REPAIR = 1``). Set ``TOP_GRT_REPAIR=0`` on the make command line
to route without it.

Antenna repair runs after global route and after detailed route,
but the ASAP7 technology LEF has no antenna rules, so it finds nothing to
repair. Detailed route runs to the flow's 64 iterations. Fill cells are
added after routing, and the final report extracts parasitics with the
platform's rules.

You should judge a change at global route and start detailed route only
with no overflow. Global and detailed route take ``TOP_ROUTE_CORES``
threads (8 by default), the other steps four.

Scan
----

The top has 20 chains. Chains 0 to 7 run through the north lanes and chains
8 to 15 through the south lanes: chain j of a row enters at ``scan_in[j]``
on the west edge, passes through chain j of each lane of the row from west
to east, and leaves at ``scan_out[j]`` on the east edge. A lockup latch
(``DLLx1``, open while ``core_clk`` is low) stands between consecutive lanes
in the spine under the channel, because the lanes' clocks arrive at
different times. Chains 16 and 17 hold the top's own ``core_clk`` flops,
split in two so that neither is longer than a row chain. Chain 18 holds the
``ring_clk`` flops and chain 19 the ``cfg_clk`` flops. The first stage of
every synchronizer (``dce_sync``) is left out of the chains, and the reset
synchronizers, whose flops have an asynchronous reset and no scan twin, are
not scanned. No chain ends on a synchronizer's first stage.

The flow does not insert the top's scan yet. The RTL ties the lanes'
``scan_in`` pins and the top's ``scan_out`` ports low, and every figure
below is without scan flops and lockup latches at the top.

Scan chains
-----------

Two hook scripts insert the top's scan. ``scan_swap.tcl`` runs after the
floorplan. It finds the synchronizers by their module (``dce_sync`` and
``dce_reset_sync``), keeps their flops plain, and hands every other flop to
the lane's swap script, which rebuilds each ``DFFHQNx*`` as the ``SDFHx*`` of
the same drive and Vt with ``SE`` on ``scan_en``. Both stages of a
synchronizer stay out of the chains, so no chain starts or ends on a first
stage. The flow stops if the synchronizers cannot be found, because the
swap would then scan them.

``scan_stitch.tcl`` runs after timing-driven global placement, before the
resizer, so that the chains are ordered by the placed locations and their
nets do not steer the placer. Stitched before timing-driven placement,
the chains drew the input holding registers away from the north pins into
the spine, and ``in_*`` lost 227 ps. The scan ports are placed with the
others on the edges that ``pins.tcl`` gives them. The flow buffers the
ports before the chains exist, when a scan input has no load, so the script
puts a buffer of the same cell as the ``scan_en`` port buffer at every scan
input's pin once the chains are wired. The script finds the
lanes as block instances with a ``scan_in`` pin and splits them into a
north and a south row by the die centre. It traces the ``CLK`` net of
every top scan flop back through clock gates, buffers and inverters to its
clock port, and stops on a flop whose clock cannot be traced or has no
chain.

The top has about 11,000 ``core_clk`` flops. Two chains of them would hold
about 5,500 flops each, against about 3,960 in a row chain, so the flops of
the four column hubs (``dce_hub``, 978 each) join the row chains. A hub sits
under its column, where the row chains pass between its two lanes anyway.
The upper half of a hub's flops goes to the north row and the lower half to
the south row, cut into eight strips by x that are matched to the lanes'
``scan_out`` pins in x order. Each strip is ordered by nearest neighbour from
its pin. Chains 16 and 17 then hold the rest of the ``core_clk`` flops,
split into a north and a south half of the spine.

.. list-table::
   :header-rows: 1

   * - Chains
     - Path from ``scan_in`` to ``scan_out``
     - Clock
     - Flops
     - Lockup latches
   * - 0 to 7
     - chain j of ``u_lane0``, hub 0, latch, ``u_lane1``, hub 1, latch,
       ``u_lane2``, hub 2, latch, ``u_lane3``, hub 3
     - ``core_clk``
     - 3,956 to 3,964
     - 3 each
   * - 8 to 15
     - the same through ``u_lane4`` to ``u_lane7``
     - ``core_clk``
     - 3,956 to 3,964
     - 3 each
   * - 16, 17
     - the spine's other ``core_clk`` flops, north and south half
     - ``core_clk``
     - 3,541 each
     - none
   * - 18
     - both ring stages and the ring reset delay
     - ``ring_clk``
     - 1,154
     - none
   * - 19
     - the register port's NPU side and the cfg reset delay
     - ``cfg_clk``
     - 84
     - none

The figures are those of the run in the record of the top's scan run. A
lane's chains hold 928 and 929 flops, read from the lane's own chain report
(``LANE_SCAN_REPORT``), which must match the lane abstract in use. The
flow stops if a chain of the top's own flops (16 to 19) is longer than the
shortest row chain.

The top's own chains run west to east in vertical bands ten rows wide,
going up and down in turn. Every lockup latch is a ``DLLx1_ASAP7_75t_R``,
open while its clock is low, and the resizer may upsize it. It is clocked
by the clock net of the element that launches into it, which is the last
hub flop's clock (behind its clock gate) or, for an empty hub strip, the
lane's ``core_clk`` pin. It is put 2 um into the spine at the next lane's
``scan_in`` pin, and detailed placement legalizes it there. The latch
holds each bit for half a cycle, so the shift between two lanes does not
rest on the balance of their clock taps alone.

The tie cells that held the lanes' ``scan_in`` pins and the ``scan_out``
ports low are removed with their buffers. Every ``SDFH`` stage inverts,
so a chain's polarity is the parity of its flop count, and a lockup latch
does not invert.

The chain report is ``results/asap7/dce_top/base/scan_chains.txt``. It
opens with a table of chain, clock, flops, latches and lanes passed, and
then lists every chain's elements in shift order. The settings are these:

.. list-table::
   :header-rows: 1

   * - Variable
     - Value
     - Use
   * - ``POST_FLOORPLAN_TCL``
     - ``flow/dce_top/scan_swap.tcl``
     - the swap
   * - ``SCAN_COMMON_DIR``
     - ``flow/common``
     - the lane's swap script
   * - ``SCAN_KEEP_MODULES``
     - ``dce_sync dce_reset_sync``
     - modules whose flops stay plain
   * - ``SCAN_ENABLE_PORT``
     - ``scan_en``
     - the ``SE`` net
   * - ``PRE_RESIZE_TCL``
     - ``flow/dce_top/scan_stitch.tcl``
     - the stitch
   * - ``SCAN_IN_PORT``, ``SCAN_OUT_PORT``
     - ``scan_in``, ``scan_out``
     - chain ports, on the top and the lane
   * - ``SCAN_ROW_CLOCK``
     - ``core_clk``
     - clock of the row chains, and the lane's clock pin
   * - ``SCAN_ROW_MODULES``
     - ``dce_hub``
     - modules whose ``core_clk`` flops join the row chains
   * - ``SCAN_CLOCK_CHAINS``
     - ``core_clk 2 ring_clk 1 cfg_clk 1``
     - chains of the top's own flops after the row chains, by clock
   * - ``SCAN_LOCKUP_CELL``
     - ``DLLx1_ASAP7_75t_R``
     - lockup latch
   * - ``LANE_SCAN_REPORT``
     - the lane flow's ``scan_chains.txt``
     - lane chain lengths for the report and the length check

You can check the inserted chains with the scan shift simulation (Project
checks, Scan shift simulation) on the netlist that ``write_verilog`` gives
from the placed database, together with the placed lane's netlist.

Constraints
-----------

``constraints/dce_top.sdc`` serves both modes. It reads the mode from
``SIGNOFF_MODE`` (a Tcl or environment variable) or from ``DCE_MODE``, which
the flow sets to ``func``. Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func (ps)
     - Period, shift (ps)
     - Setup / hold uncertainty (ps)
   * - ``core_clk``
     - 1250
     - 10000
     - 30 / 8
   * - ``ring_clk``
     - 1000
     - 10000
     - 25 / 8
   * - ``cfg_clk``
     - 10000
     - 10000
     - 200 / 8

``scan_en`` and ``test_mode`` are held at 0 in func and at 1 in shift by case
analysis. The flow sets ``DCE_TEST_FREE``, which leaves both free, because
the resizer skips a constant net and would leave the scan enable, which
reaches every clock gate and lane, unbuffered across the die. Left free,
each is bounded in the flow by a 4000 ps ``set_max_delay`` with no hold
check, as a shift input would be. Sign-off never sets the variable. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
loads 10 fF. Cells and nets are derated by 5 % early and late. The top
holds no SRAM of its own, so no 10 % derate is set. The lanes' SRAMs are
derated inside the lane before its abstract is written.

Port budgets count from the mean clock arrival at the top's own registers,
through ``at_mean_arrival`` of the sign-off's SDC helper, and the minimum
delay of every port is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in func (ps)
   * - ``in_*``
     - ``core_clk``
     - 500
   * - ``cm_*``
     - ``core_clk``
     - 680
   * - ``tok_*``
     - ``core_clk``
     - 560
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 500
   * - ``reg_*``
     - ``cfg_clk``
     - 4000
   * - ``scan_in``, ``scan_out`` 0 to 17, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 500 (40 %)
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``ring_clk``
     - 400 (40 %)
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``cfg_clk``
     - 4000 (40 %)

In shift, every port has a budget of 4000 ps against the same clock, the
reset pins included.

The exceptions are these, each with its reason in the SDC:

* Each reset pin in func is bounded by one period of its own clock with
  ``set_max_delay -ignore_clock_latency`` and has no hold check. The pin is
  asynchronous and reaches only the two flops of its own synchronizer (and
  the bypass multiplexer that ``test_mode`` holds off).
* Paths from ``cfg_clk`` to ``core_clk`` and back are bounded by one
  ``core_clk`` period and have no hold check. Every such path ends on a
  ``dce_sync`` first stage (request, done, interrupt) or on a register that
  the four-phase handshake holds stable while it is sampled (request fields,
  read data).

There is no path between ``ring_clk`` and the other clocks, so none is
excepted. A new path between them will show as a violation rather than be
hidden.

Running the flow
----------------

The entry points are in ``flow/dce_top/top.mk``. Each target copies the
platform first (``flow/platform.sh``) and runs the ORFS steps up to its own,
with the flow's list of cells not to use on make's command line. Global and
detailed route take ``TOP_ROUTE_CORES`` threads (8 unless you give another
number), every other step four:

.. code-block:: sh

   make -f flow/dce_top/top.mk top-synth
   make -f flow/dce_top/top.mk top-floorplan
   make -f flow/dce_top/top.mk top-place
   make -f flow/dce_top/top.mk top-cts
   make -f flow/dce_top/top.mk top-grt
   make -f flow/dce_top/top.mk top-route
   make -f flow/dce_top/top.mk top-finish
   make -f flow/dce_top/top.mk top-signed
   make -f flow/dce_top/top.mk top-views

Output goes to ``build/flow/dce_top/`` unless ``TOP_WORK`` names another
folder. Every stage writes its own database, and make restarts from the
first stage whose inputs changed. To rerun one stage on the database of the
stage before it, call the flow's ``do-`` target for it with the same
variables: ``do-cts``, ``do-grt``, then ``do-5_2_route do-5_3_fillcell
do-5_route do-5_route.sdc`` for detailed route and fill (``do-route`` runs
global route again first), and ``do-finish``.

The lane abstract is read from ``build/flow/dce_lane/abstract/``
(``dce_lane.lef``, ``dce_lane_slow.lib``, ``dce_lane_fast.lib``, and the
hold delays ``dce_lane_slow_hold.txt`` and ``dce_lane_fast_hold.txt``).

A timing view from ``write_timing_model`` gives each lane output one
clock-to-output arc, the lane's longest path to it, which the top then
also reads as the shortest. On the fifth pass that hid hold misses of up
to 119 ps at 693 hub registers, which only flat timing showed. The lane's
abstract step therefore also writes, for each corner, the shortest and
longest clocked arrival at every output (``*_arrivals.txt``), a hold view
whose clock-to-output tables are moved by their difference
(``*_hold.lib``, ``flow/common/hold_view.py``) and that view's delay at its
smallest load (``*_hold.txt``). ``flow/dce_top/hold_views.tcl`` puts those
delays on every lane's arcs in the min analysis of each corner
(``set_assigned_delay -min``) ahead of every hold repair (clock tree,
global route, ECO) and in the final report. Setup still reads the timing
view. A hold view read with ``read_liberty -min`` after linking changed no
arc, so the delays are annotated instead. In the trial of
``runs/dce_top_hold_views.rst``, ``u_lane0/ltok_data[23]`` went from 436.9
to 123.0 ps in the slow corner's min analysis. You can
point ``LANE_ABSTRACT`` at another folder with the same three files, and
``LANE_GDS`` at the lane's layout. The abstract must come from a lane with
its clock tree (see Clocking). Until ``LANE_GDS`` exists, the GDS is written
with the lane as an empty cell (``GDS_ALLOW_EMPTY``).

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
   * - ``top-place``
     - ``3_place.odb`` and the placed timing report by interface,
       ``top_place_timing.rpt``, which also gives the centre of each hub and
       ring stage
   * - ``top-place-grt``
     - a global route of the placed design before the clock tree, the
       spine's track use (``top_grt_spine.rpt``) and the timing on the routed
       layers (``top_grt_timing.rpt``)
   * - ``top-spine-report``
     - ``top_spine_demand.rpt``: the nets that cross each 25 um column
       boundary of the spine and that leave it for the lane rows, against
       the free tracks of each layer, for the database that ``SPINE_ODB``
       names (``3_place.odb`` unless you give another)
   * - ``top-cts``
     - ``4_cts.odb``, with the lane trunk's balance in the step's log
   * - ``top-grt``
     - ``5_1_grt.odb`` and the congestion reports
   * - ``top-route``
     - ``5_route.odb``, the router's violations in ``5_route_drc.rpt``
   * - ``top-finish``
     - ``6_final.odb``, ``6_final.gds``, ``6_final.v``, ``6_final.spef``,
       ``top_final.rpt`` (setup, hold, skew and latency by corner), the drop
       figures in the log, and the sign-off sources in
       ``top_power_sources.toml``
   * - ``top-signed``
     - the layout after the routed-layout ECO (``top-eco``, see the flow
       guide, Routed-layout ECO), written again as ``6_final.*``; the routed
       database before it is kept as ``5_route_pre_eco.odb``
   * - ``top-views``
     - the hand-off views in ``views/``: ``dce_top.v``, ``dce_top_slow.spef``
       and ``dce_top_fast.spef`` (one extraction, since the platform has one
       set of rules), ``dce_top.sdc``, ``dce_top.lef`` and ``dce_top.gds``

``make -f flow/dce_top/top.mk top-picture`` draws the placement
(``dce_top_place.png``).

Results so far
--------------

The third pass was taken to global route on the views of lane run 5 and is
described in the run record Top third pass to global route. Its run 2
routed with no overflow after 11 extra iterations. The figures below are
those of the first pass.

The top has been taken through placement, its clock trees and global
route with the flow above. Detailed route has not finished. The lane was read
through timing views written from the lane's clock-tree database and the
placed lane's LEF, so every figure that involves a lane pin is an estimate.
The run records "First top placements" and "Top clock tree and routing"
give each run, its cause and fix. Figures are at the slow corner unless
noted, with parasitics estimated from the placement up to the tree and from
the global route's layers after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Clock tree
     - Global route
   * - Standard-cell area
     - 7,679 um2
     - 8,460 um2
     - 8,648 um2
   * - Utilization (cells, taps and lanes over the core)
     - 77.3 %
     - 77.5 %
     - 77.6 %
   * - Setup WNS / TNS
     - -86.6 ps / -7.5 ns (ideal clocks)
     - -84.0 / -342.6 ps
     - -50.8 / -123.3 ps
   * - ``ring_clk`` setup slack
     - +86.7 ps
     -
     -
   * - Hold WNS, both corners
     - +0.1 ps (ideal clocks)
     - +19.9 ps
     - -47.5 ps
   * - Hold buffers
     -
     - 3,154
     - 1,055 more
   * - Overflow
     -
     -
     - 0

The worst setup paths are the context-memory write-data outputs
(``cm_req_wdata``) and, after the tree, the enable of the input's clock gate
(``u_input/u_hold_gate``), which is clocked about 300 ps before the
registers that drive it. The hold miss is one register,
``u_arbiter/cm_req_wdata[106]``, which the resizer could not mend.

Detailed route is slow on this database. Its first pass took 40 minutes on
eight threads and left 24,130 violations, mostly on M2 and M3 in the spine,
and its second pass had reached 16,022 after 40 % of the die in about an
hour. No routed figures are given yet.

Not yet run: the end of detailed route, fill, the final report with its
extraction, fast-corner figures and drop analysis, the GDS and the hand-off
views, the shift mode in the flow, the top's scan insertion, the routed
lane's views and GDS, and ``signoff``. The drop analysis was tried once on
a placed database with each lane at 40 mW and gave 3.4 % on ``VDD`` and
3.1 % on ``VSS``, over the 2 % limit, so the grid or the bump map will need
work once the final figure is known.
