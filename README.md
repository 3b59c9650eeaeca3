# Chowan-DNR

Chowan-DNR is the adaptive photon-count denoiser for one 64 x 128 pixel quadrant
of a stacked SPAD quanta-image sensor, in IHP SG13G2. Every core cycle it takes
one pixel pair, tests each pixel's new count against its adaptive time window
with a binomial log-likelihood ratio, averages the admitted 3 x 3 neighbors
weighted by window length, and presents the Anscombe-transformed pair exactly
52 cycles later. The block is one flat level with eight 512x64 window-state
banks and two 256x32 line buffers.

![Routed layout of trial E12, the RTL before commit 2f0e9bf](runs/final-e12.png)

## Targets and results

The RTL changed after both steppings had been laid out: commit 2f0e9bf
mends the AHB slave's handling of the core reset (`doc/design_review.rst`,
row A1). The function figures below are those of the present RTL. The
layout figures come from layouts of the RTL before that commit, so they
describe no layout of the present RTL: the base's from run M1, `make
signoff` from a clean clone whose base was built by the scripts of commit
691c2d4, and from trial E12, the base built in steps; the ECO stepping's
from trial RT7, five ECO rounds on a copy of E12's final database. Run M2,
`make signoff` in a clean clone of 2f0e9bf, lays out both steppings of the
present RTL (`runs/make-m2.rst`). Each figure names its run and commit;
the runs are listed in `runs/index.rst`.

| Target | Required | Base, 115 MHz | ECO, 120 MHz | Run |
|---|---|---|---|---|
| Throughput | 2 pixels per cycle | 2.0 on the RTL of 2f0e9bf (sign-off bench, 16 of 16); before 2f0e9bf every bench test passed on E12's netlist | before 2f0e9bf, 2 on RT7's round-5 netlist (sign-off gatesim 24 of 24) | sign-off function checks on 2f0e9bf; E12 (cdeda6e); RT7 round 5 |
| Latency | 52 cycles | 52 on the RTL of 2f0e9bf; before it, on E12's netlist | before 2f0e9bf, 52 on RT7's round-5 netlist | as above |
| Coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | same RTL | sign-off coverage, 2f0e9bf |
| Mutants | 85% all, 70% control | 100%, 95%; one survivor, listed below | same RTL | sign-off mutants, 2f0e9bf |
| Size | about 32,000 cells (estimate) | 45,365 logic cells at NSCALES 2, the smallest scale count, in M2's synthesis; the estimate is corrected to about 45,000, not a miss | same netlist | M2 (2f0e9bf); S1 |
| Core clock | 8.695 ns base, 8.333 ns ECO | before 2f0e9bf met: setup +0.146 ns at slow (M1), +0.123 ns (E12) | before 2f0e9bf met: +0.245 ns at slow on round 5's extraction | M1 (691c2d4); E12 (cdeda6e); RT7 round 5 (51daa6a) |
| Hold | 0 ns at every corner | before 2f0e9bf met: func +0.051 ns, shift +0.043 ns at fast (M1); +0.050, +0.006 ns (E12) | before 2f0e9bf met: func +0.051 ns, shift +0.006 ns at fast | M1; E12; RT7 round 5 |
| Instances disturbed | at most 4% of the base's | -- | before 2f0e9bf, 601 of 62,854 (0.956%) after RT7's round 5; `make eco-disturbed` counts 594 (0.945%, PASS) on round 4's final database; the count passes at 2,514 and fails at 2,515 (`make eco-disturbed-cases`) | RT7; f26d35e |
| Frozen clock tree, pins, outline, logic | kept by the rounds | -- | before 2f0e9bf, sign-off's frozen check (4 of 4) and equivalence (6 of 6) pass on RT7's rounds 2 to 5 | RT7 |
| Macro clock lead | 0.4 to 0.6 ns | before 2f0e9bf, 0.181 to 0.757 ns at slow, 14 of 24 pins outside | clock tree kept | E12 (`make clock-report`) |
| Outline | about 2:1, 53% start | 2,756.64 x 1,379.70 um core, 53.00% | kept | M2's floorplan (2f0e9bf) |
| Routing | no overflow, no DRC | before 2f0e9bf, 0 router violations, 0 antenna nets; sign-off DRC and LVS pass | before 2f0e9bf, 0 router violations after each round; sign-off DRC, LVS, antenna and routing pass on round 5 | E12; RT7 |
| Power, static IR drop | IR 5% (sign-off), 2.5% per rail (specification) | before 2f0e9bf, 79.37 mW; 0.388% (4.66 mV) (M1); E12: 0.39% VDD, 0.27% VSS | before 2f0e9bf, 82.98 mW; 0.406% (4.87 mV) | M1; E12; RT7 round 5 (b661a9d configuration) |
| Sign-off | SIGNOFF PASS | not signed off on the RTL of 2f0e9bf; before it, SIGNOFF PASS by `make signoff` from a clean checkout (M1, 30 checks, the record check included) and on E12 | not signed off on the RTL of 2f0e9bf; before it, RT7's round 5 passed every design check (30) and ended SIGNOFF FAIL on the record check alone, as `runs/signoff.csv` had no eco row then | M1; E12; RT7 round 5 |

## Status

The present RTL, commit 2f0e9bf, passes sign-off's function checks (lock,
design, bench 16 of 16, coverage, mutants) and the forced reset split
simulation (`make split-sim`, 96 of 96 checks), which fails 20 of its 96
checks on the RTL before the mend. Neither stepping of the present RTL is
signed off. Run M2, `make signoff` in a clean clone of 2f0e9bf with an
empty build folder, started at 11:07 on 27 December (`runs/make-m2.rst`).
Its floorplan follows the synthesized area, so the core is 1.44 um
narrower than before and the macros lie 0.48 to 0.96 um further west.
Its placement and route ended further from closure than run R8's (global
route -1.589 ns against -1.168 ns, ECO data stage -1.354 ns on its
extraction), with the logarithm lookups of lane 0 as the worst paths. From
commit 46ed82a the base's last passes buffer the weak stages of those paths
as the ECO rounds do, and from commit fa3b359 there are three passes. M2's
final database after them reads -0.111 ns at 8.695 ns on one endpoint
(`ln_trials[11]` of lane 0 and scale 2), hold +0.052 ns, and -0.473 ns at
8.333 ns: the base of the present RTL misses 115 MHz by 0.111 ns. Its target
check, scan and reset gate-level runs and disturbed-count cases pass; its
sign-off run and ECO rounds had no result when the session stopped them.

Before the mend the base passed sign-off from a clean checkout. Run M1
built it with the scripts of commit 691c2d4 and ended `SIGNOFF PASS
chowan_dnr-base: 30 passed` at 23:43 on 26 December, and its release run
passed too (`runs/make-m1.rst`). Trial E12, built in steps across commits,
had passed before (`runs/signoff-e12.rst`). Trial RT7's five ECO rounds on a
copy of E12's final database reached +0.245 ns at 8.333 ns with 601
instances disturbed (0.956%), and a full sign-off run on round 5 passed
every design check and ended SIGNOFF FAIL on the record check alone
(`runs/rounds-e12.rst`). Run M1's own rounds missed setup on their
extractions under each of three rule sets (M1c, commit 2400d9d: -0.125,
-0.091 and -0.143 ns in rounds 1 to 3), and its build folder was lost with
the machine before rounds 4 and 5 ran.

The RTL was frozen at commit aa36270 and changed once since, in 2f0e9bf.
After the detailed route, the base's ECO runs in four stages, each on the
extraction of the database before it: clock repairs, electrical, setup and
hold repairs, and three last passes that resize cells for setup and repair
hold. The ECO stepping is made by five timing ECO rounds at 8.333 ns on the
base's final database (`make eco-rounds`). Each places a buffer beside the
weak drivers of long wires on the worst paths, sizes, buffers and splits
loads, repairs hold, routes its changed nets, and is timed on its
extraction in both modes. They keep the base's clock tree, pins, outline
and logic. `doc/closure.rst` gives the closure by class and the ECO
rounds, and `signoff/pending` lists what sign-off or the project's own
checks still find open. The rounds' scripts are not tied to one layout, so
M2 runs them on its own base as they stand; no script or patch that only
the earlier layout needed remains in the tree.

CI passed on a clean clone of 125d277 in 8 min 56 s (`bash .ci/run`,
`ci: 6 passed, 0 failed`, the reset split simulation among them), beside
run M2's sign-off and ECO rounds; the figures above come from that commit's
records, and later commits change records only.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dnr_pkg.sv` holds `NSCALES` |
| `tb/` | Self-checking top-level testbench, scan shift and reset testbenches, forced reset split testbench |
| `model/` | Bit-exact reference model, case generator and scale check |
| `tests/cases/` | Bench cases, generated by `model/gen_cases.py` (do not edit) |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `config.tcl`, `config_route.tcl` and `config_eco.tcl` |
| `scripts/` | Target check, gate-level simulations, reset split simulation, supply feed points, congestion map |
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
| `make ci` | Lock, design, bench, coverage and mutants in one sign-off run, scale check, reset split simulation, flow to global placement, target check and early sign-off on it |
| `make place` | Flow through detailed placement, with timing at 8.695 and 8.333 ns |
| `make cts`, `groute`, `droute`, `eco`, `final`, `gds` | Flow through each later stage; `eco` is the ECO's clock stage and its data stage, each on the extraction of the route before it, and `final` runs the three last repair passes, each on the extraction of the route before it, before the final database, and reports setup at 8.333 ns |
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
| `make split-sim` | The RTL with the core-reset flag and the fabric reset forced to resolve apart at an `hclk` edge |
| `make model-check` | Window-scale means against true rates at NSCALES 2, 3 and 4 |
| `python3 model/gen_cases.py` | Regenerate the bench cases after a change of `NSCALES` |

A stage reruns only when the content of its inputs changes. `build/` holds all
results and is not part of the repository. The level is flat, so no timing
script across a hierarchy is needed.

## Open items

- Layout of the present RTL: run M2 builds both steppings of commit
  2f0e9bf, their views, target check, gate-level runs, disturbed-instance
  count and a full sign-off run of each variant, and then `signoff run
  --release` and release 1.0 follow. Until then neither stepping of the
  present RTL is signed off, and the layout figures above come from the RTL
  before 2f0e9bf. M2's base reads -0.111 ns at 8.695 ns after three last
  passes (-1.354, -0.396, -0.197 and -0.111 ns from the ECO data stage on),
  one endpoint, `ln_trials[11]` of lane 0 and scale 2 (finding C2). Its worst
  path has no weak stage left: 2.1 ns of it is the fanout tree of the
  lookup select and 2.3 ns the adder behind the lookup. Each pass's route
  took back 0.04 to 0.42 ns of its estimate.
- ECO rounds: on M1's base, the rounds under the rules of commit 2400d9d
  (run M1c) read -0.125, -0.091 and -0.143 ns on the extractions of rounds
  1 to 3, all on the logarithm lookups of lane 0, with 0.786% disturbed.
  The route took back 0.34 to 0.40 ns of each round's estimate in rounds 2
  and 3, so five rounds may not close 120 MHz on M2's base either. Earlier
  rule sets lost up to 1.4 ns at one driver whose buffers the legalizer
  placed 53 to 60 um away (`runs/make-m1.rst`).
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
  specified minimum length (mutant runs on 303c447 and 2f0e9bf).
- The RTL comparison leaves 104 of 17,795 compare points (window-test `llr`
  registers) on 20,000 random cycles rather than a proof (sign-off on R5).
