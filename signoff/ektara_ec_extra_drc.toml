# ============================================================================
# ektara_ec_extra_drc.toml  the kit's extra DRC rules on a layout
# ============================================================================
# Sign-off leaves the extra rules out above 10,000 cells; this configuration
# runs them, with --only drc, on release 1.1 (default) or, with
# -D layout=build/rev1/flow, on revision 1.
include = "signoff/ektara_ec.limits.toml"
design  = "design.json"
patience = 4

[vars]
layout = "build/flow"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[files]
synth = "$layout/synth/ektara_ec.v"
def   = "$layout/final/ektara_ec.def"
gds   = "$layout/final/ektara_ec.gds"

[decks]
extra_rules = true
