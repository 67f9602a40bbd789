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
`make image-handoff HANDOFF_IMAGE_DEF=build/r30/build/f150/graupel_pte/6_final.def
HANDOFF_IMAGE=doc/graupel_pte_f150_handoff.png` from the release's final DEF. Release 4.0's routed block is in
`doc/graupel_pte_r4_routed.png`.

**Release 4.0 is in progress**: release 3.0's function, RTL, clocks and timing in the chip's slot for one
channel, a die of exactly 1,620.00 x 810.00 um (7.7% less area), built from head under `build/r4/` with the
configurations `signoff/graupel_pte_r4.toml` and `graupel_pair_r4.toml`. Its first full pass, at 4885823,
gives **SIGNOFF PASS for graupel_pte_r4 and graupel_pair_r4** with every own check passing
(`runs/r4-first-pass.rst`; final DEF 5262d52ea99b8fc8...). The RTL is release 3.0's file for file (`make
rtl-check`). The floorplan keeps the turned capture columns and stands the ring banks back to back facing two
shared channels, with 20 um halos on the macros' pin edges and 5 um on the others (`runs/floorplan-r4.rst`,
physical notes). Its views, the closure and the release run follow; until then it is not handed off.

Two releases are handed off:

- **Release 3.0**, the 150 MHz derivative, made from commit a000640 of this checkout. Same function and
  register map as release 2.0 (revision 3, `ID` 0x00030002), clk_core at 6.666 ns, each capture buffer and the
  template store split into two 256-word macros with only the addressed half enabled, in an outline of
  1,685.88 x 842.94 um. make takes that commit from the history into `build/r30` (`make r30-TARGET`), where its
  final DEF and GDS are byte for byte those of its release run (17a2cab1de513273..., 4c48b06f1a1f91cc...), and
  `make signoff` signs it off again from there; its configurations are `signoff/graupel_pte_f150.toml` and
  `graupel_pair_f150.toml` and its views are in `views/f150/`. Its release run (`runs/release-3.0.rst`) gave
  SIGNOFF PASS for both levels, also against the release bars, and its steps run from the tree passed again
  (`runs/rebuild-check.rst`).
- **Release 2.0**, the 125 MHz block, made from commit 84a9133. make takes that commit from the history into
  `build/r20` (`make r20-TARGET`), where its final DEF is byte for byte that of its release run, and `make
  signoff` signs it off again from there (`runs/release-2.0.rst`, views in `views/r2/`).

Releases 1.0 to 1.3 are built from release 1.3's release commit 4d7212a in `build/r13` (`make r13-TARGET`, and
`make eco1`, `eco2`, `eco3` with their `-` targets). Their records are `runs/release-1.0.rst` to
`runs/release-1.3.rst`, and their views stay in `views/`, `views/eco1/`, `views/eco2/` and `views/eco3/`. `make
rebuild-check` rebuilds the final DEF and GDS of releases 1.0 to 3.0 in their trees and holds them to their
records (`runs/rebuild-check.rst`).

## Targets and results

Release 4.0's figures are from its first full pass at 4885823, release 3.0's from its release run at a000640,
release 2.0's from its own release run at 84a9133. Timing is sign-off's, on extracted parasitics with 5% OCV.

| target | specification | release 4.0, first pass | release 3.0, 150 MHz | release 2.0, 125 MHz | from |
|---|---|---|---|---|---|
| core clock, setup at slow corner (func) | 6.666 ns (4.0, 3.0), 8.0 ns (2.0), slack >= 0 | +0.369 ns | +0.414 ns | +0.471 ns | sign-off of graupel_pte |
| hold at fast corner, both modes | slack >= 0 | +0.092 ns | +0.090 ns | +0.091 ns | same |
| register clock | 40 ns, asynchronous | met in both modes, crossings listed and proved in structure | same | same | same |
| scan shift at 25 MHz | slack >= 0 | +26.325 ns setup, +0.092 ns hold | +26.701 ns, +0.090 ns | +24.749 ns, +0.091 ns | sign-off, shift mode |
| grounded-fill timing | setup at slow >= +0.10 ns, hold at fast >= 0.05 ns | +0.191 ns, +0.081 ns | +0.265 ns, +0.082 ns | +0.273 ns, +0.091 ns | `make fill-bound-pte` |
| clk_core insertion at slow corner | 1.9 to 2.7 ns | 2.029 to 2.304 ns | 2.044 to 2.274 ns | 2.186 to 2.646 ns | `make clock-insertion` |
| clk_core skew | 0.6 ns | 0.275 ns | 0.230 ns | 0.460 ns | same |
| clock transition, every clock-tree pin, each corner and mode | 0.30 ns (our constraint) | 0.218 ns at slow | 0.188 ns | 0.282 ns | `make clock-slew` |
| power on the workload | at most 22.7 mW (4.0, 3.0), 18.9 mW (2.0), the same energy a clock | 16.12 mW by sign-off, 21.89 mW by our estimate (145.9 pJ a clock) | 16.47 mW, 22.24 mW (148.2 pJ) | 15.40 mW, **19.05 mW by our estimate, open** (152.4 pJ) | sign-off power, `make power-estimate` |
| power of graupel_pair on the workload | (reported) | 33.40 mW | 34.11 mW | 31.89 mW | sign-off power of graupel_pair |
| spare cells within reach of every logic cell | 120 um to a spare gate and to a spare flop | gate 102.2 um, flop 108.3 um worst | 105.9 um, 107.1 um | 106.4 um, 111.8 um | `make spare-distance` |
| outline | 2:1, 53% at first placement, fixed at RTL freeze; 4.0: 1,620.00 x 810.00 um | 1,620.00 x 810.00 um (1,312,200 um²); **57.6% placed, open** | 1,685.88 x 842.94 um; 52.2% placed | 1,549.8 x 774.9 um; **55.6% placed, open** | sign-off goals, `make floorplan-check` |
| pins, layers | chain north and south at one x on Metal4, nothing on TopMetal2 | met | met | met | `flow/checks.tcl`, sign-off |
| port budgets (sample 3.6 ns, chain 2.8 ns, register 20 ns) | as constrained | met | met | met | sign-off sdc and slack |
| scan | eight chains, full scan | all 4,065 flops on 8 chains; the 74 spare flops on none | all 4,065; 80 spares on none | all 3,512; 60 spares on none | `make scan-sim` |
| clock gating | (plan: 80% of flops) | 97.1% of 4,065 flops | 97.1% | 97.0% of 3,512 | `make gated-flops` |
| static IR drop | 3% per rail: 2.5% in the block, 0.5% in the pair | 0.194% and 0.072% | 0.283% and 0.059% | 0.198% and 0.059% | sign-off ir, `make ir-split` |
| dropped pulses, workload of 512-sample pulses every 600 clocks | 0 | 0 | 0 | 0 | bench `test=workload` |
| first report beat after pulse end, L = 512 | at most L + 72 = 584 clocks | 442 | 442 | 438 | bench `test=workload` |
| engine free after the take | at most 2L/LANES + 88 | L + 47 (release 3.0's RTL) | L + 47 | L + 37 (549 clocks at L = 512) | engine records, design review |
| function against the previous release | equal | `rtl/` equal to release 3.0's, file for file | 17 side-by-side runs against 2.0 matched, bad inputs caught, 8 units proved | proved equal to 1.3 before the power changes | `make rtl-check`, `side-by-side`, `equivalence-r20` |
| coverage (lines, branches) | 90% each | graupel_pte 99.8% and 98.3%, graupel_pair 98.9% and 96.1% | 99.8% and 98.3%, 98.9% and 96.0% | 99.8% and 98.3%, 99.0% and 96.1% | sign-off coverage |
| mutants (all, control) | 85% and 70% | graupel_pte 27 and 20 of 30 and 20, graupel_pair 27 and 16 | 27 and 20, 27 and 16 | 28 and 20, 29 and 17 | sign-off mutants |
| gate-level runs, DRC and LVS | every run on both netlists; clean, no waiver | pass; clean at both levels | same | same | sign-off gatesim, drc, lvs |
| graupel_pair setup and hold, slow and fast, with the views | slack >= 0; 4.0: cho_ setup at slow at least +0.15 ns | +0.348 ns setup (cho_ outputs), +0.190 ns hold | +0.342 ns, +0.193 ns | +0.680 ns, +0.125 ns | sign-off of graupel_pair |
| views against flat timing at the pair | within 100 ps | chain within 3 ps; crossings into clk_reg no looser than flat | same | same | `make pair-flat` |
| TopMetal2 wide-line spacing at the pair | 5 um | 22.24 um closest | 22.24 um | 22.24 um | `make pair-tm2` |
| cells | about 31,000 placed (estimate); 4.0: at most release 3.0's 455,093 um², aim 5% less | 14,993 logic (buffers and ties aside), 435,979 um² (-4.2%) | 14,993, 455,093 um² | 13,937, 399,774 um² | sign-off size, `make cell-area` |

Done in release 4.0's first part:

- The 1,620 x 810 um floorplan: three arrangements compared through global route and the whole flow, each
  answering the last one's congestion map; the chosen one, shared_rings, has the least wire (1,489 mm) and
  global routes under 100% everywhere (`runs/floorplan-r4.rst`). Halos are 20 um on the pin edges and 5 um
  elsewhere, which the floorplan check holds with the outline's derived 57.8% utilization.
- Cell area by class at every stage beside release 3.0's (`make cell-area`, `runs/cell-area-r4.rst`): the
  flops' reset ties now share a cell up to eight loads, 20,009 um² less, and the final cell area is 4.2% under
  release 3.0's.
- graupel_pair_r4's die derived from the instances' LEF size and margins (1,704.48 x 1,697.22 um); its blocks
  stack from the north margin, which took its static drop from 0.423% to 0.072%.
- Release 3.0 built from a000640 in `build/r30`, byte for byte its release run, and its steps signed off again
  from there; the RTL check; the benches reworked so that each keeps sign-off's twelve runs, passing under
  sign-off's own bench at both levels, and locked in `tb/` (`runs/proposed-benches.rst`).

## Open

- **Release 4.0 is not handed off yet.** Its views (`views/r4/`) with their rebuilt entries, the closure and
  the release run follow the first pass.
- **Release 4.0's starting utilization.** The chip's slot fills the core outside the macros to 57.6% at first
  placement against the requirements' 53% (`floorplan_utilization_r4`); at 53% the core would need 5% more
  area than the slot gives.
- **Release 4.0's cell area** is 4.2% under release 3.0's, short of the 5% aimed at. Most hold cells left stand
  on the SRAMs' data and address pins, whose hold time at the fast corner the insertion window leaves no clock
  to absorb (physical notes, release 4.0 cell area).
- **Locked benches.** A history count that a core reset does not clear passed every run of the earlier benches,
  and so did the derivative's `window_write` stuck at 1. The benches locked in `tb/` catch both, pass on both
  releases' RTL at both levels and fail on their control patches (`make bench-parts`, `bench-parts-bad`,
  `runs/survivors-f150.rst`). They keep the design files' runs (11 at graupel_pte, 12 at graupel_pair) with the
  new checks inside them, and accept a drop only where the engine may still hold both buffers by its stated
  hold, so they also pass at one lane and with late takes without changed gaps (`runs/proposed-benches.rst`).
- **Survivors.** Release 3.0's mutant run, and release 4.0's on the same RTL, leave `u_measure.read_used0`
  never reset and `u_tmpl.read_pending[1]` stuck at 1, each equal to the RTL at every port (argued and run in
  lockstep), beside release 2.0's six.
- **One lane.** The requirements accept one alignment lane, but one lane misses the first beat's L + 72 clocks
  on the workload (827 against 586 at L = 514); every release builds two.
- **Release 2.0's power by our estimate**, 19.05 mW against 18.9 mW (`power_estimate`, a `tool:` row: sign-off's
  power check weighs each macro's enables as independent), and its **placed utilization** of 55.6% in release
  1.3's outline (`floorplan_utilization_r2`). Releases 3.0 and 4.0 meet the power goal both ways.
- **Rebuild check.** The final DEFs of releases 1.0 to 3.0 rebuild byte for byte, and release 3.0's GDS too, but
  the GDS of 1.0 and 1.1 carry their time of writing and the records of 1.2 to 2.0 give no GDS sum
  (`rebuild_gds`).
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
  `runs/proposed-benches.rst`, and release 4.0's `runs/floorplan-r4.rst`, `runs/cell-area-r4.rst` and
  `runs/r4-first-pass.rst`.
- `views/f150/` and `views/r2/`: release 3.0's and release 2.0's abstract, slow, typical and fast Liberty views
  and both levels' constraints, as handed off. `views/eco3/`, `views/eco2/`, `views/eco1/` and `views/`: the same
  for releases 1.3 to 1.0.
- `tests/bench/`: the runs of the locked benches on both releases' RTL and on their control patches, and the
  parts that each run holds.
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
| `make gds` | release 4.0's graupel_pte from synthesis through the ECO stage and the fill to `build/r4/graupel_pte/6_final.gds` | 2.5 min |
| `make views`, `make pair-final pair-gds`, `make handoff` | graupel_pte's views, graupel_pair in `build/r4/graupel_pair/` and the hand-off files in `build/r4/handoff/` | 1 min |
| `make arrangements` | the three floorplan arrangements of the 1,620 x 810 um outline placed and routed globally, with their reports and congestion maps; the chosen one's map goes to `doc/` | 2 min on three folders side by side |
| `make cell-area`, `cell-area-bad`, `weak-drivers` | the cell area by class at each stage (`CELL_AREA_BASE=` a second build beside it), and the size-1 drivers on the worst paths | seconds |
| `make rtl-check`, `rtl-check-bad` | `rtl/` against release 3.0's, file by file | seconds |
| `make side-by-side`, `equivalence-r20` and their bad inputs | the RTL beside release 2.0's, and its units proved equal to release 2.0's | 7 min |
| `make bench-lanes`, `bench-take-late` and their bad inputs | the locked graupel_pte bench on the RTL at one and two lanes, and with a take held back 31 clocks, and the same runs failing on a pulse dropped while a buffer is free | 2 min |
| `make bench-parts`, `bench-parts-bad` | every run of the locked benches on release 2.0's RTL and on `rtl/` at both levels, and the parts taken in at the lock change and the runs that hold them on their control patches | 26 s and 18 s on four processes |
| `make power-estimate` | the block's power with each macro's part from the joint states of its enables (`POWER_RUN=` a sign-off run) | 2 min |
| `make r30-TARGET`, `make r20-TARGET` | a target of release 3.0 or 2.0 in its own tree under `build/r30` or `build/r20` (`make r30-gds`, `r30-handoff`) | as in their records |
| `make r13-TARGET`, `make eco1` and the other ECO targets | a target of releases 1.0 to 1.3, in release 1.3's tree under `build/r13` | as in their records |
| `make signoff` | release 1.3's layout (the frozen start), then release 2.0's run, release 3.0's and release 4.0's | 141 min, 125 steps, on a clean clone of 8c06bb7 |
| `make release` | the handed-off configurations of releases 2.0 and 3.0 against sign-off's release bars, after `make signoff` (`RELEASE_BARS=` names some of them) | 25 min for release 3.0's two, 31 min for release 2.0's |
| `make rebuild-check` | releases 1.0 to 3.0 rebuilt in their trees, each final DEF and GDS held to its release record's SHA-256 (`rebuild-check-bad` shows it failing) | 7 to 10 min from an empty build folder |
| `make signoff-all`, `make release-all` | every release's steps and configurations, releases 1.0 to 3.0 | 190 min for releases 1.0 to 1.3 on four threads, beside other runs |

`make signoff`'s time is from its run on a clean clone of 8c06bb7 on eight threads, whose largest process held
3.38 GB (`runs/r4-first-pass.rst`), `make release`'s from release 3.0's release run, and the others from the
records named, beside other runs.

`make signoff` takes release 1.3's tree from the history and builds release 1.0's layout there, applies ECO 1 to
ECO 3 to reach release 1.3's final layout, then builds release 2.0 to GDS with its views, pair and hand-off
files, runs its proofs and side-by-side runs, signs off graupel_pte_r2 and graupel_pair_r2 and runs release
2.0's own checks. It then builds release 3.0 the same way in its tree under `build/r30`, runs its proofs
against release 2.0, the side-by-side runs and cases, the one-lane and late-take runs, signs off
graupel_pte_f150 and graupel_pair_f150 here, and runs every check of the project's own on it with the power
estimate from its own sign-off run. Last it builds release 4.0 from this checkout, signs off graupel_pte_r4
and graupel_pair_r4, and runs its own checks, the RTL check, the power estimate, the survivor cases and the
locked benches on both releases' RTL, each own check also on the bad input on which it must fail. `make signoff-all` runs each release's steps in turn, releases 1.0 to 1.3 in their own tree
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

`make handoff` writes release 4.0's hand-off files into `build/r4/handoff/`, and `make r30-handoff` and `make
r20-handoff` release 3.0's and 2.0's into their trees. Each also writes `handoff/views/`, the copies of the
abstract, the Liberty views and both levels' constraints that are committed in `views/f150/` and `views/r2/`
(release 4.0's are not committed yet). Each copy starts with a line that names
the last commit that changed the sources it is built from (`rtl`, `constraints`, `flow`, `scripts`, `tools`,
`designs`, the Makefile and `mk`) in place of the layout tool's own first line, and is otherwise the file above.
Sign-off's rebuilt check holds the committed views equal to them. A commit that changes those sources therefore
changes at least that first line, and `make views-commit` copies release 4.0's rebuilt files into `views/r4/`
to be committed.

## Testing

The test command is `make ci`. On every landing `.ci/run` installs the Debian packages that the scripts use,
checks that the EDA tools and the PDK are on the machine, and runs `make ci`, which fails when any of its steps
fails. The function checks run in one lane and release 4.0's flow with the checks that read it in another,
side by side. A step that needs the placement fails unrun once the place step has failed. Each step writes its
log to `build/ci/logs/`.

| step | passes when |
|---|---|
| r20-tree, r30-tree | release 2.0's and release 3.0's release commits are in the checkout's history and are extracted into `build/r20` and `build/r30` |
| functions | the sign-off checks lock, design, bench, coverage and mutants pass for graupel_pte_r4 and graupel_pair_r4 (release 4.0) and graupel_pte_r2 and graupel_pair_r2 (release 2.0, on its own RTL from `build/r20`), the four side by side on two threads each |
| rtl-check, rtl-check-bad | every file of `rtl/` equals release 3.0's or is listed with its reason in the physical notes, and the check fails on a copy with one file changed and one added |
| place | release 4.0's graupel_pte is synthesized and placed with no unconstrained endpoint, unmatched constraint, illegal macro or open supply |
| equivalence | the placed netlist, with its scan chains stitched and held in functional mode, is proved equal to the RTL |
| early-graupel_pte, early-graupel_pair | the early sign-off passes on the placed graupel_pte_r4, and on graupel_pair_r4 over views of that placement |
| floorplan, floorplan-bad | `scripts/check_floorplan.tcl` finds the placement and the flow's settings on their targets, the utilization on the fixed outline's derived 57.8% (a miss listed in `signoff/pending` is printed open), and fails, naming each broken target, on `tests/cases/floorplan_bad.def` |
| gated-flops, gated-flops-bad | at least 80% of the synthesized flops are behind a clock gate, and the script fails on `tests/cases/gated_flops_bad.v` |
| scan-sim, scan-sim-bad | a pattern shifts through all eight chains of the placed netlist, and chain 3 alone fails with one flop's scan enable tied low |
| fourstate, fourstate-bad | no control output of either level is unknown after reset from an unknown start, and the run fails with an unknown clock on chi_valid |

Each configuration is covered as follows:

- CI runs the function checks of release 4.0 (graupel_pte_r4, graupel_pair_r4) and of release 2.0
  (graupel_pte_r2, graupel_pair_r2), the RTL check, and takes release 4.0's graupel_pte through placement with
  the checks above. Release 3.0's RTL and benches are release 4.0's, which the RTL check holds, and its own
  function checks run in `make signoff` from its tree.
- `make signoff` builds release 1.3's layout as release 2.0's frozen start, then runs the whole sign-off and
  every own check of releases 2.0 and 3.0 from their trees and of release 4.0 from this checkout, at both
  levels, with the locked benches on both releases' RTL and the survivor cases.
- `make rebuild-check`, outside CI, rebuilds releases 1.0 to 3.0 and holds their final DEF and GDS to their
  release records.
- `make signoff-all` adds releases 1.0 to 1.3 (graupel_pte and graupel_pair, and the `_eco1`, `_eco2` and
  `_eco3` configurations of both levels) in release 1.3's tree: ECO 1's and ECO 3's patches applied as steps of
  their own, and a whole sign-off of each configuration, whose bench, coverage and mutants run on that
  release's own RTL and bench.

`.ci/run` on a clean clone of d45feb2 (release 4.0's first-pass sources), with an empty `HOME`, passed all 19
steps in 17 minutes, nearly all of it the functions step (997 s) with the layout lane beside it. The same
clone then rebuilt both levels of release 4.0 (`make gds views pair-final pair-gds`), whose final DEF and GDS
equal those of the first pass byte for byte. `make signoff` on a clean clone of 8c06bb7 passed all 125 steps in
141 minutes, with SIGNOFF PASS for the six configurations of releases 2.0, 3.0 and 4.0.

The tool that runs each step is listed in `tools/README.rst`.
