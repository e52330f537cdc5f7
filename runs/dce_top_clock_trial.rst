Top clock tree on the repaired RTL, trial
=========================================

The top's tree step of the last trial on the earlier RTL stalled its hold
repair at -271.5 ps on ``u_hub0/spine_req_addr[31]`` (scan input, from
``u_lane4`` ``scan_out[0]``), because that hub leaf was clocked about
300 ps after the lanes' registers. This trial takes the top of commit
0d00880 (its RTL is that of the current top) to the end of the tree step on
views of lane run 7's clock-tree database (the lane RTL of 0d00880), four
threads, with one change: the tree builder's buffer characterization is
limited to the clock slew target of 80 ps (``configure_cts_characterization
-max_slew``) in place of the library's 320 ps, so that the builder, not the
slew repair after it, buffers long branches.

Result
------

The lane views, synthesis and the steps to the end of the tree took 29.5
minutes (placement 7.5, tree step 11.2).

.. list-table::
   :header-rows: 1

   * - Tree step, slow corner, placement parasitics
     - Earlier trial
     - This trial
   * - Setup after repair
     - -20.8 ps
     - -4.7 ps
   * - Hold after repair
     - -271.5 ps, stalled (12,493 buffers)
     - -207.7 ps, stalled (13,625 buffers, RSZ-0064)
   * - Clock nets over 80 ps before the slew repair
     - not read
     - 28, then 1

The lanes' registers are balanced against the hub registers on the mean
(``cts_post: lane pins at 844.8 ps, lane registers at 1023.3 ps, hub
registers at 1027.7 ps``, means of the rise and fall arrivals). The stalled
endpoint, read in the flow's own clock wire model (M6), is::

   u_lane4/core_clk (dce_lane)                        460.0  launch, early
   u_lane4/scan_out[2] (dce_lane)            115.5    575.4
   hold47667/Y (BUFx2_ASAP7_75t_R)            31.5    607.4
   clkbuf_4_1__f_core_clk_regs/Y                      615.8  capture, late
   wire47584/Y (BUFx16f_ASAP7_75t_SL)        39.4     655.2
   wire47583/Y (BUFx16f_ASAP7_75t_SL)        62.1     717.3
   clkbuf_leaf_160_core_clk_regs/Y           60.6     777.9
   u_hub0/spine_req_addr[23]$_DFF_P_/CLK               781.3
   slack (VIOLATED)                                   -192.1

Three causes add up. The fourth-level buffer still drives its leaf through
two repeaters over about 290 um, so the slew limit for the builder did not
move that leaf. The lane's shortest clock-to-output at ``scan_out[2]``
(115.5 ps) is 63 ps below the lane's mean insertion delay (178.5 ps), so
its last scan flop takes an early clock. The ±5% derate applies to two
branches of 460 and 780 ps that share only the clock port.

A second run of the tree step on the same placement added
``CTS_BUF_DISTANCE`` of 60 um (buffers every 60 um along the builder's
branches). It read setup -3.6 ps and hold -200.4 ps on the same endpoint
(13,588 hold buffers, RSZ-0064 again), with the lanes 5.9 ps from the hubs
on the mean after seven delay buffers, against eight. The next endpoints
that the hold repair left are in the ring stage (``u_ring_stage0``
``data_out[506]`` into ``data_out[507]``, -176.2 ps), whose ``ring_clk``
registers span 208 to 607 ps of latency after the tree. Setup does not hold
the repair back there: with the scan enable left free, as in the flow, the
same two scan paths have 1,191.4 ps and 1,019.3 ps of setup slack. Why the
repair put one buffer on the first endpoint and then stopped was not found.

Not done
--------

Neither change is taken into the flow, since neither moved the leaf.
Next for the top's tree: buffer the long branches inside the builder
(``CTS_BUF_DISTANCE``) or cluster the hub registers so that no leaf hangs
290 um from its parent, and read the lane's scan-output registers' clock
arrival in the lane. An analysis that loads the database with the
platform's ``setRC.tcl`` alone reads the clock wires at the M1 figure and
puts the hub registers 80 ps further behind the lanes. Use the flow's
``set_wire_rc -clock -layer M6`` when reading this step. No global route
was run.
