Top sign-off, second pass
=========================

The routed top of the second pass (``runs/dce_top_route.rst``, flow of
commit 6472e95, lanes of run R1) was judged by one ``signoff run`` of every
check, from commit 5e44fef (sign-off 1.6d, 70 minutes beside the top's ECO).
Its verdict is FAIL for one reason only: ``record`` found no row for the top
in ``runs/signoff.csv``, because the run was made without ``--record``.
Every other check passed or is on the pending list, and the figures below
are that run's. A second full run on the same layout and commit, with
``--record``, wrote the top's rows in ``runs/signoff.csv`` and is OPEN (21
checks pass, ``goals`` among them; 58 minutes). Its figures equal the
first run's.

Earlier in the session the same layout was judged in four parts. Three
changes came from them. The lanes' scan inputs, which the RTL ties low and
the top's chains drive, are now held at 0 under ``[[inserted]]``, which
sign-off 1.6d takes for a hardened block's pins, so ``equiv`` and ``rtl``
pass and their ``tool:`` rows are gone. The top bench no longer judges the
packet ring before its first reset. ``reset_min`` toggles ``scan_en`` there,
which shifts the scanned ring flops of the final netlist, so ``gatesim``
failed on a bench assumption and now passes. The two scheduler registers that
``rtl`` had left undecided rest on its random cycles and pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants
     - pass
     - coverage 97.7% of lines, 95.9% of branches; mutants 30 of 30 and
       15 of 20 in control; bench RTL simulation 25.5 s
   * - size, structure, crossings, equiv, rtl, gatesim
     - pass
     - 35,578 cells synthesized, lanes outside; 12,223 registers, 88
       crossings; every bench run on both netlists from four starts
   * - placement, macros, grid, power, parasitics, corners, sdc,
       constrained, exceptions
     - pass
     - power 588.8 mW on the workload, of which 556.2 mW are the lanes at
       the 69.5 mW of their own run; utilization 77.9% with the lanes
   * - slack
     - open
     - see the table below
   * - clocks
     - open
     - port register skew 77.9 ps at SS, 80.7 ps TT, 82.5 ps FF against
       62.5 (``u_hub3`` response registers); clock slew 196.4 ps at TT on 131
       of 12,269 clock pins (``u_arbiter`` assembly registers)
   * - electrical
     - open
     - slew on 1,350 pins at SS (492 TT, 382 FF), worst 1.574 ns on the
       cloned clock gates' test enables; capacitance on 2 pins; 20 scan
       inputs reach logic without a port buffer
   * - ir
     - open
     - 5.16% (36.1 mV) on VDD beside ``u_lane3``, 4.68% on VSS beside
       ``u_lane7``, against 2%, from the bumps
   * - routing
     - open
     - 2,473 router violations and 549 shorts, all in the merge patch
   * - drc
     - open
     - 349 markers in 13 rules beyond the kit's stock ones (M4.S.2 166,
       M5.S.2 56, V4.S.1-2-3 40 and others), on 828 of the die's 4,140
       windows, all in the merge patch; 384,801 stock markers not judged
   * - lvs
     - open
     - 108 shorts, all in the merge patch
   * - levels
     - open
     - the lane's run is OPEN
   * - record
     - fail
     - no row for the top in ``runs/signoff.csv``

.. list-table:: Slack of the full run, worst and total (endpoints)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - -341.9 ps / -1.18 ns (32)
     - -175.4 ps / -31.7 ns (970)
   * - func TT
     - -188.3 ps / -0.19 ns (1)
     - -159.5 ps / -37.9 ns (1,419)
   * - func FF
     - -98.2 ps / -0.10 ns (1)
     - -151.7 ps / -47.2 ns (2,122)
   * - shift SS
     - +731.2 ps; removal -53.9 ps (4)
     - -175.4 ps / -31.7 ns (971)
   * - shift TT
     - +852.0 ps; removal -45.7 ps (4)
     - -159.5 ps / -37.9 ns (1,420)
   * - shift FF
     - +918.2 ps; removal -41.2 ps (4)
     - -151.7 ps / -47.2 ns (2,123)

The output setup miss of the four-part run (-38.3 ps on ``cm_req_wdata[134]``
at SS) is the same in this run.

The project's scan shift simulation (``scripts/scan_shift/run.py``) on the
final netlist that sign-off wrote, with the lane netlist of run R1, passed
on all 20 chains: 16 row chains of 3,956 to 3,964 flops, each with three
lockup latches, and top chains of 3,529, 3,530, 1,154 and 84 flops, 71,657
scan flops in all. The SLVT share of that netlist is 9.3%
(``scripts/check_vt_share.py``).

Flat timing (``scripts/flat_timing.tcl``) read both levels' final netlists
from sign-off's output with their extracted parasitics, each lane's under its
instance, in both modes. It fails, as the levels do: 4,199 drivers had no
parasitics, all without a load.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup worst / TNS
     - Hold worst / TNS
   * - slow
     - -273.4 ps / -491.5 ns
     - -196.4 ps / -57.7 ns
   * - fast
     - -85.5 ps / -0.1 ns
     - -162.5 ps / -66.9 ns
   * - slow, ``shift``
     - +731.2 ps / 0
     - -133.8 ps / -2.6 ns
   * - fast, ``shift``
     - +918.2 ps / 0
     - -81.7 ps / -4.8 ns

Causes, as far as they were read:

- The setup miss is one clock gate that the resizer cloned in the arbiter.
  Its enable comes from ``cm_rsp_valid`` after the port's budget. The port
  buffer, a ``BUFx2``, drives 44 fF of wire to the arbiter, which costs
  300 ps, and the gate is clocked 240 ps before the ungated registers.
- The routing, DRC and LVS misses all lie in one patch of the token merge's
  output (x 480 to 520 um, y 185 to 200 um), where 4,034 cells with 20,614
  pins stand in 50 x 25 um. Global route does not see it, and the detailed
  route was stopped there after five passes.
- Hold fails on scan inputs where a register clocked late shifts from one
  clocked early: hub registers behind their gates against the ungated tree,
  and lane scan outputs into hub registers. The flow's repair after global
  route was off in this pass.
- The clock gates' test enables hang on a thin buffer tree. The worst net
  runs from one ``BUFx5`` to 44 gate enables spread along the spine, and
  its far end has 1.57 ns of slew.
- The drop is highest beside the east lanes, whose power enters the top's
  grid only through the M5 to M6 connection over each lane.
