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

Third run, routed
-----------------

A third run from commit efa3014, with the buffers tied, gave the same
global-route figures to the last digit (-85.861 ps, TNS -21.4 ns, no
overflow, hold repaired to +6.2 ps with 797 buffers), in 1 h 32 min for the
global-route stage on 8 threads. None of its 120 read buffers has an open
supply pin. The 3,522 open supply pins at that stage belong to the cells
that the global-route repair added, which the detailed-route stage ties, as
in run R1. It was then routed to GDS on 10 threads (detailed route 46 min,
30.3 GB, 8 markers left at SRAM pins as in run R1). Picture:
``runs/dce_lane_pass3_route.png``.

Sign-off judged it in one run of the logic and layout checks from commit
90ed457, without ``drc`` (57 minutes on run R1) and without the function
checks, whose RTL is unchanged. That run is PARTIAL: 16 checks pass, and
rtl, routing, slack, clocks and electrical are open.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Run R1
     - Third run
   * - Setup, func SS
     - -226.4 ps / -61.9 ns (881 endpoints)
     - -94.4 ps / -20.6 ns (665)
   * - Setup, func TT
     - -31.3 ps (20 endpoints)
     - met
   * - Hold, worst of all corners
     - -10.2 ps at FF (3 scan endpoints)
     - +3.0 ps
   * - Port register skew, SS
     - 94.4 ps (151 registers)
     - 123.4 ps (225 registers)
   * - Slew over 0.32 ns, SS
     - 100 pins, worst 0.397 ns
     - 189 pins, worst 0.523 ns (a ``u_writer`` gate); at TT and FF
       150 and 187 pins, among them clock leaf buffers
   * - Router markers
     - 8 (M4 at SRAM pins)
     - 8 (M4 at SRAM pins)
   * - LVS, IR, power
     - pass, 0.24%, 69.5 mW
     - pass, pass, 69.6 mW

The worst setup path still starts at a command table's read data and ends
in the bit reader's window. The ``rtl`` check still finds 458 registers whose
next states differ from the RTL (449 in run R1) and leaves 7 SRAM inputs
undecided, so ``-nofsm`` has not removed that difference; its cause was not
examined in this session. The skew and slew figures are worse than run R1's
and were not examined either.

Not run: ``drc``, the function checks, a full sign-off run, the lane's
abstract and views from this layout, and a top built on it. The lane's
sign-off record is still run R1's.
