Lane hold views, trial on the top's clock tree
==============================================

Cause
-----

Flat timing of the fifth pass after its ECO read hold -119.4 ps at SS on 693
hub registers fed from lane outputs, which sign-off through the lane views
read as met (design review C19). ``write_timing_model`` gives an output one
clock-to-output arc and takes its value from the longest path only, so the
top's hold repairs never saw the lane's shortest paths.

Fix
---

The lane's abstract step now also writes each output's shortest and
longest clocked arrival, a hold view with the clock-to-output tables moved
by the difference, and that view's delay at the smallest load. The top
annotates those delays on every lane's arcs in the min analysis of each
corner (``flow/dce_top/hold_views.tcl``). A hold view read with
``read_liberty -corner slow -min`` after the design was linked changed no
arc (the same 436.9 ps before and after), so ``set_assigned_delay -min`` is
used instead.

Trial
-----

Views of the lane as placed (RTL of commit fb57a8f, before the batch of lane
repairs), placement parasitics, one corner a session:

.. code-block:: text

   ltok_data[23] rise 156.380 476.980
   ltok_data[23] fall 150.528 519.239
   hold_view: 234 clock-to-output arcs moved, by up to -374.9, wrote .../dce_lane_slow_hold.lib
   hold_view: 234 clock-to-output arcs moved, by up to -191.1, wrote .../dce_lane_fast_hold.lib

On the top placed on those views, the min analysis of ``u_lane0``
``ltok_data[23]`` into ``u_hub0`` went from 436.9 to 123.0 ps at SS (the
fall arc's 129.5 ps with the 0.95 early derate); the max analysis did not
change.

The top's clock tree step was then run on views written from the lane's
clock-tree database (``4_cts.odb``, placement parasitics), with the lane
trunk's new delay chain of ``BUFx12f`` buffers:

.. code-block:: text

   cts_post: lane insertion delay 182.5 ps from .../dce_lane_slow.lib
   cts_post: lane pins at 700.6 ps, lane registers at 883.1 ps, hub registers at 1011.3 ps
   cts_post: 7 delay buffers on the lanes side, 17.8 ps each, lanes -4.3 ps from the hubs
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12493 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure, clock tree step (slow, placement parasitics)
     - Before the repair
     - After
   * - Setup
     - -142.3 ps (TNS -2,247.9 ps)
     - -20.8 ps (TNS -37.1 ps)
   * - Hold
     - -304.6 ps (TNS -162.5 ns)
     - -271.5 ps (TNS -89.7 ns)

The repair stalled on one endpoint for 11,000 of its moves,
``u_hub0/spine_req_addr[31]`` ``SI``, the scan path from ``u_lane4``
``scan_out[0]`` (103.0 ps with the hold delay). Its capture clock arrives at
1,089.9 ps, about 300 ps after the lane's registers, through two repeaters
that the clock nets' slew repair put between the ``core_clk`` pin and the
tree builder's own delay chain (144.3 ps) and a 133.9 ps repeater ahead of
its leaf buffer. That late leaf, not the views, is the cause to mend before
the next top pass. The run was stopped after the clock tree step, since the
lane's RTL changes with the repairs of the same batch.

Not run: global route, detailed route and sign-off of the top on the new
views; flat timing with the hold delays.
