# Laudanum-DCE

Laudanum-DCE is the Brotli decoder context engine of a web-offload NPU. It
decodes eight RFC 7932 streams at once, one in each of eight identical lanes,
and hands literals and insert, copy and distance commands to the NPU's
window-copy engine. The top holds the stream scheduler, the context-memory
arbiter, input distribution, output merge, the register port and a
pass-through packet ring. It is built in ASAP7 at 800 MHz with
OpenROAD-flow-scripts as a hardened lane (`dce_lane`, 15 SRAM macros) placed
eight times under a top (`dce_top`).

![Routed top, lanes in grey, the spine's cells coloured by module](runs/dce_top_pass6_eco_route.png)

The routed top of the sixth pass after its ECO (`runs/dce_top_pass6.rst`),
919.8 x 445.9 um, with the eight lanes of run 8 (`runs/dce_lane_pass8_route.png`,
219.5 x 175.0 um) in grey.

## Status

The design is not signed off. The lane is signed off on this checkout's
RTL (run 8); the top is routed on it (sixth pass, after its ECO) and not signed off. Work follows the closure
findings C1 to C20 of the design review (Closure findings), which lists
each finding's status.

The RTL of this checkout holds these repairs, which lane run 8 and the
top's sixth pass have and the top's earlier passes do not:

- A context-map run or a code-length repeat past the end of its map or
  tree writes nothing outside the stream's region and ends with `ERROR`.
- A save that reaches the lane in the last cycle of a safe state is taken
  (`lctl_safe` is high only with the save pending), where the stream hung.
- An implicit-distance command no longer starts the next command from the
  next meta-block's header while a commit is in flight.
- A stream cut inside a compressed header ends with `ERROR`, not `REGION`
  or `FIRMWARE`, and one cut inside an uncompressed meta-block gives no
  extra byte.
- A valid stream ends on its last meta-block and padding with or without
  `in_last` (Interface specification, Compressed input): a symbol near the
  end of the input is decoded as a trial and taken only when its code and
  extra bits are in the window.
- A context-map run of 8,192 or more (RLEMAX 13 to 16) is a fault (design
  review, C20), where the map decoder kept 13 bits of it.
- A fault found while a decoded distance waits for its commit (for a long
  near copy in the history engine, or for token room) no longer drops that
  `DISTANCE` token: the commit is made before the `EVENT` token (Lane
  micro-architecture, Tokens and events).
- At the top, a read of `EVENT` answers for the `EVENT_INFO` read before
  it, so a polling NPU pairs every event with its own information.

Lane run 8 is signed off on this RTL: `signoff run signoff/dce_lane.toml
--record` ends with SIGNOFF PASS (28 checks) on run 8 after one
routed-layout ECO round, which swapped one cell's threshold voltage (commit
859d7aa, `runs/dce_lane_pass8.rst`, picture `runs/dce_lane_pass8_route.png`).
It was built with the chain's own targets (`make lane-grt`, `lane-route`,
`lane-eco`), not by `make signoff`. Its timing views were then written from
the routed layout, one corner a session, with the steps of `make
lane-views`; the top's sixth pass is built on them.

The top's sixth pass (`runs/dce_top_pass6.rst`) is laid out on this RTL,
on the views of lane run 8, with the chain's steps run one by one in a build
of their own, not by `make signoff`. Its clock tree step clocks the lanes
100 ps after the hubs, moves registers that the tree builder left far from
their leaf, and calls the hold repair again while it gains (commit
4df0c0b); the tree step met setup (+4.6 ps) and hold (+18.9 ps against a
20 ps margin). Global route had no overflow and detailed route ended at 0
violations (final report: setup -274.6 ps on one ring endpoint, hold
-119.5 ps). Its routed-layout ECO repaired on global route and routed every
net again to 0 violations; the route session's repairs on that route's
extraction (+2.6 ps setup, +5.0 ps hold) are in no layout, since their
second route kept one marker and was stopped after 3 hours 20 minutes. The
result is the first route, filled and finished (`make top-eco-route-first`,
commit 72aefac). The flow's final report reads setup -35.4 ps at SS on
three `u_arbiter/lane_rsp_data` bits from `cm_rsp_data` (TNS -55.4 ps),
hold -56.4 ps at FF on hub registers fed from lane outputs (TNS over both
corners -9.23 ns), removal -13.2 ps at FF on `u_core_reset_sync`, and static
drop 1.04% (VDD) and 1.35% (VSS).
`signoff run signoff/dce_top.toml` on this layout (commit 20a2352, one full
run at -j 15) had not ended when this was written. Its checks that had
ended: lock, size, structure, design, equiv, placement, bench (17 of 17),
coverage (98.1% of lines, 95.5% of branches), parasitics and corners pass;
`slack` reads setup -51.7 ps at SS on 6 endpoints from `cm_rsp_data`
(TNS -0.115 ns) and hold -16.1 ps at SS (1 endpoint), -27.1 ps at TT (30)
and -46.7 ps at FF (282, TNS -3.05 ns, on scan inputs and hub registers),
and `electrical` reads 139 slew pins at SS (worst 0.808 ns at
`u_ring_stage1/side_out[41]`); both stand in `signoff/pending`. Of the
project's own checks on this layout: scan shift passes (72,022 scan flops
on 20 chains), the SLVT share is 8.1%, flat timing at SS in func reads
setup -51.7 ps and hold -16.1 ps, the same endpoints as sign-off, the reset
simulation and the withdrawn-shape check pass, and the command rate is the
listed miss. The top has not been handed off on this RTL, and neither `make
signoff` nor `make handoff` has been run on it.
Still open in the RTL: the lane misses the command rate on streams of
commands without literals, a listed miss with a bound for each stream
class (see Targets and results).

Listed weaknesses of the benches: the lane run `+test=no_last` was written
together with the RTL of the trial decode, not apart from it; the repair
that holds a commit back in a cycle with an advance past the end of the
input has no run that fails without it (a cut input never gives the lane
the 87 bits with which it starts the next command early); the reference
model sends an insert run only once it is whole, so no case cuts inside a
run; and a bench run stops after ten errors, which hides later ones.

Lane run 6, the lane that the top's passes read, was signed off on the RTL
before these repairs after two routed-layout ECO rounds (commit f132a8f,
`runs/dce_lane_pass6.rst`, picture `runs/dce_lane_route.png`).
Run 6 has a batch
of RTL changes made after the freeze, each with its reason in the plan (RTL
changes after the freeze): the lane's decoder control split into four
modules and proven equivalent, the history engine's wider steps for far
copies, and at the top the token merge split into a queue beside each hub
and a port stage. Its floorplan puts the limit and offset rows beside the
command tables and stands stacked macros 2.16 um apart. On run 5's netlist
(trial 6a) that floorplan took sign-off setup from -71.6 to -7.9 ps, port
register skew from 93.1 to 29.4 ps, the router's markers from 8 to 0 and the
slew misses from 15 to 0.

The top's fourth pass (`runs/dce_top_pass4.rst`) was built on two RTL
changes made for closure findings C10 and C17 (the arbiter's response port
registers without a clock gate, and a new stream's beats and first credits
held back until its lane has taken the start command), repeaters on the
lane clock trunk and a port buffer on every scan output. Its detailed route
converged to no violation. Before its ECO, sign-off (commit 854f672, without
the function checks and `drc`) read setup -17.7 ps at SS and hold -195.0 ps
at FF on 662 endpoints. The ECO's first run made setup -469.9 ps through
three faults of the ECO script (no dont-use list, no parasitics for the
nets that it made, and clock buffers placed far from some of their
registers). After their fix, its second run routed every net again to no
violation, and sign-off of that layout (commit 1d53ff1, the same checks)
reads `lvs`, `routing` and `ir` pass, setup -5.4 ps at SS on 4 endpoints, hold -97.2 ps at FF on
381 endpoints, 437 slew pins at SS, port register skew 111.8 ps on
`core_clk` with `ring_clk` met, and clock slew 83.9 ps at TT on 21 pins.
`drc` passes on that layout in 56 minutes at -j 10.

The fifth pass (`runs/dce_top_pass5.rst`) is built on the RTL of commit
dc7e83e, which drops a new stream's beat sent in the cycle of its first
credit (C17). Its ECO leaves hold out of the repair round on the ECO's own
global route, routes the top in detail, repairs slew, setup and hold on that
route's extraction and routes the top again in the same session, each route
to no violation. Sign-off of the result (commit 7aa3b45, every check but the
function checks, with `drc` in a run of its own) reads hold met at SS and
TT and -2.3 ps at FF on 3 endpoints, setup -107.3 ps at SS on 14 endpoints (the scheduler's
region-file lookup), 30 slew pins at SS, port register skew 72.5 ps on
`core_clk` and 102.4 ps on one `ring_clk` register, clock slew 99.9 ps at
TT on 21 pins, and `lvs`, `routing`, `drc` and `ir` pass (0.55% on VDD,
0.91% on VSS). The function checks of the same commit pass.

What stands between this and sign-off:

- Nothing at the lane. Its margins are thin (run 8: setup +5.7 ps at SS,
  hold +11.7 ps at FF), and the bit reader and the stream record still
  stand at the east edge, away from the command tables and the prefix
  decoder.
- Top setup (-51.7 ps at SS on `cm_rsp_data` into the arbiter), hold (to
  -46.7 ps at FF on 282 endpoints) and 139 slew pins on the sixth pass
  after its ECO, as above. The route session's repairs on the first
  route's extraction mended them to +2.6 ps, +5.0 ps and 15 slew pins, but
  its second route kept one marker (metal spacing to VSS on M3) and was
  stopped; a route session that ends its second route
  (`make top-eco-route-second`, which now drops every wire before it) is
  the next step, then sign-off and hand-off with `make signoff` and `make
  handoff`.
- The rest of the top's sign-off run on the sixth pass, and its flat timing
  at FF and in shift.

## Targets and results

Slacks rest on the SRAMs' typical-only views, so they are estimates. The
signed lane is run 8 (RTL and flow of commit dfa0bdb, one ECO round,
sign-off from commit 859d7aa, `runs/dce_lane_pass8.rst`). Top figures
marked "sixth pass" are from the sixth pass after its ECO, on run 8's views
(RTL of commit dfa0bdb, flow of commit 72aefac, `runs/dce_top_pass6.rst`),
read by the checks of `signoff run signoff/dce_top.toml` from commit
20a2352 that had ended when this was written, and by the project's own
checks on that run's netlist and parasitics. Top figures marked "fifth
pass" are from sign-off of the fifth pass after its ECO on lane run 6's
views (commit 7aa3b45, `runs/dce_top_pass5.rst`, the RTL before the
repairs above).

| Target | Required | Measured | Source |
|---|---|---|---|
| Literal rate | 4 cycles a literal | 4.000 | top and lane benches, workload streams |
| Command rate | 3 cycles a symbol, stalls as the plan's Command rate excludes them | lane 2.699 (every encoder stream of the vectors run at most 2.996, `quality11_window22_text_markup` 3.016 outside the workload); top 2.818 with every cycle counted (top bench of commit 990a24b, run `so_weak`); missed on streams of commands without literals, 141 of the 156 rate streams above 3.0: up to 4.864 with short codes, 5.256 with random code shapes and 14.987 with copies of 22 to 69 bytes at distances up to 32. Every stream lies within the lane's bound for its class: 3.0 a symbol plus 197 cycles a stream with short codes, 4.0 a symbol plus 286 cycles a stream and 5 for every 32 bytes of input with random code shapes, 15.0 a symbol plus 22 cycles a stream with the long near copies (design review, C2). The miss is listed in `signoff/pending` | same; `make check-rate` |
| Literal rebuild | 4096 / `BUILD_WIDTH` cycles | 326 cycles at width 8 (bound 512) | same |
| `BUILD_WIDTH` | 8 to 32, nearest 26,000 cells a lane | 8 | |
| Lane cells | about 26,000 | 79,633 after synthesis (run 8; 79,337 in run 6, 75,570 in run 5, before the split into units) | run 8 |
| Top's own cells | about 15,000 | 23,972 (Yosys, lanes as black boxes); 36,940 synthesized with scan ports (signoff `size`, third pass; 35,578 in the second, before the merge split) | top RTL; top level, Size |
| Lane utilization | 52%, routed | 52.28% | run 8 signed, `scripts/check_utilization.tcl` |
| core_clk 800 MHz, SS | slack >= 0 | lane: +5.7 ps routed after one ECO round; top: -51.7 ps routed (6 endpoints from `cm_rsp_data`, TNS -0.115 ns), sixth pass; -107.3 ps, fifth pass | lane run 8, signed (commit 859d7aa); top sixth pass after its ECO (signoff `slack`, commit 20a2352) |
| core_clk, TT | slack >= 0 | lane: +153.9 ps; top: met | same |
| Hold | slack >= 0 | lane: +24.8 ps (SS), +11.7 ps (FF); top: -16.1 ps at SS (1 endpoint), -27.1 ps at TT (30), -46.7 ps at FF (282, TNS -3.05 ns), the same in shift, sixth pass; flat timing at SS in func -16.1 ps on the same endpoint | same; `scripts/flat_timing.tcl` |
| Static IR drop | lane 1%, top 2% | lane within 1% (`ir` passes, run 8; 0.25% on run 6); top 1.04% (VDD), 1.35% (VSS) from the bumps in the flow's final report, sixth pass; 0.55% and 0.91% in sign-off, fifth pass | signoff `ir`, lane run 8; the flow's final report, top sixth pass; signoff `ir`, top fifth pass |
| SLVT share | at most 25% | lane 19.5% of 89,420 cells (run 8 signed), top 8.1% (sixth pass after its ECO) | `scripts/check_vt_share.py` |
| DRC, LVS | clean | lane: DRC and LVS pass, no router marker (run 8); top: LVS, `routing` and `drc` pass and the router left no violation on the fifth pass after its ECO (`drc` in 98 minutes at -j 5, commit 7aa3b45) | lane run 8; top fifth pass |
| Mutants | 26 of 30, 14 of 20 in control | lane 27 and 16 by the design's own bench (survivors 16, 32 and 107 named, sign-off of run 8, commit 859d7aa); top 27 and 16 by the design's own bench (survivors 3, 10, 18, 91, 95, 103 and 104 named), function checks of commit 859d7aa | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | lane 99.1% and 97.4% (sign-off of run 8, commit 859d7aa), top 98.1% and 95.5% (sign-off of the sixth pass, commit 20a2352) | `signoff run` |
| Withdrawn shape | absent | absent from every netlist and DEF | `scripts/check_withdrawn.py` |
| Scan | full scan | lane: 8 chains, 7,386 scan flops, shift passes on run 8's routed netlist; top: 72,022 scan flops on 16 row chains of 3,964 to 3,968 with 3 lockup latches each and 4 top chains (3,676, 3,676, 1,154, 84), all shift correctly on the sixth pass after its ECO | `scripts/scan_shift/` |
| Outline | about 2:1 | 919.8 x 445.9 um (2.06:1), lane 219.5 x 175.0 um, channels 10 um | the plan, RTL freeze and outline |

## Using the repository

You need the tools of the build machine on `PATH`: Yosys (with `read_slang`),
Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), Python 3, and the sign-off command `signoff`, which is the
project's sign-off and is required. `make model` also needs `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command (about an hour and a half from a clean checkout, most of it in the top's bench, coverage and mutant checks, which run beside the lane's): the function checks of both levels (lock, design, bench, coverage, mutants), the lane through global placement with its floorplan and scan checks, `signoff --early` on both levels, and the withdrawn-shape check |
| `make signoff` | Both levels from a clean checkout to GDS, each with its routed-layout ECO (`make lane-signed`, `make top-signed`), and their hand-off views, then `signoff` on each level and the project's own checks (flat timing at both corners and modes, lane utilization, SLVT share, withdrawn shape, reset simulation, command rate, scan shift). The lane alone took 2.9 hours on eight threads (run 8: 50 minutes to global route, 62 to route, 60 for the ECO) |
| `make handoff` | The hand-off views of both levels (GDS, netlists, SDC by mode, SPEF, LEF and Liberty by corner) from the layouts and sign-off runs of `make signoff`, with a manifest, read back by `scripts/check_handoff.py` |
| `make lane-place`, `make lane-abstract` | The lane through detailed placement, and its LEF and Liberty abstract |
| `make lane-place-timing` | The placed lane's timing after the flow's placement-stage repair, a side step that does not feed the chain |
| `make top-place` | The top through detailed placement |
| `make lane-eco`, `make top-eco` | Repair of a routed level on its extracted parasitics, then the level routed again (both from their kept guides; see the flow guide, Routed-layout ECO) |
| `make top-eco-route-second`, `make top-eco-route-first` | After a top route session stopped past its first route (`5_5_eco_route_first.odb`): its repairs and second route from that database, every wire dropped first; or that first route alone, filled and finished, which is the sixth pass's result |
| `make lane-signed`, `make lane-eco-skew` | The routed lane through one ECO round; a second ECO round outside the chain (a later clock for the registers that `flow/dce_lane/eco_skew.tcl` names, with its reason, and slew and setup repair with margins), which run 6 needed at commit f132a8f and run 8 does not |
| `make check-lane-split` | Compares the lane RTL with the lane before its split into units (ABC `cec` on the register-cut RTL). It proved the split of commit 8d5e64f equivalent. On this checkout's RTL it fails, since 54 register bits of the later repairs have no partner in the reference |
| `make lane-clock-groups`, `make top-spine-report` | Clock arrival by tree group on the lane's global route; the top's routing demand against free tracks across the spine |
| `make model` | The two Murphi models of the stream protocol and the stream table |
| `make vectors`, `make check-model` | Regenerate the test streams and check the reference model |
| `make check-rate` | The lane bench's rate run on the rate streams, outside CI. A stream above the bound of its class fails it, and the streams above 3.0 cycles a command symbol are the listed miss `command_rate/limit`, which leaves it OPEN |

## Documents

- `doc/plan.rst`: the specification, with the pipeline, memories, floorplan, clocking and the frozen outline
- `doc/interface.rst`: ports, formats and registers
- `doc/integration.rst`: what the NPU top level must do
- `doc/design_review.rst`: the review table
- `runs/`: the run table, the sign-off record and the records of runs that decided something
