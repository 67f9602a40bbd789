include = "signoff/graupel_pair_r4.limits.toml"
design = "designs/graupel_pair_r4.json"

# LAYOUT
# The pair's own layout, and graupel_pte's views and GDS from the block's final stage. A run against views
# from another stage of the block names their folders with -D views=... -D block=...
[vars]
handoff = "build/r4/handoff/views"
build = "build/r4/graupel_pair"
block = "build/r4/graupel_pte"
views = "build/r4/graupel_pte/views"

[files]
synth = "$build/1_synth.v"
def = "$build/5_final.def"
gds = "$build/5_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/graupel_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/graupel_pair.shift.sdc"]

# TIMING
[timing]
depth_derates = "graupel_pte's timing views hold the 5% derates inside, check arcs and delay arcs alike, so u_ch0 and u_ch1 take no further derate (make pair-flat compares the chain paths with flat timing)"

# MACROS
# The flow platform's copy of the 256x64 Liberty gives A_DOUT a limit of 6.4e-14 pF, a unit slip for the
# kit's 0.064 pF, so every view of that macro is named from the kit's SRAM folder, as in the block.
[[macro]]
name = "graupel_pte"
lef = "$views/graupel_pte.lef"
gds = "$block/6_final.gds"
lib = { slow = "$views/graupel_pte_slow.lib", typical = "$views/graupel_pte_typ.lib", fast = "$views/graupel_pte_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# COMMITTED VIEWS
# The pair's constraints in views/r4/ must equal those that make handoff builds from its final database.
[[rebuilt]]
committed = "views/r4/graupel_pair.*.sdc"
built = "$handoff/graupel_pair.*.sdc"

# DECKS
# The kit's extra rules run on one core each over both filled instances, which took over an hour, and each
# instance's GDS passes them in the block's own run. The pair leaves them out, as a release run does.
[decks]
density = true
extra_rules = false
