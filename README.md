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

The design is not signed off (below). Work follows the closure findings C1 to C20 of the design review (Closure findings), which lists each finding's status.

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

The design is not signed off, and neither `make signoff` nor `make handoff`
has run to its end on this checkout's RTL.

The lane is signed off on this RTL: lane run 8 after one routed-layout ECO
round (RTL and flow of commit dfa0bdb, `signoff run signoff/dce_lane.toml
--record` from commit 859d7aa: SIGNOFF PASS, 28 checks; `runs/dce_lane_pass8.rst`).
`make signoff` at commit fb13973, in a clean clone with a build of its own,
built the lane again with the chain's targets and repeated run 8 to the
digit: detailed route 24,910 violations after the first pass and 0 after 12,
final report -1.18 ps before the ECO, one threshold-voltage swap, +8.50 ps
and hold +11.7 ps after it. Its signoff run (`signoff-lane`, -j 6) ended
with SIGNOFF PASS dce_lane (28 checks passed); `lock` was not applicable in
that run, as the clone's folder had no lock beside it. The lane's own checks
in that run pass (utilization, SLVT share, reset simulation, scan shift),
and the command rate is the listed miss.

The top is not signed off. Its last finished layout is the sixth pass after
its ECO (`runs/dce_top_pass6.rst`, flow of commit 72aefac): built on run 8's
views with the chain's steps one by one, its route session's first route
filled and finished (`make top-eco-route-first`). The route session's own
repairs on that route's extraction (+2.6 ps setup, +5.0 ps hold, 15 slew
misses) are in no layout, since their second route kept one M3 spacing marker
between VSS and a signal net and was stopped after 3 hours 20 minutes.
`signoff run signoff/dce_top.toml` on that layout (commit 20a2352) was
stopped by the end of its working session before `drc`, `lvs`, `clocks`,
`routing`, `ir`, `power` and the other layout checks had ended. Of the checks
that ended: lock, size, structure, design, equiv, placement, bench (17 of
17), coverage (98.1% of lines, 95.5% of branches), parasitics and corners
pass; `slack` reads setup -51.7 ps at SS on 6 endpoints from `cm_rsp_data`
into `u_arbiter/lane_rsp_data` (TNS -0.115 ns) and hold -16.1 ps at SS (1
endpoint), -27.1 ps at TT (30) and -46.7 ps at FF (282, TNS -3.05 ns, scan
inputs and hub registers); `electrical` reads 139 slew pins at SS (worst
0.808 ns at `u_ring_stage1/side_out[41]`). Each stands in `signoff/pending`.
The project's own checks on that layout: scan shift passes (72,022 scan
flops on 20 chains), the SLVT share is 8.1%, the reset simulation and the
withdrawn-shape check pass, flat timing at SS in func reads the same worst
slacks as sign-off (-51.7 ps setup, -16.1 ps hold), and in shift hold
+1.1 ps at SS and -27.5 ps at FF. That layout's databases are gone; the run below
builds the top again with the same steps.

The same `make signoff` run then built the top from synthesis on those
views as far as its detailed route before the ECO (0 violations after 12
passes) and was stopped there, and its build was lost with the machine.
`make signoff` was started again from nothing at commit 160ecfe on a new
machine, whose steps take about 1.7 times as long. It repeated lane run 8
through its ECO round (-1.18 ps before it, one threshold-voltage swap,
+8.50 ps after it) and its views, and was stopped by the end of its working
session minutes after the lane's signoff run and the top's synthesis had
started, before any of their results (`runs/make_signoff.rst`). No figure of a top on this RTL built by the
chain is in this README, and `make handoff` has not run. If the top's steps
slow down alike, the chain takes about eighteen hours on this machine, more
than a working session, so it ends only if its build is kept between
sessions (flow guide, Run time).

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

What stands between this and sign-off:

- Nothing at the lane. Its margins are thin (run 8: setup +5.7 ps at SS,
  hold +11.7 ps at FF), and the bit reader and the stream record still
  stand at the east edge, away from the command tables and the prefix
  decoder.
- The top: the `make signoff` run above is to go on through the top's
  layout, its ECO, the route session's first route, sign-off and the own
  checks, then `make handoff` from that run. On the sixth pass the misses
  were setup -51.7 ps at SS on `cm_rsp_data` into the arbiter, hold to
  -46.7 ps at FF on 282 endpoints and 139 slew pins; the route session's
  repairs (`make top-eco-route-repair` or, from a stopped session's first
  route, `make top-eco-route-second`, both outside the chain at commit
  fb13973) mended them on that route's extraction, but their second route
  kept one marker and wrote no layout. The flow read the worst setup path
  16.3 ps better than sign-off, which counts port budgets from a register
  that it picks on the routed layout; the top's ECO now picks it the same
  way (`ECO_SDC`, commit c82a15a), which no top has run yet. A
  routed-layout ECO that routes only the changed nets and keeps every other
  wire (`make top-eco-incremental`, outside the chain) has run only on the
  platform's gcd (`runs/eco_incremental_trial.rst`); on the lane it was
  stopped at the start of its route.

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
| `make signoff` | Both levels from a clean checkout to GDS, each with its routed-layout ECO (`make lane-signed`, `make top-signed`), and their hand-off views, then `signoff` on each level and the project's own checks (flat timing at both corners and modes, lane utilization, SLVT share, withdrawn shape, reset simulation, command rate, scan shift). The lane's signoff run and own checks run beside the top's layout. About eleven hours in all (flow guide, Run time); called again in the same build it goes on from the last finished step |
| `make handoff` | The hand-off views of both levels (GDS, netlists, SDC by mode, SPEF, LEF and Liberty by corner) from the layouts and sign-off runs of `make signoff`, with a manifest, read back by `scripts/check_handoff.py` |
| `make lane-place`, `make lane-abstract` | The lane through detailed placement, and its LEF and Liberty abstract |
| `make lane-place-timing` | The placed lane's timing after the flow's placement-stage repair, a side step that does not feed the chain |
| `make top-place` | The top through detailed placement |
| `make lane-eco`, `make top-eco` | Repair of a routed level on its extracted parasitics, then the level routed again (both from their kept guides; see the flow guide, Routed-layout ECO) |
| `make top-eco-route-repair`, `make top-eco-route-second`, `make top-eco-route-first` | Outside the chain: a route session that also repairs on its first route's extraction and routes the top again; from a stopped session's first route (`5_5_eco_route_first.odb`), those repairs and second route, every wire dropped first, or that first route alone, filled and finished, which is what the chain's `top-eco-route` gives |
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
