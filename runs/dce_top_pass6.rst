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
