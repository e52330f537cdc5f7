Top fourth pass
===============

The top was built from synthesis to GDS on the routed views of lane run 6
(the views of the signed lane), flow and RTL of commit a666bec, four
threads up to the tree and eight for routing. Against the third pass it
holds these changes:

* RTL (doc/plan.rst, RTL changes after the freeze): the arbiter's response
  port registers take the port in every cycle without a clock gate (C10),
  and the input distribution keeps a new stream's beats and first credits
  back until its lane has taken the start command (C17).
* Repeaters at most 60 um apart on the lane clock trunk (commit 3877ba7,
  judged at global route in the third pass's record).
* The reset pins are hold-timed in the flow when ``test_mode`` is free, so
  that the flow repairs the reset delay register's bypass path that shift
  times (hold -99.3 ps at SS in the third pass's sign-off).
* A port buffer on every scan output (``scan_out[14]`` and ``[15]`` had none).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result in the flow's own view
   * - Synthesis to placement
     - 13 min
     - 20 scan inputs and 20 scan outputs buffered
   * - Clock tree and repairs
     - 12 min
     - setup +5.9 ps, hold -175.6 ps after 11,974 hold buffers; no removal
       delay buffer needed (27 in the third pass), since the flow's hold
       repair now sees the reset pins
   * - Global route and repairs
     - 105 min
     - no overflow after 11 extra iterations; setup +1.6 ps, hold -183.0 ps
       when both hold passes stopped at their buffer cap (1,218 and 1,238
       buffers); the hold pass on the routed layers took about 65 minutes
   * - Detailed route
     - 108 min
     - 27,835, 8,132, 6,801, 628, 100, 23, 20, 20 and 0 violations
   * - Final report
     - 16 min
     - setup -42.6 ps, hold -195.0 ps (TNS -0.37 ns and -7.76 ns)

The setup miss on the arbiter's response gate is gone with the gate: after
the tree the worst setup slack was +5.9 ps, where the third pass read
-118.0 ps on that enable. Hold TNS at the final report fell from -28.1 ns to
-7.76 ns.

The worst hold endpoint from the tree on is the scan input of
``u_ring_stage0/data_out[507]``. Its clock comes 264 ps after that of its
scan neighbour ``data_out[506]`` at the tree (placement parasitics, SS),
through four long-wire repeaters after its leaf buffer, and hold repair left
it at -133.8 ps at global route. ``flow/dce_top/eco_skew.tcl`` now gives a
register that stands over 60 ps from the mean clock arrival a buffer of its
own from a nearby clock net.
