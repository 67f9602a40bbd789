include = "signoff/graupel_pte_r4.limits.toml"
design = "designs/graupel_pte_r4.json"

# LAYOUT
# Checks that need no routing also run on the placed design with -D layout=3_2_place.
[vars]
handoff = "build/r4/handoff/views"
build = "build/r4/graupel_pte"
layout = "6_final"

[files]
synth = "$build/1_synth.v"
def = "$build/$layout.def"
gds = "$build/$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/graupel_pte.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/graupel_pte.shift.sdc"]

# MACROS
# The flow platform's copy of the 256x64 Liberty gives A_DOUT a limit of 6.4e-14 pF, a unit slip for the
# kit's 0.064 pF, so every view of that macro is named from the kit's SRAM folder.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched after global placement, and the RTL ties scan_out low"

# CROSSINGS
# Both resets are asserted asynchronously, so they are named here although the constraints time them against
# clk_core.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
to = ["u_core_reset.stage", "u_regif.u_reg_reset.stage"]
modes = ["func"]
reason = "each reset pin clears its own domain's reset synchronizer at once and is released through its two stages"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode takes both resets straight from their pins, past the synchronizers, so that the tester controls them while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_regif.u_core_alive_sync.meta"]
reason = "the core reset pin is carried into clk_reg as a level, so that a core reset alone clears the host half of the register crossing"

[[crossing]]
scheme = "synchroniser"
from = ["rst_reg_n"]
to = ["u_regif.u_reg_alive_sync.meta"]
reason = "the register reset pin is carried into clk_core as a level, so that a register reset alone aborts the core half of an access"

[[crossing]]
scheme = "synchroniser"
from = ["u_regif.cross_req"]
to = ["u_regif.u_req_sync.meta"]
reason = "the host request level of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regif.cross_ack"]
to = ["u_regif.u_ack_sync.meta"]
reason = "the core acknowledge level of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regif.held_we", "u_regif.held_addr", "u_regif.held_wdata"]
to = ["u_regif.core_we", "u_regif.core_addr", "u_regif.core_wdata"]
reason = "the host half holds the access from its request until the acknowledge returns, and the core half copies it once, in the clock after the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_regif.core_rdata"]
to = ["u_regif.reg_rdata"]
reason = "the core half holds the read data from before it raises the acknowledge until the request falls, and the host half loads it once the synchronized acknowledge completes the read"

# POWER
[power]
workload = "test=workload,period_ns=6.666"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# COMMITTED VIEWS
# The views in views/r4/ must equal those that make handoff builds from the final database.
[[rebuilt]]
committed = "views/r4/graupel_pte.lef"
built = "$handoff/graupel_pte.lef"

[[rebuilt]]
committed = "views/r4/graupel_pte_*.lib"
built = "$handoff/graupel_pte_*.lib"

[[rebuilt]]
committed = "views/r4/graupel_pte.*.sdc"
built = "$handoff/graupel_pte.*.sdc"

# DECKS
# The kit's density rules are die rules, and on the block alone they ask 25% of TopMetal2, which the
# specification leaves to the chip. They are judged at graupel_pair, whose DRC reads this GDS whole, twice,
# under the pair's TopMetal2 grid. Run here, every rule but TopMetal2's passed (runs/fill1-density.rst).
