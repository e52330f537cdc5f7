Top sixth pass
==============

The top was built from synthesis on the timing views of lane run 8 (the
routed lane after its ECO round, views written one corner a session), with
the RTL of commit dfa0bdb and the flow of commit 4e05537: four threads up to
the tree, eight for global route and twelve for detailed route. It is the
first top on the RTL of the repairs of 0d00880 and dfa0bdb.

The clock tree
--------------

The clock-tree trial on this RTL (``runs/dce_top_clock_trial.rst``) left
hold at -207.7 ps, and at -200.4 ps in its second run (``CTS_BUF_DISTANCE``
60 um, on lane run 7's tree-step views). That second run's tree-step
database was read again before this pass, with the clock wires estimated
on M6 as the flow does:

- The hold repair is one pass per call. The trial's call walked its 12,520
  failing endpoints once, one buffer a driver on each path, and ended at
  -200.4 ps on the endpoint it had started with. 1,733 endpoints at SS and
  2,735 at FF were still below zero after it.
- Nearly all of them are lane outputs into the hubs. From the lanes'
  outputs into top registers, setup had at least 288.2 ps of slack at SS
  and hold was as low as -200.4 ps (SS) and -165.2 ps (FF), on 1,069 and
  1,341 paths; from top registers into the lanes' inputs, hold had at least
  221.4 ps (SS) and 123.5 ps (FF), and setup was tight only on the lockup
  latches into ``scan_in`` and on ``core_rst_n``. Clocking the lanes later
  than the hubs moves slack from where it is spare to where it is short.
- ``u_ring_stage0/data_out[507]`` at x 227 um hung on a ``ring_clk`` leaf at
  x 690 um behind four repeaters and took its clock 240 ps after its
  neighbours (hold -176.2 ps on its scan input).

Three changes followed (commit 4df0c0b): the lanes' registers are balanced
to LANE_CLOCK_OFFSET = 100 ps after the hubs' at the slow corner; a register
more than CLOCK_SINK_REACH = 60 um from the buffer that leads its leaf net
moves to a leaf buffer of the same tree that is at least that much nearer,
and repeaters left without loads are removed; and the hold repair is called
again while its worst slack improves (HOLD_REPAIR_ROUNDS = 6).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result in the flow's own view
   * - Synthesis to placement
     - 17 min
     - as in the fifth pass
   * - Clock tree and repairs
     - 12.9 min
     - 31 registers and gates moved to a nearer leaf, 17 repeaters removed;
       lane insertion 267.0 ps (run 8's slow view), 8 delay buffers on the
       lane trunk, lanes 96.1 ps after the hubs; hold repair: 12,568
       failing endpoints and 11,951 buffers in the first call, 3,373 and
       7,457 in the second, then none below the margin. Result: setup
       +4.6 ps, hold +18.9 ps (margin 20 ps), on placement parasitics
   * - Global route and repairs
     - 27.6 min
     - no overflow after 12 extra iterations (global route 11 min 17 s);
       463 slew buffers, setup repair on 32 endpoints, 48 hold buffers on
       43 endpoints. Result below
   * - Detailed route
     - 91.5 min
     - 31,646, 9,977, 8,523, 704, 68, 43, 40, 40, 0, 1, 1, then 0
       violations (peak 27.5 GB, twelve threads)
   * - Final report
     - 15.3 min
     - below

After global route
------------------

The flow's report on global-route parasitics read setup -414.2 ps on one
endpoint, ``u_ring_stage1/side_out[20]`` (the next +31.4 ps), and hold
-137.8 ps on the ``in_stream`` inputs into ``u_input/hold_stream``, with
removal -27.5 ps at FF on ``u_core_reset_sync``. The setup endpoint's last
net runs from an AND2 of ``u_ring_stage1`` placed at x 238 um, beside the
ring reset's delay register, to the register at x 690 um: 107.7 fF and
2.3 ns of slew on those parasitics. The hold endpoints take their clock
from a leaf of the input's gated ``hold_clock`` whose wire reads 179 ps on
the global route against the M6 estimate of the tree step. 46 of 12,570
register clock pins read over 80 ps of slew (worst 156.1 ps). Detailed
routing was started on this result, since the misses are few endpoints
that the routed-layout ECO repairs on extracted parasitics.

Before the ECO
--------------

The flow's final report on the routed layout (extracted parasitics, each
corner on its own):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass
     - Sixth pass
   * - Setup, SS
     - -238.8 ps (TNS -3.63 ns)
     - -274.6 ps on ``u_ring_stage1/side_out[20]``, -45.8 ps on
       ``core_clk`` (``u_input/in_credit_stream[1]``); TNS -0.52 ns
   * - Setup, FF
     - met
     - -66.5 ps on ``u_ring_stage1/side_out[20]`` alone
   * - Hold
     - -71.8 ps (TNS -5.14 ns)
     - -119.5 ps at SS, -102.3 ps at FF on ``u_input/hold_stream``; TNS
       over both corners -11.31 ns
   * - Removal, ``u_core_reset_sync``
     - not read
     - -7.4 ps at SS, -22.5 ps at FF
   * - Static drop, VDD / VSS
     - 1.13% / 1.27%
     - 1.11% / 1.36%

The picture of the routed layout before the ECO is
``runs/dce_top_pass6_route.png``.

ECO
---

The ECO (``make top-signed``'s ``top-eco``, flow of commit 4e05537) read
the routed layout on its own extraction:

.. list-table::
   :header-rows: 1

   * - Point (ECO's own timing)
     - Setup (TNS)
     - Hold (TNS)
     - Slew misses
   * - Routed layout, extracted
     - -274.6 ps (-0.73 ns)
     - -119.5 ps (-11.80 ns)
     - 1,113
   * - After the repairs
     - +11.2 ps
     - +10.0 ps
     - 47
   * - After the full global route
     - -49.6 ps (-0.13 ns)
     - -46.5 ps (-7.28 ns)
     - 124
   * - After the repair round on that route
     - -94.9 ps (-0.09 ns)
     - -46.5 ps (-7.33 ns)
     - 18

The repairs made 5,380 new or resized cells, and 9,991 nets were routed
again. The session took 28 minutes and then stopped, by design, ahead of
the detailed route, since setup on its global route lay below
ECO_STOP_SETUP (-80 ps). The one endpoint is ``u_ring_stage1/side_out[41]``:
its last net, from a BUFx24 near the ring stages' reset gates at the west
to the register at the east, reads 1.0 ns of slew and 333 ps of wire delay
on global-route parasitics. The bound was set to -100 ps (commit b777b4a),
since the route session repairs slew again on its own extraction, and the
route session (``top-eco-route``) was started from the ECO's saved global
route.

The route session
-----------------

The route session reads the ECO's global route, drops no wire (that
database has none), routes every net from its guides, repairs on that
route's own extraction and routes the block again. Its runs:

.. list-table::
   :header-rows: 1

   * - Run (flow)
     - What it did
   * - ``top-eco-route`` (commit b777b4a), twelve threads
     - First route in 84 minutes: 39,562, 11,049, 9,850, 692, 61, 23, 4,
       4, then 0 violations (peak 28.6 GB), written as
       ``5_5_eco_route_first.odb``. On its extraction: setup -35.4 ps
       (TNS -55.4 ps), hold -56.4 ps (TNS -9.23 ns), 139 slew misses. The
       repairs found 192 slew misses (18 cells resized, 235 buffers on 189
       nets), 3 setup endpoints (5 threshold-voltage swaps) and 687 hold
       endpoints (197 buffers), and ended at setup +2.6 ps, hold +5.0 ps
       and 15 slew misses, 1,895 new or resized cells. The second route
       went from 28,188 violations to 3 in 32 passes over two hours and
       was stopped there by the end of the working session.
   * - ``top-eco-route-second`` (commit 7b535f1)
     - From ``5_5_eco_route_first.odb``: the same figures after the first
       route and after the repairs, to the digit, since the repairs repeat
       at a fixed thread count. The router then read the written wires
       with 375 zero-length segments and stopped with a segmentation fault
       after a broken net (``in_data[114]``), whose wire no longer matched
       the net once a repair buffer had been put on it.
   * - The same with every signal wire dropped ahead of the second route
       (commit 3225650)
     - 42,753, 12,809, 10,988, 1,377, 696 ... 4, 2, then 1 violation from
       the 29th pass: a metal spacing marker on M3 between VSS and one
       signal net at (392.64, 259.22) um. The stubborn-tile passes grew
       long (one took 23 minutes to reach 80%), and the run was stopped
       after 3 hours 20 minutes in its 53rd pass, with no database
       written.
   * - ``top-eco-route-first`` (commit 72aefac)
     - The first route as the result: filled, final report and GDS
       without the repairs and the second route. That is the layout below.

The second route's 1,895 changed cells are therefore in no layout, and the
routed top carries the misses that those repairs removed on the first
route's extraction.

After the ECO
-------------

The flow's final report on the result (extracted parasitics, each corner
on its own):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO (first route)
   * - Setup, SS
     - -274.6 ps (TNS -0.52 ns)
     - -35.4 ps on ``u_arbiter/lane_rsp_data[236]`` from
       ``cm_rsp_data[236]``, then -11.3 and -8.1 ps on two more bits (TNS
       -55.4 ps); ``ring_clk`` +13.8 ps on ``u_ring_stage1/side_out[41]``
   * - Setup, FF
     - -66.5 ps
     - met (+155.4 ps)
   * - Hold, SS
     - -119.5 ps
     - -16.1 ps on ``u_arbiter/assembly[113]`` (scan input), -7.8 ps on
       ``u_hub2/spine_req_addr[10]``
   * - Hold, FF
     - -102.3 ps
     - -56.4 ps on ``u_hub0/spine_flit[27]`` from ``u_lane4``, -48.6 ps on
       ``u_hub0/spine_flit[33]``, -46.8 ps on ``u_hub1/spine_evt_info[54]``;
       TNS over both corners -9.23 ns
   * - Removal, ``u_core_reset_sync``
     - -7.4 ps SS, -22.5 ps FF
     - met at SS (+70.7 ps), -13.2 ps at FF
   * - Static drop, VDD / VSS
     - 1.11% / 1.36%
     - 1.04% / 1.35%

The picture of the result is ``runs/dce_top_pass6_eco_route.png``.

The top's GDS of the first finish was merged without the lanes' layout
(the pass's build held run 8's abstract but not its GDS, so ``dce_lane``
stayed an empty cell): sign-off's ``lvs`` found the cell drawn unlike its
library. The GDS was merged again with run 8's layout (``do-gds``), and
sign-off started anew.

Sign-off
--------

``signoff run signoff/dce_top.toml -j 15`` from commit 20a2352, on the
result above with lane run 8's sign-off run beside it. The checks that had
ended when this was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, equiv, placement, parasitics, corners
     - pass
   * - bench, coverage
     - pass: 17 of 17 items; 98.1% of lines and 95.5% of branches by the
       design's own bench
   * - slack
     - open: setup -51.7 ps at SS in func and shift on 6 endpoints (TNS
       -0.115 ns), worst ``cm_rsp_data[236]`` into
       ``u_arbiter/lane_rsp_data[236]``, met at TT and FF; hold -16.1 ps at
       SS on 1 endpoint (the scan input of ``u_arbiter/assembly[113]``),
       -27.1 ps at TT on 30, -46.7 ps at FF on 282 (TNS -3.05 ns), worst
       ``u_region_file/g_stream[12].size_value[5]`` into the scan input of
       ``u_event_queue/write_pointer[3]``; the same in shift
   * - electrical
     - open: slew over 0.32 ns on 139 pins at SS, 39 at TT and 37 at FF,
       worst 0.808 ns at ``u_ring_stage1/side_out[41]`` (the 450 um net of
       the ECO record), then 0.590 ns at ``place36631/A``

The project's own checks on that run's netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, slow, func (``scripts/flat_timing.tcl``)
     - setup -51.7 ps (TNS -0.115 ns), hold -16.1 ps (one endpoint): the
       worst slacks of sign-off
   * - Flat timing, fast, func
     - setup +139.6 ps, hold -46.7 ps (TNS -3.54 ns, against -3.05 ns in
       sign-off)
   * - Scan shift (``scripts/scan_shift/``, with run 8's netlist)
     - pass: 72,022 scan flops on 20 chains, 16 row chains of 3,964 to
       3,968 with 3 lockup latches each, top chains of 3,676, 3,676, 1,154
       and 84
   * - SLVT share
     - 8.1%
   * - Reset simulation (RTL), withdrawn shape
     - pass
   * - Command rate (``make check-rate``)
     - open, the listed miss: 141 of 156 streams above 3.0, each within its
       class bound

In the fifth pass, flat timing read hold -119.4 ps at SS on 693 hub
registers fed from lane outputs where sign-off read met (design review,
C19). On this pass, built with the lane outputs' shortest paths in the
hold analysis, both read the same worst slacks at SS and FF.
