# Chowan-DNR

Chowan-DNR is the adaptive photon-count denoiser for one 64 x 128 pixel quadrant
of a stacked SPAD quanta-image sensor, in IHP SG13G2. Every core cycle it takes
one pixel pair, tests each pixel's new count against its adaptive time window
with a binomial log-likelihood ratio, averages the admitted 3 x 3 neighbors
weighted by window length, and presents the Anscombe-transformed pair exactly
52 cycles later. The block is one flat level with eight 512x64 window-state
banks and two 256x32 line buffers.

![Routed layout of run M6's base (diode stage and the guarded shift stage), the RTL of commit 2f0e9bf](runs/final-m6.png)

## Targets and results

The base of the present flow passes sign-off at 115 MHz: run M6
(`runs/make-m6.rst`) ends `SIGNOFF PASS chowan_dnr-base: 29 passed`, and
its GDS passes the stricter antenna check (`make antenna-gds`), with no
marker at an SRAM. Run M7 (`runs/make-m7.rst`) laid the same base out
again from an empty build folder and gave every compared figure of M6
again, sign-off included. The ECO stepping at 120 MHz of the present flow
is not finished (section Open items): its rounds on M7's base read
+0.004 ns after round 4 and -0.029 ns after round 5 of 7 when these
figures were written. The last
finished layout of each stepping: the base of run M7 (base flow of commit
e7cf05d, laid out under commit 5b1f40e, with M6's figures), and the
ECO stepping of run M2 (rounds of commit 3cd0a10), which passed sign-off
but was laid out before the diode stage, and whose GDS breaks the antenna
rule at two SRAM inputs (239 and 236 against 200, a measurement of M2's
GDS with the stricter deck, not repeated here since M2's build folder is
gone). Each figure names its run and commit; the runs are listed in
`runs/index.rst`.

| Target | Required | Base, 115 MHz, runs M6 and M7 (present flow) | ECO, 120 MHz, run M2 (flow before the diodes) | Run |
|---|---|---|---|---|
| Throughput | 2 pixels per cycle | 2.0 (sign-off bench 16 of 16, gatesim 24 of 24) | 2.0 (bench 16 of 16, gatesim 24 of 24) | M6 sign-off (e7cf05d); M2 ECO sign-off (3cd0a10) |
| Latency | 52 cycles | 52 | 52 | as above |
| Coverage | 90% of lines and branches | 99.34% lines, 98.05% branches | same RTL | M6 sign-off |
| Mutants | 85% all, 70% control | 100%, 95%; one survivor, listed below | same RTL | M6 sign-off |
| Size | about 32,000 cells (estimate) | 45,365 logic cells at NSCALES 2, the smallest scale count; the estimate is corrected to about 45,000, not a miss | same netlist | M5 synthesis, which M6 keeps; S1 |
| Core clock | 8.695 ns base, 8.333 ns ECO | met: +0.0928 ns at slow (M6 and M7) | met on M2: +0.0124 ns; the rounds of the present flow on M7's base: -0.029 ns after round 5 of 7 on its extraction (+0.004 ns after round 4), not finished | M6 and M7 sign-off; M2 ECO sign-off; M7 rounds 4 and 5 (be7381e) |
| Hold | 0 ns at every corner | met: +0.0419 ns at fast (shift mode +0.0635 ns) | met on M2: +0.0605 ns | as above |
| Instances disturbed | at most 4% of the base's | -- | 620 of 63,882 (0.971%) on M2's base; 1,030 of 68,236 (1.509%, the 480 diodes owed by the base among them) after round 5 on M7's base | M2 (3cd0a10); M7 round 5 (be7381e) |
| Frozen clock tree, pins, outline, logic | kept by the rounds | -- | kept on M2: frozen 4 of 4, equivalence 6 of 6 | M2 ECO sign-off |
| Clocks | port skew 0.5 ns (func), 1.2 ns (shift), clock slew 150 ps | port skew 0.410 ns (func) and 1.036 ns (shift) at slow, clock slew 117.53 ps at typical | 0.355 ns, 127.64 ps on M2 | M6 sign-off; M2 ECO sign-off |
| Electrical | Liberty's limits | met: worst slew 2.344 ns against 2.507, capacitance 294.2 fF against 300 | met on M2 | M6 sign-off |
| Antenna, router | check_antennas clean | 0 nets; sign-off's antenna check passes | clean on M2 | M6 sign-off |
| Antenna, GDS | ratio at most 200 (220 may stand) | 0 over 220; one o21ai_1 input at 200.33; none at an SRAM (`make antenna-gds` on M6; not run on M7) | **226 to 239 at two SRAM inputs** (a measurement of M2's GDS, not repeated here) | M6 (e7cf05d) |
| Outline | about 2:1, 53% start | 2,756.64 x 1,379.70 um core, 53.00% | kept | M5's floorplan, which M6 keeps |
| Routing | no overflow, no DRC | 0 router violations; sign-off DRC 3 of 3, LVS 11 of 11, routing 6 of 6 | 0 router violations; DRC 3 of 3 on M2 | M6 sign-off |
| Power, static IR drop | IR 5% (sign-off), 2.5% per rail (specification) | 81.68 mW; 0.311% (3.73 mV) | 84.81 mW; 0.355% (4.26 mV) on M2 | M6 sign-off |
| Antenna diode on each net at an SRAM | in the ECO stepping's final layout | 480 nets (691 pins) without one on M7's final database (`make diode-check`), left to the ECO rounds | no ECO stepping of the present flow yet; round 1 on M7's base added the 480, and rounds 1 to 5 left none without one | M7 (5b1f40e); M7 rounds 1 to 5 (be7381e) |
| Sign-off | SIGNOFF PASS | **PASS** (29 passed, M6 and M7) | PASS on M2's layout, which breaks the GDS antenna rule | M6 and M7 sign-off; M2 |

## Status

The present RTL, commit 2f0e9bf, passes sign-off's function checks and the
forced reset split simulation (`make split-sim`, 96 of 96 checks), which
fails 20 of its 96 checks on the RTL before the mend.

Antenna protection. The flow puts an `sg13g2_antennanp` beside each of the
ten SRAMs' 2,888 signal inputs and beside each of the 640 cell inputs that
an SRAM output drives, after the clock tree and before global routing, and
legalizes them (`flow/diodes.tcl`). On run M5 the diodes left setup at the
tree unchanged (-0.820 ns); 377 of the 3,528 landed more than 50 um from the
nearest other pin of their net, the farthest 96 um, where the rows below
the banks were full. The GDS check (`scripts/antenna_gds.py`) runs the kit's
KLayout antenna deck, made stricter at run time so that a diode or a
driver counts only from the metal that joins it; it reads each marker's
cumulative ratio, fails on one over 220 and lists those from 200 to 220.
It fails on two of four small layouts and passes the other two (`make
antenna-cases`, in CI); the kit's deck as it stands passes the layout whose
diode joins only on Metal3. On M6's final GDS it marks only one gate, the
`o21ai_1` input `_104844_/A1` at 200.33, as on M5 (PASS, 21:34 to 21:58 on
28 December).

The base (runs M5 and M6). Run M5 laid the base out from an empty build
folder with the diode stage (`runs/make-m5.rst`); its last passes reached
-0.058 ns and its closing pass +0.068 ns on its estimate, but its shift
stage's hold repair, in a session with the shift constraints alone, put a
0.73 ns delay cell on a register output that launches functional paths,
and M5's final database read -0.379 ns. Run M6 made the last stages again
on M5's closing pass. A guard stage (`flow/shift_guard.tcl`) reads that
database in the functional mode, changes nothing, and writes the
functional setup slack of each endpoint pin below 1.5 ns, the clock moves
for the shift-mode port skew and the registers whose slow clock edge may
take a buffer, each within functional setup and hold bounds. The shift
stage (`flow/eco_shift.tcl`, `flow/shift_repairs.tcl`) then times the
shift mode and repairs within them: a delay cell ahead of each endpoint
pin that misses hold (138 cells), repeaters on the three nets over the
slew limit on the extraction, bank 4's `men` and `ren` registers on a
branch of their own on an earlier tap, a buffer beside eight registers
with a slow clock edge, and a buffer at three SRAM inputs whose net gained
a load. M6's final database reads +0.093 ns and sign-off passes it
(+0.0928 ns). Two trials on the way failed sign-off's slew at an SRAM input
(M6a) and its clock slew (M6a, M6b) and led to the last two repairs.

The ECO stepping is made by seven timing ECO rounds at 8.333 ns on the
base's final database (`make eco-rounds`). Rounds 1 to 5 place a buffer
beside the weak drivers of long wires on the worst paths, size, buffer and
split loads, take out rebuffer chains and repair hold; rounds 6 and 7 move
cells of the worst paths nearer their neighbours on the path before they
buffer, size and repair hold. Each routes its changed nets and is timed on
its extraction in both modes. They keep the base's clock tree, pins,
outline and logic. A net into an SRAM input, or from an SRAM output into
a cell input, that reaches a round without its antenna diode gets one
before the moves, and so does each such net that a round's repairs make;
a round stops on a net still without one before and after its route
(`flow/sram_diodes.tcl`), and `make eco-rounds` ends with `make
eco-diode-check`. The diodes that the base owes raise the round budgets,
never past the 4% limit. On M2's base the rounds reached +0.012 ns with
620 instances disturbed (0.971%), and sign-off passed that stepping. On
M7's base (-0.269 ns at 8.333 ns) round 1 added the 480 diodes that the
base owes, and rounds 1 to 5 read -0.285, -0.428, -0.065, +0.004 and
-0.029 ns on their extractions, with 1,030 instances disturbed (1.509%);
the rounds were stopped in round 6, so the ECO stepping has no final
database, GDS, views or sign-off run yet.
`doc/closure.rst` gives the closure by class and the ECO rounds.
`signoff/pending` is empty.

The base's figures above come from run M6, made with the flow of commit
e7cf05d (`make FLOW=build/flow6 final gds` on a copy of M5's build folder),
and from run M7, the same flow from an empty build folder under commit
5b1f40e (`make final gds`), whose sign-off gave the same figures; the ECO
stepping's from run M2's rounds of commit 3cd0a10, and the rounds on M7's
base from commit be7381e. CI passed on
a clean clone of 30189c4 in 7 min 14 s beside the ECO rounds (`bash
.ci/run`, `ci: 7 passed, 0 failed`).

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
| `make ci` | Lock, design, bench, coverage and mutants in one sign-off run, scale check, reset split simulation, the GDS antenna check on four small layouts, flow to global placement, target check and early sign-off on it |
| `make place` | Flow through detailed placement, with timing at 8.695 and 8.333 ns |
| `make cts`, `diodes`, `groute`, `droute`, `eco`, `final`, `gds` | Flow through each later stage; `diodes` puts an antenna diode beside each SRAM input and each cell input that an SRAM drives; `eco` is the ECO's clock stage and its data stage, each on the extraction of the route before it, and `final` runs the three last repair passes, the closing pass, the guard stage (functional bounds, no edits) and the shift stage, each on the extraction of the route before it, before the final database, and reports setup at 8.333 ns |
| `make eco-rounds` | The timing ECO rounds at 8.333 ns on the final database, each timed on its extraction in both modes, with the count of disturbed instances |
| `make antenna-gds`, `make eco-antenna-gds` | The antenna rules on each stepping's GDS with the SRAMs' layouts, the kit's deck changed so that a diode or driver counts only from the metal that joins it (`scripts/antenna_gds.py`, about 25 minutes); fails on a ratio over 220 and lists those from 200 to 220 |
| `make antenna-cases` | That check on four small layouts: two must fail, two must pass |
| `make diode-check`, `make eco-diode-check` | The antenna diode on each net into an SRAM input and into a cell input that an SRAM output drives, on each stepping's final database (`scripts/diode_check.tcl`); fails on a net without one and lists pins whose nearest diode lies beyond 100 um |
| `make diode-check-cases` | That check on the ECO stepping's final database, which must pass, and on a copy without the diodes of one SRAM input's net, which must fail and name the net |
| `make eco-disturbed` | Instances that the ECO rounds added, resized, moved or removed, against the 4% limit |
| `make eco-disturbed-cases` | The count on two copies of the base: at the limit it must pass, one cell over it must fail |
| `make clock-report` | Insertion delay and skew within each clock at slow and fast, trunk registers and the SRAM clock lead |
| `make path-report` | The worst ten setup paths of the extracted route beside the same endpoints after the tree and after global routing |
| `make wire-rc` | Wire RC fitted to the routed design's own extraction (`flow/wire_rc.tcl`, generated) |
| `make views`, `make eco-views` | Hand-off views of each stepping: GDS, LEF, timing models and SPEF at slow and fast, netlist, SDC of each mode |
| `make signoff` | Both steppings to GDS with their views, the target check, the gate-level simulations, the GDS antenna check, the disturbed-instance count, the diode check and its cases, and a full sign-off run of each variant |
| `make check-floorplan` | Floorplan and scan target check on the placed database |
| `make power-sources` | Rewrite the supply feed points from the power grid |
| `make split-sim` | The RTL with the core-reset flag and the fabric reset forced to resolve apart at an `hclk` edge |
| `make model-check` | Window-scale means against true rates at NSCALES 2, 3 and 4 |
| `python3 model/gen_cases.py` | Regenerate the bench cases after a change of `NSCALES` |

A stage reruns only when the content of its inputs changes. `build/` holds all
results and is not part of the repository. The level is flat, so no timing
script across a hierarchy is needed.

## Open items

- The ECO stepping of the present flow is not finished and not signed
  off: the rounds of commit be7381e on run M7's base read +0.004 ns on
  the extraction of round 4 (no endpoint below 0) and -0.029 ns on round
  5's (2 endpoints), and were stopped in round 6 of 7. Not run on it yet:
  rounds 6 and 7, the
  final database and GDS, `make eco-diode-check`, `make eco-antenna-gds`,
  `make eco-disturbed`, `make diode-check-cases`, `make eco-views`, `make
  eco-gate-sims` and the ECO variant's sign-off. The last ECO layout that
  passed sign-off, run M2's (rounds of 3cd0a10), breaks the antenna rule
  in its GDS at two SRAM inputs (239 and 236 against 200), and the last
  finished base is run M7's (base flow of e7cf05d).
- The base's final database has 480 nets (691 pins: 683 SRAM inputs and 8
  cell inputs that an SRAM drives) without an antenna diode: the base's
  last passes put a buffer ahead of those pins, and the diode stays on the
  net ahead of it (`make diode-check` on M7 fails). M6's GDS, whose every
  compared figure M7 repeats, passed the GDS antenna check with no marker
  at an SRAM (not run on M7's GDS); the base
  is not laid out again, and the ECO rounds add the 480 diodes.
- `make diode-check-cases` reads the ECO stepping's final database by
  default, which does not exist yet. On M7's diode-stage database
  (`DIODE_CASE_DB=build/flow/diodes.odb`) it passed the database and
  failed the copy, naming the net (2 pins).
- Antennas on the GDS are not judged by sign-off. Its antenna check runs
  `check_antennas`, which sees of an SRAM only what its LEF states, and its
  DRC runs the kit's antenna deck, which counts any diffusion on a net
  however high the metal that joins it. `make antenna-gds` and `make
  eco-antenna-gds` stand in, as part of `make signoff`; they are not in CI
  (about 25 minutes each), which runs the same script on four small
  layouts. The row cannot stand in `signoff/pending`, which takes only
  sign-off's own checks, and a row under a check that passes must be
  removed. On M6's final GDS one gate stands from 200 to 220:
  `_104844_/A1` (`sg13g2_o21ai_1`) at 200.33, with no diode on its net and
  its driver joined only above Metal4.
- Thin margins on M6's base: setup +0.0928 ns, hold +0.0419 ns at fast,
  data slew 2.344 ns against 2.507 and capacitance 294.2 fF against 300 at
  slow.
- The shift stage's moves rest on the guard stage's reading of the closing
  pass, not on a functional timing after the shift stage's own route: the
  final database and sign-off time both modes after it (M6: both pass).
- The clock moves of the ECO stage and the closing pass (`retap_late_port_leaves`,
  `flow/eco_repairs.tcl`) take an ungated tap without checking whether the
  leaf sits behind a clock gate, as the guard stage now does; sign-off's
  equivalence check, which proves each register's clock against the
  netlist (4,842 of 4,842 on M6), would show a leaf moved past its gate.
- Diode placement: 377 of the 3,528 diodes of M5's diode stage lie more
  than 50 um from the nearest other pin of their net (farthest 96 um),
  where the rows below the banks were full; on M7's final database 33
  pins have their nearest diode more than 100 um away (farthest 147.5 um,
  `make diode-check`). The GDS check passed M6's; a later route could
  join such a diode only above the pin's layer.
- Macro clock lead: 12 of M2's 24 SRAM clock pins lie outside the 0.4 to
  0.6 ns lead that the design review asked for (0.422 to 0.859 ns at slow,
  `make clock-report`); not measured on M5 or M6.
- Release 1.0 is not marked: the ECO stepping of the present flow is not
  signed off.
- Shift mode: the test clock tap that the clock stage chose lies about
  1.1 mm from the fabric multiplexer (run M2), and the shift stage mends
  hold at the endpoints rather than moving it.
- `repair_design` estimates the nets that it looks at: on a routed
  database with no slew or capacitance miss it moved the estimate of setup
  by 0.26 to 0.35 ns (M2's base; round 1 of the rounds of ed111e0). The
  rounds leave it out where the extraction shows no such miss; the base's
  last passes still run it.
- The relocation rounds judge each move on the placement estimate of the
  moved cell's nets, which read long nets up to a quarter below their
  extraction; the wire penalty of 0.15 ns a mm was set from one net of M2's
  first round 6. `eco/relocate.tcl` repeats the reading, summary, hold and
  route steps of `eco/round.tcl` (`duplicates` lists the pair).
- The detailed router writes short non-orthogonal segments to off-grid SRAM
  and block pins and refuses them when it reads them back (DRT-1010), so
  every route on a routed database routes those nets again.
- One mutant survives: `u_seq.seq_valid` without reset. It cannot be shown at
  the ports, because the clock clears the flop during any core reset of the
  specified minimum length (mutant runs on 303c447 and 2f0e9bf).
- The RTL comparison leaves 103 of 17,731 compare points (window-test `llr`
  registers) on 20,000 random cycles rather than a proof (sign-off on M2's
  base).
- Sign-off's DRC notes that density was not checked.
