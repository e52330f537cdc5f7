Top fifth pass
==============

The top was built again from synthesis on the routed views of lane run 6,
with the RTL and flow of commit dc7e83e, four threads up to the tree and ten
for routing. Against the fourth pass it holds one RTL change: the input
distribution drops a new stream's beats one cycle longer, up to the cycle
after its first credit leaves the port (``credit_seen``, design review
C17). The flow is the fourth pass's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result in the flow's own view
   * - Synthesis to placement
     - 11 min
     - as in the fourth pass
   * - Clock tree and repairs
     - 8.5 min
     - setup +0.2 ps, hold -101.0 ps after 11,077 hold buffers (fourth
       pass: +5.9 and -175.6 ps after 11,974)
   * - Global route and repairs
     - 152 min
     - no overflow after 11 extra iterations. The setup pass on the routed
       layers stopped at -100.4 ps after its 30 iterations, the hold pass on
       placement parasitics at its cap of 1,215 buffers, and the hold pass on
       the routed layers ran 127 minutes over 4,303 endpoints for 21
       buffers (TNS -4.87 to -4.75 ns). Result: setup -116.5 ps (TNS
       -0.83 ns, ten endpoints in the arbiter and the scheduler), hold
       -98.4 ps
   * - Detailed route
     - 83 min
     - 43,626, 12,050, 9,757, 533, 66, 52, 46, 46, then 1 for 26 passes,
       then 0 violations (peak 31.8 GB)
   * - Final report
     - 13 min
     - setup -238.8 ps at SS (TNS -3.63 ns), hold -71.8 ps (TNS -5.14 ns),
       1,805 slew and 1 capacitance misses over both corners, static drop
       1.13% on VDD and 1.27% on VSS from the bumps

Most hold buffers of the tree stage end on scan inputs: of the fourth
pass's 11,661, 10,252 drive a scan input. A chain stitched after the tree so
that neighbours share a clock leaf was considered and not built. In that
pass's tree database, 3,463 of the 5,224 flop-to-flop scan hops whose flops
already share a leaf carry a buffer too, against 6,729 of the 7,201 hops
between leaves, so the 20 ps hold margin needs a buffer on most hops
whatever the leaf, and such a stitch would save about a fifth of them.

The hold pass on the routed layers is gone from the flow (commit ac344dc).
In the fourth pass it took 65 minutes and in this one 127, for almost no
gain, and the routed ECO repairs hold on extracted parasitics.

Before the ECO
--------------

The flow's final report is its own timing on the routed layout, not
sign-off. Its worst setup path runs from the scheduler's
``region_stream[4]`` through the region file's lookup into
``u_scheduler/c_base[17]``. Six hold buffers on that path take about
280 ps, placed by the hold repair because the launching register's clock
arrives 85 ps after the capturing one's:

.. code-block:: text

                         851.1  851.1   clock network delay (propagated)
     ...
     1    2.6   23.8   71.2 2278.2 v hold60690/Y (BUFx2_ASAP7_75t_R)
                         766.1 2016.1   clock network delay (propagated)
                               -238.8   slack (VIOLATED)

The worst hold endpoints are the scan inputs of the input distribution's
holding register (``u_input/hold_stream[4]``, -67.0 ps at SS), which no
hold pass of the flow mended from the tree on. The ring's side outputs in
``u_ring_stage1`` miss setup by up to 11.6 ps on ``ring_clk``; their reset
comes from ``u_ring_reset_delay`` at the west edge, across the die.

The picture (``runs/dce_top_pass5_route.png``) shows the spine as in the
fourth pass. Sign-off was not run on the layout before the ECO.

ECO
---

The ECO's first start ran with the flow of commit 091051d: the repair round on its own
global route (``ECO_GRT_REPAIR``), a slew margin of 20%, the hook's slew
split on leaf nets only, and the lane views that hold over the input slews
(design review C18), which replace the views that the pass was built on. In
the ECO's own timing (slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (TNS)
     - Hold (TNS)
     - Slew misses
   * - Routed layout, extracted
     - -238.8 ps (-3.72 ns)
     - -71.8 ps (-5.14 ns)
     - 2,113
   * - After the hook (78 skew buffers, 19 clock nets split)
     - -238.8 ps (-3.74 ns)
     - -108.0 ps (-6.20 ns)
     - 2,113
   * - After the repairs (2,446 slew buffers, 145 hold buffers)
     - -3.3 ps (-0.003 ns)
     - +10.0 ps
     - 34
   * - After the full global route
     - -89.2 ps (-0.77 ns)
     - -66.8 ps (-14.20 ns)
     - 139

The session reached its full global route in about nine minutes, and that
route took ten (GRT-0303: 9 min 44 s). The repair round on that route then
mended 578 slew misses with 774 buffers, left setup at -44.2 ps on
``u_lane5/scan_in[7]`` after its 30 iterations, and started hold repair on
1,124 endpoints inside the router's incremental mode, where it had not
finished its first ten endpoints after 18 minutes. It was stopped. The
round was changed to run each repair outside that mode and to route the
changed nets after it (commit b56d31c), and the ECO was started again from
the routed layout. It reached the same figures up to the hold repair (setup
-56.7 ps on ``u_ring_stage1/side_out[21]`` after the setup pass), and the
hold repair on 1,124 endpoints again had not finished its first ten after
15 minutes, so the incremental mode is not the cause. That run was stopped
too. The cause is not found.

Third start
-----------

The third start left hold out of the repair round on the global route
(``ECO_GRT_HOLD = 0``, commit 08c0ea2) and repaired again after the
detailed route, on the route's own extraction, in the route's session
(``ECO_POST_ROUTE``, commit 83cbcee, kept in fb66ae9). Up to the global
route the figures are those of the first two starts. The round on the global
route then mended 578 slew misses with 774 buffers and sized 105 cells for
setup. The ECO session took 26 minutes, the route session 3 h 3 min on
twelve threads, with a peak of 29.1 GB.

.. list-table::
   :header-rows: 1

   * - Point (ECO's own timing)
     - Setup (TNS)
     - Hold (TNS)
     - Slew misses
   * - After the round on the global route
     - -66.1 ps (-0.18 ns)
     - -66.8 ps (-14.24 ns), global-route estimate
     - 13
   * - First detailed route, extracted
     - -66.4 ps (-0.35 ns)
     - -57.4 ps (-7.91 ns)
     - 97
   * - After the repairs on that extraction
     - -27.2 ps (-0.07 ns)
     - +5.0 ps
     - 16

The first detailed route took 67 minutes to no violation. The repairs on
its extraction added 232 slew buffers and 720 hold buffers and sized 16
cells, 1,887 new or resized cells in all, legalized by up to 104.9 um. The
router's second call then routed the whole block again from the guides, as
its first had: the in-session call does not keep the first route. It fell
to 1,535 violations after five passes and stayed near 1,250 for four more,
1,331 of them in one window 20 um wide and 40 um high (x 380 to 400 um,
y 240 to 280 um) beside the arbiter and the second hub, where most of the
new hold buffers went. It then cleared the window and ended with no
violation after 32 passes, 108 minutes after the second call began.

The flow's final report on the result reads hold -2.3 ps at FF (three
endpoints, TNS -3.8 ps), against -71.8 ps before the ECO, and setup
-107.3 ps at SS (TNS -0.47 ns) on ``u_scheduler/c_size[8]``, against the
-27.2 ps that the repairs left. The second route moved that path: it leaves
``u_scheduler/region_stream[4]`` through a BUFx2 that drives 18 loads at
201 ps of slew into the region file's lookup, and still carries five hold
buffers (about 200 ps) from the hold passes of the tree, the global route
and the ECO. The five setup passes
after the first route sized ten cells and did not reach that buffer.

.. code-block:: text

                         874.7  874.7   clock network delay (propagated)
     18   30.9  201.0   95.1 1039.4 ^ u_scheduler/place38721/Y (BUFx2_ASAP7_75t_L)
     ...
      1    1.8   19.0   31.9 2144.7 ^ hold71118/Y (BUFx2_ASAP7_75t_R)
                         755.3 2005.3   clock network delay (propagated)
                               -107.3   slack (VIOLATED)

The clock root of the register trees is a delay buffer of
``CLOCK_DELAY_BUFFER`` (BUFx2) placed at the trees' root, far from the
``core_clk`` pin: its output reads 245 ps of slew at SS on 36.6 fF, and the
leaf buffers ahead of the scheduler carry 24 fF of leaf wire at 110 ps.
Both are causes for the next pass, with the region file's lookup in one
cycle. The picture of the result is ``runs/dce_top_pass5_eco_route.png``.

Sign-off after the ECO
----------------------

``signoff run signoff/dce_top.toml`` was run from commit 7aa3b45 on the
result, with every check but the function checks and ``drc`` (five
threads), and ``drc`` in a run of its own. The function checks of the same
commit ran apart (below).

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Fourth pass after its second ECO
     - Fifth pass after its ECO
   * - Setup, func SS
     - -5.4 ps (4 endpoints)
     - -107.3 ps (14 endpoints, TNS -0.47 ns), met at TT and FF and in
       shift
   * - Hold, SS / TT / FF
     - -40.4 / -78.7 / -97.2 ps (381 endpoints at FF)
     - met / met / -2.3 ps (3 endpoints, TNS -0.004 ns), the same in shift
   * - Slew over 0.32 ns, SS / TT / FF
     - 437 / 126 / 103 pins
     - 30 / 19 / 19 pins, worst 0.525 ns at ``wire43952/A``
   * - Port register skew, SS
     - 111.8 ps ``core_clk``, ``ring_clk`` met
     - 72.5 ps ``core_clk`` (7 registers, ``u_input/hold_stream[1]``
       late), 102.4 ps ``ring_clk`` (``u_ring_reset_delay/delay_n[0]``
       alone)
   * - Clock slew, TT
     - 83.9 ps on 21 pins
     - 99.9 ps on 21 pins (``u_arbiter/assembly[137]``)
   * - Static IR drop, VDD / VSS
     - 0.70% / 1.02%
     - 0.55% / 0.91%
   * - SLVT share (``scripts/check_vt_share.py``)
     - 8.9%
     - 9.0%

Lock, size, structure, equiv, design, placement, crossings, grid, macros,
parasitics, corners, lvs, power, constrained, exceptions, sdc, ir and
routing pass. ``levels`` fails as in every partial run, because the lane's
own run lies outside this one's folder, and ``goals`` cannot run without
the bench. The function checks of commit 7aa3b45 (run ``so_func``, three
threads) pass: 17 of 17 bench items, 98.1% of lines and 95.5% of branches,
27 of 30 and 17 of 20 mutants, the same six survivors as before. ``drc``
passes in 98 minutes at -j 5 (828 windows; the markers lie in the rules
that stock blocks break too).
Eight of the 30 slew pins are the inputs of the leaf buffers of
``u_hub1``'s gated ``in_clock``, in the window where the second route
stalled. The hold misses are two data inputs and one scan input between the
hubs and the arbiter.

Flat timing
-----------

``scripts/flat_timing.tcl`` was run on sign-off's netlist and SPEF of the
result with lane run 6's final netlist and SPEF (run so_eco2), taking the
port reference from sign-off's timing table:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup (TNS)
     - Hold (TNS)
   * - slow, func
     - -107.3 ps (-0.41 ns)
     - -119.4 ps (-34.08 ns)
   * - fast, func
     - +201.5 ps
     - -94.7 ps (-21.03 ns)
   * - slow, shift
     - +705.1 ps
     - -67.5 ps (-0.90 ns)
   * - fast, shift
     - +921.1 ps
     - -71.6 ps (-1.72 ns)

Setup agrees with sign-off. Hold does not: at SS in func the flat view has
693 endpoints under zero, every one a hub register fed from a lane output
(u_hub0 187, u_hub2 183, u_hub1 171, u_hub3 152), where sign-off reads hold
met. The worst runs from ``u_lane6/u_tokens/entries[23]`` through two gates
to ``ltok_data[23]`` and into ``u_hub2/g_token[1].token_data[23]``, whose
gated clock arrives 246 ps after the lane register's. Inside the lane that
path takes 350 ps from the clock pin. The lane's slow view gives that
output one arc of 656 to 704 ps at small loads, the lane's longest path to
it, and sign-off reads the same endpoint at +184 ps. A block view written
by ``write_timing_model`` has one delay table per arc, so its clock-to-output
arcs are the longest paths, right for setup and too slow for hold by up to
the spread between a pin's longest and shortest paths (design review, C19).
