# graupel-pte

graupel-pte is the pulse-parameter template test engine of one receive channel of a radar pulse analyzer. It
forms the envelope of the channelizer's two samples per clock, captures each pulse into one of two buffers,
measures rise time, width, droop and overshoot, tests the pulse against a mask template, and sends a 20-word
record down a credit-based report chain that runs through four abutted copies of the block. It is hardened as
a macro in IHP SG13G2 (`graupel_pte`), at 125 MHz with seven SRAM macros and, for a 300 MSPS channelizer, at
150 MHz with ten 256-word macros. A second level abuts two copies (`graupel_pair`) to close the chain and to
compare the macro's timing views against flat timing.

![graupel_pte, release 3.0, after routing](doc/graupel_pte_f150_handoff.png)

The picture is the newest layout that is handed off, release 3.0's graupel_pte (1,685.88 x 842.94 um), drawn by
`make image-handoff HANDOFF_IMAGE_DEF=build/f150/graupel_pte/6_final.def
HANDOFF_IMAGE=doc/graupel_pte_f150_handoff.png` from the release run's final DEF.

Two releases are handed off:

- **Release 3.0**, the 150 MHz derivative, made from commit a000640 of this checkout. Same function and
  register map as release 2.0 (revision 3, `ID` 0x00030002), clk_core at 6.666 ns, each capture buffer and the
  template store split into two 256-word macros with only the addressed half enabled, and an outline of its
  own, frozen with its RTL. It builds under `build/f150/`, its configurations are `signoff/graupel_pte_f150.toml`
  and `graupel_pair_f150.toml`, and its views are in `views/f150/`. The release run (`make signoff
  SIGNOFF_ARGS=--record` on a clean clone with `build/` empty, then `make release`, recorded in
  `runs/release-3.0.rst` and `runs/signoff.csv`) gave **SIGNOFF PASS for graupel_pte_f150 and
  graupel_pair_f150**, both also against the release bars of `make release` (31 checks each), and every own
  check passed: 91 steps in 107 minutes, none failed. Its final DEF's SHA-256 is 17a2cab1de513273...
- **Release 2.0**, the 125 MHz block, made from commit 84a9133. make takes that commit from the history into
  `build/r20` (`make r20-TARGET`), where its final DEF is byte for byte that of its release run, and `make
  signoff` signs it off again from there (`runs/release-2.0.rst`, views in `views/r2/`).

Releases 1.0 to 1.3 are built from release 1.3's release commit 4d7212a in `build/r13` (`make r13-TARGET`, and
`make eco1`, `eco2`, `eco3` with their `-` targets). Their records are `runs/release-1.0.rst` to
`runs/release-1.3.rst`, and their views stay in `views/`, `views/eco1/`, `views/eco2/` and `views/eco3/`. `make
rebuild-check` rebuilds the final DEF and GDS of releases 1.0 to 2.0 in their trees and holds them to their
records (`runs/rebuild-check.rst`).

## Targets and results

Release 3.0's figures are from its release run at a000640, release 2.0's from its own release run at
84a9133. Timing is sign-off's, on extracted parasitics with 5% OCV.

| target | specification | release 3.0, 150 MHz | release 2.0, 125 MHz | from |
|---|---|---|---|---|
| core clock, setup at slow corner (func) | 6.666 ns (3.0), 8.0 ns (2.0), slack >= 0 | +0.414 ns | +0.471 ns | sign-off of graupel_pte |
| hold at fast corner, both modes | slack >= 0 | +0.090 ns | +0.091 ns | same |
| register clock | 40 ns, asynchronous | met in both modes, crossings listed and proved in structure | same | same |
| scan shift at 25 MHz | slack >= 0 | +26.701 ns setup, +0.090 ns hold | +24.749 ns, +0.091 ns | sign-off, shift mode |
| grounded-fill timing | setup at slow >= +0.10 ns, hold at fast >= 0.05 ns | +0.265 ns, +0.082 ns | +0.273 ns, +0.091 ns | `make fill-bound-pte` |
| clk_core insertion at slow corner | 1.9 to 2.7 ns | 2.044 to 2.274 ns | 2.186 to 2.646 ns | `make clock-insertion` |
| clk_core skew | 0.6 ns | 0.230 ns | 0.460 ns | same |
| clock transition, every clock-tree pin, each corner and mode | 0.30 ns (our constraint) | 0.188 ns at slow | 0.282 ns at slow | `make clock-slew` |
| power on the workload | at most 22.7 mW (3.0), 18.9 mW (2.0), the same energy a clock | 16.47 mW by sign-off, 22.24 mW by our estimate (148.2 pJ a clock) | 15.40 mW by sign-off, **19.05 mW by our estimate, open** (152.4 pJ) | sign-off power, `make power-estimate` |
| power of graupel_pair on the workload | (reported) | 34.11 mW | 31.89 mW | sign-off power of graupel_pair |
| spare cells within reach of every logic cell | 120 um to a spare gate and to a spare flop | gate 105.9 um, flop 107.1 um worst | 106.4 um, 111.8 um | `make spare-distance` |
| outline | 2:1, 53% at first placement, fixed at RTL freeze | 1,685.88 x 842.94 um (1,421,096 um²); 52.2% placed | 1,549.8 x 774.9 um, release 1.3's; **55.6% placed, open** | sign-off goals, `make floorplan-check` |
| pins, layers | chain north and south at one x on Metal4, nothing on TopMetal2 | met | met | `flow/checks.tcl`, sign-off |
| port budgets (sample 3.6 ns, chain 2.8 ns, register 20 ns) | as constrained | met | met | sign-off sdc and slack |
| scan | eight chains, full scan | all 4,065 flops shift on 8 chains; the 80 spare flops on none | all 3,512; 60 spares on none | `make scan-sim` |
| clock gating | (plan: 80% of flops) | 97.1% of 4,065 flops | 97.0% of 3,512 | `make gated-flops` |
| static IR drop | 3% per rail: 2.5% in the block, 0.5% in the pair | 0.283% and 0.059% | 0.198% and 0.059% | sign-off ir, `make ir-split` |
| dropped pulses, workload of 512-sample pulses every 600 clocks | 0 | 0 | 0 | bench `test=workload` |
| first report beat after pulse end, L = 512 | at most L + 72 = 584 clocks | 442 | 438 | bench `test=workload` |
| engine free after the take | at most 2L/LANES + 88 | L + 47 | L + 37 (549 clocks at L = 512) | engine records, design review |
| function against the previous release | equal | 17 side-by-side runs against 2.0 matched, bad inputs caught, 8 units proved | proved equal to 1.3 before the power changes | `make side-by-side`, `equivalence-r20` |
| coverage (lines, branches) | 90% each | graupel_pte 99.8% and 98.3%, graupel_pair 98.9% and 96.0% | 99.8% and 98.3%, 99.0% and 96.1% | sign-off coverage |
| mutants (all, control) | 85% and 70% | graupel_pte 27 and 20 of 30 and 20, graupel_pair 27 and 16 | 28 and 20, 29 and 17 | sign-off mutants |
| gate-level runs, DRC and LVS | every run on both netlists; clean, no waiver | pass; clean at both levels | same | sign-off gatesim, drc, lvs |
| graupel_pair setup and hold, slow and fast, with the views | slack >= 0 | +0.342 ns setup (cho_ outputs), +0.193 ns hold | +0.680 ns, +0.125 ns | sign-off of graupel_pair |
| views against flat timing at the pair | within 100 ps | chain within 3 ps; crossings into clk_reg no looser than flat | same | `make pair-flat` |
| TopMetal2 wide-line spacing at the pair | 5 um | 22.24 um closest | 22.24 um | `make pair-tm2` |
| cells | about 31,000 placed (estimate) | 14,993 logic (buffers and ties aside), 455,093 um² | 13,937, 399,774 um² | sign-off size |

Closed in release 3.0, since its first full pass (`runs/closure-f150.rst`):

- graupel_pair's cho_ outputs: +0.342 ns of setup at slow against +0.051 ns. The chain output registers hang on
  a clock branch of their own; a faster trunk lets the registers reach their aim by padding, which sets the cho_
  outputs' hold floor; the pair feeds both clock pins from one buffer; a flop that drives an output pin gets its
  own scan tap.
- The template's read registers stand beside their macro pins (29 um against 260 um; read path +0.632 ns at
  global route against +0.369 ns), kept there by a placement weight (`runs/template-read-registers.rst`).
- The global route's tightest area (102 to 109% in u_cap0's pin channel) is down to 95%, by a limit on the
  capture channels at global placement; every route ends with no overflow, as before.
- The placement's repair had undone the shared macro tie nets, which left a Metal2 marker between two tie nets;
  they are now held, and the ECO stage routes marker nets again.
- At one lane, and with takes held back 31 clocks, the locked `registers` run fails on a legal drop that the
  bench does not allow; the bench is at fault (`runs/lanes1-registers.rst`, `runs/take-delay-31.rst`), and the
  interface notes say in which clock a released capture buffer is free again.

## Open

- **Locked benches.** A history count that a core reset does not clear passes every locked run, and so does the
  derivative's `window_write` stuck at 1. The proposed benches in `tests/bench/` catch both, pass on both
  releases' RTL at both levels and fail on their control patches (`make bench-proposed`, `bench-proposed-bad`,
  `runs/survivors-f150.rst`). They keep the design files' runs (11 at graupel_pte, 12 at graupel_pair) with the
  new checks inside them, pass under sign-off's own bench in a copy with them in `tb/`, and accept a drop only
  where the engine may still hold both buffers by its stated hold, so they also pass at one lane and with late
  takes without changed gaps (`runs/proposed-benches.rst`). They are taken into the lock after this release, and
  until then `make signoff` runs them.
- **Survivors.** Release 3.0's mutant run leaves `u_measure.read_used0` never reset and `u_tmpl.read_pending[1]`
  stuck at 1, each equal to the RTL at every port (argued and run in lockstep), beside release 2.0's six.
- **One lane.** The requirements accept one alignment lane, but one lane misses the first beat's L + 72 clocks
  on the workload (827 against 586 at L = 514); both releases build two.
- **Release 2.0's power by our estimate**, 19.05 mW against 18.9 mW (`power_estimate`, a `tool:` row: sign-off's
  power check weighs each macro's enables as independent), and its **placed utilization** of 55.6% in release
  1.3's outline (`floorplan_utilization`). Release 3.0 meets both.
- **Rebuild check.** The final DEFs of releases 1.0 to 2.0 rebuild byte for byte, but the GDS of 1.0 and 1.1 carry
  their time of writing and the records of 1.2 to 2.0 give no GDS sum (`rebuild_gds`). Release 3.0's GDS is
  written without time stamps, and its record gives its sum.
- Releases 1.2 and 1.3 miss the spare distance (`spare_distance`).

## Documents

- `doc/interface.rst`: ports, registers, record, chain protocol, resets and the outcome where requests meet.
- `doc/spec.rst`: units, memories, boundaries between units, the engine schedule.
- `doc/physical.rst` and `doc/pair.rst`: floorplan, clocking, power grid, spares and power, with their derivations.
- `doc/integration.rst`: stacking four instances in a chip, with their clocks, resets, scan, power and hand-off files.
- `doc/design_review.rst`: findings against the plan and the tests that cover them.
- `runs/runs.rst`: the table of runs and a record of each run that decided something, among them the release
  records `runs/release-1.0.rst` to `runs/release-2.0.rst`, `runs/power-baseline.rst`, `runs/power-changes.rst`,
  `runs/power-estimate.rst` and `runs/spares-r2.rst`, and release 3.0's `runs/rtl-f150-engine.rst`,
  `runs/rtl-f150-periphery.rst`, `runs/floorplan-f150.rst`, `runs/spares-clock-f150.rst`,
  `runs/sidebyside-f150.rst`, `runs/power-f150.rst`, `runs/checks-f150.rst`, `runs/f150-first-pass.rst`,
  `runs/closure-f150.rst`, `runs/template-read-registers.rst`, `runs/lanes1-registers.rst`,
  `runs/take-delay-31.rst`, `runs/survivors-f150.rst`, `runs/rebuild-check.rst`, `runs/release-3.0.rst` and
  `runs/proposed-benches.rst`.
- `views/f150/` and `views/r2/`: release 3.0's and release 2.0's abstract, slow, typical and fast Liberty views
  and both levels' constraints, as handed off. `views/eco3/`, `views/eco2/`, `views/eco1/` and `views/`: the same
  for releases 1.3 to 1.0.
- `tests/bench/`: the proposed benches, drop-in copies of the locked benches in `tb/` with the checks that the
  survivor records call for inside the locked runs, to be taken into the lock after release 3.0.
- The ECO scripts and patches of releases 1.1 to 1.3 (`eco/eco1/` to `eco/eco3/`) are in release 1.3's tree,
  `build/r13/eco/`, as make extracts it.

## Tools

Synthesis, place and route, simulation and equivalence are run by the tools named in `tools/README.rst`,
which also gives their versions. The installed `signoff` command is the project's sign-off and is needed to
run `make ci` and `make signoff`.

## Build

Each level is built from the checkout with make, and everything it writes goes under `build/`, which may be a
link to a larger disk. Stages run again only when their inputs change. Besides the tools of `tools/README.rst`,
the build runs `openroad`, `klayout`, `git` and `python3` (3.11 or later, with the `klayout` module).

The Makefile finds the kit through two environment variables, which must be set before make is run:

| variable | folder |
|---|---|
| `PDK_ROOT` | the process kits, holding `ihp-sg13g2/libs.ref` with the standard cells and SRAMs |
| `FLOW_HOME` | the `flow` folder of OpenROAD-flow-scripts, holding the `platforms/ihp-sg13g2` LEF and Liberty files |

The layout steps run on `THREADS` threads, 8 by default (`tools/tools.mk`). The committed views were built
with the default, and a rebuild with it reproduces them.

| target | result | time |
|---|---|---|
| `make gds` | the derivative's graupel_pte from synthesis through the ECO stage and the fill to `build/f150/graupel_pte/6_final.gds` | 3.3 min |
| `make views`, `make pair` | graupel_pte's views and graupel_pair in `build/f150/graupel_pair/` | 0.7 min |
| `make arrangements` | the three floorplan arrangements placed and routed globally, with their reports and congestion maps | as in its record |
| `make side-by-side`, `equivalence-r20` and their bad inputs | the derivative's RTL beside release 2.0's, and its units proved equal to release 2.0's | 7 min |
| `make bench-lanes`, `bench-take-late` and their bad inputs | the proposed graupel_pte bench on the RTL at one and two lanes, and with a take held back 31 clocks, and the same runs failing on a pulse dropped while a buffer is free | 2 min |
| `make bench-proposed`, `bench-proposed-bad` | every run of the proposed benches on release 2.0's and the derivative's RTL at both levels, and the new checks and the runs that hold them on their control patches | 39 s and 25 s on four processes |
| `make power-estimate` | the block's power with each macro's part from the joint states of its enables (`POWER_RUN=` a sign-off run) | 2 min |
| `make r20-TARGET` | a target of release 2.0 in its own tree under `build/r20` (`make r20-gds`, `r20-handoff`) | as in its record |
| `make r13-TARGET`, `make eco1` and the other ECO targets | a target of releases 1.0 to 1.3, in release 1.3's tree under `build/r13` | as in their records |
| `make signoff` | release 1.3's layout (the frozen start), then release 2.0's run and release 3.0's | 107 min, 91 steps, in release 3.0's run |
| `make release` | the handed-off configurations of releases 2.0 and 3.0 against sign-off's release bars, after `make signoff` (`RELEASE_BARS=` names some of them) | 25 min for release 3.0's two, 31 min for release 2.0's |
| `make rebuild-check` | releases 1.0 to 2.0 rebuilt in their trees, each final DEF and GDS held to its release record's SHA-256 (`rebuild-check-bad` shows it failing) | 8 min from an empty build folder |
| `make signoff-all`, `make release-all` | every release's steps and configurations, releases 1.0 to 2.0 | 190 min for releases 1.0 to 1.3 on four threads, beside other runs |

The times of `make signoff` and `make release` are from release 3.0's run on a clean clone on eight threads, whose
largest process held 3.21 GB, and the others from the derivative's first full pass and its records, beside
other runs.

`make signoff` takes release 1.3's tree from the history and builds release 1.0's layout there, applies ECO 1 to
ECO 3 to reach release 1.3's final layout, then builds release 2.0 to GDS with its views, pair and hand-off
files, runs its proofs and side-by-side runs, signs off graupel_pte_r2 and graupel_pair_r2 and runs release
2.0's own checks. It then builds release 3.0 the same way, runs its proofs against release 2.0, the side-by-side
runs and cases, the one-lane and late-take runs, signs off graupel_pte_f150 and graupel_pair_f150, and runs
every check of the project's own on it, the power estimate from its own sign-off run, the survivor cases and
the proposed benches, each own check also on the bad input on which it must fail. `make signoff-all` runs each release's steps in turn, releases 1.0 to 1.3 in their own tree
and their sign-off here on this checkout's configurations of them. A pair's levels check reads its block's
run, so each block's run goes to `build/signoff/` under its configuration's name. No failure stops the run. It
ends with a table of the steps, their minutes and the memory of their largest process, and the failing items
of its sign-off runs, and it fails if any step failed. A configuration whose misses are all listed in
`signoff/pending` ends SIGNOFF OPEN, which completes its step. A release is signed off only when its
configurations give SIGNOFF PASS and every step passes. The run is not part of CI.

The hand-off files are taken from the routed databases:

| file | contents |
|---|---|
| `graupel_pte.gds`, `graupel_pair.gds` | layouts merged with the kit's cells and SRAMs |
| `graupel_pte.lef` | abstract, every used layer blocked over the outline |
| `graupel_pte_slow.lib`, `_typ.lib`, `_fast.lib` | timing views, one corner a session, with the 5% derates inside |
| `graupel_pte.v`, `graupel_pair.v` | final netlists |
| `graupel_pte_slow.spef`, `_typ.spef`, `_fast.spef` | the final layout extracted as sign-off extracts it, with capacitance at 1.12, 1.0 and 0.88 times nominal |
| `graupel_pte.func.sdc`, `.shift.sdc`, and the same for graupel_pair | each mode's constraints over the routed clock trees |
| `SHA256SUMS` | checksums of the files above |

`make handoff` writes the derivative's hand-off files into `build/f150/handoff/` and `make r20-handoff` release
2.0's into its tree. Each also writes `handoff/views/`, the copies of the abstract, the Liberty views and both
levels' constraints that are committed in `views/f150/` and `views/r2/`. Each copy starts with a line that names
the last commit that changed the sources it is built from (`rtl`, `constraints`, `flow`, `scripts`, `tools`,
`designs`, the Makefile and `mk`) in place of the layout tool's own first line, and is otherwise the file above.
Sign-off's rebuilt check holds the committed views equal to them. A commit that changes those sources therefore
changes at least that first line, and `make views-commit` copies the rebuilt files into `views/f150/` to be
committed.

## Testing

The test command is `make ci`. On every landing `.ci/run` installs the Debian packages that the scripts use,
checks that the EDA tools and the PDK are on the machine, and runs `make ci`, which fails when any of its steps
fails. The function checks run in one lane and the derivative's flow with the checks that read it in another,
side by side. A step that needs the placement fails unrun once the place step has failed. Each step writes its
log to `build/ci/logs/`.

| step | passes when |
|---|---|
| r20-tree | release 2.0's release commit is in the checkout's history and is extracted into `build/r20` |
| functions | the sign-off checks lock, design, bench, coverage and mutants pass for graupel_pte_f150 and graupel_pair_f150 (the derivative) and graupel_pte_r2 and graupel_pair_r2 (release 2.0, on its own RTL from `build/r20`), the four side by side on two threads each |
| place | the derivative's graupel_pte is synthesized and placed with no unconstrained endpoint, unmatched constraint, illegal macro or open supply |
| equivalence | the placed netlist, with its scan chains stitched and held in functional mode, is proved equal to the RTL |
| early-graupel_pte, early-graupel_pair | the early sign-off passes on the placed graupel_pte_f150, and on graupel_pair_f150 over views of that placement |
| floorplan, floorplan-bad | `scripts/check_floorplan.tcl` finds the placement and the flow's settings on their targets (a miss listed in `signoff/pending` is printed open), and fails, naming each broken target, on `tests/cases/floorplan_bad.def` |
| gated-flops, gated-flops-bad | at least 80% of the synthesized flops are behind a clock gate, and the script fails on `tests/cases/gated_flops_bad.v` |
| scan-sim, scan-sim-bad | a pattern shifts through all eight chains of the placed netlist, and chain 3 alone fails with one flop's scan enable tied low |
| fourstate, fourstate-bad | no control output of either level is unknown after reset from an unknown start, and the run fails with an unknown clock on chi_valid |

Each configuration is covered as follows:

- CI runs the function checks of the derivative (graupel_pte_f150, graupel_pair_f150) and of release 2.0
  (graupel_pte_r2, graupel_pair_r2), and takes the derivative's graupel_pte through placement with the checks
  above.
- `make signoff` builds release 1.3's layout as release 2.0's frozen start, then runs the whole sign-off and
  every own check of the handed-off releases, 2.0 from its tree and 3.0 from this checkout, at both levels,
  with the proposed benches and survivor cases of both releases' RTL.
- `make rebuild-check`, outside CI, rebuilds releases 1.0 to 2.0 and holds their final DEF and GDS to their
  release records.
- `make signoff-all` adds releases 1.0 to 1.3 (graupel_pte and graupel_pair, and the `_eco1`, `_eco2` and
  `_eco3` configurations of both levels) in release 1.3's tree: ECO 1's and ECO 3's patches applied as steps of
  their own, and a whole sign-off of each configuration, whose bench, coverage and mutants run on that
  release's own RTL and bench.

`.ci/run` on a clean clone of bfa1954 (release 3.0's sources and records), with an empty `HOME`, passed all 16
steps in 17 minutes, nearly all of it the functions step (996 s), with the layout lane beside it and release
3.0's release bars running on the same machine. A clean clone of 8c5c78b took 18 minutes
beside a sign-off run.

The tool that runs each step is listed in `tools/README.rst`.
