Lane, second pass to global route
=================================

The second pass takes the frozen lane RTL through synthesis without FSM
recoding (``-nofsm``) and adds a fixed ``BUFx6f`` at each of the 120
connected read data pins of the four command tables (``read_buffers.tcl``,
see the flow guide, Read data buffers). It ran on four threads beside the
top's detailed route, in a checkout of its own, to global route with its
repair.

In run R1 a command table's read data pin drove 50.8 fF of wire to the
symbol engine, which cost 311 ps once routed. The placement estimate did not
see it, and repair on the global route's parasitics started from -398 ps
there. With the buffers, the same repair starts at -231 ps (not a table
read) and stops at its bound of 400 iterations at -85.9 ps::

   read_buffers: 120 read data buffers
        0* | ... | -231.481 |   -30728.0 |   -46557.4 |    727 | u_reader/window\[62\]$_SDFF_PP0_/D
     final | ... |  -85.861 |   -30547.3 |   -21430.8 |    711 | u_reader/window\[58\]$_SDFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run R1
     - Second pass
   * - Placed WNS / TNS (ideal clocks)
     - -147.0 ps / -26.0 ns
     - -181.3 ps / -30.4 ns
   * - After the tree and its repair
     - 0 / 0
     - -1.5 ps / -1.5 ps
   * - Global route, before repair
     - -398.0 ps
     - -231.5 ps
   * - Global route, after 400 repair iterations
     - -237.7 ps / -49.8 ns
     - -85.9 ps / -21.4 ns
   * - Overflow
     - 0
     - 0

The placed figure is worse, but the placement estimate is about 100 ps
noisy from run to run (lane placement record) and does not show the wire
that the buffers cut. The worst placed path is now the command decode
into the bit reader's advance, about 600 ps of logic after the table's
240 ps read; it sets the lane's remaining miss.

In this pass the 120 buffers were left without supply connections, because
``global_connect`` passes over cells kept from the resizer. The lane's
floorplan check in CI found the 240 open supply pins. ``read_buffers.tcl``
now ties each buffer to ``VDD`` and ``VSS`` itself. The timing figures above
do not depend on it, but this database must not be routed.

Not run: detailed route, the final report and sign-off of this pass. Its
detailed route needs about 28 GB, as run R1's did, and could not run beside
the top's.

A third run to global route, from commit efa3014 with the buffers tied,
gave the same figures to the last digit (-85.861 ps, TNS -21.4 ns, no
overflow, hold repaired to +6.2 ps with 797 buffers), in 1 h 32 min for the
global-route stage on 8 threads. None of its 120 read buffers has an open
supply pin. The 3,522 open supply pins of that database belong to the cells
that the global-route repair added (hold, wire and rebuffer cells), which the
detailed-route stage ties, as in run R1. Its detailed route did not run in
this session, since it needs about 29 GB and the top's sign-off runs held the
memory.
