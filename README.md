# Chowan-DNR

Chowan-DNR is the adaptive photon-count denoiser for one 64 x 128 pixel quadrant
of a stacked SPAD quanta-image sensor, in IHP SG13G2. Every core cycle it takes
one pixel pair, tests each pixel's new count against its adaptive time window
with a binomial log-likelihood ratio, averages the admitted 3 x 3 neighbors
weighted by window length, and presents the Anscombe-transformed pair exactly
52 cycles later. The block is one flat level with eight 512x64 window-state
banks and two 256x32 line buffers.

![Routed layout of trial E12](runs/final-e12.png)

## Status

The base passes sign-off on trial E12: a full run ends `SIGNOFF PASS`
(`runs/signoff-e12.rst`). E12 was built in steps across commits, and no
`make signoff` from a clean checkout has run, so the result is not yet
reproduced by the flow at one commit; the ECO stepping is not signed off.
The RTL is frozen at commit aa36270. The flow
runs from RTL to a GDS by make. After the detailed route, the ECO runs in
four stages, each on the extraction of the database before it: clock
repairs, routed and extracted before anything else; electrical, setup and
hold repairs; and two last passes that resize cells for setup and repair
hold on the extraction of the route before them. `doc/closure.rst` gives the closure
by class and the ECO rounds so far; `signoff/pending` lists every open
check and why.

The best base is trial E12: run R8's route (commit 57c1d80 through its
detailed route) with the ECO clock and data stages of commit 953dead
(trial E9), a last pass of commit 989dbb8 (trial E10) and a second last
pass of commit cdeda6e, built by make in steps (record
`runs/closure-e9.rst`). Commit bffb4a4 puts both last passes into the
flow's chain; a make of the whole chain at one commit has not run. In
sign-off's timing groups every slack, clock and electrical item passes on
E12:

| Item | E9 | E10 | E12 |
|---|---|---|---|
| Setup, slow | -0.235 ns, 7 endpoints | -0.041 ns, 2 endpoints | +0.123 ns |
| Hold, func | -0.027 ns fast | met (+0.050 ns fast) | met (+0.050 ns fast) |
| Hold, shift | -0.106 ns fast (request synchronizer) | -0.076 ns fast, 1 endpoint | met (+0.006 ns fast) |
| Port skew, func | 0.266 ns | 0.263 ns | 0.263 ns |
| Clock slew, typical | 145.58 ps | 146.00 ps | 145.38 ps |
| Slew / capacitance, slow | 0 / 0 | 0 / 0 | 0 / 0 |
| Setup at 8.333 ns | -0.597 ns | -0.403 ns, 59 endpoints | -0.239 ns, 49 endpoints |

The margins are thin: shift hold +0.006 ns at fast on a configuration
register's data input from the fabric, clock slew 145.38 against 150 ps.
The last passes resize cells and add few nets, so they lose little to the
route (E10: 0.027 ns), where the ECO's data stage lost 0.394 ns (E9). The
data input of the request synchronizer, a crossing from hclk to clk_core
that the functional constraints do not time for hold, now gets two delay
cells like the scan hops (commit cdeda6e, limited to synchronizer stages
after trial E11, stopped, found 950 hops with the first version).

The full sign-off run on E12 (`-j 4 --record`, 92 minutes, with an
empty pending list) ends `SIGNOFF PASS`: every check passes, among them
DRC, LVS, equivalence, the RTL comparison, the bench and the gate-level
bench, coverage, mutants, power, IR drop, antenna, routing, slack, clocks
and electrical. It rewrote `runs/signoff.csv`.

The full sign-off run on E9 (`runs/signoff-e9.rst`, 89 minutes) ends
`SIGNOFF OPEN`: 27 checks pass, among them clocks and electrical for the
first time, DRC, LVS, equivalence, the RTL comparison, the bench and the
gate-level bench, power (79.34 mW), static IR drop (0.39% VDD, 0.27% VSS),
antenna, routing, coverage and mutants; slack is open as in the table. It
rewrote `runs/signoff.csv`. No full run has been made on E10.

ECO round 1 at 8.333 ns ran as a trial on E7's final database (RT3,
commit 953dead): setup -0.572 to -0.188 ns (4 endpoints), hold -0.075 ns
at fast and -0.128 ns at slow after its route, 786 instances disturbed
(1.260% against 4%), and sign-off's equivalence check passes on its
database (121 outputs, 4,839 registers, 2,888 macro inputs). Round 2 was
started and stopped during its route, so rounds 2 and 3 have still not run
to the end, and no round has run on E10 or E12. `make views` built the
base stepping's views from E9's and E10's final databases (both timing
models, each corner in a session of its own, both SPEF, LEF, netlist and
both modes' SDC, about 6 minutes each); not yet from E12's.

CI passed on a clean clone of fbf5e6c (the empty pending list; the flow
last changed in bffb4a4) in 9 min 3 s (`bash .ci/run`, 5 passed); the
commits after it change records only.
Figures below come from the runs
named in `runs/index.rst`, on commits aa36270 (RTL), 303c447 (bench,
coverage and mutants), a8f52b5 (run R5's sign-off), 57c1d80 (run R8 through
its detailed route), 69610bf (trial E7), 953dead (trials E9 and RT3),
989dbb8 (trial E10) and cdeda6e (trial E12).

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 2 pixels per cycle | 2.0 (RTL); every bench test passes on the final netlist | sign-off bench and gatesim, E12 (cdeda6e) |
| Latency | 52 cycles | 52 (RTL); every bench test passes on the final netlist | sign-off bench and gatesim, E12 (cdeda6e) |
| Coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | sign-off coverage, 303c447 |
| Mutants | 85% all, 70% control | 100%, 95%; one survivor, listed below | sign-off mutants, 303c447 |
| Size | about 32,000 cells (estimate) | 45,341 logic cells at NSCALES 2, the smallest scale count; the estimate is corrected to about 45,000, not a miss | S1 |
| Core clock, base | 115 MHz (8.695 ns) | met: setup +0.123 ns at the slow corner in E12's full sign-off; E9's: -0.235 ns; R5's: -3.015 ns | E12 (cdeda6e); E9 (953dead); R5 (a8f52b5) |
| Core clock, ECO | 120 MHz (8.333 ns) | no ECO round on a signed-off base. E10's final database at 8.333 ns: -0.403 ns (59 endpoints); round 1 on E7's final database: -0.572 to -0.188 ns (4 endpoints), 1.260% disturbed, sign-off's equivalence check passes | E10 (989dbb8); RT3 (953dead) |
| Hold | 0 ns at every corner | met on E12: func +0.050 ns, shift +0.006 ns at fast; removal and output hold met. R5: func -0.370 ns, shift -2.235 ns, removal -2.265 ns | E12 (cdeda6e); R5 (a8f52b5) |
| Macro clock lead | 0.4 to 0.6 ns | 0.411 to 0.589 ns after the tree (C3); on E12's final database at slow 0.181 to 0.757 ns, 14 of 24 macro clock pins outside (R5: 16 of 24) | C3; E12 (`make clock-report`, cdeda6e) |
| Outline | about 2:1, 53% start | 2,758.08 x 1,379.70 um core, 53.00% | P3, R5 |
| Routing | no overflow, no DRC | global route: no overflow; detailed route: 0 router violations, 5.86 m of wire, 0 antenna nets; sign-off DRC and LVS pass | R8, E9 |
| Static IR drop | 2.5% per rail | 0.39% VDD, 0.27% VSS | E9 |
| Sign-off at each target | SIGNOFF PASS | base: SIGNOFF PASS on E12, built in steps (no clean-checkout `make signoff` yet); eco variant: equivalence only, on RT3's round 1 | E12 (cdeda6e); RT3 |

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
| `make cts`, `groute`, `droute`, `eco`, `final`, `gds` | Flow through each later stage; `eco` is the ECO's clock stage and its data stage, each on the extraction of the route before it, and `final` runs the two last repair passes, each on the extraction of the route before it, before the final database, and reports setup at 8.333 ns |
| `make eco-rounds` | The timing ECO rounds at 8.333 ns on the final database, with the count of disturbed instances |
| `make eco-disturbed` | Instances that the ECO rounds added, resized, moved or removed, against the 4% limit |
| `make clock-report` | Insertion delay and skew within each clock at slow and fast, trunk registers and the SRAM clock lead |
| `make path-report` | The worst ten setup paths of the extracted route beside the same endpoints after the tree and after global routing |
| `make wire-rc` | Wire RC fitted to the routed design's own extraction (`flow/wire_rc.tcl`, generated) |
| `make views`, `make eco-views` | Hand-off views of each stepping: GDS, LEF, timing models and SPEF at slow and fast, netlist, SDC of each mode |
| `make signoff` | Both steppings to GDS with their views, the target check, the gate-level simulations, the disturbed-instance count and a full sign-off run of each variant |
| `make check-floorplan` | Floorplan and scan target check on the placed database |
| `make power-sources` | Rewrite the supply feed points from the power grid |
| `make model-check` | Window-scale means against true rates at NSCALES 2, 3 and 4 |
| `python3 model/gen_cases.py` | Regenerate the bench cases after a change of `NSCALES` |

A stage reruns only when the content of its inputs changes. `build/` holds all
results and is not part of the repository. The level is flat, so no timing
script across a hierarchy is needed.

## Open items

- The base's sign-off: trial E12 ends `SIGNOFF PASS` in a full run, with
  thin margins (shift hold +0.006 ns at fast, clock slew 145.38 against
  150 ps). E12 was built in steps across
  commits (R8's route, the ECO stages of 953dead, last passes of 989dbb8
  and cdeda6e); the flow at commit bffb4a4 has both last passes in its
  chain, but no make of the whole chain at one commit has run.
- Setup: the window test's logarithm lookups (finding C2) set the worst
  paths until the second last pass; the RTL is not changed. E12 meets
  setup at +0.123 ns.
- Shift hold: the data input of `u_cfg.u_sync_req.stage1` from `req`, a
  crossing from hclk to clk_core that the flow's functional constraints do
  not time for hold, gets two delay cells since commit cdeda6e (met on
  E12). Hops are found by structure, not timed in shift mode by the flow.
- Macro clock lead: 14 of E12's 24 SRAM clock pins lie outside the 0.4 to
  0.6 ns lead that the design review asked for (0.181 to 0.757 ns at slow,
  `make clock-report`); sign-off's clock group passes, and the SRAM paths
  meet setup and hold, but the lead is not held after the route.
- The ECO's data stage loses about 0.4 ns between its estimate and the
  extraction (E9), so the base relies on the last pass; in the rounds the
  same loss applies, and hold after a round's route missed (RT3: -0.128 ns
  at slow).
- The 120 MHz rounds have run only as trials (round 1 on E4, E6 and E7);
  rounds 2 and 3 have not run to the end, and no round has run on E12.
  Sign-off's equivalence check passes on round 1 of RT3. RT3's worst path
  is an hclk to clk_core crossing bounded by one core period without clock
  latency (-0.19 ns at 8.333 ns).
- Views: `make views` built the base stepping's views from E9's, E10's
  and E12's final databases; the ECO stepping's views (`make eco-views`)
  need a round 3 database and have not been built.
- The detailed router writes short non-orthogonal segments to off-grid SRAM
  and block pins and refuses them when it reads them back (DRT-1010), so
  every route on a routed database routes those nets again (6,600 nets in
  trial E5).
- No `make signoff` has run from a clean checkout. Run R8's stages alone
  took 23 minutes (detailed placement), 36 (clock tree), 22 (global
  route) and 3 h 11 min (detailed route with its antenna rounds, ten router
  threads); the ECO stages took 2 h 25 min (E9) and the last passes 1 h
  24 min (E10) and 33 min (E12), and the three ECO rounds come on top (RT3: 2 h 4 min for one
  at five router threads). That is more than one working session, so the
  run has to be resumed by make from its checkpoints.
- One mutant survives: `u_seq.seq_valid` without reset. It cannot be shown at
  the ports, because the clock clears the flop during any core reset of the
  specified minimum length (mutant run on 303c447).
- The RTL comparison leaves 104 of 17,795 compare points (window-test `llr`
  registers) on 20,000 random cycles rather than a proof (sign-off on R5).
