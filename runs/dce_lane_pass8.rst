Lane run 8
==========

Run 8 lays out the lane RTL that holds the repairs made after run 6: the
row writer's region ends, the safe-point and implicit-command fixes, the
trial decode that ends a stream without ``in_last``, the context-map run
fault of design review C20 and the sealed distance commit on a fault. The
flow, floorplan and placement weights are those of run 6. Synthesis, the
floorplan, placement, the tree and global route ran from commit dfa0bdb
(four threads, eight for global route and detailed route), and the ECO from
the same flow. The later commits change benches, documents and the chain's
second ECO round only.

Stages
------

Synthesis gave 79,633 cells and 17,782 um2 (run 6: 79,337 and 17,800).
Stage times: synthesis 3.7 min, floorplan 2.5, global placement 12.8, the
rest of placement 6, clock tree 10.6, global route with its repairs 11.3,
detailed route 54.4 (29.7 GB peak), final report 6.2.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run 6
     - Run 8
   * - After the tree and its repair, setup / hold
     - -21.0 ps (TNS -0.38 ns) / +17.0 ps
     - -2.25 ps (TNS -0.002 ns) / +19.5 ps
   * - Global route, end of repair, setup / hold
     - -53.5 ps (TNS -1.83 ns)
     - -16.3 ps (TNS -0.17 ns) / +19.1 ps
   * - Global route overflow
     - 0
     - 0
   * - Router's violations after detailed route
     - 0
     - 0 (24,910 after the first pass, 12 passes)
   * - Flow's final report, setup / hold
     - -40.9 ps (TNS -1.20 ns) / -5.4 ps
     - -1.18 ps (TNS -0.002 ns, 4 endpoints) / +9.8 ps

The tree step needed 6,816 hold buffers against 10,698 in run 7 (the RTL
of 0d00880, not routed). At global route the worst paths run from
``u_command2``'s read data into the bit reader's window, as in run 6.

Sign-off before the ECO
-----------------------

A sign-off run on the routed lane before its ECO (stopped once the layout
checks had read) failed only ``slack``::

   fail setup/func/SS: -0.001178 ns (at least 0), state[6]$_SDFF_PN0_/QN to u_history/bytes[148]$_SDFFE_PP0P_/D; 4 of 23847 endpoints miss, by 0.002245 ns in all

``placement``, ``size``, ``structure``, ``crossings``, ``design``,
``grid``, ``equiv``, ``lvs``, ``parasitics``, ``electrical``, ``corners``,
``exceptions``, ``constrained``, ``clocks``, ``sdc``, ``coverage``,
``routing`` and ``bench`` passed in that run.

ECO
---

``make lane-eco`` (first round, setup by sizing and threshold-voltage swaps
only, hold to 10 ps) swapped one cell to a faster threshold voltage, which
took its own setup on the extracted parasitics from -1.2 ps to +8.5 ps. No
hold, slew or capacitance repair was needed (hold +11.7 ps). The round
routes the whole lane again from the kept guides: 45.6 minutes of detailed
route on eight threads, no violation, and the flow's final report then read
setup +8.50 ps (TNS 0) and hold +9.8 ps. The whole round took 60 minutes.
Since the second round (``lane-eco-skew``) is not needed, ``make
lane-signed`` now runs the route and this round alone.

Sign-off
--------

One full ``signoff run signoff/dce_lane.toml --record`` on run 8 after its
ECO (commit 859d7aa, sign-off 1.6d, eight threads, 41 minutes) ended with
``SIGNOFF PASS dce_lane: 28 passed``.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Run 6 after both ECO rounds
     - Run 8 after its ECO
   * - Setup, func SS / TT / FF
     - +7.3 / +163.1 / +248.7 ps
     - +5.7 / +153.9 / +230.2 ps
   * - Hold, func SS / TT / FF
     - +11.8 / +8.2 / +6.3 ps
     - +24.8 / +20.2 / +11.7 ps
   * - Worst slew at SS (limit 320 ps)
     - 299.9 ps
     - 286.6 ps (``place28733/A``)
   * - Port register skew, clock slew, DRC, LVS, routing, IR drop
     - pass
     - pass
   * - Power
     - 69.2 mW
     - 69.3 mW
   * - Coverage, lines / branches (design's own bench)
     - 99.0% / 96.7%
     - 99.1% / 97.4%
   * - Mutants, all / control (design's own bench)
     - 27 of 30, 17 of 20
     - 27 of 30, 16 of 20 (90.0%, 80.0%), survivors 16, 32 and 107 named

The worst setup path at SS starts at ``scan_en`` and ends in the context
model's row registers (``u_context/g_row[0].entries[184]``), and the worst
hold path at FF runs from ``u_builder/u_banks/stage_q[17]`` into
``u_bank0``'s macro. ``drc`` ran its deck on 80 of the die's 396 windows,
as the tool draws them.

The project's own checks on the same layout: utilization 52.28%
(``scripts/check_utilization.tcl``, pass band 50 to 54%), SLVT share 19.5%
of 89,420 cells (``scripts/check_vt_share.py``, at most 25%) and scan shift
on every chain (``scripts/scan_shift/run.py``), all pass. The picture is
``runs/dce_lane_pass8_route.png``.

The lane's timing views were written from the routed layout and its
extracted parasitics, one corner a session (the steps of ``make
lane-views``). Their hold views move the clock-to-output arcs of 234
outputs by up to 218.8 ps at the slow corner and 282.4 ps at the typical
one, the spread between each output's shortest and longest clocked path.
No top has read these views yet.
