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
`runs/index.rst`. The base stepping's figures come from trial E12, which
was built in steps across commits and passes a full sign-off run; the ECO
stepping's come from round trials on E12's final database. Neither stepping
has yet been built and signed off by one `make signoff` from a clean
checkout (run M1 is under way, see below).

| Target | Required | Base, 115 MHz | ECO, 120 MHz | Run |
|---|---|---|---|---|
| Throughput | 2 pixels per cycle | 2.0 (RTL); every bench test passes on E12's netlist | not yet run on an ECO netlist | sign-off bench and gatesim, E12 (cdeda6e) |
| Latency | 52 cycles | 52 (RTL); every bench test passes on E12's netlist | not yet run on an ECO netlist | sign-off bench and gatesim, E12 (cdeda6e) |
| Coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | same RTL | sign-off coverage, 303c447 |
| Mutants | 85% all, 70% control | 100%, 95%; one survivor, listed below | same RTL | sign-off mutants, 303c447 |
| Size | about 32,000 cells (estimate) | 45,341 logic cells at NSCALES 2, the smallest scale count; the estimate is corrected to about 45,000, not a miss | same netlist | S1 |
| Core clock | 8.695 ns base, 8.333 ns ECO | met: setup +0.123 ns at slow (R5: -3.015 ns) | open: -0.230 ns after round 1 without useful skew (RT6); -0.087 ns after round 2 with it (RT5), which the frozen clock tree rules out | E12 (cdeda6e); RT5 (65c6323); RT6 (ecc8cb5, 80cd71e) |
| Hold | 0 ns at every corner | met: func +0.050 ns, shift +0.006 ns at fast | met after each round so far (RT5 round 2: +0.053 ns func, +0.008 ns shift, fast) | E12; RT5 |
| Instances disturbed | at most 4% of the base's | -- | RT5: 427 of 62,854 (0.679%) after round 2; counted by `scripts/eco_disturbed.tcl`, which passes at 2,514 and fails at 2,515 (`make eco-disturbed-cases`) | RT5; f26d35e |
| Frozen clock tree, pins, outline, logic | kept by the rounds | -- | RT5's useful skew broke the clock tree (170 changes); rounds without skew since ecc8cb5; sign-off's equivalence passes on RT5's round 1 | RT5 |
| Macro clock lead | 0.4 to 0.6 ns | 0.181 to 0.757 ns at slow, 14 of 24 pins outside | clock tree kept | E12 (`make clock-report`) |
| Outline | about 2:1, 53% start | 2,758.08 x 1,379.70 um core, 53.00% | kept | P3, R5 |
| Routing | no overflow, no DRC | 0 router violations, 0 antenna nets; sign-off DRC and LVS pass | 0 router violations after each round | E12; RT5 |
| Static IR drop | 2.5% per rail | 0.39% VDD, 0.27% VSS at 79.37 mW | not yet run | E12 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on E12, built in steps | not yet run as a whole | E12 (cdeda6e) |

## Status

The base passes sign-off on trial E12: a full run ends `SIGNOFF PASS`
(`runs/signoff-e12.rst`, 28 checks). E12 was built in steps across commits
(run R8's route with the ECO stages of 953dead, a last pass of 989dbb8 and
one of cdeda6e). The flow chains the same stages at one commit, and run M1,
`make signoff` from a clean clone of 691c2d4, is rebuilding both steppings
(record `runs/rounds-e12.rst`). M1 wrote the same databases as R8 through
the clock tree and the same route extraction, in 2 h 59 min of detailed
route, and has started its ECO stages; make resumes it from its last
finished stage. Trial E13 runs the same ECO chain on a copy of R8's route
ahead of M1: after the first last pass it reads
-0.060 ns at 8.695 ns, where E10 read -0.041 ns on the same pass, and its
second last pass had not ended when these figures were taken.

The RTL is frozen at commit aa36270. After the detailed route, the base's
ECO runs in four stages, each on the extraction of the database before it:
clock repairs, electrical, setup and hold repairs, and two last passes that
resize cells for setup and repair hold. `doc/closure.rst` gives the closure
by class and the ECO rounds; `signoff/pending` lists what sign-off or the
project's own checks still find open.

The ECO stepping is made by three timing ECO rounds at 8.333 ns on the
base's final database (`make eco-rounds`). They size, buffer and repair
hold, route their changed nets and are timed on their extraction in both
modes. They keep the base's clock tree, pins, outline and logic: trial RT5
reached -0.087 ns after round 2 with useful skew, but its skew cells broke
the clock tree that the specification freezes (sign-off's frozen check
fails with 170 changes), so the rounds run without skew from commit
ecc8cb5. Trial RT6 runs them so on E12: round 1
reads -0.230 ns (11 endpoints) on its extraction, with hold met at both
corners and shift hold +0.009 ns at fast, 298 instances disturbed (0.474%);
its round 2 was running when these figures were taken.

CI passed on a clean clone of e719275 in 12 min 50 s (`bash .ci/run`,
5 passed, beside three flow runs); later commits change records only.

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

- The clean-checkout `make signoff` (run M1) has not finished: the route
  of the base alone takes about 3 hours and the ECO stages, last passes
  and rounds about 6 more, so it spans sessions and resumes from make's
  checkpoints. Its sign-off results, and release 1.0, wait for it.
- The 120 MHz rounds have not yet reached a final database without a
  miss: RT6 stands at -0.230 ns after round 1. The route of a round's
  changes loses 0.05 to 0.175 ns against the estimate (RT5), and the
  neighbor products' last XNOR stage (the kit's only XNOR2 driving 0.07 pF)
  needs a buffer.
- The ECO stepping's views, its bench and gate-level runs, its sign-off
  and its IR drop have not been run; the disturbed-instance count stands
  in `signoff/pending` until a make-built ECO stepping is counted.
- Thin margins on the base (E12): shift hold +0.006 ns at fast, clock slew
  145.38 against 150 ps.
- Macro clock lead: 14 of E12's 24 SRAM clock pins lie outside the 0.4 to
  0.6 ns lead that the design review asked for (0.181 to 0.757 ns at slow,
  `make clock-report`); sign-off's clock group passes and the SRAM paths
  meet setup and hold, but the lead is not held after the route.
- Hops between clocks (scan inputs and synchronizer stages) are found by
  structure and given delay cells; the base's flow does not time the shift
  mode itself. The rounds report shift-mode hold after each route
  (`reports/roundN_shift.txt`) but do not repair it.
- The detailed router writes short non-orthogonal segments to off-grid SRAM
  and block pins and refuses them when it reads them back (DRT-1010), so
  every route on a routed database routes those nets again.
- One mutant survives: `u_seq.seq_valid` without reset. It cannot be shown at
  the ports, because the clock clears the flop during any core reset of the
  specified minimum length (mutant run on 303c447).
- The RTL comparison leaves 104 of 17,795 compare points (window-test `llr`
  registers) on 20,000 random cycles rather than a proof (sign-off on R5).
