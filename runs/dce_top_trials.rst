Top trials for the third pass
=============================

The second pass's sign-off (``runs/dce_top_signoff.rst``) left the static
drop at 5.16%, slew on the clock gates' test enables up to 1.57 ns, and a
setup miss behind ``cm_rsp_valid``. These trials ran on copies of that pass
and on placements of the top with the lanes of run R1. No top was routed
with their results.

Static drop
-----------

The drop analysis was run again on copies of the routed second pass, fed at
the bumps with sign-off's layer resistances, each cell at its sign-off
workload power and each lane at 69.5 mW. The unchanged copy read 36.1 mV on
``VDD``, as sign-off did. Making one layer at a time nearly ideal showed
where the drop accrues:

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - ``VDD`` drop
   * - none
     - 36.1 mV
   * - M9
     - 29.3 mV
   * - M8
     - 29.7 mV
   * - M7
     - 17.9 mV
   * - M6
     - 31.8 mV
   * - M5 (the lanes' supply pins)
     - 8.2 mV
   * - V6 to M9
     - 11.5 mV

The analysis draws a hardened block's current at the centre of each of its
pin shapes. The lane's abstract had one pin shape for each M5 strap, so
each lane's whole current was drawn on its middle row and had to travel
along the lane's 0.12 um straps and the top's M7 to get there. All eight
lanes read within 7 mV of each other. With every layer from V6 to M9 ideal
the drop was still 1.64%, so the top's grid alone could not meet the limit.

Two changes were made (commit a899be2). The abstract now writes each M5
supply strap as eight pieces of 21.6 um, which cover the same metal, and the
top's M8 and M9 straps repeat every 6.25 um for each supply instead of
25 um, still 1.6 um wide to stay within the deck's 2 um width rule:

.. list-table::
   :header-rows: 1

   * - M8 and M9 pitch
     - Lane supply pins
     - ``VDD``
     - ``VSS``
   * - 25 um
     - one shape a strap
     - 36.1 mV (5.15%)
     - 32.7 mV (4.68%)
   * - 6.25 um
     - one shape a strap
     - 21.5 mV (3.08%)
     - not run
   * - 25 um
     - pieces
     - 10.2 mV (1.46%)
     - 17.8 mV (2.54%)
   * - 6.25 um
     - pieces
     - 8.0 mV (1.14%)
     - 13.1 mV (1.88%)

The worst point left is on ``VSS`` in the top row of the north edge strip,
where ``port_buffers.tcl`` stands about 250 input buffers in one row. Moving
three in four of them a few rows down on the analysis copy gave 1.21%.
Not run: a top flow with the new grid, its DRC and LVS, and the sign-off
``ir`` check. The new grid has about seven times as many M7 to M8 via
arrays and fifteen times as many M8 to M9 arrays, which will enlarge the GDS
and slow DRC.

Test enables and port buffers
-----------------------------

Placements of the top were taken through the clock tree with changes to
the test-enable and port buffering. Their global routes did not converge
(overflow of 350 to 1,900 gcells after 10 to 20 extra iterations, where
the second pass converged after 8), so none of the changes was kept. What
they showed:

- The clock gates behind the long enables are clones that the tree builder
  makes, one for each distant group of a gate's registers, and moves to its
  group. Nothing repairs the stretched enable and test-enable nets after
  that, which explains the 1.57 ns slew and the setup miss behind
  ``cm_rsp_valid``. A slew repair after the tree at 250 ps took all test
  and gate enables under 250 ps (426 pins over it in the second pass).
- Locking the gates during the tree stopped the cloning, but delayed the
  ungated registers from 1,043 to 1,204 ps and doubled the balancing delay
  buffers, so it was rejected.
- ``BUFx6f`` input port buffers pushed ten north buffers away from their
  pins in legalization and were rejected.
- A 250 ps slew target at placement added about 950 buffers and was
  rejected. With it only after the tree, the global route still overflowed
  around the token merge, and the cause was not isolated.
- Hold repair after global route spent 18 s an iteration because the
  resizer routes every changed net again after each endpoint. Estimating
  only the changed nets from placement would bound it, but it was not run
  to completion.

Top on run 5's lane views
-------------------------

The top was taken from synthesis to global route at commit 990c6ef on the
views of lane run 5 (supply pins in pieces) with the new grid, on four
threads. The grid built without error. Placed timing at the slow corner
(``top_place_timing.rpt``, ideal clocks) met every group: ``core_clk``
+105.8 ps, ``ring_clk`` +92.1 ps, the ``in_*`` inputs with their holding
register +173.0 ps, hold -28.9 ps before the tree. After the tree and its
repair the flow's own view read setup -82.2 ps on one endpoint and hold
-133.3 ps.

The global route did not converge like the second pass's, which needed 8
extra iterations, and was stopped at its fifteenth extra iteration. At its
tenth, 348 gcells were over, 127 of them
at x 300 to 350 um, y 200 to 225 um (the region file) and most of the rest
in the token merge's output patch at x 400 to 550 um, y 175 to 200 um. The
trials above with other buffering saw the same. The spine is routed close
to its capacity around those two blocks, and the next pass has to spread
them at placement before anything else is judged at global route.
