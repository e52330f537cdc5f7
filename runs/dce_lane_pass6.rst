Lane floorplan for run 6
========================

Run 5 (``runs/dce_lane_pass4.rst``) missed setup by 71.6 ps and port
register skew by 30.6 ps in sign-off, and its router left 8 markers. Its
paths and clock arrivals were read again for the causes before the next
synthesis.

Causes read from run 5
----------------------

Setup. Of the 420 failing endpoints at the slow corner (own timing on
sign-off's parasitics), 101 end in the bit reader's window and 8 in the row
tables' address, all starting at ``u_command0``'s read data. The worst path
runs from the table's read buffer at (60, 136) um into the symbol engine at
(83 to 105, 140), down to the command logic at (138 to 170, 64 to 70), and
back west to ``u_offset``'s address pins at (34, 72): about 250 um of wire
in one cycle. The other groups were ``order_entry`` into ``u_length``
(196 endpoints, -52.7 ps), with the header logic at (78, 58) and the buffer's
pins at the top of the west edge, and ``direct_code`` into the distance unit
(-65.7 ps).

Clock skew. All 167 registers over the limit hang on one fifth-level buffer
of the tree, ``clkbuf_5_31``, at (151.7, 148) um, while its leaf buffers
stand in the bank channel at (182, 138). The buffer had been legalized off
the west bank column to its west side. M5 is the only layer over a macro
and runs north-south, so the net ran around the south end of the column:
46.8 fF on a buffer with 10 loads, and 139 ps from that buffer to the leaf
buffer's output against about 33 ps elsewhere. The tree builder's estimate
drew the wire straight across the bank and balanced it as a short one.

Router markers. Every marker lies at the first read data pin of a macro with
another macro abutting below it (``u_limit`` above ``u_offset``, ``u_length``
above ``u_limit``, and three in each bank column). The pin lies 48 nm above
the macro's lower edge, and the lower macro's obstruction, a wide shape,
needs 72 nm of M4 spacing (the technology's spacing table). The bottom macro
of each stack has none.

Changes
-------

- The limit and offset rows stand at the top of the west edge, beside the
  command tables, and the code-length buffer below them.
- Stacked macros stand 2.16 um apart (``LANE_MACRO_GAP``), a gap that is all
  keep-out. It clears the spacing at the first pin and lets M4 cross a
  column. ``scripts/check_floorplan.tcl`` fails on stacked macros closer
  than the gap. On run 5's placement it failed, as it should::

     check_floorplan: FAIL stacking u_bank0/u_macro stands 0.000 um above u_bank1/u_macro, less than 2.16 um
     ...
     check_floorplan: 8 stacked macros closer than 2.16 um

- ``scripts/clock_groups.tcl`` (``make lane-clock-groups``) reports each
  register's clock arrival by the tree's fifth-level buffer, with global
  route parasitics where the database has a route, so that a group behind a
  detour shows before the detailed route.

Trial 6a
--------

Trial 6a took run 5's synthesis through the new floorplan to global route
and detailed route (flow of commit b362751, six threads, then eight for the
route).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run 5
     - Trial 6a
   * - Placed WNS / TNS, ideal clocks, before repair
     - -130.6 ps / -13.0 ns
     - -101.2 ps / -8.9 ns
   * - After the tree and its repair, setup / hold
     - -0.09 ps / +17.2 ps
     - -0.41 ps / +19.7 ps
   * - Global route, start of repair
     - -266.6 ps
     - -107.5 ps
   * - Global route, end of repair
     - -75.6 ps / -8.05 ns
     - -32.9 ps / -0.26 ns
   * - Global route overflow
     - 0
     - 0
   * - Latest register group over the mean arrival
     - +93 ps (sign-off, routed)
     - +32 ps (global route parasitics)

At placement the command table's paths into the row tables went from -85.4
to -39.9 ps and into the bit reader from -130.6 to -99.3 ps. The bit
reader's own loop (window, prefix decoder, advance, window) is now the worst
placed path at -101.2 ps, where it was -65.1 ps in run 5, and the placement
repair takes it up. After global route the register groups spread from
-18.5 to +32.2 ps around the mean, and the bank channel's group is at
+26.3 ps on average.

Trial 6a, routed
~~~~~~~~~~~~~~~~

Trial 6a was routed (47 minutes on eight threads, 28.8 GB) and judged by
sign-off with ``--only routing,slack,clocks,electrical`` (commit ecde6a9,
run 5's pending rows still in place, which is why every check with no
failure under its row reads FAIL):

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Run 5
     - Trial 6a
   * - Router markers
     - 8
     - 0
   * - Setup, func SS
     - -71.6 ps / -11.61 ns (423 endpoints)
     - -7.9 ps / -0.04 ns (10 endpoints)
   * - Hold, worst corner
     - +13.6 ps
     - +11.8 ps
   * - Port register skew, SS / TT / FF
     - 93.1 / 94.1 / 97.0 ps
     - 29.4 / 25.0 / 26.5 ps
   * - Clock slew, TT
     - 29.4 ps
     - 36.7 ps
   * - Slew over 0.32 ns, SS / TT / FF
     - 15 / 9 / 10 pins
     - 0 / 0 / 0 (worst 0.282 ns)
   * - Wire length
     - 671,481 um
     - 603,620 um

The worst path left runs from ``direct_code[0]`` into the distance unit
(``u_distance/distance_1[30]``), which was the third group in run 5. The
picture is ``runs/dce_lane_trial6a_route.png``. Trial 6a has run 5's
netlist, so it is not a candidate for sign-off itself: the RTL changes of
this batch come with run 6.

Trial 6b: a fence for the decode core
-------------------------------------

Trial 6b tried to place the symbol engine and the bit reader by region, in
a fence between the rows' keep-out and the command tables' keep-out, sized
for 50% density (``regions.tcl``, not kept).

- With the fence made before global placement, the placer stopped with
  GPL-0305 (diverged). Its log counted 10,764 um2 of fixed instances into
  the fence's 1,540 um2 and gave the fence a utilization of -9.7%, so the
  placer's regions cannot be used with this floorplan's macros and
  blockages.
- With the fence made after global placement and the modules' cells drawn
  into it in their placed order, detailed placement honoured it once
  ``improve_placement`` was followed by another legalization, and new cells
  whose every neighbour lay in the fence were added to its group. But the
  cells around the core stayed where the placer had put them for the core's
  old position. Placed WNS went from -101.2 to -299.8 ps, the bit reader's
  loop being the worst and ``u_command3`` 100 um from the fence.

The fence was dropped, and the macro arrangement of trial 6a stands for the
floorplan half of the change.

Trial 6c: timing weights in global placement
--------------------------------------------

In trial 6a the symbol engine's prefix decoder stood between the row and
command tables at (45, 89) um, but the bit reader stood at (190, 61), near
the token queue, the input buffer and the distance unit that also read its
window. The reader's loop through the prefix decoder is one cycle, so it
crossed the lane twice. The placer reweights the worst nets at two points
with a weight of at most 1.9. Trial 6c ran 6a's global placement again with
reweighting at six points (overflow 0.79 to 0.15) and a weight of at most 5
(``GLOBAL_PLACEMENT_ARGS``).

.. list-table::
   :header-rows: 1

   * - Placed, ideal clocks, before repair
     - Trial 6a
     - Trial 6c
   * - WNS / TNS
     - -101.2 ps / -8.9 ns
     - -102.6 ps / -7.07 ns
   * - Failing endpoints
     - 172
     - 105
   * - Bit reader's own loop
     - -101.2 ps (45 endpoints)
     - met
   * - Command table into the bit reader
     - -99.3 ps (58)
     - -102.6 ps (72)
   * - Command table into the row tables
     - -52.3 ps (5)
     - -1.3 ps (1)

The reader still stands in the east, so its loop is met with repeaters
rather than by distance, and the command table's path into it is the worst
left. The setting is kept for run 6. Global placement takes about twice as
long with six reweighting points.

Run 6
-----

Run 6 takes the batch of RTL changes (the lane split into units, the
history engine's wider steps) with the floorplan of trial 6a and the
placement weights of trial 6c, from commit 8d5e64f, on eight threads up to
global route and ten for the detailed route.

Synthesis gave 79,337 cells (run 5: 75,570) and 17,800 um2. The split costs
about 3,500 cells, because logic is no longer shared across the new module
boundaries, and the history change about 510. By unit: ``u_sequencer``
10,844, ``u_header`` 4,868, ``u_record`` 3,853, ``u_map`` 3,348 and
``dce_lane``'s own logic 2,717, against 22,101 in ``dce_lane`` before.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Trial 6a
     - Run 6
   * - Placed WNS / TNS, ideal clocks, before repair
     - -101.2 ps / -8.9 ns
     - -147.0 ps / -17.3 ns
   * - After the tree, before / after its repair
     - -161.7 / -0.41 ps
     - -207.1 / -21.0 ps (TNS -0.38 ns), hold +17.0 ps
   * - Global route, start / end of repair
     - -107.5 / -32.9 ps (TNS -0.26 ns)
     - -100.3 / -53.5 ps (TNS -1.83 ns)
   * - Global route overflow
     - 0
     - 0
   * - Register groups around the mean, global route
     - -18.5 to +32.2 ps
     - -17.8 to +51.3 ps

At placement the worst paths run from ``u_command3``'s read data into the
bit reader (-147.0 ps, 89 endpoints), inside the command sequencer
(-121.8 ps) and from the header decoder into the bit reader (-107.1 ps).
The bit reader stands at the east edge again (x 178 to 208 um), beside the
input buffer and the token queue, which read its byte position, and the
sequencer across the middle of the lane. At the end of the global route's
repair the worst endpoint is an event information register of the stream
record (``u_record/lctl_evt_info``).

Stage times: synthesis 2.5 min, floorplan 1.3, global placement 11.3, the
rest of placement 5, clock tree 9.5, global route with its repairs 26.7.

Run 6 was detailed-routed in 50 minutes on ten threads, and its router
ended with no violation. The flow's own final timing read -40.9 ps
(TNS -1.20 ns, 49 endpoints, worst ``u_record/lctl_evt_info[2]``) and hold
-5.4 ps.

Routed-layout ECO on run 6
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lane-eco`` stopped twice in its setup repair with RSZ-0074: the
resizer could not rebuild the tree of one net (``u_record/net26322``, eight
pins) from the kept global routes, first while inserting buffers and then,
with buffering off, while removing one. The lane's ECO now repairs setup
only by sizing and threshold-voltage swaps (``ECO_SETUP_ARGS``), which
change no net. That took the flow's own timing on the extracted parasitics
from -40.9 ps / -1.20 ns to -9.9 ps / -0.08 ns (107 cells resized, 82 of
them to a faster threshold voltage), and hold repair added 32 buffers for
+10.0 ps. The whole lane is then routed again from the kept guides.

After the ECO the router again ended with no violation (about 55 minutes on
eight threads), and the flow's own final timing read -13.2 ps
(TNS -0.155 ns).

Run 6, sign-off
~~~~~~~~~~~~~~~

Run 6 after its ECO was judged by one full sign-off run with ``--record``
(commit 9fd023e, sign-off 1.6d, about 35 minutes on six threads).

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Run 5
     - Run 6 after its ECO
   * - Setup, func SS
     - -71.6 ps / -11.61 ns (423 endpoints)
     - -13.2 ps / -0.155 ns (30 endpoints)
   * - Router markers
     - 8
     - 0
   * - Port register skew
     - 93.1 ps
     - within 62.5 ps (``clocks`` passes)
   * - Slew over 0.32 ns, SS
     - 15 pins
     - 1 pin, 0.3223 ns at an output port buffer
   * - Utilization, ``scripts/check_utilization.tcl``
     - 51.88% (run R1)
     - 52.37% (pass band 50 to 54%)
   * - Scan shift, ``scripts/scan_shift/run.py``
     - pass
     - pass, 8 chains of 923 flops and more (7,386 scan flops)

The worst setup path runs from ``u_sequencer/type_count[1]`` into
``u_record/lctl_evt_info[2]``. The ``structure`` check failed once on a
stale entry of its allowed list: ``lctl_evt_code[3]`` is no longer a
constant in the split lane's netlist, because the stream record drives it
through logic that synthesis no longer folds across the module boundary.
The entry was removed. The picture is ``runs/dce_lane_pass6_route.png``.

Second ECO round on run 6
~~~~~~~~~~~~~~~~~~~~~~~~~

All 29 failing endpoints of run 6 were ``u_record/lctl_evt_info[*]``, reached
from ``u_sequencer/type_count[1]`` through about 35 gates of the header
decoder's event condition and one buffered enable that fans out to all 32
bits. The logic was already sized and almost entirely SLVT, so the round
works on the clock instead. These registers took their clock at 221 ps,
70 ps before the launching register (291 ps) and 19 ps before the mean
register arrival (240 ps), and they drive only the ``lctl_evt_info``
outputs, which had 526 ps of setup slack. ``flow/dce_lane/eco_skew.tcl``
puts a BUFx2 between each of their ten leaf nets and their clock pins, and
gives the 32 registers the SLVT cell of the same size::

   eco_skew: eco_skew_buf_1 on clknet_leaf_260_core_clk_regs for 8 registers at (171.29, 33.11) um
   ...
   eco_skew: 10 buffers, 32 registers to SLVT

On the extracted parasitics, before any routing, the new clock alone took
all 29 endpoints out of the failing set and left -0.3 ps on an unrelated
path into ``u_offset/u_macro/addr_in[4]``. The same round repairs slew with a 10%
margin (the first round's 0% had left ``output1182/A`` at 0.3223 ns, behind
an INVx1 driving 18 fF of wire) and setup to a margin of 10 ps, since
routing after the first round had cost 3.3 ps against the repair's own
figure. It resized 9 cells and added 3 slew buffers and 11 hold buffers.
The whole lane was then routed again from the kept guides (about 45
minutes on eight threads, 28.8 GB peak), and the router ended with no
violation. ``make lane-eco-skew`` runs this round, and ``make lane-signed``
chains the route and both rounds.

Sign-off of the signed lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One full ``signoff run signoff/dce_lane.toml --record`` (commit f132a8f,
sign-off 1.6d, six threads, about 35 minutes) ended with
``SIGNOFF PASS dce_lane: 28 passed``. The first attempt, from commit
00747d2, was stopped once ``slack`` and ``electrical`` had failed only on
their stale pending rows, which were then removed.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Run 6 after its first ECO
     - After the second round
   * - Setup, func SS
     - -13.2 ps / -0.155 ns (30 endpoints)
     - +7.3 ps (``state[0]`` to ``u_context/g_row[0].entries[84]``)
   * - Setup, func TT and FF
     - +178.0 ps, not read
     - +163.1 ps, +248.7 ps
   * - Hold, SS / TT / FF
     - +7.7 ps at FF
     - +11.8 / +8.2 / +6.3 ps
   * - Slew over 0.32 ns
     - 1 pin (0.3223 ns)
     - none, worst 0.2999 ns at SS
   * - Port register skew, SS / TT / FF
     - 48.4 ps at SS
     - 48.2 / 47.1 / 47.6 ps (at most 62.5)
   * - Clock slew, TT
     - 31.3 ps
     - 32.5 ps (at most 60)
   * - Router markers, DRC beyond the stock rules, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Static IR drop, VDD / VSS
     - 0.25%
     - 0.25% / 0.25% (at most 1%)
   * - Power
     - 69.2 mW
     - 69.2 mW
   * - Mutants, all / control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Coverage, lines / branches
     - 99.0% / 96.7%
     - 99.0% / 96.7%

The project's own checks on the same layout all pass: utilization 52.37%
(``scripts/check_utilization.tcl``, pass band 50 to 54%), SLVT share 19.3%
of 89,732 cells (``scripts/check_vt_share.py``, at most 25%) and scan shift
on all eight chains (``scripts/scan_shift/run.py``). The mutant run still
lists six survivors (three in the control set). The picture of the signed
lane is ``runs/dce_lane_route.png``.

The lane views for the top were written again from this layout, one corner
a session. The LEF is unchanged, and the slow view's clock tree path reads
314.5 ps against 320.7 ps from run 6 after its first ECO.
