Top clock tree and routing
==========================

These runs took the top from placement through its clock trees, global and
detailed route, fill and the final report. All used the top RTL as it was
synthesized at the start, without the top's scan chains, the outline of
919.824 x 445.92 um and four threads. The lane was read through a run-time
view (see "Lane view" below), so every figure that involves a lane pin is an
estimate.

Ring stages
-----------

With the stages at a third and two thirds of the width (run L of the top
placement record), the east segment was 307 um long and missed by 55 ps at
global route, while the middle segment of the same length had twice the
time. An edge segment has the 1,000 ps period less the 500 ps port budget,
the 25 ps uncertainty and one register's delay, about 435 ps, and the middle
segment the period less the uncertainty and both registers' delays, about
895 ps. ``ring.tcl`` now splits the width in that proportion and puts the
stages at 24.6 % and 75.4 % of it (226.7 and 693.1 um).

The first placement with the new positions stopped in detailed placement::

   [WARNING DPL-0005] Overlap check failed (152).
    u_ring_stage0/data_out\[0\]$_DFF_P_ (DFFHQNx3_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_671_954 (TAPCELL_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The stage now stands next to a column of tap cells. The resizer had widened
152 of its FIRM registers from ``DFFHQNx1`` to ``DFFHQNx3`` onto the taps,
and the legalizer does not move FIRM cells. Each register now keeps four
sites clear to its east.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Run L, stages at 1/3 and 2/3
     - Stages at 24.6 % and 75.4 %
   * - ``ring_clk`` slack, placed
     - +12.6 ps
     - +86.7 ps
   * - ``ring_clk`` slack, global route
     - -55.0 ps
     - not yet measured

Lane view
---------

The lane abstract of the placed lane gives its ``core_clk`` pin 2,877 fF,
the whole unbuffered clock net inside the lane, and a clock tree path of
1,145 ps rise and 871 ps fall. With it, a ``BUFx24`` per lane pin put the
lane pins at 2,859 ps, and balancing asked for 144 delay buffers on the
register trees. ``cts_post.tcl`` now stops on such an abstract::

   cts_post: lane pins at 2859.4 ps, lane registers at 3867.4 ps, hub registers at 1010.1 ps
   Error: cts.tcl, 90 cts_post: the lanes' registers are 2857.3 ps from the hubs', more than 600 ps
   of delay can mend; check that the lane abstract was written from a lane with its clock tree

For these runs the lane's timing views were written from the lane's
clock-tree database (``4_cts.odb`` of the lane's run F) with propagated
clocks and placement parasitics, one corner a session, into
``build/topphys_dev/lane_view/``, next to the LEF of the placed lane's
abstract. That view gives the clock pin 24.1 fF and a clock tree path of
274 ps (slow) and 189 ps (fast). Its pins match the placed lane's by name,
and its timing comes from a lane database older than the LEF, so lane pin
timing in these runs is an estimate until the routed lane's views exist.

Clock tree
----------

The tree builder made the register trees, and ``cts_post.tcl`` the lane
trunk and its balance::

   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0099]  Sinks 3254
   [INFO CTS-0102]  Path depth 10 - 11
   cts_post: 4 column taps for 8 lane clock pins
   cts_post: 3912 hub register clock pins of 11005 on core_clk
   cts_post: lane insertion delay 273.9 ps from .../lane_view/dce_lane_slow.lib
   cts_post: lane pins at 699.1 ps, lane registers at 973.0 ps, hub registers at 1027.4 ps
   cts_post: lane pins at 742.7 ps, lane registers at 1016.6 ps, hub registers at 1022.9 ps
   cts_post: 2 delay buffers on the lanes side, 24.1 ps each, lanes -6.3 ps from the hubs

The ``core_clk`` register trees are long, about 1 ns at the slow corner
with placement parasitics, because the tree builder puts the 180 clock
gates on a tree of their own and delays the ungated registers' tree by 145
buffers to match it. Gated registers therefore see their clock earlier than
ungated ones, by up to 240 ps. After the tree, the worst setup path is a
clock gate's enable (``u_input/u_hold_gate/u_icg/ENA``), whose gate is
clocked early.

Global route
------------

The first global route overflowed on M6 over the north edge of
``u_lane2`` and did not recover. Its congestion report after 20 extra
iterations listed 416 gcells, all between x = 600 and 700 um and y = 420
and 445 um, on nets of ``u_input`` and ``cm_rsp_data``::

   violation type: Horizontal congestion
   	srcs: net:u_input/net40629
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (638.4000, 433.7700) - (638.9700, 434.3400) on Layer -

The north edge strip held 437 repeaters (``BUFx12f`` and ``BUFx16f``) and
220 hold buffers between x = 610 and 650 um, in 13 rows of 0.27 um. Padding
the strip's cells by four sites spread them east and made it worse (1,467
gcells after 10 iterations). ``grt_pre.tcl`` now moves every cell of the
edge strips that is not on a port's net to the nearest spine row (1,649
cells, largest move 9.2 um after legalization, no change in wire length),
and the global route then converged after three extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3043354       1299023           42.68%             0 /  0 /  0
   M3             3752805        743791           19.82%             0 /  0 /  0
   M4             2853953        845755           29.63%             0 /  0 /  0
   M5             2742177        219986            8.02%             0 /  0 /  0
   M6             3991941        456160           11.43%             0 /  0 /  0
   M7             6723593        343634            5.11%             0 /  0 /  0
   Total         23107823       3908349           16.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2342179 um

Repair after global route
-------------------------

With parasitics from the global route, 33 endpoints missed setup (worst
-222.7 ps, the ``cm_req_wdata`` outputs) and 1,033 missed hold (worst
-93.5 ps). Setup repair brought the worst to -51.0 ps. The flow's own hold
repair then added about 980 buffers in 300 passes and brought the hold TNS
to -53.0 ps, and went on adding buffers for minutes without changing it::

      300 |       3 |     977 |            0 |    +0.0% | -48.076 | -53.047 | u_arbiter/cm_req_wdata[106]$_DFF_P_/D
      400 |       4 |    1223 |            0 |    +0.0% | -48.076 | -53.047 | u_arbiter/cm_req_wdata[106]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

``grt_post.tcl`` now does the repair itself, with the hold buffers capped
at 1.7 % of the cells. The resizer stops there with RSZ-0060, keeps what it
has added, and the hook goes on. The run after the cap::

   [INFO RSZ-0032] Inserted 1055 hold buffers.
   grt_post: hold repair stopped: RSZ-0060
   tns max -123.31
   wns max -50.77
   worst slack min -47.51
   u_arbiter/cm_req_wdata[106]$_DFF_P_/D (DFFHQNx2_ASAP7_75t_SL)  620.03  572.52  -47.51 (VIOLATED)
   u_input/beat_data[67]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  531.62  526.79   -4.83 (VIOLATED)

The incremental routes after the repairs left no overflow.

Detailed route
--------------

Detailed route started on eight threads from the global route above. Its
first pass took 40 minutes and left 24,130 violations, most of them on M2
and M3 in the spine (end-of-line keep-out, shorts and spacing)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    396      0    368      0    197      0     12      0
   EOL                  0   1179      0    389      0    283      0     25      0      8      0      0
   Metal Spacing     1072    630      0   1870      0   1122      0    209      0     94      0      2
   Recheck              1    897      0    606      0    665      0    278      0    110      0      5
   Short                0   2558    119    664     17   1008     85    450     49    518      7      5
   eolKeepOut           0   5256      0   1317      0   1409      0    211      0     39      0      0
   Total wire length = 2243910 um.
   Total number of vias = 732147.

The second pass was at 18,394 violations after 30 % of the die in 15
minutes and at 16,022 after 40 %, and then made no visible progress for
20 minutes on a machine loaded to 17 of its 15 cores. The cause of the
slow convergence was not found: the spine's standard cells fill only about
12 % of its area, so the suspects are the lanes' pin edges (about 770 pins a
lane on M3 and M5 next to the abstract's obstructions), the ring's register
columns and the north edge strip. The router's marker report (written at
its fifth pass) will show where they lie.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Placed
     - Clock tree
     - Global route
   * - Standard-cell area
     - 7,679 um2
     - 8,460 um2
     - 8,648 um2
   * - Utilization (cells, taps and lanes over the core)
     - 77.3 %
     - 77.5 %
     - 77.6 %
   * - Setup WNS / TNS
     - -86.6 ps / -7.5 ns (ideal clocks)
     - -84.0 / -342.6 ps
     - -50.8 / -123.3 ps
   * - Hold WNS, both corners
     - +0.1 ps (ideal clocks)
     - +19.9 ps
     - -47.5 ps
   * - Hold buffers
     -
     - 3,154
     - 1,055 more
   * - ``core_clk`` lane registers against hub registers
     -
     - -6.3 ps
     -
   * - Overflow
     -
     -
     - 0

Not checked
-----------

The fast corner was repaired but its figures are reported only at the final
report, which had not run. Not run: the final report with its extraction
and drop analysis, the GDS, the shift mode in the flow, the top's scan, and
``signoff``. The drop analysis was tried once on the placement of run L
with a clock tree of the tree builder alone and each lane at 40 mW: 3.41 %
on ``VDD`` and 3.05 % on ``VSS`` against the 2 % limit, from 162 bumps a
supply, with an average drop of 0.1 %. Where the worst drop lies was not
found. Clock skew at the routed layers and at the fast corner was not
measured. The lane pins' timing rests on the run-time lane view.

First full pass
---------------

The top of the first full pass was built from synthesis with the frozen RTL
(commit 9032049), the scan chains, the context-memory output registers moved
beside their pins after global placement, and the routed lane's views of
run R1 (Lane, first full pass), whose slow view gives the lane a clock
insertion delay of 362.6 ps. It ran in a checkout of its own, so that no
edit of the working tree reached it.

The scan chains came out as in the scan record: 16 row chains of 3,956 to
3,964 flops with three lockup latches each, top chains of 3,529 and 3,530
(``core_clk``), 1,154 (``ring_clk``) and 84 (``cfg_clk``) flops, and every
synchronizer stage left plain. Placement met timing at the slow corner with
ideal clocks (worst slack +77.6 ps, TNS 0).

The first clock tree step stopped in hold repair::

   [INFO RSZ-0046] Found 11991 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11606 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Nearly every scan input of the top needs a hold buffer, which is more than
the resizer's default share. ``cts_post.tcl`` now repairs with
``-max_buffer_percent 50``, and the second run inserted 12,958 hold buffers.
The trunk put the lane pins at 690.7 ps and the hub registers within 4.9 ps
of the lanes' registers (1,050 ps), with one delay buffer.

Hold repair on the global route's parasitics then added about two buffers
an iteration at 18 s each (5,457 endpoints, worst -166.5 ps on hub scan
inputs), which would have taken hours. The run was stopped and global
route run again without the repair hook (``TOP_GRT_REPAIR = 0``).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless noted
     - Clock tree
     - Global route
   * - Setup WNS
     - -180.0 ps (a cloned clock gate's enable in the arbiter)
     - -296.5 ps (``scan_en`` into the arbiter, which sign-off holds at 0)
   * - Setup TNS
     - -191.1 ps
     - -1,483.9 ps, 33 endpoints
   * - Hold WNS
     - -123.0 ps (hub scan inputs)
     - -222.5 ps, 2,337 endpoints
   * - Slew violations
     -
     - 910
   * - Standard cells
     -
     - 70,974, 9,851 um2
   * - Overflow
     -
     - 0

The ``core_clk`` tree has about 1.05 ns of insertion delay at the slow
corner, and clock-gate enables lose the difference between the gates and
their registers, as in the runs above.

Detailed route started on eight threads. Its first pass took 48.5 minutes,
on a machine that ran sign-off and CI beside it, and left 32,995
violations, most of them on M2 to M4 (end-of-line keep-out, shorts and
spacing), as in the runs above::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       21      0    817      0   2542      0   1142      0    275      0     27      0      8
   Short                0      1   3429    155   1176     36   1334     89    454     46    595      3     16
   eolKeepOut           0      0   5856      0   2177      0   2269      0    426      0     90      0      3

In a second attempt, on twelve threads with the machine less loaded, the
router repeated the first pass exactly (32,995 violations, 31.6 minutes),
then left 9,336 after the second (42.2 minutes) and 7,882 after the third
(26.2 minutes). At that rate it would not have converged within the
session, so it was stopped, and the second pass below was routed with a
bounded number of router passes instead. The hold
misses on the scan paths, the slew violations and the clock-gate enables
are left from this pass.

Second pass to global route
---------------------------

The worst hold paths of the first pass at global route were scan shifts
from a gated register into an ungated one. Read again from the saved global
route, the gated registers of ``u_hub3`` took their clock at 184 ps (fast)
and the ungated register they shift into at 330 ps. The register tree was
balanced against the gates' clock pins at placement, with clock wires
estimated on M6, but the global route had put the clock nets on M4 and M5::

   clock net guides by layer (first pass):  M4 4,578  M5 1,467  M6 107  M7 18

The second pass, from synthesis at the current settings (``-nofsm``) on four
threads, adds the gate balance of ``cts_gates.tcl`` and routes the clock
nets on M6 and M7. Both passes were read the same way, with the global
route's guides and parasitics, one thread::

   cts_gates: core_clk, 3115 ungated registers at 1043.3 ps
   cts_gates: 193 gates, 29 delayed by 47 buffers, worst gate 48.1 ps from its clock's ungated registers

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - First full pass
     - Second pass
   * - Hold WNS, fast
     - -129.4 ps
     - -97.2 ps
   * - Hold TNS, fast
     - -40.6 ns
     - -25.9 ns
   * - Setup WNS, slow (read again)
     - +27.7 ps
     - +27.2 ps
   * - Slew violations (read again)
     - 59
     - 69
   * - Hold buffers at the clock tree
     - 12,958
     - 13,017
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 2,342,179 um
     - 2,337,157 um

The flow's own stage report gives other setup figures (-296.5 and
-255.1 ps), because it times ``scan_en`` as a free input, which sign-off
holds at 0. Hold is better by a third but not met. The remaining misses lie
inside single gated trees: the arbiter's flit gates drive registers spread
along the spine, and one of them reached its farthest register 190 ps after
its nearest at the fast corner (placement parasitics), so a delay ahead of
the gate can't serve all of them. The second pass was not routed in detail.

A clock tree with sink clusters of at most 30 um and 16 sinks
(``CTS_CLUSTER_DIAMETER`` and ``CTS_CLUSTER_SIZE``, in place of the tree
builder's own choice) was tried on the second pass's placement, because the
longest leaf nets spanned up to 216 um (median 23 um). At global route its
hold TNS was -43.3 ns against -25.9 ns, so it was not kept.

Second pass, detailed route
---------------------------

The second pass was routed in detail on ten threads with the router
stopped after five passes (``DETAILED_ROUTE_END_ITERATION = 4``) and without
the antenna repair that reruns it, so that a routed top would exist for
sign-off within the session. The run took 2 h 37 min, with a peak of 22.3 GB.

.. list-table::
   :header-rows: 1

   * - Router pass
     - Violations after it
     - Time
   * - 1
     - 33,617
     - 35.8 min
   * - 2
     - 9,140
     - 47.2 min
   * - 3
     - 7,888
     - 27.7 min
   * - 4
     - 3,074
     - 27.5 min
   * - 5
     - 2,554
     - 19.2 min

The markers left after the fifth pass are not spread over the spine. Of the
2,554, 2,515 lie in one patch of about 40 x 15 um (x 480 to 520 um, y 185 to
200 um), the output packing of the token merge, where placement reached 77%
of the area with 239 wire repeaters among the merge's cells. The nets under
them are the merge's ``packed_data`` bus, its entry clock nets and its
repeater nets::

   layers  M3 724  M4 712  M2 552  M5 230  V3 110  V4 90  M6 74
   kinds   end-of-line keep-out 1,139  short 598  spacing 306  end-of-line 258  cut spacing 208

Global route saw no overflow there. The next pass spreads the merge's output
cells (padding or a partial placement blockage over the patch) and is judged
by a short detailed route of the patch, since global route does not show it.
