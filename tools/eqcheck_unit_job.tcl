# ============================================================================
# eqcheck_unit_job.tcl  eqcheck job file of one unit, registers paired
# ============================================================================

source $::env(FLOW_SETTINGS)

set golden    $::env(UNIT_GOLDEN)
set candidate $::env(UNIT_CANDIDATE)

# Registers are paired one to one and compared from the first frame (mode
# strict), so two such proofs against one netlist chain into a proof
# between the two references.
set job [open $::env(UNIT_JOB) w]
puts $job "input_paths:"
puts $job "  - \['$golden', '$golden.boxes'\]"
puts $job "  - \['$candidate', '$golden.boxes'\]"
puts $job "verilog_design1_top: '$::env(UNIT_TOP)'"
puts $job "verilog_design2_top: '$::env(UNIT_TOP)'"
puts $job "liberty_files: \['$kit_slow_lib'\]"
puts $job "mode: strict"
puts $job "registers: paired"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "hints: \['$::env(UNIT_HINTS)'\]"
puts $job "budget_wall_s: $::env(EQCHECK_WALL)"
puts $job "threads: $::env(EQCHECK_THREADS)"
puts $job "report_json: '$::env(UNIT_REPORT)'"
puts $job "log_file: '$::env(UNIT_LOG)'"
close $job
