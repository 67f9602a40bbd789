# graupel-pte

graupel-pte is the pulse-parameter template test engine of one receive channel of a radar pulse analyzer. It
forms the envelope of the channelizer's two samples per clock, captures each pulse into one of two buffers,
measures rise time, width, droop and overshoot, tests the pulse against a mask template, and sends a 20-word
record down a credit-based report chain that runs through four abutted copies of the block. It is hardened
as a macro in IHP SG13G2 at 125 MHz with seven SRAM macros (`graupel_pte`), and a second level abuts two
copies (`graupel_pair`) to close the chain and compare the macro's timing views against flat timing.

![graupel_pte, release 1.3, after routing](doc/graupel_pte_handoff.png)

The picture is the layout that is handed off, release 1.3's graupel_pte, drawn by `make image-handoff` from its
final DEF.

This is **release 1.3**, made from commit 4d7212a. It is release 1.2 with ECO 3 applied to its signed-off
layout in the metal layers alone: STATUS bit 5, CLIPPED, tells the host that the envelope saturated, and `ID`
reads 0x00030002 (register revision 3, `doc/interface.rst`). Sixteen spare cells of release 1.2's pool carry
the change, one spare flop among them, and every cell, filler and base layer stays as released
(`doc/physical.rst`, section Metal-only ECO, and `runs/eco3-clipped.rst`). Releases 1.0 to 1.2 stay
buildable: `make gds` builds release 1.0, `make eco` applies ECO 1 to it (release 1.1), `make eco2` ECO 2 to
that (release 1.2) and `make eco3` ECO 3 to release 1.2's final database. The release run (`make signoff
SIGNOFF_ARGS=--record` on a clean clone with `build/` empty, then the release bars of `make release`, recorded
in `runs/release-1.3.rst` and `runs/signoff.csv`) gave **SIGNOFF PASS for graupel_pte_eco3 and
graupel_pair_eco3**, also against the release bars. The hand-off is release 1.3 (`make eco3-handoff`, views in
`views/eco3/`).

ECO 3 added, removed, resized and moved no cell (its targets: 0 each) and changed the wires of 55 nets
(target 70). Sign-off's frozen check holds the base layers, ports, pins, outline, clock tree, TopMetal1 and
TopVia1 unchanged. The masks that change are Metal1 to Metal5 and Via1 to Via4 (`make eco3-masks`). Every
source that the change reads was proved equal to its release 1.2 RTL expression before the ECO started
(`make eco3-sources`).

Release 1.3 is **not complete on one target of its own**, which it inherits from release 1.2: the spare flops
do not reach every logic cell within 120 um. The band between the ring pairs has no free stretch long enough for
a flop, and no ECO may move a released cell, so the farthest logic cell is 222.5 um from a spare flop (the spare
gates reach 107.2 um). The item stands in `signoff/pending`, and the spare distance check fails in the release
run, the only own check that does. Releases 1.0 (commit d4785ff), 1.1 (e59e94e) and 1.2 (05e6d6e) have their
records in `runs/release-1.0.rst` to `runs/release-1.2.rst`, and their views stay in `views/`, `views/eco1/`
and `views/eco2/`.

## Targets and results

Figures are from each release's run: release 1.3's (`runs/release-1.3.rst`), release 1.2's and release
1.1's for releases 1.1 and 1.0 (`runs/release-1.2.rst`, `runs/release-1.1.rst`), but for the grounded-fill
bounds of releases 1.1 and 1.0, which are from `runs/fill2-bound.rst`. Timing is sign-off's, on extracted
parasitics with 5% OCV. Where a figure of our own checks names a make target of release 1.2, release 1.3 has
the same target with `eco3`.

| target | specification | release 1.3 | release 1.2 | release 1.1 | release 1.0 | from |
|---|---|---|---|---|---|---|
| core clock, setup at slow corner (func) | 8.0 ns, slack >= 0 | +0.152 ns | +0.153 ns | +0.153 ns | +0.468 ns | sign-off of graupel_pte |
| hold at fast corner, both modes | slack >= 0 | +0.081 ns | +0.081 ns | +0.081 ns | +0.082 ns | sign-off of graupel_pte |
| register clock | 40 ns, asynchronous | met in both modes, crossings listed and proved in structure | same | same | same | sign-off of graupel_pte |
| scan shift at 25 MHz | slack >= 0 | +25.074 ns setup, +0.081 ns hold | +25.074 ns setup, +0.081 ns hold | +25.076 ns, +0.081 ns | +25.059 ns, +0.082 ns | sign-off of graupel_pte, shift mode |
| clk_core insertion at slow corner | 1.9 to 2.7 ns | 2.178 to 2.635 ns, the used flop and 59 spare flops among the sinks | 2.175 to 2.632 ns, 60 spare flops among the sinks | 2.175 to 2.631 ns | 2.172 to 2.620 ns | `make eco2-clock-insertion` and the same for each release |
| clk_core skew | 0.6 ns | 0.457 ns (registers 0.161 ns spread) | 0.457 ns (registers 2.561 ns mean, 0.161 ns spread) | 0.456 ns | 0.448 ns | same |
| clock transition, every clock-tree pin, each corner and mode | 0.30 ns (our constraint) | 0.188 ns at slow | 0.188 ns at slow | 0.188 ns at slow | 0.185 ns at slow | `make eco2-clock-slew` and the same for each release |
| grounded-fill timing of the layout that ships | setup at slow >= 0, hold at fast >= 0.05 ns (our check) | +0.022 ns, +0.081 ns | +0.023 ns, +0.081 ns | +0.022 ns, +0.081 ns | +0.239 ns, +0.082 ns | `make fill-bound-eco2`, `-eco1`, `-pte` |
| spare cells within reach of every logic cell | 120 um to a spare gate and to a spare flop (plan) | pool left: gate 107.2 um worst; **flop 222.5 um worst: missed, pending** | gate 107.2 um worst, 44.8 um mean; **flop 222.5 um worst, 55.4 um mean: missed, pending** | no spares | no spares | `make spare-distance-eco2` |
| port budgets (sample 3.6 ns, chain 2.8 ns, register 20 ns) | as constrained | met | met | met | met | sign-off sdc and slack |
| outline | 2:1, 53% at first placement | unchanged | 1,549.8 x 774.9 um, unchanged | unchanged | 1,549.8 x 774.9 um, 53.2% | sign-off frozen, `make floorplan-check` |
| pins, layers | chain north and south at one x on Metal4, nothing on TopMetal2 | unchanged | unchanged | unchanged | met | sign-off frozen, `flow/checks.tcl` |
| scan | eight chains, full scan | 481 to 483 flops on each of chains 0 to 6 (the used flop on chain 5), 86 on chain 7, all shift; unused spares on none | 481 to 482 flops on each of chains 0 to 6, 86 on chain 7, all shift; the 60 spare flops on none | same but for the spares | same | `make eco2-scan-sim` and the same for each release |
| clock gating | (plan: 80% of flops) | 90.7% of 3,460 flops, unused spares left out | 90.7% of 3,459 flops, spares left out | 90.7% | 90.7% | `make eco2-gated-flops` and the same for each release |
| static IR drop | 3% per rail, 2.5% in the block, 0.5% in the pair | 0.270% and 0.059% | 0.269% and 0.059% | 0.269% and 0.059% | 0.258% and 0.059% | sign-off ir, `make eco2-ir-split` and the same for each release |
| dropped pulses, workload of 512-sample pulses every 600 clocks | 0 | 0 | 0 | 0 | 0 | bench `test=workload` |
| first report beat after pulse end, L = 512 | at most L + 72 = 584 clocks | 438 | 438 | 438 | 438 | bench `test=workload` |
| coverage (lines, branches) | 90% each | graupel_pte 99.8% and 99.5%, graupel_pair 98.6% and 97.2% | graupel_pte 99.8% and 99.5%, graupel_pair 98.6% and 97.1% | same | graupel_pte 100% and 99.8%, graupel_pair 99.1% and 97.4% | sign-off coverage |
| mutants (all, control) | 26 of 30, 14 of 20 | graupel_pte 29 and 20, graupel_pair 29 and 18 | graupel_pte 29 and 20, graupel_pair 29 and 18 | same | same | sign-off mutants |
| gate-level runs | every run on both netlists | pass | pass | pass | pass | sign-off gatesim |
| DRC and LVS | clean, no waiver | clean at both levels, density rules at the pair | clean at both levels, density rules at the pair | same | same | sign-off drc, lvs |
| graupel_pair setup and hold, slow and fast, with the views | slack >= 0 | +0.996 ns setup, +0.154 ns hold | +0.994 ns setup, +0.156 ns hold | +0.973 ns, +0.162 ns | +0.646 ns, +0.140 ns | sign-off of graupel_pair |
| chain timing from the views against flat | within 100 ps | within 3 ps | within 3 ps | within 3 ps | within 3 ps | `make eco2-pair-flat` and the same for each release |
| TopMetal2 wide-line spacing at the pair | 5 um | 22.24 um closest | 22.24 um closest | 22.24 um closest | 22.24 um closest | `make eco2-pair-tm2` and the same for each release |
| cells | about 31,000 placed (estimate), at most 42,000 (limits) | 21,566 placed, 13,475 logic in the patched RTL's netlist | 21,566 placed, 13,416 logic | 21,201 placed, 13,416 logic | 20,837 placed, 13,162 logic | sign-off placement and size |
| power on the workload | (not a target) | 21.03 mW | 21.02 mW | 20.94 mW | 20.92 mW | sign-off power |

The outline is smaller than the plan's because synthesis gives about 60% of the estimated cell area; the
count at both lane counts and the choice of two lanes are in `runs/lanes.rst`.

Closed in release 1.3:

- The host can see that the envelope saturated: STATUS bit 5, CLIPPED, sticky until a write of 1 or a core
  reset, and `ID` revision 3 (`doc/interface.rst`, section Clipped envelope).
- The first metal-only change, made from the spare pool: a difference against the released netlist, from
  sources proved equal to their RTL expressions, with no cell added, moved, removed or resized, the clock tree
  unchanged, and every endpoint within 5 ps of release 1.2 or at least 0.15 ns of setup.
- A mask report for the mask order (`make eco3-masks`), the README's picture of the handed-off layout, and the
  pool script without its header (`runs/eco2-spares.rst`).

Closed in release 1.2: the spare pool, the fill's timing bound as an own check of `make signoff`, and the worst
paths of the handed-off release with cause and next step. Closed in release 1.1: counters that a host can take
per measurement interval without a core reset.

Still open:

- The spare flops' reach, above.
- Metal5 and Via4 are not held in release 1.3: the detailed router laid branches there although the global
  route had no room on them (`runs/eco3-clipped.rst`).
- The bench cannot tell at the ports whether a clip in the clock of a clearing write keeps CLIPPED set, since
  the specification gives no latency that pins that clock down. The RTL gives the clip priority, and
  sign-off's equivalence holds the layout to the RTL.
- One survivor at graupel_pte and three at graupel_pair, which change no output that the specification
  defines; the reasons are in `runs/release-1.1.rst`.
- Setup at slow is +0.152 ns on ECO 1's counter path from the register crossing, and +0.022 ns with the fill
  grounded. It is positive at every corner.
- The timing views are 0.84 ns optimistic at slow on `rst_core_n`'s crossing into `clk_reg`
  (`doc/integration.rst`, known limits).
- `make signoff-all` and `make release-all` now cover all four releases but were not run for release 1.3; the
  configurations of releases 1.0 to 1.2 are unchanged since their own release runs.

## Documents

- `doc/interface.rst`: ports, registers, record, chain protocol, resets and the outcome where requests meet.
- `doc/spec.rst`: units, memories, boundaries between units, the engine schedule.
- `doc/physical.rst` and `doc/pair.rst`: floorplan, clocking, power grid and their derivations.
- `doc/integration.rst`: stacking four instances in a chip, with their clocks, resets, scan, power and hand-off files.
- `doc/design_review.rst`: findings against the plan and the tests that cover them.
- `eco/eco1/`: ECO 1, the RTL, model and bench patches and the script that applies the change to release
  1.0's layout. `eco/eco2/`: ECO 2, the script that adds the spare pool to release 1.1's layout. `eco/eco3/`:
  ECO 3, the RTL, model and bench patches, the sources with their search and proof, and the script that makes
  the change from spares in metal on release 1.2's layout.
- `runs/runs.rst`: the table of runs and a record of each run that decided something, among them
  `runs/release-1.0.rst`, `runs/functional-eco1.rst`, `runs/release-1.1.rst`, `runs/eco2-spares.rst`,
  `runs/release-1.2.rst`, `runs/eco3-clipped.rst` and `runs/release-1.3.rst`.
- `views/eco3/`: release 1.3's abstract, slow, typical and fast Liberty views and both levels' constraints, as
  handed off. `views/eco2/`, `views/eco1/` and `views/`: the same for releases 1.2, 1.1 and 1.0.

## Tools

Synthesis, place and route, simulation and equivalence are run by the tools named in `tools/README.rst`,
which also gives their versions. The installed `signoff` command is the project's sign-off and is needed to
run `make ci` and `make signoff`.

## Build

Each level is built from the checkout with make, and everything it writes goes under `build/`, which may be a
link to a larger disk. Stages run again only when their inputs change. The tool behind each step, and its
version, is listed in `tools/README.rst`. Besides those tools, the build runs `openroad`, `klayout` and
`python3` (3.11 or later, with the `klayout` module).

The Makefile finds the kit through two environment variables, which must be set before make is run:

| variable | folder |
|---|---|
| `PDK_ROOT` | the process kits, holding `ihp-sg13g2/libs.ref` with the standard cells and SRAMs |
| `FLOW_HOME` | the `flow` folder of OpenROAD-flow-scripts, holding the `platforms/ihp-sg13g2` LEF and Liberty files |

Without them the first stage stops with `cat: /platforms/ihp-sg13g2/lib/...: No such file or directory`.
The layout steps run on `THREADS` threads, 8 by default (`tools/tools.mk`). The committed views in `views/`
were built with the default, and a rebuild with it reproduces them.

| target | result | time |
|---|---|---|
| `make gds` | graupel_pte from synthesis through the ECO stage and the fill to `build/graupel_pte/6_final.gds` | 2 min |
| `make views` | graupel_pte's LEF abstract and its slow, typical and fast Liberty views, in `build/graupel_pte/views/` | 18 s |
| `make pair` | graupel_pair to `build/graupel_pair/5_final.gds`, its TopMetal2 spacing, and chain timing with the views against flat timing | 17 s |
| `make handoff` | the hand-off files of both levels in `build/handoff/`, and the copies of the views kept in `views/` | 3 s |
| `make eco` | ECO 1 on release 1.0's final layout, to `build/eco1/graupel_pte/6_final.odb` (its synthesis, cones and script) | 1.4 min |
| `make eco1-gds`, `make eco1-views` | the ECO's GDS, corner parasitics and views, in `build/eco1/graupel_pte/` | 30 s |
| `make eco1-pair` | graupel_pair on the ECO's block, in `build/eco1/graupel_pair/` | 15 s |
| `make eco1-handoff`, `make eco1-views-commit` | release 1.1's hand-off files in `build/eco1/handoff/`, and the copies of its views kept in `views/eco1/` | 5 s |
| `make eco1-checks` | every check of our own on release 1.1, each with its bad input | 45 s |
| `make eco2`, `make eco2-gds`, `make eco2-views` | ECO 2 on release 1.1's final layout, to `build/eco2/graupel_pte/6_final.odb`, and its GDS, corner parasitics and views | 1.1 min |
| `make eco2-pair` | graupel_pair on ECO 2's block, in `build/eco2/graupel_pair/` | 12 s |
| `make eco2-handoff`, `make eco2-views-commit` | release 1.2's hand-off files in `build/eco2/handoff/`, and the copies of its views kept in `views/eco2/` | 6 s |
| `make eco2-checks` | every check of our own on release 1.2, each with its bad input, with the grounded-fill bound and the spare distance | 1.9 min |
| `make eco3-sources` | release 1.2's nets that ECO 3 reads, proved equal to their RTL expressions | 6 s |
| `make eco3`, `make eco3-gds`, `make eco3-views` | ECO 3 on release 1.2's final layout, to `build/eco3/graupel_pte/6_final.odb`, and its GDS, corner parasitics and views | 1.9 min |
| `make eco3-synth` | the patched RTL's netlist, the synthesized netlist of record for release 1.3 | 3 s |
| `make eco3-pair` | graupel_pair on ECO 3's block, in `build/eco3/graupel_pair/` | 12 s |
| `make eco3-handoff`, `make eco3-views-commit` | release 1.3's hand-off files in `build/eco3/handoff/`, and the copies of its views kept in `views/eco3/` | 6 s |
| `make eco3-checks` | every check of our own on release 1.3, each with its bad input | 2.3 min |
| `make eco3-masks` | the GDS layers in which release 1.3 differs from release 1.2, with their areas | 1.8 min |
| `make signoff` | the release run of release 1.3 below | 40 min |
| `make release` | release 1.3's two configurations against sign-off's release bars, after `make signoff` | 21 min |
| `make signoff-all`, `make release-all` | the same for all four releases, eight configurations | not run for release 1.3 (release 1.2's `make signoff-all` took 77 min on built layouts) |

The times of the first five targets are from a clean clone of commit 3f64370, those of ECO 1's targets from
the release 1.1 run (`runs/release-1.1.rst`), those of ECO 2's targets from the release 1.2 run
(`runs/release-1.2.rst`), and those of ECO 3's targets and of the release run from the release 1.3 run
(`runs/release-1.3.rst`), on the default thread count. Their largest process held 3.9 GB.

`make signoff` builds release 1.0's graupel_pte to GDS and applies ECO 1 to it, which gives release 1.1's
final layout, applies ECO 2 to that (release 1.2), proves ECO 3's sources and applies ECO 3 to release 1.2's
final layout, builds the pair on ECO 3's block and release 1.3's hand-off files, signs off graupel_pte_eco3 and
then graupel_pair_eco3, and runs every check of the project's own on release 1.3, each also on the bad input on
which it must fail, with the mask report. `make signoff-all` does the same for each release in turn, releases
1.0 to 1.2 with their pairs, hand-off files, sign-off and own checks as their release runs did. A pair's levels
check reads its block's run, so each block's run always goes to `build/signoff/` under its configuration's
name. No failure stops the run. It ends with a table of the steps, their minutes and the memory of their
largest process, and the failing items of its sign-off runs, and it fails if any step failed. A configuration
whose misses are all listed in `signoff/pending` ends SIGNOFF OPEN, which completes its step. A release is
signed off only when its configurations give SIGNOFF PASS and every step passes. The run is not part of CI.
The release 1.3 run used `make signoff`, and took 40 minutes from a clean clone on 8 threads. Its one
failed step is the own checks' spare distance above. `make release` then runs each configuration of release 1.3
against the release bars into a folder of its own, where nothing may be open.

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

`make handoff` also writes `build/handoff/views/`, the copies of the abstract, the Liberty views and both
levels' constraints that are committed in `views/`. Each starts with a line that names the last commit that
changed the sources it is built from (`rtl`, `constraints`, `flow`, `scripts`, `tools`, `designs`, the Makefile
and `mk`) in place of the layout tool's own first line, and is otherwise the file above. Sign-off's rebuilt
check holds `views/` equal to them. A commit that changes those sources therefore changes at least that first
line, and `make views-commit` copies the rebuilt files into `views/` to be committed.

## Testing

The test command is `make ci`. On every landing `.ci/run` installs the Debian packages that the scripts use,
checks that the EDA tools and the PDK are on the machine, and runs `make ci`, which fails when any of its steps
fails. Each step writes its log to `build/ci/logs/`.

| step | passes when |
|---|---|
| eco1-patch | ECO 1's patches apply exactly to the checkout's RTL and bench (`make eco1-source`) |
| eco3-patch | ECO 3's patches apply exactly after ECO 1's (`make eco3-source`) |
| functions | the sign-off checks lock, design, bench, coverage and mutants pass for graupel_pte and graupel_pair (release 1.0), for ECO 1's graupel_pte_eco1 and graupel_pair_eco1 (the function of releases 1.1 and 1.2) and for ECO 3's graupel_pte_eco3 and graupel_pair_eco3 (release 1.3), the six side by side on two threads each (`make ci CI_MUTANTS=` leaves the mutants out) |
| configs-eco2 | release 1.2's graupel_pte_eco2 and graupel_pair_eco2 pass lock and design; they share their design files with ECO 1's configurations, whose function checks above cover their bench, coverage and mutants |
| place | graupel_pte is synthesized and placed with no unconstrained endpoint, unmatched constraint, illegal macro or open supply |
| equivalence | the placed netlist, with its scan chains stitched and held in functional mode, is proved equal to the RTL |
| early-graupel_pte | the early sign-off passes on the placed graupel_pte |
| early-graupel_pair | the early sign-off passes on graupel_pair's synthesized netlist, in which graupel_pte is one cell over views of the block placed in the place step |
| floorplan | `scripts/check_floorplan.tcl` finds the placement and the flow's settings on the outline, macro, scan chain and layer targets |
| floorplan-bad | the same script fails, naming each broken target, on `tests/cases/floorplan_bad.def` |
| gated-flops, gated-flops-bad | at least 80% of the synthesized flops are behind a clock gate, and the script fails on `tests/cases/gated_flops_bad.v` |
| scan-sim, scan-sim-bad | a pattern shifts through all eight chains of the placed netlist, and chain 3 alone fails with one flop's scan enable tied low |
| fourstate, fourstate-bad | no control output is unknown after reset from an unknown start, and the run fails with an unknown clock on chi_valid |

`.ci/run` on a clean clone of commit 65ced69 with an empty `HOME` passed all 18 steps in 15.2 minutes, of which
the functions step took 13.9 (at 4d7212a, beside the release run, 13.9 and 12.8 minutes). graupel_pte_eco3 and
graupel_pair_eco3 cover release 1.3's function, graupel_pte_eco1 and graupel_pair_eco1 that of releases 1.1 and
1.2, and graupel_pte and graupel_pair that of release 1.0.

The tool that runs each step is listed in `tools/README.rst`.
