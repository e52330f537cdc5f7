Lane runs 4 and 5
=================

The third run (``runs/dce_lane_pass2.rst``) missed setup by 94.4 ps at the
slow corner in sign-off, with port register skew of 123.4 ps, 189 pins over
the slew limit and the ``rtl`` check open. Its reports showed four causes,
each fixed in the flow and taken into runs 4 and 5:

- Read data buffers. The placement before pin placement moves every cell
  that is not fixed, and it had carried 46 of the 120 read data buffers 10
  to 45 um away from their SRAM pins. The worst path then had a 167 ps
  buffer stage: the SRAM drove 36.9 fF of wire before the buffer.
  ``read_buffers_place.tcl`` now puts each buffer back on the first free
  sites beside its pin and makes it firm (all 120 within 2.4 um).
- SRAM clocks. Each SRAM clock pin (25 fF) hung on a leaf net of the
  register tree, 10 to 43 um from the leaf's buffer. The 225 registers over
  the skew limit all sat on those leaves or on leaves whose parent buffer
  drove them through 200 um of wire, up to 120 ps after the mean arrival.
- Slew. Sign-off's routed slews stood up to 20% above the 0.32 ns limit on
  pins where the flow's estimate had met it, so repair now aims at 80% of
  the limit (``SLEW_MARGIN = 20``).
- RTL names. The 458 registers that ``rtl`` could not prove all lay behind
  35 flops without RTL partners. These were not the recoded state machines,
  as run R1's record had assumed. Yosys merges the ``insert_code`` and
  ``copy_code`` registers into the read ports of four code-table ROMs
  (``insert_base``, ``copy_base``, ``insert_bits``, ``copy_bits``) and
  rebuilds them behind the tables, 25 of them without names. The
  canonicalize hook now maps those ROMs first (``memory_map -rom-only``),
  and keeps every state machine as written. A synthesis with the hook had
  no unnamed flop and 75,570 cells against 75,999, and each of the four
  changed modules was proved equivalent to its former netlist with Yosys's
  ``equiv_induct``. Listing the two registers under ``[[retimed]]`` on the
  third run's layout did not help: the check then reported that no retimed
  register reaches the 437 that still differ.

Runs
----

Run 4 (commit cd1c3d8) had the firm read buffers, a clock buffer for each
SRAM on a leaf's parent net, the slew margin and the state machines kept,
but not yet the ROM mapping. Run 4a took the third run's synthesis and
floorplan with the same placement and clock hooks. Run 5 (commit 8c77d5a)
adds the ROM mapping and hangs each SRAM's clock buffer on the nearest leaf
net instead.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Third run
     - Run 4
     - Run 4a
     - Run 5
   * - Cells after synthesis
     - 76,296
     - 75,999
     - 76,296
     - 75,570
   * - Placed WNS / TNS (ideal clocks, before timing repair)
     - -181.3 ps / -30.4 ns
     - -158.2 ps / -18.1 ns
     - -178.0 ps / -26.5 ns
     - -130.6 ps / -13.0 ns
   * - Placed WNS after the placement-stage repair (``make lane-place-timing``)
     - not run
     - +0.1 ps
     - +0.04 ps
     - +0.08 ps
   * - After the tree and its repair, setup / hold
     - -1.5 ps / not read
     - 0 / +19.3 ps
     - not read
     - -0.09 ps / +17.2 ps
   * - Global route, start of repair
     - -231.5 ps
     - -556.6 ps
     - -283.1 ps
     - -266.6 ps
   * - Global route, after 400 repair iterations
     - -85.9 ps / -21.4 ns
     - -154.2 ps / -26.8 ns
     - stopped
     - -75.6 ps / -8.0 ns

Run 4's parent-net clock buffers clocked the command tables together with
the flops, where the third run had clocked them 66 ps late. That moved the
worst path from the tables' read data onto their address inputs, which the
symbol engine computes up to 130 um away (``u_command0/u_macro/addr_in``,
-911 ps in a global route of the tree's database read with propagated
clocks, before repair). Several SRAMs also got parents whose nearest leaf
stood 60 to 94 um away, because each parent took one SRAM. Run 5 puts the
buffer on the nearest leaf net itself, one buffer after the leaf's flops.
Run 4 was not routed: its detailed route was stopped by the kernel for want
of memory at 18.8 GB, while other jobs ran beside it. Run 4a was stopped at
its global route to free the machine. Run 5's first detailed route was
stopped the same way at 29.4 GB; the second, alone on the machine, took
50 minutes on ten threads at a peak of 30.3 GB and ended after 47 passes
with the same 8 markers at SRAM pins as every lane run.

Run 5 ends setup repair at global route on the lane's own paths
(``u_distance/distance_1[30]``) rather than on a memory's pins, and its
worst placed path is back in the bit reader. The symbol engine still
stands in two groups, one beside the row tables in the west and one beside
the command tables in the north-east (``runs/dce_lane_pass5_route.png``),
so the command tables' address and read paths cross the lane. A region for
the symbol engine between the tables is the next placement change to judge.

Placed timing
-------------

The placed figures in the table are taken before any timing repair, with
ideal clocks. The flow's placement stage repairs only design rules; setup
and hold are repaired after the clock tree. ``make lane-place-timing`` runs
the flow's placement-stage timing repair (``repair_timing_post_place``) on
the placed lane as a side step, without feeding the chain. On run 4 it took
setup from -158.2 ps / -18.1 ns to +0.1 ps / 0 with 254 gates resized,
7 buffers and 1 clone, and 387 hold buffers. On run 5 it took -130.6 ps /
-13.0 ns to +0.08 ps / 0 with 144 gates resized and 7 buffers, and 379 hold
buffers left hold at +15 ps.

Routed-layout ECO on the third run
----------------------------------

The ECO stage was tried on the third run's routed layout with sign-off's
own slow-corner parasitics. Its timing before the repairs matched sign-off
exactly (-94.4 ps, TNS -20.37 ns, hold +3.0 ps). The repairs gave::

   eco: after the repairs, before routing
   worst slack max -32.8
   tns max -967.9
   worst slack min 10.1
   eco:   138 slew, 0 capacitance violations

with 399 new or resized cells and 1,001 nets to route again. The detailed
route then removed every signal wire (88,376) and routed the lane again
from the kept guides, in 50 minutes on eight threads at a peak of 27.3 GB,
and left the same 8 markers at SRAM pins as before. Sign-off then judged
the repaired layout with slack, clocks, electrical and routing only:

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Third run
     - Third run after the ECO
   * - Setup, func SS
     - -94.4 ps / -20.55 ns (665 endpoints)
     - -61.3 ps / -1.35 ns (114 endpoints)
   * - Slew over 0.32 ns, SS / TT / FF
     - 189 / 150 / 187 pins
     - 71 / 46 / 46 pins
   * - Port register skew, SS
     - 123.4 ps
     - 124.0 ps
   * - Router markers
     - 8
     - 8

The route from guides lost about 28 ps against the repair's own estimate,
and the worst path is now a command table's read data into the limit
table's address (``u_command0/u_macro/rd_out[7]`` to
``u_limit/u_macro/addr_in[2]``). The skew is the clock tree's and the ECO
does not touch it. The worst slews left are the clock leaf buffers' inputs
behind the long parent nets described above. The 8 markers are M4 spacing
between the first read data pin of eight SRAMs and the macro's own
obstruction (``bank_read_data[0]`` at ``u_bank1/u_macro``, for example),
which the kit's rule deck does not flag.

Run 5, sign-off
---------------

Run 5 was judged by one full sign-off run with ``--record`` from commit
990c6ef, with ``nibbles`` listed under ``[[retimed]]``: its bit 2 has no
reset and every load writes it to 1, so synthesis keeps it as a constant,
and without the entry ``rtl`` found 179 registers behind it. The run took
about 25 minutes and is OPEN: 24 checks pass, among them ``rtl`` for the first
time (7,199 of 7,453 registers proved, the rest with no difference in 64
random runs of 20,000 cycles), ``drc``, ``lvs``, ``ir`` and ``goals``, and
routing, slack, clocks and electrical stay pending.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Third run
     - Run 5
   * - Setup, func SS
     - -94.4 ps / -20.55 ns (665 endpoints)
     - -71.6 ps / -11.61 ns (423 endpoints)
   * - Setup, func TT / FF
     - met / not read
     - +142.9 ps / +210.3 ps
   * - Hold, worst corner
     - +3.0 ps
     - +13.6 ps (FF)
   * - Port register skew, SS
     - 123.4 ps (225 registers)
     - 93.1 ps (167 registers)
   * - Slew over 0.32 ns, SS / TT / FF
     - 189 / 150 / 187 pins
     - 15 / 9 / 10 pins, worst 0.511 ns
   * - Router markers
     - 8
     - 8
   * - ``rtl``
     - 458 registers differ
     - pass
   * - IR drop, VDD / VSS
     - pass
     - 0.25% / 0.24%
   * - Power (TT, workload)
     - 69.6 mW
     - 69.42 mW
   * - Cells (sign-off ``size``, buffers and ties aside)
     - not read
     - 67,687
   * - Wire length
     - 676,850 um
     - 671,481 um

The worst setup path runs from a command table's read data into the offset
table's address (``u_command0/u_macro/rd_out[8]`` to
``u_offset/u_macro/addr_in[2]``). The port register skew is held by the
``u_builder/u_banks`` registers (0.340 ns against a mean of 0.247 ns),
whose leaf buffers hang on long parent nets in the bank region, and the
worst slews left are a builder gate's input and those leaf buffers' inputs.
The lane's abstract and timing views of run 5 were written, one corner a
session, with the supply pins in pieces, but no top has been built on them.
Not run on run 5: the routed-layout ECO, whose detailed route needs about
30 GB and could not run beside sign-off.
