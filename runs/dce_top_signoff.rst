Top sign-off, second pass
=========================

The routed top of the second pass (``runs/dce_top_route.rst``, flow of
commit 6472e95, lanes of run R1) was judged by ``signoff`` in four parts,
each with its own output folder, so that the checks that don't wait for the
DRC deck could be read within the session: the function checks (lock,
design, bench, coverage, mutants), the logic checks, the layout and timing
checks, and the decks. Before the logic checks could read the final
netlist, 62 nets that the clock tree hooks had named after their buffers
were renamed in ``6_final.odb`` (``make top-rename-nets``), since Yosys
stops on a net and an instance of one name. The hooks now name them apart.

The lane's own run, needed by ``levels``, was made again on the same GDS in
the same session and is OPEN with the five misses of run R1.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants
     - pass
     - coverage 97.7% of lines, 95.9% of branches; mutants 30 of 30 and
       15 of 20 in control; bench RTL simulation 28.4 s
   * - size
     - pass
     - 35,578 cells synthesized, lanes outside
   * - structure, crossings
     - pass after the change below
     - first run: ``reg_addr[1:0]`` unread and no ``[[crossing]]`` entries
   * - equiv, rtl
     - fail
     - the 64 lane scan inputs (``tool:`` rows); ``rtl`` also leaves two
       scheduler registers undecided
   * - gatesim
     - fail
     - the final netlist fails ``+test=reset_min`` from every start
   * - placement, macros, grid, power, parasitics, corners, sdc,
       constrained, exceptions
     - pass
     - power 588.8 mW on the workload, of which 556.2 mW are the lanes at
       the 69.5 mW of their own run; utilization 77.9% with the lanes
   * - slack
     - fail
     - setup -341.9 ps SS, -188.3 ps TT, -98.2 ps FF (a cloned clock gate's
       enable); hold -175.4 ps SS, -151.7 ps FF on scan inputs; removal
       -53.9 ps on the ring reset synchronizer in shift
   * - clocks
     - fail
     - port register skew 77.9 ps against 62.5; clock slew 196.4 ps at TT
       on 131 pins
   * - electrical
     - fail
     - slew on 1,350 pins at SS, worst 1.574 ns on the cloned clock gates'
       test enables; capacitance on 2 pins
   * - ir
     - fail
     - 5.16% on VDD beside ``u_lane3``, 4.68% on VSS beside ``u_lane7``,
       from the bumps
   * - routing
     - fail
     - 2,473 router violations, among them shorts and cut shorts on V2 to
       V6, all in the merge patch
   * - levels
     - open
     - the lane's run is OPEN
   * - goals
     - not judged
     - the layout part measures no bench figures, so the check stopped; the
       function part's figures (4.000 and 2.811 cycles, 326 rebuild cycles,
       width 8) were not judged by it
   * - lvs
     - fail
     - 108 shorts, all in the merge patch that the router left with
       markers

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

The structure and crossings fixes were checked in a run of their own
(``--only crossings,structure``), which passed both. Not finished when this
record was written: ``drc``. No
single run of every check has been made at the top, so nothing is recorded
in ``runs/signoff.csv`` for it.

Causes, as far as they were read:

- The setup miss is one clock gate that the resizer cloned in the arbiter.
  Its enable comes from ``cm_rsp_valid`` through the port's 500 ps budget
  and reaches a gate that is clocked early.
- Hold fails on scan inputs where a register clocked late shifts from one
  clocked early: hub registers behind their gates against the ungated tree,
  and lane scan outputs into hub registers. The flow's repair after global
  route was off in this pass.
- The clock gates' test enables hang on a thin buffer tree. The worst net
  runs from one ``BUFx5`` to 44 gate enables spread along the spine, and
  its far end has 1.57 ns of slew.
- The drop is highest beside the east lanes, whose power enters the top's
  grid only through the M5 to M6 connection over each lane.
