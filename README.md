# graupel-pte

graupel-pte is the pulse-parameter template test engine of one receive channel of a radar pulse analyzer. It
forms the envelope of the channelizer's two samples per clock, captures each pulse into one of two buffers,
measures rise time, width, droop and overshoot, tests the pulse against a mask template, and sends a 20-word
record down a credit-based report chain that runs through four abutted copies of the block. It is hardened
as a macro in IHP SG13G2 at 125 MHz with seven SRAM macros (`graupel_pte`), and a second level abuts two
copies (`graupel_pair`) to close the chain and compare the macro's timing views against flat timing.

![graupel_pte after routing](doc/graupel_pte_routed.png)

This is **release 1.0**, made from commit d4785ff. Its release run (`make signoff SIGNOFF_ARGS=--record` on a
clean clone with `build/` empty, then the two sign-off runs of `make release`, recorded in
`runs/release-1.0.rst` and `runs/signoff.csv`) gave **SIGNOFF PASS at both levels**, also against the release
bars, with nothing pending, and every check of the project's own passed and failed on its bad input. The RTL is frozen at commit 95ad01e,
and the outline with it.

Since the first release run (commit 057e1ee) the flow has gained an ECO stage on the routed database, clock
transition limits in both modes with a check of every clock pin, metal fill to the kit's density rules, and
committed views in `views/`. The kit's density rules are judged at graupel_pair, because on the block alone
they ask for TopMetal2, which the requirements leave to the chip. What is still open is listed at the end of
`doc/physical.rst` and under known limits in `doc/integration.rst`.

## Targets and results

Figures are from the release 1.0 run. Timing is sign-off's, on extracted parasitics with 5% OCV.

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at slow corner (func) | 8.0 ns, slack >= 0 | +0.468 ns | sign-off of graupel_pte |
| hold at fast corner, both modes | slack >= 0 | +0.082 ns | sign-off of graupel_pte |
| register clock | 40 ns, asynchronous | met in both modes, crossings listed and proved in structure | sign-off of graupel_pte |
| scan shift at 25 MHz | slack >= 0 | +25.059 ns setup, +0.082 ns hold | sign-off of graupel_pte, shift mode |
| clk_core insertion at slow corner | 1.9 to 2.7 ns | 2.172 to 2.620 ns | `make clock-insertion` |
| clk_core skew | 0.6 ns | 0.448 ns (registers 2.556 ns mean, 0.153 ns spread) | `make clock-insertion` |
| clock transition, every clock-tree pin, each corner and mode | 0.30 ns (our constraint) | 0.185 ns at slow | `make clock-slew` |
| port budgets (sample 3.6 ns, chain 2.8 ns, register 20 ns) | as constrained | met | sign-off sdc and slack |
| outline | 2:1, 53% at first placement | 1,549.8 x 774.9 um, 53.2% | `make floorplan-check` |
| pins, layers | chain north and south at one x on Metal4, nothing on TopMetal2 | met | `flow/checks.tcl`, `make floorplan-check` |
| scan | eight chains, full scan | 481 to 482 flops on each of chains 0 to 6 (clk_core), 86 on chain 7 (clk_reg), all shift | `make scan-sim` |
| clock gating | (plan: 80% of flops) | 90.7% of 3,459 flops | `make gated-flops` |
| static IR drop | 3% per rail, 2.5% in the block, 0.5% in the pair | 0.258% and 0.059% | sign-off ir, `make ir-split` |
| dropped pulses, workload of 512-sample pulses every 600 clocks | 0 | 0 | bench `test=workload` |
| first report beat after pulse end, L = 512 | at most L + 72 = 584 clocks | 438 | bench `test=workload` |
| coverage (lines, branches) | 90% each | graupel_pte 100% and 99.8%, graupel_pair 99.1% and 97.4% | sign-off coverage |
| mutants (all, control) | 26 of 30, 14 of 20 | graupel_pte 28 and 19, graupel_pair 29 and 18 | sign-off mutants |
| gate-level runs | every run on both netlists | pass | sign-off gatesim |
| DRC and LVS | clean, no waiver | clean at both levels, density rules at the pair | sign-off drc, lvs |
| graupel_pair setup and hold, slow and fast, with the views | slack >= 0 | +0.646 ns setup, +0.140 ns hold | sign-off of graupel_pair |
| chain timing from the views against flat | within 100 ps | within 3 ps | `make pair-flat` |
| TopMetal2 wide-line spacing at the pair | 5 um | 22.24 um closest | `make pair-tm2` |
| cells | about 31,000 placed (estimate), at most 42,000 (limits) | 20,837 placed, 13,162 logic | sign-off placement and size |
| power on the workload | (not a target) | 20.92 mW | sign-off power |

The outline is smaller than the plan's because synthesis gives about 60% of the estimated cell area; the
count at both lane counts and the choice of two lanes are in `runs/lanes.rst`.

## Documents

- `doc/interface.rst`: ports, registers, record, chain protocol, resets and the outcome where requests meet.
- `doc/spec.rst`: units, memories, boundaries between units, the engine schedule.
- `doc/physical.rst` and `doc/pair.rst`: floorplan, clocking, power grid and their derivations.
- `doc/integration.rst`: stacking four instances in a chip, with their clocks, resets, scan, power and hand-off files.
- `doc/design_review.rst`: findings against the plan and the tests that cover them.
- `runs/runs.rst`: the table of runs and a record of each run that decided something, among them
  `runs/release-1.0.rst`.
- `views/`: graupel_pte's abstract, its slow, typical and fast Liberty views, and both levels' constraints, as
  handed off.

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
| `make signoff` | the release run below | 33 min |
| `make release` | both levels against sign-off's release bars, after `make signoff` | 27 min (13 for graupel_pte, 14 for graupel_pair) |

The times are from those four targets run in turn on a clean clone of commit 3f64370 with the default thread
count. Their largest process held 1.4 GB, and `build/` then held about 0.8 GB.

`make signoff` builds both levels to GDS, signs off graupel_pte and then graupel_pair, and then runs every check
of the project's own, each also on the bad input on which it must fail. The pair's levels check reads the
block's run, so that run always goes to `build/signoff/graupel_pte`. No failure stops the run. It ends with a
table of the steps, their minutes and the memory of their largest process, and the failing items of both
sign-off runs, and it fails if any step failed. A level whose misses are all listed in `signoff/pending` ends
SIGNOFF OPEN, which completes its step. The design is signed off only when both levels give SIGNOFF PASS and
every step passes. The run is not part of CI. From a clean clone on 8 threads it took 33 minutes, of which
the two sign-off runs took 30, and its largest process held 3.2 GB. `make release` then runs each level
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
| function-graupel_pte, function-graupel_pair | the sign-off checks lock, design, bench, coverage and mutants pass at that level (`make ci CI_MUTANTS=` leaves the mutants out) |
| place | graupel_pte is synthesized and placed with no unconstrained endpoint, unmatched constraint, illegal macro or open supply |
| equivalence | the placed netlist, with its scan chains stitched and held in functional mode, is proved equal to the RTL |
| early-graupel_pte | the early sign-off passes on the placed graupel_pte |
| early-graupel_pair | the early sign-off passes on graupel_pair's synthesized netlist, in which graupel_pte is one cell over views of the block placed in the place step |
| floorplan | `scripts/check_floorplan.tcl` finds the placement and the flow's settings on the outline, macro, scan chain and layer targets |
| floorplan-bad | the same script fails, naming each broken target, on `tests/cases/floorplan_bad.def` |
| gated-flops, gated-flops-bad | at least 80% of the synthesized flops are behind a clock gate, and the script fails on `tests/cases/gated_flops_bad.v` |
| scan-sim, scan-sim-bad | a pattern shifts through all eight chains of the placed netlist, and chain 3 alone fails with one flop's scan enable tied low |
| fourstate, fourstate-bad | no control output is unknown after reset from an unknown start, and the run fails with an unknown clock on chi_valid |

From a clean clone of commit 3f64370, after the build above, `make ci` passed all 14 steps in 10 minutes. The
two function steps took 4.5 minutes each, and its largest process held 0.8 GB.

The tool that runs each step is listed in `tools/README.rst`.
