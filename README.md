# Chowan-DNR

Chowan-DNR is the adaptive photon-count denoiser for one 64 x 128 pixel quadrant
of a stacked SPAD quanta-image sensor, in IHP SG13G2. Every core cycle it takes
one pixel pair, tests each pixel's new count against its adaptive time window
with a binomial log-likelihood ratio, averages the admitted 3 x 3 neighbors
weighted by window length, and presents the Anscombe-transformed pair exactly
52 cycles later. The block is one flat level with eight 512x64 window-state
banks and two 256x32 line buffers.

![Routed layout of run M2's base, the RTL of commit 2f0e9bf](runs/final-m2.png)

## Targets and results

Commit 2f0e9bf mends the AHB slave's handling of the core reset
(`doc/design_review.rst`, row A1), and run M2 lays both steppings out again
from it (`runs/make-m2.rst`). Both steppings of the present RTL are signed
off. Sign-off's full run on M2's base ends `SIGNOFF PASS chowan_dnr-base:
29 passed` at 115 MHz, and its run on the ECO stepping, five sizing rounds
and two relocation rounds on that base, ends `SIGNOFF PASS chowan_dnr-eco:
30 passed` at 120 MHz (`runs/signoff-m2.rst`). Each figure names its run and
commit; the runs are listed in `runs/index.rst`.

| Target | Required | Base, 115 MHz | ECO, 120 MHz | Run |
|---|---|---|---|---|
| Throughput | 2 pixels per cycle | 2.0 (sign-off bench 16 of 16, gatesim 24 of 24) | 2.0 (bench 16 of 16, gatesim 24 of 24) | M2 sign-off, base (62b774a) and ECO (3cd0a10) |
| Latency | 52 cycles | 52 | 52 | as above |
| Coverage | 90% of lines and branches | 99.34% lines, 98.05% branches | same RTL | M2 sign-off |
| Mutants | 85% all, 70% control | 100%, 95%; one survivor, listed below | same RTL | M2 sign-off |
| Size | about 32,000 cells (estimate) | 45,360 logic cells at NSCALES 2, the smallest scale count; the estimate is corrected to about 45,000, not a miss | same netlist | M2 sign-off; S1 |
| Core clock | 8.695 ns base, 8.333 ns ECO | met: setup +0.0749 ns at slow | met: setup +0.0124 ns at slow | M2 sign-off |
| Hold | 0 ns at every corner | met: +0.0298 ns at fast in func and in shift | met: +0.0605 ns at fast in func and in shift | M2 sign-off |
| Instances disturbed | at most 4% of the base's | -- | 620 of 63,882 (0.971%, `make eco-disturbed` PASS); the count passes at 2,555 and fails at 2,556 (`make eco-disturbed-cases`) | M2 (3cd0a10) |
| Frozen clock tree, pins, outline, logic | kept by the rounds | -- | kept: sign-off's frozen check 4 of 4, equivalence 6 of 6 | M2 ECO sign-off |
| Clocks | port skew 0.5 ns, clock slew 150 ps | port skew 0.353 ns at slow, clock slew 131.09 ps at typical | 0.355 ns, 127.64 ps | M2 sign-off |
| Macro clock lead | 0.4 to 0.6 ns | 0.422 to 0.859 ns at slow, 12 of 24 pins outside | clock tree kept | M2 (`make clock-report`) |
| Outline | about 2:1, 53% start | 2,756.64 x 1,379.70 um core, 53.00% | kept | M2's floorplan (2f0e9bf) |
| Routing | no overflow, no DRC | 0 router violations; sign-off DRC (3 of 3), LVS, antenna and routing pass | 0 router violations after each round; DRC (3 of 3), LVS, antenna and routing pass | M2 sign-off |
| Power, static IR drop | IR 5% (sign-off), 2.5% per rail (specification) | 81.10 mW; 0.341% (4.09 mV) | 84.81 mW; 0.355% (4.26 mV) | M2 sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) | M2 sign-off |

## Status

The present RTL, commit 2f0e9bf, passes sign-off's function checks and the
forced reset split simulation (`make split-sim`, 96 of 96 checks), which
fails 20 of its 96 checks on the RTL before the mend.

Its base is signed off at 115 MHz. Run M2 built it with `make`, started
from an empty build folder at commit 2f0e9bf and carried on in that folder
through the three last passes of commit fa3b359; the closing stages of
commits ed111e0 and 62b774a ran on a copy of it in a second clone
(`runs/make-m2.rst`).
Sign-off's run on the third pass's database had found setup -0.111 ns on
one lookup endpoint, shift-mode hold and removal misses at the AHB inputs
(-0.201 ns at fast), port skew 0.561 ns, clock slew 222.98 ps, two
capacitance misses and an unlisted crossing to the new `u_ahb.slave_ready`.
The closing pass (`flow/eco_close.tcl`) repairs far clock sinks again,
delays the leaves of early port registers, resizes drivers over their
capacitance limit on the extraction, puts a delay cell at the clock pin of
a register still short of setup, and sizes and repairs hold; the shift
stage (`flow/eco_shift.tcl`) repairs hold with the shift constraints
alone. The crossing is listed. Sign-off's full run on the result, with
`--record`, ends `SIGNOFF PASS chowan_dnr-base: 29 passed` (18:20 to 18:57
on 27 December, `runs/signoff-m2.rst`). Its target check, scan and reset
gate-level runs and views pass or build (`make check-targets`, `make
gate-sims`, `make views`).

The ECO stepping of the present RTL is signed off at 120 MHz. On M2's base
at 8.333 ns the final database reads -0.287 ns with 67 endpoints. The five
sizing and buffering rounds of commit 580cae8 read -0.264, -0.231, -0.254,
-0.216 and -0.217 ns on their extractions; sizing had nothing left to give,
and the worst path (a logarithm lookup of lane 0) ran about 6.2 mm through
cells whose registers lie within 2.7 mm of one another. Commit 3cd0a10 adds
two relocation rounds, which move cells of the worst paths to free sites
nearer their neighbours on the path and then buffer, size and repair hold.
They read -0.071 and +0.012 ns on their extractions, with 620 instances
disturbed (0.971%). Sign-off's run on round 7's stepping, with `--record`,
ends `SIGNOFF PASS chowan_dnr-eco: 30 passed` (setup +0.0124 ns, hold
+0.0605 ns; frozen 4 of 4, equivalence, DRC and LVS pass; 00:16 to 00:58
on 28 December, `runs/make-m2.rst`, sections 13 and 14). Its scan and reset
gate-level runs pass and its views build (`make eco-gate-sims`, `make
eco-views`).

Before the mend both steppings had been through sign-off: run M1 built the
base from a clean checkout with the scripts of commit 691c2d4 and ended
`SIGNOFF PASS chowan_dnr-base: 30 passed` (`runs/make-m1.rst`), and trial
RT7's five ECO rounds on trial E12's base reached +0.245 ns at 8.333 ns with
0.956% of the instances disturbed and passed every design check
(`runs/rounds-e12.rst`).

After the detailed route, the base's ECO runs in stages, each on the
extraction of the database before it: clock repairs, electrical, setup and
hold repairs, three last passes that resize cells for setup, buffer weak
stages and repair hold, the closing pass and the shift stage. The ECO
stepping is made by seven timing ECO rounds at 8.333 ns on the base's final
database (`make eco-rounds`). Rounds 1 to 5 place a buffer beside the weak
drivers of long wires on the worst paths, size, buffer and split loads,
take out rebuffer chains and repair hold; rounds 6 and 7 move cells of the
worst paths nearer their neighbours on the path before they buffer, size
and repair hold. Each routes its changed nets and is timed on its
extraction in both modes. They keep the base's clock tree, pins, outline
and logic. `doc/closure.rst` gives the closure by class and the
ECO rounds. `signoff/pending` is empty, since neither stepping has an open
sign-off item.

CI passed on a clean clone of 79c7f20 in 6 min 22 s (`bash .ci/run`,
`ci: 6 passed, 0 failed`). The base's figures above come from commit
62b774a's layout and the ECO stepping's from the rounds of commit 3cd0a10;
later commits change records and documents only.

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
| `make cts`, `groute`, `droute`, `eco`, `final`, `gds` | Flow through each later stage; `eco` is the ECO's clock stage and its data stage, each on the extraction of the route before it, and `final` runs the three last repair passes, the closing pass and the shift stage, each on the extraction of the route before it, before the final database, and reports setup at 8.333 ns |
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

- Thin margin at 120 MHz: the ECO stepping meets setup by +0.0124 ns; its
  worst paths are still the logarithm lookups of lane 0 (finding C2).
- Release 1.0 is not marked, because `make signoff` from one clean checkout
  of a single commit has not been run on the present RTL (next item).
  `signoff run --release` passes on both variants on the layouts described
  here (`SIGNOFF PASS chowan_dnr-base: 30 passed`, `SIGNOFF PASS
  chowan_dnr-eco: 31 passed`, 28 December, `runs/make-m2.rst`, section 15);
  DRC ran without the kit's extra rules, as sign-off does for a release of
  over 10,000 cells, and without density.
- The base's sign-off PASS comes from a build folder whose stages up to the
  third last pass were made at commit fa3b359 and then copied into a
  second clone of 62b774a, which made the closing stages and the final
  database. The scripts of the earlier stages are the same at both
  commits, and make in the second clone found their content signatures
  unchanged and did not run them again. The ECO stepping's rounds 6 and 7
  ran in a third clone, at d6d1097 with the scripts of 3cd0a10 in its
  working tree, on a copy of the second clone's build folder, where make
  found the base and rounds 1 to 5 unchanged. A `make signoff` from one
  clean checkout of a single commit with an empty build folder has not been
  run on the present RTL.
- Thin margins on M2's base: setup +0.075 ns, hold +0.030 ns at fast in
  both modes.
- Macro clock lead: 12 of M2's 24 SRAM clock pins lie outside the 0.4 to
  0.6 ns lead that the design review asked for (0.422 to 0.859 ns at slow,
  `make clock-report`); sign-off's clock group passes and the SRAM paths
  meet setup and hold, but the lead is not held after the route.
- Shift mode: the base's shift stage repairs hold with the shift
  constraints, because the test clock tap that the clock stage chose lies
  1.1 mm from the fabric multiplexer and the fabric registers arrive about
  0.19 ns after the core mean in shift mode; the tap itself was not moved.
  The ECO rounds report shift-mode hold after each route
  (`reports/roundN_shift.txt`) but do not repair it.
- `repair_design` estimates the nets that it looks at: on a routed
  database with no slew or capacitance miss it moved the estimate of setup
  by 0.26 to 0.35 ns (M2's base; round 1 of the rounds of ed111e0). The
  rounds leave it out where the extraction shows no such miss; the base's
  last passes still run it.
- The relocation rounds judge each move on the placement estimate of the
  moved cell's nets, which read long nets up to a quarter below their
  extraction; the wire penalty of 0.15 ns a mm was set from one net of the
  first round 6. `eco/relocate.tcl` repeats the reading, summary, hold and
  route steps of `eco/round.tcl` (`duplicates` lists the pair); sharing
  them would change the sources of rounds 1 to 5, which make would then
  run again.
- The detailed router writes short non-orthogonal segments to off-grid SRAM
  and block pins and refuses them when it reads them back (DRT-1010), so
  every route on a routed database routes those nets again.
- One mutant survives: `u_seq.seq_valid` without reset. It cannot be shown at
  the ports, because the clock clears the flop during any core reset of the
  specified minimum length (mutant runs on 303c447 and 2f0e9bf).
- The RTL comparison leaves 103 of 17,731 compare points (window-test `llr`
  registers) on 20,000 random cycles rather than a proof (sign-off on M2's
  base).
- Sign-off's DRC on M2's base notes that density was not checked.
