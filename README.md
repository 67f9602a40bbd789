# graupel-pte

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
