# Chowan-DNR

Chowan-DNR is the adaptive photon-count denoiser for one 64 x 128 pixel quadrant
of a stacked SPAD quanta-image sensor, in IHP SG13G2. Every core cycle it takes
one pixel pair, tests each pixel's new count against its adaptive time window
with a binomial log-likelihood ratio, averages the admitted 3 x 3 neighbors
weighted by window length, and presents the Anscombe-transformed pair exactly
52 cycles later. The block is one flat level with eight 512x64 window-state
banks and two 256x32 line buffers.

![Routed layout of run R5](runs/final-r5.png)

## Status

The design is not signed off. The RTL is frozen at commit aa36270. The flow
runs from RTL to a GDS by make, with the ECO stage's repair on the extracted
route in the chain to the final stage. The last full sign-off run is on run
R5 (record `runs/signoff-r5.rst`, figures in `runs/signoff.csv`): DRC, LVS,
equivalence, the RTL comparison, the gate-level bench, power (79.779 mW),
static IR drop (0.37% VDD, 0.27% VSS), antenna, routing, macros, crossings,
the constraint checks, coverage, mutants and the goals pass, and slack,
clocks and electrical miss.

Two causes of R5's 3 ns gap between the tree-stage estimate and sign-off are
fixed in the flow (`runs/closure-r7.rst`). The global router now routes over
the SRAMs on Metal5 (route abstracts made in the database, commit cc907b8):
on run R6's tree, setup at global route went from -1.934 ns to -0.795 ns
(run R7). The ECO and final stages read the extraction scaled as sign-off
reads it at each corner (commit da580bf), which gives -3.024 ns on R5's
route against sign-off's -3.015 ns. With both, the ECO stage's route of its
changed nets converged for the first time (trial E3 on R5's route: 29,152 to
0 violations; setup -3.024 to -1.001 ns, hold -0.362 to +0.051 ns before
routing), and the stage joined the chain (commit 55079ca); its antenna
rounds now run in a session of their own (commit cac46ad), since in E3's
session they stopped on GRT-0232. Run R7's first detailed route ended with
0 violations, and its first antenna round was stopped at 52 violations
after nine passes. Trial E4 ran the ECO chain by hand on that first route,
through the final stage, and sign-off's timing groups on it gave: func hold
met at every corner, shift hold -0.049 ns and removal -0.077 ns (R5:
-2.235 and -2.265 ns), shift port skew met and func port skew 0.550 ns,
clock slew 195 ps, but setup -3.277 ns (129 endpoints, TNS -141 ns) and
196 slew and 26 capacitance misses at the slow corner. The worst of these
are fanout buffers (`buf_1`) that the ECO's `repair_design` added on long
nets, since the stage times the nets that it adds without wire.
CI passed on a clean clone of b22f097 in 10 min 10 s (`bash .ci/run`, 5
passed), after the bench's AHB transfers moved into driver processes
(commit e606a11: a bench build takes about 3.5 minutes instead of 23 to
27, with the same bench figures, coverage and mutant verdicts).

`signoff/pending` lists every check that is open and why. Figures below
come from the runs named in `runs/index.rst`, on commits aa36270 (RTL),
303c447 (bench, coverage and mutants), 4f9dd8e (placement and clock tree,
runs P4 and C2), a1cdbfb (run C3), f4c38e7 and a8f52b5 (run R5 and its
sign-off), cc907b8 (run R7 to global route), da580bf (trial E3), cac46ad
(run R7's detailed route and trial E4) and e606a11 (bench).

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 2 pixels per cycle | 2.0 (RTL); every bench test passes on the final netlist | sign-off bench, R5 |
| Latency | 52 cycles | 52 (RTL); every bench test passes on the final netlist | sign-off bench, R5 |
| Coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | sign-off coverage, 303c447 |
| Mutants | 85% all, 70% control | 100%, 95%; one survivor, listed below | sign-off mutants, 303c447 |
| Size | about 32,000 cells (estimate) | 45,341 logic cells at NSCALES 2, the smallest scale count; the estimate is corrected to about 45,000, not a miss | S1 |
| Core clock, base | 115 MHz (8.695 ns) | WNS -3.015 ns at the slow corner in sign-off on the routed base, met at typical (+1.338 ns). ECO stage on R7's first route: -2.269 to -0.402 ns before routing its changes, -3.277 ns (TNS -141 ns) in sign-off's timing groups after | R5 (a8f52b5); E4 (cac46ad) |
| Core clock, ECO | 120 MHz (8.333 ns) | no ECO round routed; round 1 to placement on R5's base: -3.377 to -1.368 ns at 8.333 ns, 1.24% of instances disturbed. E4's final database at 8.333 ns: -3.639 ns, 274 endpoints | eco round 1 (f6579af); E4 (cac46ad) |
| Hold | 0 ns at every corner | R5: func -0.370 ns slow, -0.208 ns fast; shift hold -2.235 ns, removal -2.265 ns (finding F8). E4: func met at every corner; shift hold -0.049 ns, removal -0.077 ns at fast | R5 (a8f52b5); E4 (cac46ad) |
| Macro clock lead | 0.4 to 0.6 ns | 0.411 to 0.589 ns after the tree (C3); 0.218 to 0.722 ns on the routed base at slow, 16 of 24 macro clock pins outside | C3; R5 (`make clock-report`, a4f6acd) |
| Outline | about 2:1, 53% start | 2,758.08 x 1,379.70 um core, 53.00% | P3, R5 |
| Routing | no overflow, no DRC | global route: no overflow; detailed route: 0 router violations, 5.89 m of wire, 0 antenna nets; sign-off DRC passes | R5 |
| Static IR drop | 2.5% per rail | 0.37% VDD, 0.27% VSS | R5 |
| Sign-off at each target | SIGNOFF PASS | base: FAIL, open items slack, clocks, electrical (pending list); eco variant not run | R5 |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dnr_pkg.sv` holds `NSCALES` |
| `tb/` | Self-checking top-level testbench, scan shift and reset testbenches |
| `model/` | Bit-exact reference model, case generator and scale check |
| `tests/cases/` | Bench cases, generated by `model/gen_cases.py` (do not edit) |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `config.tcl`, `config_route.tcl` and `config_eco.tcl` |
| `scripts/` | Target check, gate-level simulations, supply feed points, congestion map |
| `signoff/` | Sign-off configuration, its variant and feed-point files, and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table, run records, pictures and report excerpts |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`),
Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the ihp-sg13g2
kit in `$PDK_ROOT` with the OpenROAD flow platform files and utilities in
`$FLOW_HOME`.

## Use

| Command | Effect |
|---|---|
| `bash .ci/run` | The test command: `make ci` after installing what it needs |
| `make ci` | Lock, design, bench, coverage and mutants in one sign-off run, scale check, flow to global placement, target check and early sign-off on it |
| `make place` | Flow through detailed placement, with timing at 8.695 and 8.333 ns |
| `make cts`, `groute`, `droute`, `eco`, `final`, `gds` | Flow through each later stage; `eco` is the repair on the extracted route, and `final` also reports setup at 8.333 ns |
| `make eco-rounds` | The timing ECO rounds at 8.333 ns on the final database, with the count of disturbed instances |
| `make eco-disturbed` | Instances that the ECO rounds added, resized, moved or removed, against the 4% limit |
| `make clock-report` | Insertion delay and skew within each clock at slow and fast, trunk registers and the SRAM clock lead |
| `make path-report` | The worst ten setup paths of the extracted route beside the same endpoints after the tree and after global routing |
| `make wire-rc` | Wire RC fitted to the routed design's own extraction (`flow/wire_rc.tcl`, generated) |
| `make views` | Hand-off views: GDS, LEF, timing models, SPEF, netlist, SDC |
| `make signoff` | Every stage to GDS, the target check, the gate-level simulations and the full sign-off run |
| `make check-floorplan` | Floorplan and scan target check on the placed database |
| `make power-sources` | Rewrite the supply feed points from the power grid |
| `make model-check` | Window-scale means against true rates at NSCALES 2, 3 and 4 |
| `python3 model/gen_cases.py` | Regenerate the bench cases after a change of `NSCALES` |

A stage reruns only when the content of its inputs changes. `build/` holds all
results and is not part of the repository. The level is flat, so no timing
script across a hierarchy is needed.

## Open items

- Timing on the routed base is not closed. R5's sign-off: setup -3.015 ns
  at the slow corner, func hold -0.370 ns. The ECO stage's repair reaches
  the routed database from commit 55079ca on (trial E3: -1.001 ns left at
  the slow corner on R5's route). Its setup repair only resizes and swaps
  pins: with no parasitic estimate for the nets it changes, its buffering
  moves fail (RSZ-0075), and a placement estimate makes it ask the global
  router for their parasitics, which stops on the routed guides (GRT-0703).
- The worst setup paths are the window test's logarithm lookups (finding
  C2): each lane and scale reads the configuration unit's 64-entry table
  through its own 64:1 multiplexer, and on R5 the index net from the lane
  runs about 4 mm. Not changed yet.
- Clock tree (finding C4): 28 registers hang on trunk nets (clock slew 921
  ps at typical on R5), skew across leaves 1.23 ns at slow, the clock gates'
  branches are not balanced with the main tree (port skew 0.874 ns in func),
  and the SRAM clock lead drifts from 0.411 to 0.589 ns after the tree to
  0.218 to 0.722 ns after routing (16 of 24 macro clock pins outside 0.4 to
  0.6 ns, `make clock-report` on R5). `hclk` drives the test clock
  multiplexer without a port buffer of its own.
- The fabric clock multiplexer's test input sat on a 21-buffer delay chain
  (finding F8), the cause of R5's shift-mode hold, removal and port-skew
  misses; the global-route stage moves it (R7: 4.625 ns to a 2.364 ns tap).
  Its effect in sign-off is not yet measured.
- The wire RC fitted to R5's extraction (`flow/wire_rc.tcl`) is read by the
  placement, tree and global-route stages from commit 0a62fdc on, and no run
  has used it yet. On R7's first route the global route's estimate missed
  the extraction by 2.4 ns on the worst ten paths, 2.0 ns of it in cell
  delay under 65% more load, since the platform's Metal5 capacitance is 2.6
  times below the extraction's (`runs/closure-r7.rst`). The fitted values
  are nominal; sign-off scales the capacitance by 1.12 at the slow corner.
- The detailed router writes short non-orthogonal segments to off-grid SRAM
  and block pins and refuses them when it reads them back (DRT-1010), so
  every route on a routed database routes those nets again (6,185 nets in
  trial E3).
- The 120 MHz ECO rounds (`make eco-rounds`) are written; round 1 ran to
  placement on R5's base (setup -3.377 to -1.368 ns at 8.333 ns, 1.24% of
  instances disturbed) and no round has been routed.
- The clock-tree stage takes about 25 minutes, 20 of them in `repair_design`.
- One mutant survives: `u_seq.seq_valid` without reset. It cannot be shown at
  the ports, because the clock clears the flop during any core reset of the
  specified minimum length (mutant run on 303c447).
- The RTL comparison leaves 104 of 17,795 compare points (window-test `llr`
  registers) on 20,000 random cycles rather than a proof (sign-off on R5).
