Laudanum-DCE lane flow
======================

The lane, ``dce_lane``, is hardened once with OpenROAD-flow-scripts on the
ASAP7 platform and placed eight times by the top. Its floorplan follows the
data flow of the literal loop. The three row memories stand along the west
edge, the eight symbol banks stand in two columns at the east edge, and the
four command tables stand along the north edge between them. The logic that
talks to the top sits along the south edge, which faces the spine, and every
signal pin is on that edge. The lane uses M1 to M5 only, for signals and
power alike.

The flow runs from the RTL through the clock tree, global and detailed routing
to the final database and GDS, and writes the views that the top reads. The
ports are given in the interface specification (Lane ports)
and the memories in the design plan (Lane memory maps).

Running the flow
----------------

The entry points are make targets in ``flow/dce_lane/lane.mk``. Run them from
the repository root with ``FLOW_HOME`` set to the installed flow, for example
``make -f flow/dce_lane/lane.mk lane-gp``. Each target runs the steps before
it whose inputs have changed.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Output
   * - ``platform``
     - Makes the run-time platform copy without the withdrawn shape
     - ``build/platform/asap7``
   * - ``lane-synth``
     - Synthesis, with cell counts by module
     - ``results/.../1_synth.odb``, ``reports/.../synth_stat.txt``
   * - ``lane-floorplan``
     - Floorplan, scan swap, macros, keep-outs, taps and power grid
     - ``results/.../2_floorplan.odb``
   * - ``lane-place``
     - Global placement, scan stitching, pins, repair and detailed placement
     - ``results/.../3_place.odb``
   * - ``lane-cts``
     - Clock tree, SRAM clocks on the register tree, setup and hold repair
     - ``results/.../4_cts.odb``
   * - ``lane-grt``
     - Global route with repair on its parasitics, antenna repair
     - ``results/.../5_1_grt.odb``, ``reports/.../congestion.rpt``
   * - ``lane-route``
     - Detailed route, fill, final report and GDS
     - ``results/.../6_final.odb``, ``6_final.gds``
   * - ``lane-eco``
     - Repair on the routed lane's extracted parasitics (slew, setup, hold),
       the changed nets and those under the router's markers routed again
       in a session of their own, then fill, the final report and GDS. See
       Routed-layout ECO
     - ``results/.../5_route.odb`` (the routed one kept as
       ``5_route_pre_eco.odb``), ``6_final.*``
   * - ``lane-eco-skew``
     - A second ECO round on the first one's result, with the clock hook
       ``flow/dce_lane/eco_skew.tcl`` and margins of 10% on slew and 10 ps
       on setup. Run 6 needed it (commit f132a8f). It is outside the chain
     - as ``lane-eco``
   * - ``lane-signed``
     - ``lane-route``, then one ECO round: the lane that sign-off and the
       top read
     - as ``lane-eco``
   * - ``lane-gp``
     - Synthesis through global placement without the stage reports, then
       the checks below (the CI target)
     - ``logs/.../ci_checks_func.log``, ``ci_checks_shift.log``,
       ``check_floorplan.log``
   * - ``lane-abstract``
     - LEF and Liberty of the placed lane for the top
     - ``build/flow/dce_lane/abstract``
   * - ``lane-picture``
     - Picture of the placed lane, coloured by module
     - ``runs/dce_lane_place.png``
   * - ``lane-route-picture``
     - The same for the routed lane
     - ``runs/dce_lane_route.png``

All output goes under ``build/flow/dce_lane``. The paths above leave out
``asap7/dce_lane/base``. The flow runs with ``NUM_CORES=4`` up to the clock
tree and with ``NUM_CORES=8`` for routing. The synthesis step depends on the
RTL's time stamps, so if you run a later target on a frozen copy of the RTL,
give that copy's files as ``VERILOG_FILES`` on every call, or make starts
again from synthesis.

Platform copy
-------------

``flow/platform.sh`` mirrors ``$FLOW_HOME/platforms/asap7`` into
``build/platform/asap7`` without the withdrawn ``fakeram_256x64``. Its LEF,
Liberty and Verilog files are left out, and any line of a text file that names
it is deleted. The script then searches the copy for the name and fails if it
finds it. It can be run any number of times, and every flow run uses the copy
as ``PLATFORM_DIR``.

Stages and settings
-------------------

The settings are in ``flow/dce_lane/config.mk``, grouped by stage.

Synthesis
  Yosys reads the SystemVerilog through slang and keeps the hierarchy
  (``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 0``), so each
  cell keeps its module in its name and the cell counts come out by module.
  It maps at the slow corner (``CORNER = WC``) to LVT, RVT and SLVT cells.
  LVT is named first, so flops and clock buffers are LVT. The stock adder map
  to ``FAx1`` and ``HAxp5`` is switched off (``ADDER_MAP_FILE`` empty), so
  adders are mapped as plain gates, and Yosys's generic ABC pass is skipped
  (``SYNTH_ARGS = -noabc``) in favour of the flow's own mapping to the
  Liberty cells. The command extra-bit table is a constant of 1024 by 6
  bits, which Yosys lists as a memory before it maps it to gates, so
  ``SYNTH_MEMORY_MAX_BITS`` is raised to 8,192. Yosys would recode the
  state machines into one-hot flops without RTL names, which sign-off's
  ``rtl`` check can't match. ``-nofsm`` reaches only the second of the two
  passes of a hierarchical synthesis, so ``flow/dce_lane/keep_states.tcl``
  (``SYNTH_CANONICALIZE_TCL``) also marks every wire ``fsm_encoding "none"``
  right after the RTL is read. ``DFFHQx4`` has no scan twin, so it is added to
  ``DONT_USE_CELLS`` on make's command line. The platform sets that variable
  in a way that a design configuration can't extend. The clock gates are in
  the RTL, behind ``dce_clock_gate``.

Floorplan
  The die and core are fixed (see Floorplan below). The floorplan step's own
  timing repair is skipped (``REMOVE_ABC_BUFFERS = 1``), because it works on
  wire-load estimates and timing-driven placement removes the synthesis
  buffers again. It took 6.8 minutes on the first full lane. Right after the
  netlist is read, ``flow/common/scan_swap.tcl`` replaces every flop by its
  scan twin. ``flow/dce_lane/macros.tcl`` places the fifteen macros and
  ``flow/dce_lane/keepouts.tcl`` blocks their keep-outs. The stock tap script
  adds taps and end caps every 25 um, and ``flow/dce_lane/pdn.tcl`` builds
  the grid.

Placement
  A first global placement without pins gives every flop a location, and
  ``flow/common/scan_stitch.tcl`` then stitches the chains. The pins are
  placed next, under the constraints of ``flow/dce_lane/pins.tcl``. Global
  placement is timing driven at the slow and fast corners
  (``CORNERS = slow fast``). Its density is the lower bound plus 20% of the
  free room (``PLACE_DENSITY_LB_ADDON = 0.2``), so it follows the RTL's size.
  ``flow/common/supplies.tcl`` connects the cells that placement and repair
  add to the supplies after each step, because the stock flow connects them
  only in its final report. Repair for slew aims at 80% of the Liberty limit
  (``SLEW_MARGIN = 20``), because in the third run sign-off's routed slews
  stood up to 20% above the limit on pins where the estimate had met it.

Clock tree
  ``flow/dce_lane/cts_pre.tcl`` sets the clock wire model to M5, where the
  tree is routed (the platform's default is about three times the M5
  resistance), and takes the clock pins of the fifteen SRAMs off
  ``core_clk``. The tree builder would otherwise build the SRAMs a macro tree
  of their own, clocked well ahead of the flops, and their inputs would need
  far more hold buffers. The tree is built of ``BUFx12f_ASAP7_75t_L`` alone
  (``CTS_BUF_LIST``). ``flow/dce_lane/cts_post.tcl`` then gives each SRAM
  clock pin a ``BUFx12f`` of its own, placed at the pin and driven from the
  parent net of the nearest leaf buffer of the ungated register tree, one
  SRAM to a parent. In the third run each SRAM pin (25 fF) hung on a leaf net
  instead, up to 43 um from its buffer, and those leaves came about 120 ps
  after the mean arrival with all their registers. The hook then reads the SDC again with ``::clock_tree_built`` set, so the port
  budgets count from the built tree. The flow's own repair after the tree is
  skipped (``SKIP_CTS_REPAIR_TIMING = 1``), because it would run before the
  SDC is read again. The hook repairs setup and hold at both corners, with
  20 ps of hold margin (``HOLD_SLACK_MARGIN``), and legalizes the result.

Global route
  ``flow/dce_lane/global_route.tcl`` sets the capacity that the global
  router may use on each layer just before it runs, so that placement is not
  affected. It holds back 60% of M2 and 45% of M3, where pin access and the
  straps crowd the detailed router, and 20% and 15% of M4 and M5. Signals
  route on M2 to M5 and clocks on M4 and M5. The flow then repairs design
  rules, setup and hold on the global route's parasitics, and repairs
  antennas. Setup repair there works on the worst 5% of the failing
  endpoints (``TNS_END_PERCENT = 5``), because on all of them it ran for
  20 minutes without gain.

Layers
  Signals route on M2 to M5 (``MAX_ROUTING_LAYER = M5``), clocks on M4 and
  M5. The grid ends on M5 too, so nothing in the lane is above M5 and the top
  can route over it from M6 up.

Floorplan
---------

The lane is 219.456 by 174.96 um. The core is inset by 1.08 um on every
side, which gives 217.296 by 172.8 um (37,549 um2, 4,024 sites by 640 rows).
The die is on a 0.432 um grid in x and a 2.16 um grid in y, so the sites, the
rows and the M4 and M5 tracks all fit it, in either orientation at the top.

The size comes from the placed lane and the area that the later stages add,
at 52% utilization. The aspect ratio (1.26) is that of the first plan of
184 by 145 um, so the top keeps its shape of about 2:1. The table gives the
figures of the run that set the size, on the RTL of 75,915 cells.

.. list-table::
   :header-rows: 1

   * - Content
     - Area (um2)
   * - 8 ``fakeram7_128x64`` (16.72 x 21.60 um)
     - 2,889
   * - 4 ``fakeram7_256x32`` (8.36 x 42.00 um)
     - 1,404
   * - 3 ``fakeram7_64x256`` (33.25 x 46.80 um)
     - 4,668
   * - Standard cells after synthesis
     - 8,501
   * - Scan flops, placement repair, taps and end caps
     - 897
   * - Placed lane, 48.9% of the core
     - 18,360
   * - Clock tree, hold and setup repair after the tree, repair after global
       route (allowance)
     - 1,080
   * - Routed lane, 51.8% of the core
     - 19,440

The allowance is about 11% of the placed standard cells. It was set from the
plan's 350 um2 of hold buffers on the SRAM inputs, a clock tree of about
200 um2 and 3% of setup repair, and a further 250 um2 of hold buffers on
the scan and port paths.

When the RTL changes, you size the lane again from its placed area: the core
is (placed area + allowance) / 0.52 at an aspect ratio of 1.26, rounded up to
the grid, and the die adds 2.16 um to each side. Change ``DIE_AREA`` and
``CORE_AREA`` in ``config.mk``. The macros, the pins and the grid follow the
outline by themselves. The top's floorplan takes the lane's size from its
LEF, so the top must be placed again after every change.

Macro placement
~~~~~~~~~~~~~~~

``flow/dce_lane/macros.tcl`` finds each macro by its instance name
(``u_bank0`` to ``u_bank7``, ``u_command0`` to ``u_command3``, ``u_limit``,
``u_offset``, ``u_length``) and places it from the core edges and the macro
sizes, so a new outline moves every macro with it. Every origin is on the site
grid in x and on the 0.048 um M4 track pitch in y. The fakeram pins are all on
one vertical edge on M4, at a multiple of 0.048 um, so this puts every macro
pin on an M4 track.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation, pins facing
   * - ``u_offset``, ``u_limit``, ``u_length``
     - Stacked down the west edge from the north-west corner, in that order,
       2.16 um apart (``LANE_MACRO_GAP``). 28 um of rows is left under
       ``u_length``.
     - MY, east
   * - ``u_bank0`` to ``u_bank3``
     - West column of banks, from the north edge down, 2.16 um apart
     - MY, east
   * - ``u_bank4`` to ``u_bank7``
     - East column, flush with the east edge of the core, level with the
       west column
     - R0, west
   * - ``u_command0`` with ``u_command1``, ``u_command2`` with ``u_command3``
     - Two back-to-back pairs on the north edge, with equal gaps of about
       29 um between the row memories, the pairs and the banks
     - R0 west for the first of a pair, MY east for the second

The two bank columns face each other across a 30 um channel
(``LANE_BANK_CHANNEL``), which holds the bank and byte select of the literal
read. Every pin of the eight banks faces the channel, and about 650 nets
(write data, addresses, enables and the select output) enter it from its
south end. At the plan's 15 um the global route overflowed there.

The limit and offset rows stand at the top of the west edge, beside the
command tables. The command loop runs from a command table's read data
through the symbol engine and the command logic to their address in one
cycle, and in run 5, with ``u_offset`` at the bottom of the stack, it was
the worst path (-71.6 ps). The code-length buffer ``u_length`` stands below
them, nearer the header logic that writes it.

Stacked macros stand 2.16 um apart, a gap that is all keep-out, for two
reasons. A macro's first read data pin lies 48 nm above its lower edge, and
an abutting macro's obstruction below it broke the 72 nm wide-metal spacing
of M4 there. The router left one marker at each such pin in every lane run
up to run 5. And M5, the only layer over a macro, runs north-south, so no
wire could cross a column of abutting macros. The clock net to the bank
channel's registers ran around the end of the west bank column (46.8 fF,
about 110 ps of wire in run 5), and those registers came 93 ps after the
mean arrival. The gap gives M4 a path across each column. The floorplan
check fails on stacked macros closer than the gap.

Keep-outs
~~~~~~~~~

Rows stop 2.16 um from the pin edge and the back of every macro and 1.08 um
from its north and south edges (``MACRO_ROWS_HALO_X`` and
``MACRO_ROWS_HALO_Y``), so no cell stands in front of a macro's pins. Global
placement doesn't see the cut rows, so ``keepouts.tcl`` also puts a hard
placement blockage over each macro and its keep-out. The same values are the
halo of the macro grid, so no M3 strap runs next to a macro pin, and the
halo of the stock macro placer, which still runs and checks the free area
although every macro is fixed.

Read data buffers
~~~~~~~~~~~~~~~~~

An SRAM's read data pin is a weak driver. In run R1 a command table's read
data crossed the lane to the symbol engine before its first gate, and that
wire cost 311 ps at the slow corner once routed, which the placement
estimate did not show. ``read_buffers.tcl`` (after the keep-outs) therefore
puts a ``BUFx6f`` on every connected read data pin of the four command
tables (120 pins), just outside the keep-out and level with the pin, and
marks it so the resizer keeps it. The macros and pins are set by
``LANE_READ_BUFFER_MACROS`` and ``LANE_READ_BUFFER_PINS``.

The placement without pins moves every cell that is not fixed, and in the
third run it carried 46 of the 120 buffers 10 to 45 um from their pins, so
the SRAM drove that wire again (a 167 ps stage on the worst path). Before
the main global placement, ``read_buffers_place.tcl``
(``PRE_GLOBAL_PLACE_TCL``) puts each buffer on the first free sites beside
its pin, on the nearest rows and clear of taps and end caps, and makes it
``FIRM``, so that neither placement nor legalization moves it again. On the
third run's database all 120 stood within 2.4 um of their pins and
legalization then moved none of them.

Power grid
----------

``flow/dce_lane/pdn.tcl`` builds one grid for ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width, spacing, pitch (um)
     - Connects to
   * - M1, M2
     - Rails on every row
     - 0.018, none, 0.54
     - Each other
   * - M3
     - Straps, north-south
     - 0.09, 0.15, 5.4
     - M2 at every rail
   * - M5
     - Straps, north-south, and the supply pins
     - 0.12, 0.12, 5.4
     - M2 at every rail through stacked vias, and the M4 pins of every macro

M3 and M5 run in the same direction in ASAP7, so they can't cross. The M3
straps lie halfway between the M5 straps, which puts a vertical strap of each
supply within 1.35 um of rail from every cell. M4, the only horizontal layer
above the rails, carries no power apart from the small landings of the
stacked vias. The M5 straps cross every macro, and at a 5.4 um pitch at least
one strap of each supply crosses the narrowest macro (8.36 um). The M3 straps
stop at the macro keep-outs. The top joins the M5 pins from its M6 and M7
straps.

The lane's share of static IR drop is 1% of the supply. It has not been
analyzed yet, because the lane's sources are the top's straps.

The abstract (``abstract.tcl``) writes each M5 supply strap as eight pieces
of 21.6 um (``LANE_SUPPLY_PIECE``) that overlap by 1 um, in place of one pin
shape. The top's drop analysis draws a block's current at the centre of
each pin shape, and the pieces spread it along the strap as the cells draw
it. The pieces cover the same metal as the straps. The Top-level flow,
section Static drop, gives the figures.

Pins
----

All signal pins are on the south edge, on M3 and M5, the two layers that run
across it. ``core_clk`` is placed on the M5 track nearest to the middle of the
edge (x = 109.740 um), under the column tap of the top. The pin placer places
the other pins after the first global placement. ``flow/dce_lane/pins.tcl``
shares the edge east of the row memories and their keep-out (x from 36 um to
the east end of the core) among the interfaces in proportion to their pin
counts. With the present outline the ranges are these.

.. list-table::
   :header-rows: 1

   * - Ports
     - x (um)
     - Logic above them
   * - ``lcm_*``
     - 36 to 98 (34% of the range)
     - Context-memory queue, save and restore
   * - ``lin_*``
     - 98 to 160 (34%)
     - Input buffer
   * - ``lctl_*``, ``lreg_*``
     - 160 to 191 (17%)
     - Scheduler interface, lane registers
   * - ``ltok_*``
     - 191 to 218 (15%)
     - Token queue, next to the bank select
   * - ``core_rst_n``, ``scan_*``
     - 36 to 218
     - Anywhere along the edge

No pin is placed under the row memories (x below 36 um), because the logic
of every interface lies east of them. The order of the pins inside a range follows the placement and
can change from run to run, so the top must take it from the lane's LEF.

Scan
----

The lane has full scan in eight chains of equal length, all in ``core_clk``.
The flow builds them in two steps.

#. After the netlist is read, every ``DFFHQNx1`` to ``DFFHQNx3`` is rebuilt as
   ``SDFHx1`` to ``SDFHx3`` of the same Vt and name, with ``SE`` on
   ``scan_en``. The flop is rebuilt rather than swapped, because odb refuses
   to swap masters whose pins differ. Any other register (a negative-edge or
   asynchronous-reset flop, or a latch) stops the flow, because it has no scan
   twin. The lane has no synchronizer, so no flop is left out
   (``SCAN_EXCLUDE``, an instance-name pattern, is empty).
#. After the first global placement, the scan flops are sorted by x and cut
   into eight strips of equal count. Each chain runs north through the west
   half of its strip and back south through the east half, in bands of eight
   rows, so both of its ends are near the south edge. ``scan_in[j]`` drives
   the first ``SI``, each ``QN`` drives the next ``SI``, and the last ``QN``
   drives ``scan_out[j]``. The tie cells that held ``scan_out`` low in the
   RTL are removed.

The lengths differ by one flop at most. ``SDFH`` has only an inverting output,
so each flop inverts the data that it passes on, and a chain of n flops
inverts n times. The order of every chain is written to
``results/.../scan_chains.txt`` for the scan shift simulation.

Constraints
-----------

``constraints/dce_lane.sdc`` holds both modes. The mode comes from
``SIGNOFF_MODE`` (a Tcl or environment variable), else ``DCE_MODE``, else
``func``. The flow runs in ``func``. Times are in ps and capacitances in fF.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``func``
     - ``shift``
   * - ``core_clk`` period
     - 1,250 ps
     - 10,000 ps
   * - Uncertainty, setup and hold
     - 30 ps, 8 ps
     - 30 ps, 8 ps
   * - ``scan_en``
     - Free
     - 1 by case analysis
   * - Port delays, in and out
     - 500 ps
     - 4,000 ps

Cells and nets are derated by 5%, early and late. The SRAM macros have a
typical view only, so they are derated by 10% (on
``[get_lib_cells */fakeram7_*]``). Every input is driven by
``BUFx4_ASAP7_75t_L``, the Vt of the top's flops and clock buffers, and every
output drives 10 fF. The SDC has no timing exception. The lane runs on
``core_clk`` alone and receives its reset already synchronized, so it has no
crossing.

The func mode leaves ``scan_en`` free, so the flow times the shift paths at
the functional clock and repairs their hold. Signoff's shift mode then holds
``scan_en`` at 1.

The timing views for the top are written with ``ABSTRACT_VIEW`` set, which
drops the drivers, because ``write_timing_model`` would add the driver's delay
to every arc.

``write_timing_model`` gives each input scalar setup and hold constraints at
the one input slew that its session sets. A slower slew at a lane pin
lengthens the lane's own input path, so its setup constraint grows and its
hold constraint shrinks. On lane run 6 at the slow corner, from no slew to
300 ps, the setup constraints grew by 31 to 75 ps (58 on average) and the
hold constraints shrank by as much. On the fourth pass after its second ECO,
4,068 of the 4,992 lane input pins see 80 to 240 ps and 823 more than that
(up to 514 ps), so the views written at no slew read the lanes' inputs up to
about 100 ps optimistic for setup, which flat timing showed on the lane
reset (setup -29.2 ps flat, +72.5 ps through the view). Each view is
therefore written twice in its corner's session, at ``VIEW_INPUT_SLEW``
(320 ps, the cells' own ``max_transition``) and at no slew, and
``flow/common/merge_view.py`` takes the setup constraints from the first and
the hold constraints from the second and gives every input that slew as its
``max_transition``. The merged view is pessimistic for both checks at any
slew up to the limit, which the top's slew repair and sign-off's
``electrical`` check enforce at every lane pin. The top's own views for the
NPU are written the same way. On the fourth pass after its second ECO, the
merged slow view moved the top's setup TNS from -5.4 to -8.7 ps (two lane
reset pins at -2.6 and -0.7 ps) and added 181 lane pins over their slew
limit to the 437 slew misses.

Port budgets
~~~~~~~~~~~~

Every lane port connects to a register in the column hub of the top, in the
spine next to the lane. A budget counts from the mean clock arrival at the
lane registers (``at_mean_arrival core_clk`` from ``/opt/signoff/sdc.tcl``),
so that it follows the clock tree once the tree is built.

The top's side of a path is the hub register's clock to output, the wire
between the hub and the lane pin, and the skew between the hub and lane
registers. The hub is at the middle of its column, so the farthest pin is
about 92 um along the spine plus 42 um of half spine and 10 um of channel,
about 145 um away. With the platform's wire model for M4 (20 ohm/um and
0.19 fF/um) that wire has about 40 ps of distributed delay, and about 70 ps
with a ``BUFx4`` driving its 27 fF. These are estimates.

.. list-table::
   :header-rows: 1

   * - Part of the top's side
     - ps
   * - Hub register, clock to output, slow corner (57 to 81 ps for ``SDFHx1``
       in the placed lane)
     - 60
   * - Wire and driver to the farthest pin
     - 70
   * - One repeater or fan-out buffer
     - 30
   * - Skew between hub and lane registers
     - 30
   * - Sum
     - 190

The budget is 500 ps (40% of the period) on every functional port, in and
out. That leaves the top about 310 ps for a level or two of logic in the hub,
such as the grant of the context-memory arbiter or the token merge. The lane
has 1,250 - 500 - 30 = 720 ps from its pin to its first register, or from
its last register to its pin. The lane's ports are driven from or captured in
registers near the south edge, so 720 ps is ample. The top must hold its hub
paths to the same 500 ps.

In shift mode every port has 4,000 ps, as the specification gives for scan
shift.

The sign-off configuration of the lane needs a ``[[timing.port]]`` entry for
each mode with these figures, the driver and the load, or the early sign-off
run fails its ``sdc`` check.

Abstract views
--------------

``lane-abstract`` writes three files into ``build/flow/dce_lane/abstract``.

.. list-table::
   :header-rows: 1

   * - File
     - Written by
   * - ``dce_lane.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the outline, the
       pins, and obstructions on M1 to M5
   * - ``dce_lane_slow.lib``, ``dce_lane_fast.lib``
     - ``write_timing_model``, each in an OpenROAD session that has read only
       that corner's Liberty

A session of its own for each corner keeps the fast view from taking the slow
corner's clock to output. The views are written from the placed lane
(``3_place.odb``) with estimated parasitics and ideal clocks, so their
figures are estimates until they are written again from the routed lane
(``LANE_ABSTRACT_SOURCE``).

Checks
------

``lane-gp`` runs three checks on the globally placed lane. Each fails on a
missing input and was seen to fail on planted faults (see ``runs/``).

``flow/dce_lane/ci_checks.tcl`` reads the SDC in each mode and fails on every
object pattern in it that matches nothing. It then checks these points.

* ``check_setup`` in func: unconstrained endpoints, unclocked registers,
  loops and missing port delays. In shift, OpenSTA passes no clock through a
  clock gate whose test enable is held at 1, so the registers behind the
  gates look unclocked. Shift is held to the loop, clock and port-delay tests
  only, and sign-off times it.
* Every macro is fixed, inside the core, on the site and M4 track grid, and
  apart from every other macro. ``check_placement`` runs once the lane is
  detail placed.
* Every supply pin of every instance is on ``VDD`` or ``VSS``, and
  ``check_power_grid`` passes on both. Before detailed placement the cells are
  not on their rows yet, so only the grid itself is checked
  (``-floorplanning``).

``scripts/check_floorplan.tcl`` holds the lane to the floorplan. It can be
run on the database of any stage (``LANE_ODB``), and every failure is printed
as ``check_floorplan: FAIL ITEM ...``, with one of the items below, so that
``scripts/own_check.sh`` can match it against ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``utilization``
     - Cells with taps, without fill and decap, plus macros, over the core,
       at most 52%
   * - ``keepout``
     - No row enters a macro keep-out, and a hard blockage covers each. From
       detailed placement on, no cell stands in one.
   * - ``orientation``
     - The pins of every macro face the side given under Macro placement
   * - ``pins``
     - Every signal pin is on the south edge, on M3 or M5
   * - ``layers``
     - ``MAX_ROUTING_LAYER`` is M5, no wire is above M5, and the supply pins
       are on M5
   * - ``scan``
     - ``SE`` of every scan flop is on ``scan_en``, the eight chains trace
       from ``scan_in`` to ``scan_out`` through buffers, every scan flop is on
       exactly one chain, and the lengths are within two flops

``scripts/check_withdrawn.py`` searches every netlist, DEF, database and
layout under ``build/flow`` and every file of the platform copy for
``fakeram_256x64``. It fails if it finds the name, if it finds no file to
check, or if a level named with ``--require`` has none.

Status
------

The signed lane is run 8 after one ECO round (RTL and flow of commit dfa0bdb,
sign-off from commit 859d7aa, ``runs/dce_lane_pass8.rst``). The top's last
finished layout is its sixth pass after its ECO, not signed off
(``runs/dce_top_pass6.rst``); the README's Status gives its figures.

Run time
--------

``make signoff`` runs, in order: the lane to GDS with its ECO round and its
timing views (``lane-views``); then, side by side, the lane's signoff run and
own checks on ``SIGNOFF_LANE_JOBS`` threads (``signoff-lane``) and the top to
GDS with its ECO (``signoff-layouts``, one flow step at a time); then the
top's signoff run on ``SIGNOFF_TOP_JOBS`` threads and its own checks
(``signoff-top``). The steps took these times in the layouts that the chain
builds (threads as given):

.. list-table::
   :header-rows: 1

   * - Step
     - Lane, run 8
     - Top, sixth pass
   * - Synthesis to placement
     - 25 min (4 threads)
     - 17 min (4 threads)
   * - Clock tree and its repairs
     - 10.6 min
     - 12.9 min
   * - Global route and its repairs
     - 11.3 min (8 threads)
     - 27.6 min (8 threads)
   * - Detailed route, fill, final report
     - 60.6 min (8 threads)
     - 106.8 min (12 threads)
   * - ECO: repairs and global route
     - 60 min for the whole round (8 threads)
     - 28 min (8 threads)
   * - ECO: route from the kept guides, fill
     -
     - 84 min for the route (12 threads)
   * - Signoff run
     - 41 min (8 threads)
     - over 2 hours at -j 15, ``drc`` the longest check

Together that is about eleven hours. On the machine of the second ``make
signoff`` run (``runs/make_signoff.rst``) the lane's steps took about 1.7
times as long, and the chain about eighteen hours if the top's steps slow
down alike. Either is more than one working session, so each
step keeps what it has made: the flow's databases, a stamp for each ECO step
and for the routed lane's views (each counts only while it is newer than the
route before the ECO), and a status file for each level's checks (counted
while it is newer than the level's final database). ``make signoff`` called
again in the same build goes on from the first step that had not ended. To
run a level's checks again, remove its status file under ``build/signoff``.

Routed-layout ECO
-----------------

``flow/common/eco.tcl`` repairs a routed database against its own extracted
parasitics, read into each corner. The lane reads the final report's SPEF.
The top's first round extracts its parasitics in the same session, and its
second round reads the final report's SPEF as the lane does. The script applies the flow's dont-use list, as every
stage of the flow does, and estimates every net from its placement before it
reads the extracted parasitics over the nets that exist, so that the resizer
estimates each net that it makes or changes. Without the two, the fourth
pass's ECO chose HB1xp67 cells for long wires and timed its new nets with no
wire at all: its +4.3 ps of setup became -584.9 ps on the routed result
(``runs/dce_top_pass4.rst``). The script notes every instance's cell and every net's
pins, removes the fillers, runs ``repair_design``, ``repair_timing -setup``
(bounded by ``ECO_SETUP_PASSES``) and ``repair_timing -hold``, and legalizes
only the new and resized cells, with the rest locked. It then removes the
wires of every net whose pins changed, and at the lane also those of the
nets named in the router's marker report, routes them again globally in
incremental mode and writes ``5_4_eco_grt.odb``. It then times that global
route, and when ``ECO_STOP_SETUP`` is set and setup there is below it (-80 ps
at the top), it stops before the detailed route.

Port budgets count from the register whose clock arrives nearest the mean
(Port budgets, above). The flow picks it when the clock tree step reads the
constraints again, and the written constraints keep that register through
the route, while sign-off picks it again on the routed layout. With
``ECO_SDC`` set to the committed constraints, as ``top-eco`` does, the
script loads the constraints from before the tree (``1_synth.sdc``, which
name no register) and reads the committed file again once the extracted
parasitics are in, so that the repairs count port budgets as sign-off
does. It names the register it picked in its log. ``make
lane-port-reference`` and ``make top-port-reference`` print how far the
written register stands from the mean on a routed database
(``LANE_REFERENCE_STAGE`` or ``TOP_REFERENCE_STAGE`` names another stage,
timed on its global route), and with ``LANE_REFERENCE_AGAIN=1`` or
``TOP_REFERENCE_AGAIN=1`` they pick it again as the ECO does. On the
routed lane of ``make signoff`` at commit 160ecfe, before its ECO, the
written register stood 4.5 ps (SS) and 3.1 ps (FF) ahead of the mean, and
the paths from the ports read up to 5.9 ps less slack with the register
picked again (``runs/make_signoff.rst``).

With ``ECO_GLOBAL_ROUTE_FULL = 1`` and ``ECO_GRT_REPAIR = 1``, which
``top-eco`` sets, the script repairs once more on the new global route's
parasitics before that check: ``repair_design``, then setup repair bounded
by ``ECO_GRT_ITERATIONS`` and hold repair, each step outside the router's
incremental mode and followed by an incremental route of the changed nets
with only the new and resized cells legalized, and writes
``5_4_eco_grt.odb`` again. In the fifth pass the hold step had not finished
its first ten of 1,124 endpoints after 15 to 18 minutes, inside the
incremental mode or outside it, and the cause is not found. ``top-eco``
therefore sets ``ECO_GRT_HOLD = 0``, which leaves the round to slew and
setup, and hold is repaired after the detailed route (below). The fourth
pass's second ECO, which had no such round, met setup and hold on its own
estimate, read hold -59.5 ps and 128 slew misses on the full global route
and 437 slew misses in sign-off. The top's slew margin is 20% for the same
reason. New clock nets are estimated on M6 (``ECO_CLOCK_WIRE_LAYER``), where
the tree is routed.

``flow/common/eco_route.tcl`` loads that database in a session of its own,
routes in detail (bounded by ``ECO_ROUTE_END_ITERATION`` where that is set;
no target sets it), refills and writes ``5_route.odb``, from which
``lane-eco`` and ``top-eco`` rerun the final report and the GDS. Routing only
the changed nets failed at the top, where the router read guides for every
net and counted 3.1 million violations half way through its first pass (top
ECO record, ``runs/dce_top_eco.rst``). That ECO had extracted its
parasitics in the session that wrote the database, and on the platform's
gcd the router stops with DRT-0206 after such an extraction, while a session
that only reads the final report's parasitics routes the changed nets alone
(``runs/eco_incremental_trial.rst``). ``flow/common/eco_incremental.tcl``
works that way (``make lane-eco-incremental`` and ``make
top-eco-incremental``, outside the chain) and has run on neither level. With
``ECO_ROUTE_ALL = 1``, which ``lane-eco`` sets, the script removes every
signal wire first and routes the whole block again from the kept guides.
On the lane's third run that took 50 minutes on eight threads at 27.3 GB
and left the same 8 markers as before.

With ``ECO_POST_ROUTE = 1``, which ``top-eco-route-repair`` and
``top-eco-route-second`` set and the chain does not, the route session then
writes the first route as ``5_5_eco_route_first.odb``, extracts it, repairs
slew to a 10% margin, setup in five passes and hold to 5 ps with at most 2%
new buffers on those parasitics, inside the global router's incremental
mode, legalizes the new and resized cells and calls the router again. The
second call routes the whole block again from the guides, which the global
route keeps for every net that it did not change, so the route costs about
twice as long. The setup repair's buffering stopped a small design of the
platform with RSZ-0074 in this form, so a stop there keeps the repairs made
so far and the script goes on. The two sessions are kept apart because
the repairs' timing data (7.6 GB at the top) would otherwise stay loaded
under the router, which the memory limit stopped at 25.7 GB when both ran in
one session. The chain leaves this out (``top-eco-route`` sets
``ECO_POST_ROUTE = 0``): in the sixth pass the second route kept one metal
spacing marker from its 29th pass to its 53rd and wrote no database, so the
top's layout is the route session's first route, filled
(``runs/dce_top_pass6.rst``). ``top-eco-route-first`` and
``top-eco-route-second`` start from a stopped session's
``5_5_eco_route_first.odb``.

On the third run, with sign-off's own slow-corner parasitics, the repairs
took setup from -94.4 ps to -32.8 ps in their own timing, and sign-off read
-61.3 ps (TNS -20.55 to -1.35 ns) and 71 slew pins instead of 189 on the
layout routed again (``runs/dce_lane_pass4.rst``).

On run R1 the repairs took the extracted slack from -226.4 ps to -226.9 ps
(the command-table path, which sizing can't mend), setup TNS from -61.9 ns
to -23.5 ns (171 endpoints left of 878), mended the 36 hold endpoints within
the 10 ps margin with 30 buffers and 20 slew nets with 16 buffers, and
marked 1,763 nets for routing. The detailed route of that run grew past
21 GB beside the top's detailed route and was stopped by the machine's
memory limit, so that ECO was not run to its end.

Run 6 needed two rounds. The resizer could not rebuild one net's tree from
the kept global routes (RSZ-0074), so the lane's setup repair only sizes
cells and swaps their threshold voltage (``ECO_SETUP_ARGS``). The first round
left -13.2 ps on 29 of the stream record's event registers. ``ECO_PRE_TCL``
names a script that the round sources after reading the parasitics and
before its repairs. The lane's ``eco_skew.tcl`` gives those registers a
later clock through a buffer on each of their leaf nets, with its reason in
the file. The second round then signed the lane off at +7.3 ps
(``runs/dce_lane_pass6.rst``). Run 8 needed the first round alone, so
``lane-signed`` no longer runs the second (``runs/dce_lane_pass8.rst``).

At the top, ``top-eco`` sources ``flow/dce_top/eco_skew.tcl`` before the
repairs. It finds the port registers from the timing paths of the data ports
and reads every register's clock arrival at the slow corner against the
mean of its clock. Each group of registers on one leaf net that stands more
than ``ECO_SKEW_TOLERANCE`` (30 ps) from the mean, port registers only, or
more than ``ECO_SKEW_OUTLIER`` (60 ps), any register, gets a clock buffer of
its own beside it, driven from the clock net of the same gate domain within
``ECO_SKEW_RADIUS`` (50 um) whose arrival brings the group nearest the mean.
The estimate adds ``ECO_SKEW_WIRE`` (0.3 ps/um) for the new wire to the
buffer. A group is cut into clusters at most ``ECO_SKEW_SPREAD`` (20 um)
across, since in the fourth pass one buffer placed at the mean of six
registers and a seventh 100 um away gave that register 106 ps of new wire.
A net drives one such buffer at most, and nets that clock a gate are left
alone. The hook then splits every clock net whose sinks see more than
``ECO_CLOCK_SLEW`` (62 ps) at the slow corner, close to the typical
corner's limit of 60 ps because the wire sets most of these slews at every
corner (the third pass read at worst 120.2 ps at SS and 114.1 ps at TT on the
arbiter's assembly registers): the half of its sinks farther from
the driver gets a buffer of the driver's master from the same parent net.
The lane clock trunk is left as ``cts_post.tcl`` balanced it. The top's ECO
also routes every net globally again with the flow's congestion passes
(``ECO_GLOBAL_ROUTE_FULL``) before the detailed route of the whole top,
since from the incremental route's guides the third pass's ECO route stalled
at about 3,700 violations after seven passes (``runs/dce_top_pass3.rst``).

A trial at the top also padded the 3,955 cells of the token merge's crowded
output patch by two sites and legalized them again, and ripped up the 5,067
nets under the router's markers. Cells moved by up to 94.8 um, and the
incremental global route had not ended after an hour on one thread, so that
trial was stopped and the option removed. The patch is a placement matter
for the next pass.
