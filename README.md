# Chowan-DNR

Chowan-DNR is the adaptive photon-count denoiser for one 64 x 128 pixel quadrant
of a stacked SPAD quanta-image sensor, in IHP SG13G2. Every core cycle it takes
one pixel pair, tests each pixel's new count against its adaptive time window
with a binomial log-likelihood ratio, averages the admitted 3 x 3 neighbors
weighted by window length, and presents the Anscombe-transformed pair exactly
52 cycles later. The block is one flat level with eight 512x64 window-state
banks and two 256x32 line buffers.

![Routed layout of trial E12](runs/final-e12.png)

## Targets and results

Each figure names its run and commit; the runs are listed in
`runs/index.rst`. The base stepping's figures come from run M1, `make
signoff` from a clean clone of the repository, whose base was built by
the scripts of commit 691c2d4 and passes sign-off (`SIGNOFF PASS
chowan_dnr-base`, 26 December, `runs/make-m1.rst`), and from trial E12,
the base built in steps that first passed. The ECO stepping's come from
trial RT7, five ECO rounds on a copy of E12's final database; run M1's
own ECO rounds were running when these figures were taken, so the ECO
stepping has not yet been built and signed off by one `make signoff` from
a clean checkout.

| Target | Required | Base, 115 MHz | ECO, 120 MHz | Run |
|---|---|---|---|---|
| Throughput | 2 pixels per cycle | 2.0 (RTL); every bench test passes on E12's netlist | 2 (FIGURE line); every bench test passes on RT7's round-5 netlist (sign-off gatesim 24 of 24) | sign-off bench and gatesim, E12 (cdeda6e); RT7 round 5 |
| Latency | 52 cycles | 52 (RTL); every bench test passes on E12's netlist | 52 (FIGURE line), as for throughput | as above |
| Coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | same RTL | sign-off coverage, 303c447 |
| Mutants | 85% all, 70% control | 100%, 95%; one survivor, listed below | same RTL | sign-off mutants, 303c447 |
| Size | about 32,000 cells (estimate) | 45,341 logic cells at NSCALES 2, the smallest scale count; the estimate is corrected to about 45,000, not a miss | same netlist | S1 |
| Core clock | 8.695 ns base, 8.333 ns ECO | met: setup +0.146 ns at slow (M1, as E13), +0.123 ns (E12) | met: +0.245 ns at slow on round 5's extraction, 0 endpoints below 0 | M1 (691c2d4); E12 (cdeda6e); RT7 round 5 (51daa6a) |
| Hold | 0 ns at every corner | met: func +0.051 ns, shift +0.043 ns at fast (M1, as E13); +0.050, +0.006 ns (E12) | met: func +0.051 ns, shift +0.006 ns at fast | M1; E12; RT7 round 5 |
| Instances disturbed | at most 4% of the base's | -- | 601 of 62,854 (0.956%) after round 5; `make eco-disturbed` counts 594 (0.945%, PASS) on round 4's final database; the count passes at 2,514 and fails at 2,515 (`make eco-disturbed-cases`) | RT7; f26d35e |
| Frozen clock tree, pins, outline, logic | kept by the rounds | -- | sign-off's frozen check (4 of 4) and equivalence (6 of 6) pass on rounds 2 to 5 | RT7 |
| Macro clock lead | 0.4 to 0.6 ns | 0.181 to 0.757 ns at slow, 14 of 24 pins outside | clock tree kept | E12 (`make clock-report`) |
| Outline | about 2:1, 53% start | 2,758.08 x 1,379.70 um core, 53.00% | kept | P3, R5 |
| Routing | no overflow, no DRC | 0 router violations, 0 antenna nets; sign-off DRC and LVS pass | 0 router violations after each round; sign-off DRC, LVS, antenna and routing pass on round 5 | E12; RT7 |
| Power, static IR drop | IR 5% (sign-off), 2.5% per rail (specification) | 79.37 mW; 0.388% (4.66 mV) (M1); E12: 0.39% VDD, 0.27% VSS | 82.98 mW; 0.406% (4.87 mV) | M1; E12; RT7 round 5 (b661a9d configuration) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS by `make signoff` from a clean checkout (M1: 30 checks passed, the record check included; target check and gate-level runs PASS); also on E12, built in steps | round 5's full run: every design check passes (30 checks: slack, DRC, LVS, equivalence, frozen, gate-level bench, power, IR among them); it ends SIGNOFF FAIL on the record check alone, as `runs/signoff.csv` had no row for the eco variant; the row was then recorded, and no full run has been made since | M1 (base scripts of 691c2d4, clone at b661a9d when it signed off); E12 (cdeda6e); RT7 round 5 (b661a9d configuration) |

## Status

The base passes sign-off from a clean checkout. Run M1, `make signoff` in a
clean clone of commit 691c2d4 with an empty build folder (pulled to later
commits between stages; the base's RTL, constraints, scripts and sign-off
configuration are those of 691c2d4 at every commit since), wrote the same
databases as run R8 through the detailed route and the same summaries as
trial E13 through the final stage (setup +0.146 ns at slow, hold +0.051 ns
at fast). Its target check and its scan and reset gate-level runs pass, and
its full sign-off run ended `SIGNOFF PASS chowan_dnr-base: 30 passed` at
23:43 on 26 December, the record check included (`runs/make-m1.rst`).
Trial E12, built in steps across commits, had passed before
(`runs/signoff-e12.rst`).

The RTL is frozen at commit aa36270. After the detailed route, the base's
ECO runs in four stages, each on the extraction of the database before it:
clock repairs, electrical, setup and hold repairs, and two last passes that
resize cells for setup and repair hold. `doc/closure.rst` gives the closure
by class and the ECO rounds; `signoff/pending` lists what sign-off or the
project's own checks still find open.

The ECO stepping is made by five timing ECO rounds at 8.333 ns on the
base's final database (`make eco-rounds`). Each places a buffer beside the
weak drivers of long wires on the worst paths, sizes, buffers and splits
loads, repairs hold, routes its changed nets, and is timed on its
extraction in both modes. They keep the base's clock tree, pins, outline
and logic. Trial RT7 ran them on a copy of E12's final database (round 1
from RT6 with commit ecc8cb5, rounds 2 to 5 with 7dcdaea, e3bb6ed and
51daa6a): round 5 reads +0.245 ns with hold met at both corners and shift
hold +0.006 ns at fast, 601 instances disturbed (0.956%). A full sign-off
run of the eco variant on round 5's final database passes every design
check (30 of them, DRC, LVS, slack, equivalence, frozen, gate-level bench,
power and IR among them) and ends SIGNOFF FAIL on the record check alone:
`runs/signoff.csv` had rows for the base variant only. The eco variant's
figures were then recorded (`signoff run --record` on the checks that make
them) and committed; a full run since has not been made
(`runs/rounds-e12.rst`). Its views are built (`make eco-views`), and its
scan and reset gate-level runs pass (`make eco-gate-sims`).

Run M1 then ran the rounds on its own base. Under the rules of commit
6297c43 they lost up to 1.4 ns to the route at one driver whose buffers
the legalizer placed 53 to 60 um away in a 95% full square (rounds 1 to 3:
-0.398, -1.149, -0.468 ns). From commit 56b23bc a round leaves a driver
that an earlier round's buffer serves to the sizing and takes a
weak-stage buffer out after placement when it lies too far from its
driver, 50 um from commit 2400d9d. Round 1 under those rules (run M1c)
reads -0.125 ns on its extraction, the best round 1 so far, and round 2
-0.091 ns with 3 endpoints (RT7: -0.117 ns, 4), and round 3 -0.143 ns
with 3 endpoints, 494 instances disturbed (0.786%); rounds 4 and 5 were
running when these figures were taken
(`runs/make-m1.rst`).

CI passed on a clean clone of 679112f in 9 min 47 s (`bash .ci/run`,
`ci: 5 passed, 0 failed`, beside run M1c's second ECO round); the code
last changed in 2400d9d, and later commits change records only.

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
| `make eco-rounds` | The timing ECO rounds at 8.333 ns on the final database, each timed on its extraction in both modes, with the count of disturbed instances |
| `make eco-disturbed` | Instances that the ECO rounds added, resized, moved or removed, against the 4% limit |
| `make eco-disturbed-cases` | The count on two copies of the base: at the limit it must pass, one cell over it must fail |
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

- Run M1's ECO rounds: under the rules of commit 6297c43 they read
  -0.398, -1.149 and -0.468 ns on the extractions of rounds 1 to 3, each
  round stacking a buffer 53 to 60 um from one weak driver in a 95% full
  square, whose net the route then detoured (`runs/make-m1.rst`). Commit
  56b23bc stops the stacking and takes such a buffer out after placement;
  commit 2400d9d sets the distance to 50 um from what M1's first round 1
  routed, and make started the rounds a third time at 03:31 on 27
  December (run M1c). The ECO stepping's views, gate-level runs and full sign-off
  run, and release 1.0, wait for the rounds; `make signoff` resumes them
  from the last round that finished. Until then the ECO stepping's figures
  come from trial RT7, whose rounds ran at four commits on a copy of E12's
  final database.
- The rounds' route takes back part of what the estimate showed (RT7:
  0.357, 0.199 and 0.284 ns in rounds 2 to 4, 0.006 ns in round 5), so the
  rounds reach 120 MHz by working on each route's extraction in turn.
- The disturbed-instance count stays in `signoff/pending` until a
  make-built ECO stepping is counted (RT7: 0.956%).
- Thin margins: clock slew 145.98 ps against 150 on the signed-off base
  (M1); shift hold +0.006 ns at fast on E12 and on RT7's round 5 (M1's
  base: +0.043 ns).
- Macro clock lead: 14 of E12's 24 SRAM clock pins lie outside the 0.4 to
  0.6 ns lead that the design review asked for (0.181 to 0.757 ns at slow,
  `make clock-report`); sign-off's clock group passes and the SRAM paths
  meet setup and hold, but the lead is not held after the route.
- Hops between clocks (scan inputs and synchronizer stages) are found by
  structure and given delay cells; the base's flow does not time the shift
  mode itself. The rounds report shift-mode hold after each route
  (`reports/roundN_shift.txt`) but do not repair it; RT7's round 5 leaves
  +0.006 ns at fast.
- The detailed router writes short non-orthogonal segments to off-grid SRAM
  and block pins and refuses them when it reads them back (DRT-1010), so
  every route on a routed database routes those nets again.
- One mutant survives: `u_seq.seq_valid` without reset. It cannot be shown at
  the ports, because the clock clears the flop during any core reset of the
  specified minimum length (mutant run on 303c447).
- The RTL comparison leaves 104 of 17,795 compare points (window-test `llr`
  registers) on 20,000 random cycles rather than a proof (sign-off on R5).
