# Laudanum-DCE

Laudanum-DCE is the Brotli decoder context engine of a web-offload NPU. It
decodes eight RFC 7932 streams at once, one in each of eight identical lanes,
and hands literals and insert, copy and distance commands to the NPU's
window-copy engine. The top holds the stream scheduler, the context-memory
arbiter, input distribution, output merge, the register port and a
pass-through packet ring. It is built in ASAP7 at 800 MHz with
OpenROAD-flow-scripts as a hardened lane (`dce_lane`, 15 SRAM macros) placed
eight times under a top (`dce_top`).

![Routed lane, cells coloured by unit, macros in grey](runs/dce_lane_route.png)

The routed lane of the first full pass (run R1 in `runs/dce_lane_full.rst`),
219.5 x 175.0 um. The top's placement is in `runs/dce_top_place.png`.

## Status

The design is not signed off. The RTL is frozen (commit 9032049, see the plan,
RTL freeze and outline). The first full pass has taken the lane to GDS and run
`signoff` on it in full, and has taken the top with its scan chains through
its clock tree and global route into detailed routing, which had not ended
at the time of writing, so the top has no sign-off run yet. Every miss of
the lane's run stands in `signoff/pending` with its figure.

The lane misses setup by 226 ps at the slow corner on extracted parasitics.
Its worst paths start at the command tables, whose read data crosses the lane
before the first gate, and the placement estimate does not see that wire.
The lane synthesizes to about three times the plan's estimate of 26,000
cells, so its outline was sized again for 52% utilization and the die has
grown from the plan's 778 x 386 um to 919.8 x 445.9 um.

Sign-off could not match 35 flops of three recoded state machines to the RTL
(check `rtl`). The flow now synthesizes without FSM recoding, which the next
pass takes in.

## Targets and results

Slacks rest on the SRAMs' typical-only views, so they are estimates. Run R1
is the lane's first full pass (flow at commit 854341a, RTL of commit 80566d6,
which the frozen RTL keeps unchanged for the lane).

| Target | Required | Measured | Source |
|---|---|---|---|
| Literal rate | 4 cycles a literal | 4.000 | top and lane benches, workload streams |
| Command rate | 3 cycles a symbol | 2.811 (top), 2.773 (lane) a command token | same |
| Literal rebuild | 4096 / `BUILD_WIDTH` cycles | 326 cycles at width 8 (bound 512) | same |
| `BUILD_WIDTH` | 8 to 32, nearest 26,000 cells a lane | 8 | |
| Lane cells | about 26,000 | 76,311 after synthesis, 87,326 routed | run R1 |
| Top's own cells | about 15,000 | 23,972 (Yosys, lanes as black boxes) | top RTL, Laudanum-DCE top level |
| Lane utilization | 52%, routed | 51.88% | run R1, `scripts/check_utilization.tcl` |
| core_clk 800 MHz, SS | slack >= 0 | lane: -147 ps placed, -226.4 ps routed (signoff); top with scan: +77.6 ps placed, -180.0 ps after the clock tree (a clock gate's enable) | run R1, `runs/dce_top_route.rst` (First full pass) |
| core_clk, TT | slack >= 0 | lane: -31.3 ps routed (signoff) | run R1 |
| Hold at FF | slack >= 0 | lane: -10.2 ps on 3 scan-path endpoints (signoff); top: -222.5 ps at global route, on scan paths | run R1, `runs/dce_top_route.rst` |
| Lane static IR drop | 1% | passes (signoff `ir`) | run R1 |
| SLVT share | at most 25% | lane 16.6% (routed) | `scripts/check_vt_share.py` |
| DRC, LVS (lane) | clean | LVS passes; router leaves 8 M4 spacing markers | run R1 |
| Mutants | 26 of 30, 14 of 20 in control | lane 26 and 14; top 30 and 15 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | lane 98.8% and 95.6%, top 97.7% and 95.1% | `signoff run --only coverage` |
| Withdrawn shape | absent | absent from every netlist and DEF | `scripts/check_withdrawn.py` |
| Scan | full scan | lane: 8 chains of 928 and 929 flops (routed); top: 16 row chains of 3,956 to 3,964 flops and 4 top chains, all shift correctly (placed) | `scripts/scan_shift/` |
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
| `make handoff` | The hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make lane-place`, `make lane-abstract` | The lane through detailed placement, and its LEF and Liberty abstract |
| `make top-place` | The top through detailed placement |
| `make model` | The two Murphi models of the stream protocol and the stream table |
| `make vectors`, `make check-model` | Regenerate the test streams and check the reference model |

## Documents

- `doc/plan.rst`: the specification, with the pipeline, memories, floorplan, clocking and the frozen outline
- `doc/interface.rst`: ports, formats and registers
- `doc/integration.rst`: what the NPU top level must do
- `doc/design_review.rst`: the review table
- `runs/`: the run table, the sign-off record and the records of runs that decided something
