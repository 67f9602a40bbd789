# graupel-pte

## Build

Each level is built from the checkout with make, and everything it writes goes under `build/`. Stages run
again only when their inputs change. The tool behind each step, and its version, is listed in
`tools/README.rst`.

| target | result |
|---|---|
| `make gds` | graupel_pte from synthesis to `build/graupel_pte/6_final.gds` |
| `make views` | graupel_pte's LEF abstract and its slow, typical and fast Liberty views |
| `make pair` | graupel_pair to `build/graupel_pair/5_final.gds`, its TopMetal2 spacing, and chain timing with the views against flat timing |
| `make handoff` | the hand-off files of both levels in `build/handoff/` |
| `make signoff` | the release run below |

`make signoff` builds both levels to GDS, signs off graupel_pte and then graupel_pair, and then runs every check
of the project's own, each also on the bad input on which it must fail. The pair's levels check reads the
block's run, so that run always goes to `build/signoff/graupel_pte`. No failure stops the run. It ends with a
table of the steps, their minutes and the memory of their largest process, and the failing items of both
sign-off runs, and it fails if any step failed. A level whose misses are all listed in `signoff/pending` ends
SIGNOFF OPEN, which completes its step. The design is signed off only when both levels give SIGNOFF PASS and
every step passes. The run is not part of CI. From a clean clone on 8 threads it takes about 20 minutes, of
which the two sign-off runs take 17, and its processes hold at most 8.1 GB together.

The hand-off files are taken from the routed databases:

| file | contents |
|---|---|
| `graupel_pte.gds`, `graupel_pair.gds` | layouts merged with the kit's cells and SRAMs |
| `graupel_pte.lef` | abstract, every used layer blocked over the outline |
| `graupel_pte_slow.lib`, `_typ.lib`, `_fast.lib` | timing views, one corner a session, with the 5% derates inside |
| `graupel_pte.v`, `graupel_pair.v` | final netlists |
| `graupel_pte_slow.spef`, `_typ.spef`, `_fast.spef` | the flow's extraction, with capacitance at 1.12, 1.0 and 0.88 times nominal |
| `graupel_pte.func.sdc`, `.shift.sdc`, and the same for graupel_pair | each mode's constraints over the routed clock trees |
| `SHA256SUMS` | checksums of the files above |

## Testing

The test command is `make ci`. On every landing `.ci/run` installs the Debian packages that the scripts use,
checks that the EDA tools and the PDK are on the machine, and runs `make ci`, which fails when any of its steps
fails. Each step writes its log to `build/ci/logs/`.

| step | passes when |
|---|---|
| function-graupel_pte, function-graupel_pair | the sign-off checks lock, design and bench pass at that level (mutants too with `make ci CI_MUTANTS=1`) |
| place | graupel_pte is synthesized and placed with no unconstrained endpoint, unmatched constraint, illegal macro or open supply |
| equivalence | the placed netlist, with its scan chains stitched and held in functional mode, is proved equal to the RTL |
| early-graupel_pte, early-graupel_pair | the early sign-off passes on the placed graupel_pte and on the flat synthesized graupel_pair |
| floorplan | `scripts/check_floorplan.tcl` finds the placement and the flow's settings on the outline, macro, scan chain and layer targets |
| floorplan-bad | the same script fails, naming each broken target, on `tests/cases/floorplan_bad.def` |

The tool that runs each step is listed in `tools/README.rst`.
