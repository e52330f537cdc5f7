Spine demand and track supply
=============================

The top built with the flow of commit 990c6ef on the lane abstract of run 5
stopped in global route. At its tenth extra iteration 348 gcells were over,
127 of them at x 300 to 350 um and y 200 to 225 um around the region file,
and most of the rest in the token merge's output patch at x 400 to 550 um
and y 175 to 200 um. The plan sizes the spine for 1,680 east-west wires on
M4 and M6 at 55 % track use (the plan, Main sizes and margins, and the
top-level flow, Outline). This record counts the wires that the placed top
actually asks of the spine, sets them against the tracks that are left, and
proposes where the region file and the ring stages should stand.

Method
------

``scripts/spine_demand.tcl`` reads a placed or routed top database. You run
it with ``make -f flow/dce_top/top.mk top-spine-report SPINE_ODB=...``, and
it writes ``top_spine_demand.rpt`` under the top's reports (``SPINE_REPORT``
names another file). It finds the lanes by their master and takes the spine
as the gap between the two rows (180.96 to 264.96 um). The die width is cut
into 37 columns of 25 um (``SPINE_COLUMN``).

Demand is counted from pin positions. A standard cell's pins are taken at
its centre, a lane's and a port's at their own shapes. Only nets with a pin
in the spine or on its edges count.

* Horizontal: a net counts at every column boundary that its pins span.
  The ``wire`` figure spreads each net's half perimeter over a column width
  around the boundary, so that it includes the short nets too.
* Vertical: a net counts once in each column where it ends at a lane pin
  (on the spine's edge) or leaves the spine for a cell or port beyond a lane
  row (a feed).

Supply is counted from the database's track grids on M2 to M7 (the block's
routing layers). A track is lost along the length that a supply wire or via
of ``VDD`` or ``VSS``, or a lane obstruction, covers within the layer's
spacing and half a wire. The rest is reduced by the router's layer
adjustment, which the script reads from the platform's ``fastroute.tcl`` and
the flow's ``grt_pre.tcl`` (0.25 on every layer, none in the hook). The lane
abstract obstructs M1 to M5, so only M6 and M7 are free over a lane.

Each net is traced through buffers and inverters to the unit that drives it
and the units that it reaches, so that the resizer's repeaters do not hide
the connection. The script also places every unit at one point, the lanes,
ports and ring stages where they are and every other unit at the weighted
median of its partners, and counts the boundaries again. That figure
(``floor``) is the least that moving logic can reach.

The script stops with a non-zero exit if the database is missing, holds no
placed lanes in two rows, or has no signal net in the spine. On the lane's
own placed database of run 5 it printed
``spine_demand: FAIL found 0 north and 0 south instances of dce_lane``, and
on the top's ``1_synth.odb``
``spine_demand: FAIL lane u_lane0 is not placed``; make stopped with
Error 1 both times.

Supply
------

The supply is nearly the same at every boundary, because the grid repeats
along the spine.

.. list-table::
   :header-rows: 1

   * - Layer
     - Free tracks
     - Where
   * - M2
     - 1,405
     - across the spine's height, at every boundary
   * - M4
     - 1,293 to 1,297
     - same
   * - M6
     - 835
     - same
   * - M2 + M4 + M6
     - 3,532 to 3,537
     - same
   * - M6 over a lane row
     - 1,723
     - across each row's 175 um, at every boundary
   * - M3 + M5 + M7
     - 1,106 to 1,136
     - in a 25 um column across the spine's height
   * - M7 over a lane row
     - 245 to 265
     - in a 25 um column over a lane, about 690 over a channel

The plan's own sum, 36.5 tracks a micron on M4 and M6, gives 3,066 tracks
across 84 um. After the supply straps and the router's 0.25 it is
2,128.

Count
-----

The table gives the hottest boundaries on the placed database
(``3_place.odb``) and after the clock tree (``4_cts.odb``) of that top.
The ratio is demand over the three horizontal layers' free tracks.

.. list-table::
   :header-rows: 1

   * - Boundary x (um)
     - Nets, placed
     - Nets, clock tree
     - Wire, clock tree
     - Floor
     - Ratio, clock tree
   * - 225
     - 1,824
     - 1,884
     - 1,710
     - 1,593
     - 0.53
   * - 325
     - 2,144
     - 2,316
     - 2,246
     - 1,593
     - 0.66
   * - 350
     - 2,272
     - 2,458
     - 2,298
     - 1,940
     - 0.70
   * - 400
     - 2,365
     - 2,459
     - 2,430
     - 1,940
     - 0.70
   * - 500
     - 2,253
     - 2,326
     - 2,254
     - 1,930
     - 0.66

The placed database has 50,208 signal nets with a pin in the spine and
55,215 boundary crossings, and the clock-tree database 63,776 and 56,757.
Demand is about 700 nets or fewer at 25, 50, 875 and 900 um, and rises to
its peak between 325 and 500 um, where the ring, the input's and the
arbiter's buses to the hubs and the region file, scheduler and merge meet.
The earlier estimate of 2,475 at 0.45 of the die width compares with 2,459
at 400 um here.

.. list-table::
   :header-rows: 1

   * - Column x (um)
     - Lane pin nets, each edge
     - Feeds north, south
     - Cell pins
     - Vertical wire / spine supply
     - Feeds / M7 over the lanes
   * - 325 to 350
     - 312
     - 6, 0
     - 16,511
     - 0.42
     - 0.02
   * - 400 to 425
     - 97
     - 82, 0
     - 20,191
     - 0.29
     - 0.33
   * - 475 to 500
     - 0
     - 5, 94
     - 7,932
     - 0.09
     - 0.36
   * - 500 to 525
     - 96
     - 16, 164
     - 5,190
     - 0.15
     - 0.65
   * - 575 to 650
     - 83 to 159
     - 156 to 172, 0
     - 2,739 to 4,945
     - up to 0.17
     - 0.59 to 0.65

These are the placed figures. No boundary and no column exceeds its supply
when every free layer is counted. The overflow comes from where the
cells stand, not from the spine's width.

Comparison with global route
----------------------------

Of the 348 gcells in ``congestion-10.rpt``, 175 show one net each with
usage 200 and overflow 100 or more. Most name the region file's gated
clock nets (``clknet_0_u_region_file...``, 167 mentions), which route on
M6 and M7 only. The other 173 group as follows:

.. list-table::
   :header-rows: 1

   * - Patch (um)
     - Horizontal
     - Vertical
     - Count at the same place
   * - x 300 to 350, y 175 to 275
     - 78
     - 1
     - peak of the region file's own crossings (414 at 325 um), 16,511 pins
       and the highest vertical wire (0.42) in 325 to 350 um
   * - x 475 to 525, y 175 to 200
     - 39
     - 52
     - 258 token feeds into the south row in 50 um (0.36 and 0.65 of
       M7), the merge's 457 own crossings at 500 um, against the south lane
       edge
   * - elsewhere, x 350 to 400
     - 3
     - 0
     -

The hot columns of the count match both patches. The north feeds at 575 to
650 um reach the same M7 ratio as the token feeds but no gcell overflows
there, since no dense logic stands under them.

Where the spine's logic stands
------------------------------

Figures from the placed database. The middle box holds 80 % of the unit's
cells in x and in y. Repeaters named inside a unit count with it, so each
ring stage's box runs along its output wires.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Middle box (um)
     - Median x (um)
   * - ``u_region_file``
     - 4,583
     - 1,137
     - (316.8, 194.8) to (353.6, 228.8)
     - 335.4
   * - ``u_merge``
     - 3,992
     - 646
     - (444.4, 185.1) to (507.6, 203.7)
     - 487.9
   * - ``u_scheduler``
     - 7,371
     - 1,052
     - (390.2, 189.9) to (438.5, 236.9)
     - 410.2
   * - ``u_event_queue``
     - 1,845
     - 389
     - (370.6, 214.2) to (389.8, 240.2)
     - 380.0
   * - ``u_hub0`` to ``u_hub3``
     - 2,171 to 2,451
     - 431 to 466
     - centred at x 120.4, 344.3, 567.6, 787.2
     - under their columns
   * - ``u_ring_stage0``
     - 2,543
     - 368
     - (224.9, 191.0) to (686.2, 254.2)
     - 251.5
   * - ``u_ring_stage1``
     - 1,217
     - 241
     - (691.3, 189.9) to (697.0, 252.6)
     - 693.8

The region file's 1,137 um2 of cells equal 0.9 of its 37 x 34 um middle
box, which it shares with parts of the event queue and hub 1.

Connections that drive the demand
---------------------------------

Crossings are the boundaries that each net spans, summed over the nets of a
unit pair (placed database, first rows of the report).

.. list-table::
   :header-rows: 1

   * - Driver, units reached
     - Nets
     - Crossings
   * - ``u_ring_stage0``, ``u_ring_stage1``
     - 2,152
     - 9,158
   * - ``u_ring_stage1``, ``ring_out``
     - 1,391
     - 5,163
   * - ``ring_in``, ``u_ring_stage0``
     - 1,170
     - 4,991
   * - ``u_input``, hubs 0 and 1
     - 680
     - 2,790
   * - ``u_arbiter``, hubs 0 and 1
     - 456
     - 2,051
   * - ``u_arbiter``, four units
     - 307
     - 1,735
   * - ``u_input``, hub 0
     - 351
     - 1,619
   * - ``u_arbiter``, hub 0
     - 361
     - 1,606
   * - ``u_scheduler`` inside
     - 851
     - 1,389
   * - ``u_merge`` inside
     - 817
     - 866
   * - ``u_region_file`` inside
     - 774
     - 797

The ring is 576 nets at every boundary between its stages, and 513 of them
cross 400 um as ``u_ring_stage0`` to ``u_ring_stage1``. The logical
connections are 265 nets from each of the input and the arbiter to each
hub, 114 from each hub to the arbiter, 78 to the scheduler, 257 from the
merge to the token pins, and only 76 from the region file to the
scheduler. The region file's cost is its own wiring, not its connections.

Finding for the floorplan
-------------------------

With every unit at one point the peak is still 1,940 nets (x 350 to
500 um), 15 % over the plan's 1,680. On the plan's layers this is 0.91 of
the 2,128 tracks that M4 and M6 keep after the straps and the router's
0.25, and it would need a spine of 1,940 / (0.55 x 36.5) = 97 um at the
plan's 55 %. The spine meets the floor only with M2 (ratio 0.55 on all
three layers), and in the region file and merge M2 is taken by cell pins.
The 576 ring nets are the largest single part. Taken off the spine, the
floor drops to 1,364 nets, under the plan's 1,680, and the 84 um spine is
enough.

Proposal
--------

Ring stages. The stages stay at 226.7 and 693.1 um, where their time puts
them. Wherever they stand, the ring crosses every boundary between them.
The middle segment's 576 nets should route on M6 over the south lane row,
which has 1,723 free M6 tracks at every boundary and carries no signal.
At 400 um that leaves about 1,850 nets in the spine (0.52 of its three
layers). They need a repeater near the middle, because 466 um of M6 is
about 5.5 kohm and 82 fF from the platform's layer figures (11.9 ohm and
0.176 fF a micron), too slow an edge for one driver. Put the 576 repeaters
in the south half of the spine at x 420 to 450 um, so that their M7 jogs
over the south row are clear of the token feeds at 475 to 525 um.
The jogs at the stages (x 200 to 250 and 675 to 725 um) cross no feed.
The stages' register columns are already fixed by ``ring.tcl``. The
repeaters that the placer now spreads along the spine inside
``u_ring_stage0`` go with this change.

Region file. Its 2,304 registers should be placed by script, as
``ring.tcl`` places the ring's, in x 240 to 310 um and y 186 to 259 um,
with the read multiplexer left to the placer next to them. That is 5,100
um2, so its 1,137 um2 of cells fill about 22 % of it. Its own crossings (381 to 414 nets) then leave the
peak at 325 to 500 um, and the 76 read nets to the scheduler (410 um)
cross four boundaries. With the ring on M6, the boundaries at 250 to
300 um would hold about 1,650 - 513 + 414, about 1,550 nets (0.44). The
columns carry 4 to 106 lane pin nets an edge. The 128 gated clocks of the
region file then spread over twice the width. A placer fence for this
was not tried. The top-level flow, Spine, records that fences diverged
with hard blockages in this design.

Merge. The 258 token feeds stand in 50 um. Spreading the ``tok_*`` pins and
their buffers over 240 um (x 340 to 580 um) in ``pins.tcl`` halves their
M7 use over the south row, and the merge's cells should keep about 5 um
from the south lane edge, where only M6 and M7 are left.

Layers to keep clear. Over the north row, M7 at x 350 to 650 um carries
the ``in_*`` and ``cm_*`` feeds, up to 172 a column (0.65 of its free
tracks). Over the south row, M7 at x 475 to 525 um carries the token
feeds (0.65). No ring jog or clock trunk should use M7 over the lanes in
those spans. M6 over the lanes holds only the top's supply straps (15 %),
which feed the lanes' M5 pins through V5, so the ring's M6 tracks must
keep to the tracks between them. The lane pins need M3 and M5 free in the
1.08 um band along each lane edge, up to 317 nets an edge in a column
(100 to 125 um, hub 0).

Not run
-------

No placement or route was made with the proposal, so its figures are
estimates from the count. The count uses pin positions and half
perimeters, not the router's trees, and it does not model pin access
inside a gcell. The floor places each unit at one point and ignores its
own wiring. The lane abstract is that of run 5, so the lane pin positions
are that run's. Global route was not run on the clock-tree database here,
and ``congestion-10.rpt`` is the only congestion report that exists for
this top.
