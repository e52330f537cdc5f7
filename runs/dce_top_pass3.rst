Top third pass to global route
==============================

The top was built from synthesis to global route on the lane abstract of
run 5 (supply pins in pieces), on four threads, to judge the flow's answers
to the closure findings C8 to C11, C13 and C14 (design review, Closure
findings) before the next lane is routed. Trial 1 ran on the old token merge
with the region file placed by script (commit 5bfd4a8). Run 2 ran at commit
d20f3b1 with the new merge (a token queue beside each hub, port slots with a
skid entry, ``tok_ready`` registered) and every flow change that held up.
The 990c6ef top, built the same way on the same lane views, is the
reference. Detailed route was not run. Figures are at the slow corner in
the flow's own view, with placement parasitics up to the tree and
global-route parasitics after it, and every lane pin figure rests on the
lane abstract.

Global route
------------

Half of the 990c6ef top's overflow was not congestion. The tree builder
puts a double-spacing rule on the root net of every tree, and the top's
clock nets may use only M6 and M7. Where no single layer had room for such
a net, global route charged it 200 in the gcell. Of the 348 gcells over at
the tenth extra iteration, 175 held one such net each, most of them naming
the region file's gate outputs::

   violation type: Horizontal congestion
     srcs: net:clknet_0_u_event_queue\/g_entry\[7\].entry_clock
     comment: capacity:16 usage:200 overflow:184

``cts_post.tcl`` now takes the rule off every clock net (407 in trial 1),
and trial 1 had no such gcell.

The token pins were spread from 120 um to the span between the centres of
the two middle south lanes (x 345.2 to 574.7 um), which puts about one token
wire on every other free M7 track over the south row. On the old merge,
trial 1 then had one gcell over in the merge's output patch at its tenth
iteration, against 128 at x 400 to 550 um and y 175 to 200 um on the
990c6ef top.

The spine record proposed placing the region file's 2,304 registers by
script in x 240 to 310 um. Trial 1 did so, by bit in bands of seven rows
with streams in ten columns, and other logic crowded in around them:
hub 0 moved from a centre of 148 um to 274 um, and 1,429 top-level cells,
378 of hub 0 and 340 of the register port stood in the box as well. At the
tenth iteration 505 gcells were over, 503 of them horizontal at x 250 to
300 um, mostly on the region file's read select and hub 0's ``lin_data``.
The route was stopped there, the region file went back to the placer, and
run 2 was built without it.

The record also proposed routing the ring's middle segment on M6 over the
south lane row. Its own count found that no boundary exceeds its supply when
every free layer is counted, and the overflow it set out to explain came
from the root-net rule and from where cells stand. The flow has no means of
keeping chosen nets over a lane row in global route, and repeaters in the
spine alone would leave the router's shortest path along the spine, so the
ring is left to the router and its stages stay where ``ring.tcl`` puts them.

Run 2 converged. Its global route needed 11 extra iterations, with one
gcell over at the tenth (overflow 1, at x 376 um in the scheduler), and
ended with none::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2989494       1100389           36.81%             0 /  0 /  0
   M4             2850903       1013361           35.55%             0 /  0 /  0
   M6             3985837        517461           12.98%             0 /  0 /  0
   M7             6723046        382561            5.69%             0 /  0 /  0
   Total         23020270       4004945           17.40%             0 /  0 /  0

The new merge's port stage and its four queues stand along the south edge
of the spine, at x 447 to 620 um (10 to 90 % of their cells). The placer
put the queues beside the port rather than beside their hubs, queue 0 at
x 447 to 472 um against hub 0 at 149 um. Counted in 25 um tiles of the
spine after the tree, the merge's output tiles along the south edge
(x 425 to 575 um) hold at most 5,649 cell pins, against 8,704 in the
scheduler's and region file's tiles. The busiest of them held 7,151 on the
990c6ef top. No gcell in the merge's area was over at any report step.

Clock tree
----------

Clock slew. The tree builder gives a gate with few registers no leaf
buffers. The arbiter's flit gates drive 64 registers each, strewn along the
spine (average sink wire 48 to 60 um in the tree builder's log), and its own
repair then put single repeaters on 15 long clock nets. One ``BUFx16f``
drove four registers 146 um apart, with 191.5 ps at the slow corner on the
990c6ef tree. ``cts_post.tcl`` now buffers again, net by net, every clock
net on which a register or gate clock pin sees more than 80 ps at the slow
corner, before the gates and lanes are balanced. In trial 1 five nets were
over and the worst clock pin came to 75.4 ps.

Enables. The tree builder clones a gate for each distant group of its
registers and moves the clone there, and nothing repaired the stretched
enable and test-enable nets. On the 990c6ef tree the worst test enable had
1,527 ps and the worst enable 1,432 ps. A design-wide slew target of 250 ps
after the tree (trial 1a) brought every enable under 250 ps but added 4,976
buffers in 2,891 nets, and legalization then moved cells up to 184 um, 76
north port buffers among them into the spine. The flow now repairs only the
gates' enable and test-enable nets to 250 ps, net by net, and the gates'
``SE`` pins, which the RTL drives from ``scan_en``, get a tree of their own
from the ``scan_en`` port buffer, one ``BUFx4`` for each 50 um column (14 in
trial 1). The worst enable was then 191.9 ps and the worst test enable 211.4
ps.

Setup on a cloned gate's enable. After the tree's repair, trial 1b missed
setup by 46.2 ps at ``clone_1_u_arbiter/u_rsp_gate/u_icg/ENA``. The
enable comes from ``cm_rsp_valid`` through an ``AND2x6`` that drives the
original gate and the clone (154 ps), and the clone is clocked 210 ps before
the registers' mean arrival, from which the port budget counts. Moving each
gate whose enable missed setup to its enable's driver was tried on run 2's
placement and rejected. It moved 9 gates, six of them clones, 276 to 592 um
back from the register groups that they had been cloned for, the gated
clocks took that distance, and one gate's registers came out 1,979.5 ps
after the ungated ones (setup -1,448.7 ps and hold -1,892.7 ps after the
tree). The enable repair above and the setup repair after global route are
what the flow has for this path.

Removal in shift. The flow times func only, where the reset pins are exempt
from hold, so it never saw the removal checks that sign-off reads in shift.
Read in shift, with the reset pins budgeted from the registers' mean arrival
and a minimum delay of 0, trial 1a's tree missed removal by 247.3 ps at
``u_ring_reset_sync`` and by 112.0 ps at ``u_cfg_reset_sync``, whose clocks
arrive after that mean (the ring's by 229 ps). The resizer's hold repair in
shift left the ring's miss as it was. ``cts_post.tcl`` now measures the
removal slack of every asynchronous pin of the reset synchronizers in shift
and puts a chain of ``BUFx2`` delay buffers ahead of each that misses, in up
to three rounds. Trial 1b needed 48 buffers for 8 pins, from -171.4 ps at
the ring's second stage.

Run 2's tree, with every change above but the gate move, took the rule off
418 root nets, buffered 22 clock nets again (worst clock pin 79.3 ps),
delayed 51 of 203 gates by 89 buffers to within 39.2 ps of the ungated
registers, and put the lanes 4.5 ps from the hubs. The test-enable tree has
16 branches. The worst enable was 152.9 ps and the worst test enable
261.3 ps, on a clone at the die's north-west corner. The removal chains took
25 buffers, and read afterwards in shift with sign-off's case analysis the
reset synchronizers had +4.8 ps at the worst pin (``u_ring_reset_sync``,
first stage).

After the tree's repair run 2 missed setup by 189.9 ps on 3 endpoints
(TNS -0.49 ns), worst at ``clone_1_u_arbiter/u_rsp_gate/u_icg/ENA``, a
clone at (685.7, 441.7) um whose original stands at (440.4, 259.5) um.
When global placement stopped, 14 arbiter registers and 21 other cells
stood over the lanes, and legalization put 8 of the registers in the
north edge strip, five ``u_arbiter/lane_rsp_data`` registers at x 678 to
693 um and ``u_arbiter/assembly[28]`` at x 2.8 um among them, up to 180
um from the arbiter. The tree builder cloned ``u_rsp_gate`` and the flit
gates out to them, so the clones' enables cross the die. Hold missed by
153.3 ps (TNS -35.1 ns after 11,646 hold buffers) at the scan input of
``u_arbiter/assembly[186]``, a register of the same flit gates, which was
not traced further. ``port_buffers.tcl`` now pulls every such cell back
to the median of the spine cells that it connects to. On a copy of run
2's global placement it pulled 38 cells and left none over the lanes. The
flow has not been run with it.

Hold after global route
-----------------------

The repair after global route is on by default now. On the global route's
parasitics the resizer routes every changed net again after each move, so
the passes on them are bounded at 30 iterations, and the bulk of the hold
repair runs on placement parasitics with the clock wires on M6. Left on the
platform's default clock wire, the M1 figure, the placement estimate put
406 hold misses of about 100 ps on scan inputs that the tree's own estimate
did not have.

Run 2's first route ended in the hook. Slew and capacitance repair on the
routed layers fixed 293 slew and 2 capacitance violations with 431 buffers
in 392 s. The setup pass stopped after its 30 iterations in 52 s at -277.4
ps (4 endpoints, ``clone_3_u_arbiter/u_rsp_gate/u_icg/ENA``). The hold pass
on placement parasitics found 3,919 endpoints and stopped at the 1.7 % cap
after 1,214 buffers at -105.4 ps (``u_arbiter/assembly[186]``). The
legalizer that followed then crashed in the router::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    5# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin

The hook had entered the router's incremental mode after that pass, as it
does after the passes on the router's own parasitics. It now enters it
before the pass, and run 2's second route (commit cf6f8b0) went through
it with the same figures up to there: 11 extra iterations and no overflow,
the same slew and capacitance repair (397 s), setup at -277.4 ps on 4
endpoints (TNS -0.74 ns, 61 s), and 1,214 hold buffers. The legalizer and
the incremental route after them ran without a fault and left no gcell
over.

On the routed layers, hold then read -166.5 ps on 5,898 endpoints (TNS
-56.9 ns), against 3,919 endpoints on placement parasitics, so the
placement estimate missed much of what the routed clock nets add. The
bounded pass did not stop at its 30 iterations, because ``-max_iterations``
does not bound the resizer's hold repair. It ran at about 3 s an iteration,
2.2 buffers each, and had reached -102.5 ps (TNS -53.2 ns) with 222 buffers
after 100 iterations when it was stopped to keep to the time set for this
pass, so no global-route database was written. The worst hold endpoint is
the scan input of ``u_arbiter/assembly[186]`` throughout, and the worst
setup endpoint the enable of ``clone_3_u_arbiter/u_rsp_gate``, both behind
the stranded arbiter registers above.

Results
-------

The tree columns of trial 1 are those of trial 1b. Slews are at the slow
corner with the clock wires estimated on M6, as the flow estimates them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 990c6ef top
     - Trial 1
     - Run 2
   * - Placed setup, ``core_clk`` (ideal clocks)
     - +105.8 ps
     - -34.7 ps
     - +44.3 ps
   * - Placed setup, ``ring_clk``
     - +92.1 ps
     - +98.7 ps
     - +75.1 ps
   * - Placed hold
     - -28.9 ps
     - -27.9 ps
     - -28.8 ps
   * - Setup after the tree
     - -82.2 ps
     - -46.2 ps
     - -189.9 ps
   * - Hold after the tree
     - -133.3 ps
     - -111.2 ps
     - -153.3 ps
   * - Worst clock pin slew (pins over 80 ps)
     - 191.5 ps (61)
     - 75.4 ps (0)
     - 79.3 ps (0)
   * - Worst gate enable, test enable
     - 1,432.0 ps, 1,527.0 ps
     - 191.9 ps, 211.4 ps
     - 152.9 ps, 261.3 ps
   * - Removal in shift, worst
     - not read
     - -247.3 ps (1a), 48 delay buffers (1b)
     - +4.8 ps
   * - Gcells over at the tenth extra iteration
     - 348
     - 505
     - 1
   * - Global route
     - stopped at the fifteenth
     - stopped at the tenth
     - converged after 11, no overflow
   * - Setup, hold after global route and repair
     - not run
     - not run
     - -277.4 ps after the setup pass, -102.5 ps when stopped

Not run
-------

The pull-back of stranded cells in ``port_buffers.tcl`` (commit d48a79a) has
not been through the flow, so the setup miss at the arbiter's cloned gates
and the hold miss at their registers stand until the next run shows its
effect. Run 2's hold repair on the routed layers was stopped, and no
global-route database of this pass exists. The bulk hold pass on placement
parasitics left more than half of the routed hold misses, so the split
between the two passes needs another look. One test enable of run 2 (on a
stranded clone) read 261.3 ps against 250. Detailed route, the final report
and sign-off were not run, so no figure here is from extracted parasitics.
Nothing was checked at the typical corner, where sign-off judges clock slew,
and the flow's view of shift mode is the removal check alone. The lane
abstract is that of run 5, and the top must be built again on the next
routed lane.

Third pass on run 6's views
---------------------------

The top was built again from synthesis to GDS on the routed views of lane
run 6 (flow of commit 7486010, four threads up to the tree and eight for
routing), with the pull-back of stranded cells in ``port_buffers.tcl`` in
the flow for the first time. The lane views were written again after the
lane's second ECO round. Their LEF is unchanged, so the layout stands, and
the top's sign-off read the new views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result in the flow's own view
   * - Placement
     - 13 min
     - setup +40.0 ps, hold -21.2 ps (ideal clocks)
   * - Clock tree and repairs
     - 10 min
     - setup -118.0 ps (one clock gate's enable from ``cm_rsp_valid``), hold
       -94.2 ps after 11,558 hold buffers
   * - Global route and repairs
     - 52 min
     - no overflow after 12 extra iterations; setup -92.9 ps on the same
       gate, hold -74.8 ps when the repair stopped at its buffer cap
       (2,440 buffers)
   * - Detailed route
     - 99 min
     - 37,475, 9,087, 7,420, 537, 58, 21, 16, 16 and 0 violations
   * - Final report
     - 14 min
     - setup -96.4 ps, hold -77.6 ps

The router converged, where the second pass had stopped with 2,554
markers in the token merge's output patch. The new merge (a queue beside
each hub, port slots with a skid entry) spread that patch.

Sign-off, third pass
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dce_top.toml`` was run on the physical and timing
checks (``--only`` with lock, design, size, equiv, structure, crossings,
placement, macros, grid, routing, power, ir, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, levels and goals,
commit 3877ba7, eight threads, 30 minutes). The function checks, ``rtl``,
``gatesim`` and ``drc`` were left out of that run. ``goals`` reports no
bench figure in such a run, and ``levels`` finds no lane run under the
top's own sign-off folder.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Second pass (lane R1)
     - Third pass (lane run 6)
   * - Setup, func SS / TT / FF
     - -341.9 / -188.3 / -98.2 ps
     - -96.4 ps (26 endpoints, TNS -0.75 ns) / +55.2 / +133.0 ps
   * - Hold, func SS / TT / FF
     - -175.4 / -159.5 / -151.7 ps (2,122 endpoints at FF)
     - -49.6 / -61.5 / -77.6 ps (1,556 endpoints at FF, 1,312 of them scan
       inputs)
   * - Hold and removal, shift
     - removal -53.9 ps
     - hold -99.3 ps at SS (``ring_rst_n`` into the ring reset delay),
       removal -19.8 ps at FF (core reset synchronizer)
   * - Router violations, opens, shorts
     - 2,473, -, 549
     - 0, 0, 0 (``routing`` passes)
   * - LVS
     - 108 shorts
     - pass
   * - Static IR drop, VDD / VSS, from the bumps
     - 5.16% / 4.68%
     - 0.92% / 1.28% (at most 2%)
   * - Port register skew, core_clk, SS
     - 77.9 ps (15 registers)
     - 91.8 ps (38 of 1,110, worst ``u_arbiter/cm_req_addr[15]``)
   * - Clock slew, TT
     - 196.4 ps on 131 pins
     - 114.1 ps on 76 pins (the arbiter's assembly registers)
   * - Slew over 0.32 ns, SS
     - 1,350 pins, worst 1.574 ns
     - 1,279 pins, worst 0.583 ns at long-wire repeaters' inputs
   * - Scan inputs and outputs without a port buffer
     - 20
     - 2 (``scan_out[14]``, ``scan_out[15]``)

The worst setup paths run from ``u_scheduler/region_stream[3]`` into the
scheduler's base registers (``c_base``), from ``cm_rsp_valid`` into the
cloned response gate of the arbiter (-78.6 ps), and from
``u_input/pending[13]`` into the input credit registers (-78.4 ps). The
first of them selects a region across the region file through nets of 13
to 30 loads behind single-drive cells, at slews of 0.20 to 0.27 ns, and it
carries five hold buffers (about 180 ps) that the repair after global route
put on its last gates::

   13   21.3181    0.2721    0.1747    0.9752 ^ u_scheduler/region_stream[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   30   41.5491    0.2442    0.1720    1.2354 ^ u_region_file/_4650_/Y (INVx3_ASAP7_75t_SL)
   27   35.3312    0.2368    0.2096    1.4450 ^ u_region_file/place31340/Y (BUFx2_ASAP7_75t_L)
    ...
    1    0.9315    0.0123    0.0300    2.1051 v hold57218/Y (BUFx2_ASAP7_75t_R)

These slews are among the 1,279 pins over the limit, which no repair has
yet seen on extracted parasitics. The
functional hold misses at FF are mostly shifts of the scheduler's command
queue (-46.5 ps). The scan-input misses come from chain neighbours on
different branches of the tree.

Flat timing (``scripts/flat_timing.tcl`` on both final netlists and their
sign-off parasitics) read setup -96.4 ps (SS) and +148.2 ps (FF) in func and
+724.4 ps (SS) in shift, and hold -83.2 ps (SS) and -77.6 ps (FF) in func
and -99.3 ps (SS) and -86.1 ps (FF) in shift, with shift setup +724.4 ps
(SS) and +907.1 ps (FF). At SS, hold in func is thus 34 ps worse flat than
at the top with the lane views. The project's scan script
(``scripts/scan_shift/run.py``) shifted a pattern through all 20 chains of
the final top netlist with the signed lane's netlist (71,557 scan flops).

Clock balance on the global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the global route's parasitics the lane clock pins of the third pass
spread over 181 ps at SS: lanes 0, 1, 4 and 5 arrived at 937 to 961 ps
and the others at 780 to 783 ps. The trunk has one buffer at each branch
point, and its west branch is a single 230 um net on M6 that took 226 ps at
FF. The lanes' pins also arrived at 0.80 to 0.82 of their slow-corner time
at FF, against 0.75 for the registers, because wire delay does not scale
with the corner. ``cts_post.tcl`` now puts repeaters at most 60 um apart on
the trunk (commit 3877ba7). A trial from the same placement, judged at
global route without its repairs, put the pins within 34 ps at SS and 28 ps
at FF (782 to 816 ps and 615 to 643 ps). The same trial taken through the
repairs after global route:

.. list-table::
   :header-rows: 1

   * - After global route and its repairs
     - Third pass
     - Trial with trunk repeaters
   * - Hold endpoints entering the bounded pass on routed layers
     - 6,611
     - 4,432
   * - Hold, worst
     - -74.8 ps
     - -68.6 ps
   * - Setup, worst (one endpoint in both)
     - -92.9 ps
     - -238.3 ps

The one setup endpoint is the enable of the arbiter's cloned response gate
from ``cm_rsp_valid`` in both runs, and the hold pass on routed layers
made it worse in the trial. That gate (C10) needs its own answer in the
same pass as the repeaters. The trial was not routed in detail.

ECO on the third pass
~~~~~~~~~~~~~~~~~~~~~

``make top-eco`` of commit 3877ba7 (the ECO settings before commit 5710be4,
slew margin 0, no clock hook) was run on this layout on eight threads. Its
repairs, on parasitics extracted in the session, took 5 minutes:

.. list-table::
   :header-rows: 1

   * - In the ECO's own view
     - Before
     - After the repairs
   * - Setup, worst / TNS
     - -96.4 ps / -0.69 ns
     - 0.0 ps / 0.0 ns (11 cells resized)
   * - Hold, worst / TNS
     - -77.6 ps / -28.1 ns
     - +7.3 ps / 0.0 ns (3,038 hold buffers)
   * - Slew violations
     - 1,281
     - 233 (600 buffers, 110 cells resized)

The detailed route of the whole top from the kept guides then did not
converge: 40,637, 13,980, 11,981, 4,718, 4,017 and 3,859 violations after
its first six passes, and about 3,700 in the seventh, after 150 minutes at
21.8 GB. The third pass's own route had 537 after its fourth pass. The run
was stopped there so that the fourth pass could be routed, and no repaired
layout exists. The route from the guides is the weak step of the ECO at the
top (C15). Where its violations stood was not read, since the router writes
its marker report only at the end. One likely cause, not checked, is that
the 3,759 new or resized cells stand in rows that the first route had
already filled, and the incremental global route that made their guides
does not spread congestion as the full global route does.

Not run
~~~~~~~

No repaired layout of the third pass exists (see above). The ``drc`` check was started on its
own (``--only drc``, eight threads) and read about 14 of the deck's windows
a minute, some 530 in its first 40 minutes. It was stopped with the session,
so the third pass has no DRC figure. The lane's sign-off run lies outside the top's
sign-off folder, so ``levels`` could not pass here. The picture of this
layout is ``runs/dce_top_route.png``.
