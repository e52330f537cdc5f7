# Laudanum-DCE

Laudanum-DCE is the Brotli decoder context engine of a web-offload NPU. It
decodes eight RFC 7932 streams at once, one in each of eight identical lanes,
and hands literals and insert, copy and distance commands to the NPU's
window-copy engine. The top holds the stream scheduler, the context-memory
arbiter, input distribution, output merge, the register port and a
pass-through packet ring. It is built in ASAP7 at 800 MHz with
OpenROAD-flow-scripts as a hardened lane (`dce_lane`, 15 SRAM macros) placed
eight times under a top (`dce_top`).

![Routed top, lanes in grey, the spine's cells coloured by module](runs/dce_top_route.png)

The routed top of the second pass (`runs/dce_top_route.rst`), 919.8 x 445.9
um, with the eight routed lanes of run R1 (`runs/dce_lane_route.png`,
219.5 x 175.0 um) in grey.

## Status

The design is not signed off. The RTL is frozen (commit 9032049, see the plan,
RTL freeze and outline). Both levels have been taken to GDS and judged by
one `signoff run` of every check. The lane's latest run, run 5
(`runs/dce_lane_pass4.rst`), is OPEN: 24 checks pass, among them `rtl`,
`drc`, `lvs` and `ir`, and routing, slack, clocks and electrical are
pending. The top's run on its second pass (`runs/dce_top_signoff.rst`) is
OPEN: 21 checks pass, including `goals`, and routing, ir, drc, lvs, slack,
clocks, electrical and levels are pending. The top was built on the lane of
run R1 and routed with its detailed router stopped after five passes, so
that a routed top existed for sign-off. No top has been built on run 5 yet.

What stands between this and sign-off:

- Lane setup, -71.6 ps at the slow corner (run 5; -226.4 ps in run R1).
  The worst paths run between the command tables and the row tables,
  because the symbol engine stands in two groups on opposite sides of the
  lane. The routed-layout ECO took the third run from -94.4 to -61.3 ps but
  has not been run on run 5.
- Lane clocks and slew: port register skew 93.1 ps against 62.5 and 15
  pins over the slew limit, both behind long parent nets of the clock tree
  in the bank region. The lane's router leaves 8 M4 markers at the first
  read data pin of eight SRAMs, which the rule deck does not flag.
- The top misses setup by 342 ps on clock gates that the tree builder
  cloned, whose enables and test enables nothing repairs after the tree,
  and hold by 175 ps at the slow corner, mostly on scan inputs. The flow's
  repair after global route was off in that pass.
- Routing at the top. The top's 2,473 router violations, its 349 DRC markers
  and the 108 shorts that LVS finds lie in one 50 x 25 um patch of the token
  merge's output, with 4,034 cells and 20,614 pins. The merge has since been
  split into a queue beside each hub and a port stage that alone sees
  `tok_ready` (the plan, RTL freeze and outline). No top has been built on
  that RTL yet.
- Static drop at the top, 5.2% against 2%. Most of it came from how the
  lane's supply pins were drawn in its abstract. Pins written in pieces and
  denser M8 and M9 straps gave 1.14% and 1.88% on a copy of the layout
  (`runs/dce_top_trials.rst`), and are in the flow for the next top pass.
- Clocks at the top: port register skew 77.9 ps against 62.5, clock slew
  196 ps at TT behind a long gated tree.

The lane synthesizes to about three times the plan's estimate of 26,000
cells, so its outline was sized again for 52% utilization and the die has
grown from the plan's 778 x 386 um to 919.8 x 445.9 um.

## Targets and results

Slacks rest on the SRAMs' typical-only views, so they are estimates. Run 5
is the lane's latest pass (flow of commit 8c77d5a, sign-off from commit
990c6ef, the frozen RTL). Run R1 was its first full pass. The top's second
pass was built with the flow of commit 6472e95 on the lane of run R1.

| Target | Required | Measured | Source |
|---|---|---|---|
| Literal rate | 4 cycles a literal | 4.000 | top and lane benches, workload streams |
| Command rate | 3 cycles a symbol, stalls as the plan's Command rate excludes them | lane 2.699 (every encoder stream of the vectors run at most 2.996, `quality11_window22_text_markup` 3.016 outside the workload); top 2.805 with every cycle counted | same |
| Literal rebuild | 4096 / `BUILD_WIDTH` cycles | 326 cycles at width 8 (bound 512) | same |
| `BUILD_WIDTH` | 8 to 32, nearest 26,000 cells a lane | 8 | |
| Lane cells | about 26,000 | 75,570 after synthesis (run 5), 67,687 routed without buffers and ties (signoff `size`) | run 5 |
| Top's own cells | about 15,000 | 23,972 (Yosys, lanes as black boxes); 35,578 synthesized with scan ports (signoff `size`); the merge split adds 960 cells to the merge alone | top RTL, second pass; top level, Size |
| Lane utilization | 52%, routed | 51.88% | run R1, `scripts/check_utilization.tcl` |
| core_clk 800 MHz, SS | slack >= 0 | lane: -130.6 ps placed before timing repair, +0.08 ps after the placement-stage repair, -71.6 ps routed (423 endpoints); top: -341.9 ps routed (one clock gate's enable, 32 endpoints) | lane run 5; top second pass (signoff `slack`) |
| core_clk, TT | slack >= 0 | lane: +142.9 ps; top: -188.3 ps | same |
| Hold | slack >= 0 | lane: +13.6 ps (FF); top: -175.4 ps at SS, -151.7 ps at FF, on scan inputs | same |
| Static IR drop | lane 1%, top 2% | lane 0.25%; top 5.16% (VDD), 4.68% (VSS) | signoff `ir`, lane run 5, top second pass |
| SLVT share | at most 25% | lane 16.6%, top 9.3% | `scripts/check_vt_share.py` |
| DRC, LVS | clean | lane: DRC and LVS pass, router leaves 8 M4 spacing markers; top: DRC 349 markers beyond the stock rules, LVS 108 shorts, 2,473 router violations, all in the merge patch | lane run 5 (and run R1); top second pass, full run |
| Mutants | 26 of 30, 14 of 20 in control | lane 27 and 17 (split lane); top 29 and 15 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | lane 99.0% and 96.7% (split lane), top 97.7% and 95.9% | `signoff run --only coverage` |
| Withdrawn shape | absent | absent from every netlist and DEF | `scripts/check_withdrawn.py` |
| Scan | full scan | lane: 8 chains of 928 and 929 flops (routed); top: 16 row chains of 3,956 to 3,964 flops with 3 lockup latches each and 4 top chains (3,529, 3,530, 1,154, 84), all shift correctly in the routed second pass | `scripts/scan_shift/` |
| Outline | about 2:1 | 919.8 x 445.9 um (2.06:1), lane 219.5 x 175.0 um, channels 10 um | the plan, RTL freeze and outline |

## Using the repository

You need the tools of the build machine on `PATH`: Yosys (with `read_slang`),
Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), Python 3, and the sign-off command `signoff`, which is the
project's sign-off and is required. `make model` also needs `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 25 minutes on 8 threads from a clean checkout): the function checks of both levels (lock, design, bench, coverage, mutants), the lane through global placement with its floorplan and scan checks, `signoff --early` on both levels, and the withdrawn-shape check |
| `make signoff` | Both levels from a clean checkout to GDS and their hand-off views, then `signoff` on each level and the project's own checks (flat timing at both corners and modes, lane utilization, SLVT share, withdrawn shape, reset simulation, scan shift). The lane alone took 2.4 hours on eight threads |
| `make handoff` | The hand-off views of both levels (GDS, netlists, SDC by mode, SPEF, LEF and Liberty by corner) from the layouts and sign-off runs of `make signoff`, with a manifest, read back by `scripts/check_handoff.py` |
| `make lane-place`, `make lane-abstract` | The lane through detailed placement, and its LEF and Liberty abstract |
| `make lane-place-timing` | The placed lane's timing after the flow's placement-stage repair, a side step that does not feed the chain |
| `make top-place` | The top through detailed placement |
| `make lane-eco`, `make top-eco` | Repair of a routed level on its extracted parasitics, then the level routed again (the lane from its kept guides; the top's detailed route does not yet work on a routed database; see the flow guide, Routed-layout ECO) |
| `make model` | The two Murphi models of the stream protocol and the stream table |
| `make vectors`, `make check-model` | Regenerate the test streams and check the reference model |

## Documents

- `doc/plan.rst`: the specification, with the pipeline, memories, floorplan, clocking and the frozen outline
- `doc/interface.rst`: ports, formats and registers
- `doc/integration.rst`: what the NPU top level must do
- `doc/design_review.rst`: the review table
- `runs/`: the run table, the sign-off record and the records of runs that decided something
