# graupel-pte

graupel-pte is the pulse-parameter template test engine of one receive channel of a radar pulse analyzer. It
forms the envelope of the channelizer's two samples per clock, captures each pulse into one of two buffers,
measures rise time, width, droop and overshoot, tests the pulse against a mask template, and sends a 20-word
record down a credit-based report chain that runs through four abutted copies of the block. It is hardened
as a macro in IHP SG13G2 at 125 MHz with seven SRAM macros (`graupel_pte`), and a second level abuts two
copies (`graupel_pair`) to close the chain and compare the macro's timing views against flat timing.

![graupel_pte, release 2.0, after routing](doc/graupel_pte_handoff.png)

The picture is the layout that is handed off, release 2.0's graupel_pte, drawn by `make image-handoff
HANDOFF_IMAGE_DEF=build/r2/graupel_pte/6_final.def` from the release run's final DEF.

This is **release 2.0**, made from commit 84a9133, and it is handed off. It is a new layout with new base
layers for the block's next tape-out. The RTL has ECO 1's and ECO 3's function written in (register revision
3, `ID` 0x00030002, as in release 1.3) and is synthesized and placed whole, the spare pool is placed with the
design, the workload's power is taken back where no result depends on it, and the timing views keep the
clk_reg insertion on the asynchronous inputs. Outline, pins, pin order, layers and supply straps are release
1.3's, which sign-off's frozen check holds. The release run (`make signoff SIGNOFF_ARGS=--record` on a clean
clone with `build/` empty, then `make release`, recorded in `runs/release-2.0.rst` and `runs/signoff.csv`) gave
**SIGNOFF PASS for graupel_pte_r2 and graupel_pair_r2**, both also against the release bars of `make release`
(32 and 31 checks), and every own check passed.

Releases 1.0 to 1.3 are built from release 1.3's release commit 4d7212a, which make takes from this checkout's
history into `build/r13` with its own RTL, benches, flow, ECO folders and view writers: `make
r13-TARGET` runs any of that tree's targets, and `make eco1`, `eco2`, `eco3` and their `-` targets keep their
names. In the release run the final DEFs of releases 1.2 and 1.3 were byte for byte those of release 1.3's run,
and those of 1.0 and 1.1 those of the earlier builds at the same sources. Their records are
`runs/release-1.0.rst` to `runs/release-1.3.rst`, and their views stay in `views/`, `views/eco1/`, `views/eco2/`
and `views/eco3/`.

## Release 3.0, the 150 MHz derivative (RTL freeze)

Release 3.0 is a derivative of release 2.0 for a 300 MSPS channelizer: the same function and register map
(revision 3, `ID` 0x00030002) with clk_core at 6.666 ns, ten 256-word macros (each capture buffer and the
template store split into two, only the addressed half enabled) and an outline of its own. It builds under
`build/f150/`, and its configurations are `signoff/graupel_pte_f150.toml` and `graupel_pair_f150.toml`. Release
2.0 stays the handed-off 125 MHz block and is built from its release commit 84a9133, which make takes from the
history into `build/r20` (`make r20-TARGET`); there its final DEF is byte for byte that of its release run.

The derivative's RTL is frozen, with the outline fixed at 1,685.88 x 842.94 um (1,421,096 um²), derived from
the frozen netlist at 53% starting utilization and 2:1 (52.7% at the first placement). The capture macros stand
turned by 90 degrees between the template halves on the north and south edges, the only one of three
arrangements that routed without overflow at that outline (`runs/floorplan-f150.rst`). Its first full pass
(`runs/f150-first-pass.rst`, built with the frozen outline) gave **SIGNOFF PASS for graupel_pte_f150 and
graupel_pair_f150**, and every own check passed. It is not released: closure of the thin margins, the committed
views and the release run follow.

| target | specification | release 3.0, first full pass | from |
|---|---|---|---|
| core clock, setup at slow corner (func) | 6.666 ns, slack >= 0 | +0.346 ns | sign-off of graupel_pte_f150 |
| hold at fast corner, both modes | slack >= 0 | +0.083 ns | same |
| scan shift at 25 MHz | slack >= 0 | +26.863 ns setup, +0.083 ns hold | same |
| placed timing at the first placement | WNS no worse than -0.33 ns (5% of the period) | +0.344 ns (-0.919 ns before sizing) | flow, placement stage |
| grounded-fill timing | setup at slow >= +0.10 ns, hold at fast >= 0.05 ns | +0.227 ns, +0.080 ns | `make fill-bound-pte` |
| clk_core insertion, skew | 1.9 to 2.7 ns, 0.6 ns | 2.009 to 2.398 ns, 0.389 ns (SRAM pins 2.009 to 2.064 ns) | `make clock-insertion` |
| clock transition | 0.30 ns | 0.179 ns at slow | `make clock-slew` |
| power on the workload at 6.666 ns | at most 22.7 mW | 16.61 mW by sign-off, 22.38 mW by our estimate (149.2 pJ a clock, release 2.0 152.4) | sign-off power, `make power-estimate` |
| spare cells | 120 um to a spare gate and a spare flop | 98.5 um and 103.8 um worst | `make spare-distance` |
| static IR drop, block and pair | 2.5% and 0.5% | 0.348% and 0.060% | sign-off ir, `make ir-split` |
| first report beat, L = 512 | at most 584 clocks | 442 | bench `test=workload` |
| engine free after the take | at most 2L/LANES + 88 = L + 88 | L + 47 | engine record |
| coverage, mutants | 90%, 85% and 70% | 99.8% and 98.3%; 27 of 30 and 20 of 20 | sign-off of graupel_pte_f150 |
| graupel_pair setup and hold with the views | slack >= 0 | +0.051 ns at the cho_ outputs, +0.138 ns hold | sign-off of graupel_pair_f150 |
| views against flat timing at the pair | within 100 ps | chain within 3 ps | `make pair-flat` |
| `rst_core_n` setup arc in the slow view | about 1.5 ns (design review) | -0.04 to 0.29 ns (release 2.0: 2.45 ns) | the slow view |
| function against release 2.0 | equal | 17 side-by-side runs matched, bad inputs caught, 8 units proved | `make side-by-side`, `equivalence-r20` |

The pair's +0.051 ns at the cho_ outputs is thin: the pair's port budgets count from its clock port, and a first
build of the same design with a derived outline, whose pins differed by one track, missed there by 0.142 ns
because the tree put u_ch1's chain output registers 0.28 ns after the registers' mean. Closure is to take
those registers onto an early branch of the tree. Release 2.0 built from its tree in this session gave its
release run's final DEF and views again, and SIGNOFF PASS for graupel_pte_r2 and graupel_pair_r2.

The locked benches in `tb/` have a gap: a history count that a core reset does not clear
(`tests/cases/survivor_control_history_kept.patch`) passes every locked run, and so does a window count that comes
back in the next record, sign-off's surviving `window_write` mutant at graupel_pair. The proposed benches in
`tests/bench/` are drop-in copies of the locked ones with new runs that catch both, and a register reset swept
across a held access and ring reads of the newest records. They pass on release 2.0's and the derivative's RTL
(`make bench-proposed`) and catch their control patches (`make bench-proposed-bad`). They are taken into the lock
after this release (`runs/survivors-f150.rst`, which also argues the derivative's two other survivors).

## Targets and results of release 2.0

Release 2.0's figures are from its release run (`runs/release-2.0.rst`), release 1.3's from its own
(`runs/release-1.3.rst`). Timing is sign-off's, on extracted parasitics with 5% OCV.

| target | specification | release 2.0 | release 1.3 | from |
|---|---|---|---|---|
| core clock, setup at slow corner (func) | 8.0 ns, slack >= 0 | +0.471 ns | +0.152 ns | sign-off of graupel_pte |
| hold at fast corner, both modes | slack >= 0 | +0.091 ns | +0.081 ns | sign-off of graupel_pte |
| register clock | 40 ns, asynchronous | met in both modes, crossings listed and proved in structure | same | sign-off of graupel_pte |
| scan shift at 25 MHz | slack >= 0 | +24.749 ns setup, +0.091 ns hold | +25.074 ns, +0.081 ns | sign-off, shift mode |
| grounded-fill timing of the layout that ships | setup at slow >= +0.10 ns in func (2.0; 0 before), hold at fast >= 0.05 ns | +0.273 ns, +0.091 ns | +0.022 ns, +0.081 ns | `make fill-bound-pte` |
| clk_core insertion at slow corner | 1.9 to 2.7 ns | 2.186 to 2.646 ns | 2.178 to 2.635 ns | `make clock-insertion` |
| clk_core skew | 0.6 ns | 0.460 ns | 0.457 ns | same |
| clock transition, every clock-tree pin, each corner and mode | 0.30 ns (our constraint) | 0.282 ns at slow | 0.188 ns at slow | `make clock-slew` |
| power on the workload | at most 18.9 mW (release 2.0), 10% under release 1.3 | 15.40 mW by sign-off; **19.05 mW by our estimate, open** | 21.03 mW by sign-off, 22.58 mW by our estimate | sign-off power, `make power-estimate` |
| power of graupel_pair on the workload | (reported) | 31.89 mW | 43.14 mW | sign-off power of graupel_pair |
| spare cells within reach of every logic cell | 120 um to a spare gate and to a spare flop | gate 106.4 um worst, 48.6 um mean; flop 111.8 um worst, 55.3 um mean | flop 222.5 um worst: missed | `make spare-distance` |
| outline | 2:1, 53% at first placement | 1,549.8 x 774.9 um, release 1.3's; **55.6% placed, open** | unchanged from 1.0 (53.2%) | sign-off frozen, `make floorplan-check` |
| pins, layers | chain north and south at one x on Metal4, nothing on TopMetal2 | release 1.3's, 0 changes | met | sign-off frozen, `flow/checks.tcl` |
| port budgets (sample 3.6 ns, chain 2.8 ns, register 20 ns) | as constrained | met | met | sign-off sdc and slack |
| scan | eight chains, full scan | 86 to 491 flops a chain, all 3,512 shift; the 60 spare flops on none | 481 to 483 and 86, all shift | `make scan-sim` |
| clock gating | (plan: 80% of flops) | 97.0% of 3,512 flops | 90.7% | `make gated-flops` |
| static IR drop | 3% per rail, 2.5% in the block, 0.5% in the pair | 0.198% and 0.059% | 0.270% and 0.059% | sign-off ir, `make ir-split` |
| dropped pulses, workload of 512-sample pulses every 600 clocks | 0 | 0 | 0 | bench `test=workload` |
| first report beat after pulse end, L = 512 | at most L + 72 = 584 clocks | 438 | 438 | bench `test=workload` |
| function against release 1.3 | equal | proved before the power changes, each change proved or run beside release 1.3 | (own release) | `make equivalence-r13`, `equivalence-power`, `side-by-side` |
| coverage (lines, branches) | 90% each | graupel_pte 99.8% and 98.3%, graupel_pair 99.0% and 96.1% | 99.8% and 99.5%, 98.6% and 97.2% | sign-off coverage |
| mutants (all, control) | 85% and 70% (limits) | graupel_pte 28 and 20 of 30 and 20, graupel_pair 29 and 17 | 29 and 20, 29 and 18 | sign-off mutants |
| gate-level runs, DRC and LVS | every run on both netlists; clean, no waiver | pass; clean at both levels | same | sign-off gatesim, drc, lvs |
| graupel_pair setup and hold, slow and fast, with the views | slack >= 0 | +0.680 ns setup, +0.125 ns hold | +0.996 ns, +0.154 ns | sign-off of graupel_pair |
| views against flat timing at the pair | within 100 ps | chain within 3 ps; crossings into clk_reg no looser than flat | chain within 3 ps; `rst_core_n` 0.84 ns looser | `make pair-flat` |
| TopMetal2 wide-line spacing at the pair | 5 um | 22.24 um closest | 22.24 um | `make pair-tm2` |
| cells | about 31,000 placed (estimate) | 13,937 logic (buffers and ties aside), 399,774 um2 | 13,475 logic, 391,996 um2 | sign-off size |

Closed in release 2.0:

- ECO 1's and ECO 3's function is written into the RTL, proved equal to release 1.3's before any power change
  (`make equivalence-r13`, which a clear-first CLIPPED fails), and synthesized and placed whole.
- The spare pool is placed with the design, with two clusters in the band between the ring pairs: every logic
  cell now has a spare gate and a spare flop within 120 um (`spare_distance` stays open for 1.2 and 1.3 only).
- Power: the measurement rescan reads only near the edges, the SRAM enables stay low while a macro is off, 234
  flops that took every edge are clock-gated, and the clock tree's leaves are wider (`runs/power-changes.rst`).
- Setup at slow keeps +0.27 ns with the fill grounded, against +0.022 ns in release 1.3.
- The views no longer hide the clk_reg insertion on `rst_core_n`, `rst_reg_n`, `scan_en` and `test_mode`.
- ECO stages print the cell counts that they measure; ECO 3's record says that its report printed constants,
  and traces its 3 ps insertion rise to the new wires beside the tree.

Still open:

- **Power by our estimate, 19.05 mW against 18.9 mW.** The gap to sign-off's figure is a fault of sign-off's
  power check, and its row in `signoff/pending` (`power_estimate`) is marked `tool:`. The check weighs each
  macro's enable states as though the enables were independent, which they are not, and so reads release
  2.0's template store at 0.37 mW where its counted reads take 1.76 mW. Its 15.40 mW meets the goal only
  through that weighting, so `make power-estimate` stands in for it. By the estimate release 2.0 draws 15.6%
  less than release 1.3. The largest item left is the capture buffers' pretrigger history writes, which need
  the history kept out of the macros.
- **Placed utilization 55.6% against the 53% that sized the outline**, since release 1.3's outline holds release
  2.0's larger RTL and the pool (`floorplan_utilization`).
- The clock transition at the register tap's input is 0.282 ns against the 0.30 ns rule, from a drive-4
  buffer on a 917 um split net (`runs/clock-tap-r2.rst`).
- Survivors: `u_regif.u_ack_sync.meta` and `u_detector.history_pairs` never reset at graupel_pte, and four at
  graupel_pair, two of them in the rescan's backward flag. Each is equal to the RTL at the ports under the
  specification's reset and register rules, so no test can catch it (`runs/survivors-r2.rst`, which also
  proposes three tests for the benches).
- `make signoff-all` ran in two parts: releases 1.0 to 1.3 on a clean clone of a1339e5 (SIGNOFF PASS for all
  eight configurations, only the spare distance of 1.2 and 1.3 failing), and release 2.0's steps in `make
  signoff`. `make release-all` was started for the earlier releases and stopped unfinished.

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
  `runs/lanes1-registers.rst`, `runs/take-delay-31.rst` and `runs/survivors-f150.rst`.
- `views/r2/`: release 2.0's abstract, slow, typical and fast Liberty views and both levels' constraints, as
  handed off. `views/eco3/`, `views/eco2/`, `views/eco1/` and `views/`: the same for releases 1.3 to 1.0.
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
| `make bench-lanes`, `bench-take-late` and their bad inputs | the locked bench on the RTL at one and two lanes with the proposed bench patch, and with a take held back 31 clocks | 2 min |
| `make bench-proposed`, `bench-proposed-bad` | every run of the proposed benches on release 2.0's and the derivative's RTL at both levels, and the new runs on their control patches | 41 s and 7 s on four processes |
| `make power-estimate` | the block's power with each macro's part from the joint states of its enables (`POWER_RUN=` a sign-off run) | 2 min |
| `make r20-TARGET` | a target of release 2.0 in its own tree under `build/r20` (`make r20-gds`, `r20-handoff`) | as in its record |
| `make r13-TARGET`, `make eco1` and the other ECO targets | a target of releases 1.0 to 1.3, in release 1.3's tree under `build/r13` | as in their records |
| `make signoff` | release 1.3's layout (the frozen start), then release 2.0's run and the derivative's | 48 min for release 2.0's part in its release run |
| `make release` | release 2.0's two configurations against sign-off's release bars, after `make signoff` | 31 min |
| `make signoff-all`, `make release-all` | every release's steps and configurations, releases 1.0 to 2.0 | 190 min for releases 1.0 to 1.3 on four threads, beside other runs |

The derivative's times are from its first full pass on eight threads and the side-by-side record on four,
beside other runs. The others are from the release 2.0 run on a clean clone on eight threads, beside other runs. Its largest process
held 3.44 GB.

`make signoff` takes release 1.3's tree from the history and builds release 1.0's layout there, applies ECO 1 to
ECO 3 to reach release 1.3's final layout, then builds release 2.0 to GDS with its views, pair and hand-off
files, runs the equivalence proofs and the side-by-side runs with their bad inputs, signs off graupel_pte_r2
and graupel_pair_r2, and runs every check of the project's own on release 2.0, each also on the bad input on
which it must fail. `make signoff-all` runs each release's steps in turn, releases 1.0 to 1.3 in their own tree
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

`make handoff` also writes `build/r2/handoff/views/`, the copies of the abstract, the Liberty views and both
levels' constraints that are committed in `views/r2/`. Each starts with a line that names the last commit that
changed the sources it is built from (`rtl`, `constraints`, `flow`, `scripts`, `tools`, `designs`, the Makefile
and `mk`) in place of the layout tool's own first line, and is otherwise the file above. Sign-off's rebuilt
check holds `views/r2/` equal to them. A commit that changes those sources therefore changes at least that first
line, and `make views-commit` copies the rebuilt files into `views/r2/` to be committed.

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
  every own check of release 2.0 and of the derivative at both levels.
- `make signoff-all` adds releases 1.0 to 1.3 (graupel_pte and graupel_pair, and the `_eco1`, `_eco2` and
  `_eco3` configurations of both levels) in release 1.3's tree: ECO 1's and ECO 3's patches applied as steps of
  their own, and a whole sign-off of each configuration, whose bench, coverage and mutants run on that
  release's own RTL and bench.

`.ci/run` on a clean clone of 26dbbe7 (after the RTL freeze and the first full pass), with an empty `HOME`,
passed all 16 steps in 18 minutes, nearly all of it the functions step (1,102 s), with the layout lane beside it.
A clean clone of eeceaf0, the RTL freeze, took about 20 minutes beside two sign-off runs.

The tool that runs each step is listed in `tools/README.rst`.
