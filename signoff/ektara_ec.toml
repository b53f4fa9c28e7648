# ============================================================================
# ektara_ec.toml  sign-off configuration of the ektara_ec level
# ============================================================================
include = "signoff/ektara_ec.limits.toml"
design  = "design.json"

# flow results; -D layout=FOLDER judges a saved copy of them
[vars]
layout = "build/flow"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# coefficients, 12 instances. Liberty from the kit itself: the flow
# platform's copy gives the outputs a max_capacitance a thousand times too
# small (6.4e-14 pF), which no net can meet.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

# FFT working memory and tail, 3 instances
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ============================================================================
# Layout outputs
# ============================================================================

[files]
synth = "$layout/synth/ektara_ec.v"
def   = "$layout/final/ektara_ec.def"
gds   = "$layout/final/ektara_ec.gds"

# ============================================================================
# Release views
# ============================================================================

# make views-commit copies these from make views; the copies must equal what
# make views builds from the final layout.
[[rebuilt]]
committed = "views/ektara_ec.lef"
built     = "build/views/ektara_ec.lef"

[[rebuilt]]
committed = "views/ektara_ec_slow.lib"
built     = "build/views/ektara_ec_slow.lib"

[[rebuilt]]
committed = "views/ektara_ec_fast.lib"
built     = "build/views/ektara_ec_fast.lib"

# ============================================================================
# Reset runs
# ============================================================================

# The bench holds twelve runs, so the two reset runs, from a random start
# state in func and in shift mode, are a second entry of the same bench.
[[extra_bench]]
top      = "ektara_tb"
files    = ["tb/ektara_tb.sv"]
plusargs = ["+test=reset_access +verilator+rand+reset+2 +verilator+seed+5",
            "+test=reset_shift +verilator+rand+reset+2 +verilator+seed+6"]

# The stall run with its second seed, which the twelve runs no longer hold
# beside the kernel-mask run.
[[extra_bench]]
top      = "ektara_tb"
files    = ["tb/ektara_tb.sv"]
plusargs = ["+test=stalls +seed=2"]

# Tone-stream faults beyond the twelve runs: a received tone above every
# waiting entry, a stream of tone pairs, a read burst and output holds in
# mid-pass, and a register read behind a full output buffer.
[[extra_bench]]
top      = "ektara_tb"
files    = ["tb/ektara_tb.sv"]
plusargs = ["+test=rx_ahead", "+test=rx_pairs", "+test=read_burst", "+test=out_stall", "+test=read_held"]

# Passes that the time-out must still end, with no entry and with 16
# entries awaiting received tones that never come, and a received tone taken
# on the edge of that end, which must end the next line's pass from its port
# register.
[[extra_bench]]
top      = "ektara_tb"
files    = ["tb/ektara_tb.sv"]
plusargs = ["+test=pass_timeout", "+test=timeout_edge"]

# ============================================================================
# Power
# ============================================================================

# full-load window of the workload run, as the testbench prints it
[power]
workload = "test=workload"
mode     = "func"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, so only the layout has them; the RTL ties scan_out low until then"

# ============================================================================
# Crossings
# ============================================================================

# Test modes come first, so that func keeps the reset entry.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses u_reset_sync so that the shift clock never waits on a synchronized release; rst_n then drives every flop's reset directly, is held released while the chains shift and changes only with scan_clk stopped"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
stages = 2
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer u_reset_sync, whose output resets the rest of the block"

# ============================================================================
# Allowed structures
# ============================================================================
# No [[allow]] entry: the clock mux, the clock gates and the reset
# synchronizer's bypass are kit cells, not latches or loops, and the final
# netlist has no constant output, unread input, undriven net or net with
# several drivers (structure, 6 of 6 items, runs/full_signoff_2.rst). An
# entry whose names match nothing fails, so none is written ahead.

# ============================================================================
# Decks
# ============================================================================

# The kit's extra rules run on one core and take over an hour on this die;
# a release leaves them out above 10,000 cells too.
[decks]
extra_rules = false
