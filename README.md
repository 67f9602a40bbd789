# graupel-pte

graupel-pte is the pulse-parameter template test engine of one receive channel of a radar pulse analyzer. It
forms the envelope of the channelizer's two samples per clock, captures each pulse into one of two buffers,
measures rise time, width, droop and overshoot, tests the pulse against a mask template, and sends a 20-word
record down a credit-based report chain that runs through four abutted copies of the block. It is hardened in
IHP SG13G2 as the macro `graupel_pte`, at 150 MHz with ten 256-word SRAM macros, and `graupel_pair` abuts two
copies to close the chain and to compare the macro's timing views with flat timing.

![graupel_pte, release 4.0, after routing](doc/graupel_pte_r4_routed.png)

Release 4.0 puts release 3.0's function, RTL, clocks and timing into the chip's slot for one channel, a die of
exactly 1,620.00 x 810.00 um. Its RTL is release 3.0's file for file, which `make rtl-check` holds, and its
floorplan is drawn anew for the smaller die. **Its figures below are those of its release run, a clean clone of
commit af6a09e**, which gives SIGNOFF PASS for `graupel_pte_r4` and `graupel_pair_r4`, also against sign-off's
release bars. Releases 4.0, 3.0 and 2.0 are handed off, the earlier ones each built from its own release
commit in a tree of its own:

| release | clk_core | die (um) | built from | state |
|---|---|---|---|---|
| 4.0 | 150 MHz | 1,620.00 x 810.00 | head, `build/r4/` | handed off, views in `views/r4/`, release run at af6a09e |
| 3.0 | 150 MHz | 1,685.88 x 842.94 | a000640, `build/r30/` | handed off, views in `views/f150/` |
| 2.0 | 125 MHz | 1,549.8 x 774.9 | 84a9133, `build/r20/` | handed off, views in `views/r2/` |
| 1.0 to 1.3 | 125 MHz | 1,549.8 x 774.9 | 4d7212a, `build/r13/` | earlier hand-offs, views in `views/` and `views/eco1/` to `eco3/` |

Every release, its tree, SHA-256 sums, make targets, results and the runs that cover it are in
`doc/releases.rst`.

## Targets and results

Timing is sign-off's, on extracted parasitics with 5% OCV, setup at the slow corner and hold at the fast corner.

| target | specification | release 4.0 | release 3.0 | checked by |
|---|---|---|---|---|
| core clock setup, func | 6.666 ns, slack >= 0 | +0.527 ns | +0.414 ns | sign-off |
| hold, both modes | slack >= 0 | +0.090 ns | +0.090 ns | sign-off |
| scan shift at 25 MHz, setup | slack >= 0 | +26.773 ns | +26.701 ns | sign-off, shift mode |
| grounded-fill setup, hold | +0.10 ns, 0.05 ns | +0.331 ns, +0.076 ns | +0.265 ns, +0.082 ns | `make fill-bound-pte` |
| clk_core insertion, skew | 1.9 to 2.7 ns, 0.6 ns | 2.025 to 2.239 ns, 0.213 ns | 2.044 to 2.274 ns, 0.230 ns | `make clock-insertion` |
| clock transition, every tree pin | 0.30 ns | 0.206 ns | 0.188 ns | `make clock-slew` |
| power on the workload, sign-off and our estimate | 22.7 mW | 16.07 mW, 21.84 mW | 16.47 mW, 22.24 mW | `make power-estimate` |
| static IR drop, block and pair | 2.5% and 0.5% of 3% | 0.210%, 0.038% | 0.283%, 0.059% | `make ir-split` |
| outline | 2:1; 4.0: 1,620.00 x 810.00 um | 1,620.00 x 810.00 um | 1,685.88 x 842.94 um | sign-off |
| utilization at first placement | 53% | **57.1%, open** | 52.2% | `make floorplan-check` |
| chain pins | one x on Metal4, north and south | met | met | `make place`, sign-off |
| spare gate and flop reach | 120 um | 100.2 um, 108.3 um | 105.9 um, 107.1 um | `make spare-distance` |
| scan, clock gating | 8 chains, full scan; 80% gated | 4,065 flops on 8 chains, 97.1% | same | `make scan-sim`, `gated-flops` |
| dropped pulses, first beat at L = 512 | 0, at most 584 clocks | 0, 442 | 0, 442 | bench `workload` |
| coverage, lines and branches | 90% | 99.8%, 98.5% | 99.8%, 98.3% | sign-off |
| mutants, all and control | 85%, 70% | 27 of 30, 20 of 20 | same | sign-off |
| DRC, LVS, gate-level runs | clean, no waiver | pass | pass | sign-off |
| pair setup (cho\_), hold | +0.15 ns, 0 | +0.313 ns, +0.225 ns | +0.342 ns, +0.193 ns | sign-off of the pair |
| views against flat timing | 100 ps | within 3 ps | within 3 ps | `make pair-flat` |
| TopMetal2 wide-line spacing | 5 um | 22.24 um | 22.24 um | `make pair-tm2` |
| cell area | at most 455,093 um², aim 5% less | 430,466 um² (-5.4%) | 455,093 um² | `make cell-area` |

Release 4.0 is signed off with the benches locked in `tb/`, which fold the survivor checks of release 3.0 into
the existing runs. Releases 3.0 and 2.0 are signed off with the benches of their own trees, release 2.0's
locked benches, which release 3.0 runs at 6.666 ns.

## Closed and open

Release 4.0's release run, `make signoff SIGNOFF_ARGS=--record` on a clean clone of af6a09e with an empty build
folder, passed all 133 steps in 69 minutes with SIGNOFF PASS for releases 2.0, 3.0 and 4.0 at both
levels, and `make release` then passed release 4.0's two configurations against sign-off's release bars (run
record *Release 4.0 run*). Release 4.0 closed these items:

- The floorplan. Three arrangements were taken through global route and the whole flow, and shared_rings,
  with the ring banks back to back facing two shared channels, routes the least wire. Halos are 20 um on the
  macros' pin edges and 5 um on the others, which give back about 70,000 um² of rows.
- The cell area, 5.4% under release 3.0's. Reset ties shared by nearest neighbour take 21,729 um² out.
- The pair's die from the instances' LEF size and margins (1,704.48 x 1,697.22 um), and its margin grid, whose
  Metal4 stitches reach every margin rail whatever the rows' rounding.
- The benches locked in `tb/` at both levels, with sign-off's bench, coverage, mutant and gate-level checks on
  them, and the survivors: two proved equal to the RTL from reset, six argued (`runs/survivors-r4.rst`).
- The views in `views/r4/`, held to the build by sign-off's rebuilt check.

Listed in `signoff/pending`:

- `floorplan_utilization_r4`: the slot fills the core outside the macros to 57.1% at first placement, and 53%
  would need 5% more area than the slot gives.
- `floorplan_utilization_r2`: release 2.0 places at 55.6% in release 1.3's outline.
- `power_estimate`: release 2.0 draws 19.05 mW against its 18.9 mW by our estimate (a fault of sign-off's power
  weighting, listed as `tool:`).
- `rebuild_gds`: the GDS of releases 1.0 and 1.1 carry their dates, and those of 1.2 to 2.0 have no sum in
  their records.
- `spare_distance`: releases 1.2 and 1.3 miss the spare flop reach.

Also open: six survivors that rest on an argument, one of them (`guard_fill[2]`) also checked to 13 clock
cycles from reset, and one alignment lane, which misses the first-beat bound and is not built. `doc/releases.rst` gives each with its
figures.

## Build and test

Set `PDK_ROOT` (holding `ihp-sg13g2/libs.ref`) and `FLOW_HOME` (the `flow` folder of OpenROAD-flow-scripts),
then:

```
make gds views pair-final pair-gds handoff   # release 4.0, both levels, into build/r4/
make r30-handoff                             # release 3.0 from its own tree, build/r30
make signoff                                 # every release at both levels, 69 min
```

Stages run again only when their inputs change, on `THREADS` threads (8 by default, with which the committed
views were built). `build/` may be a link to a larger disk.

The test command that `.ci/run` runs on every landing is:

```
make --no-print-directory ci
```

It runs the function checks of releases 4.0 and 2.0, the RTL check, and release 4.0's flow through placement
with the equivalence proof, the early sign-off and the floorplan, scan and four-state checks, in about 20
minutes on 15 cores (19 steps on a clean clone of b4306a3). Each step writes its log to `build/ci/logs/`, and the
command fails when any step fails. `make signoff` and `make rebuild-check` run outside CI.

## Tools

Synthesis, place and route, simulation and equivalence are run by the tools named in `tools/README.rst`, which
gives their versions and the step that each runs. The build also needs `openroad`, `klayout`, `git` and
`python3` (3.11 or later, with the `klayout` module). The installed `signoff` command is the project's
sign-off, and `make ci` and `make signoff` need it. A level is signed off only where it reports SIGNOFF PASS.

## Documents

- `doc/spec.rst`, `doc/interface.rst`: the specification, and the ports, registers, record and chain protocol.
- `doc/physical.rst`, `doc/pair.rst`: floorplan, clocks, power grid and margins of both levels, with their
  derivations.
- `doc/integration.rst`: stacking four instances in a chip, and the hand-off views.
- `doc/releases.rst`: every release, its tree, sums, targets, results and CI.
- `doc/design_review.rst`: findings against the plan and the tests that cover them.
- `runs/runs.rst`: the table of runs and the record of each run that decided something, among them
  `runs/release-4.0.rst`, the release run whose figures the table above gives.
