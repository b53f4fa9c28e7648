# ============================================================================
# eqcheck_job.tcl  eqcheck job file of one proof step
# ============================================================================

source $::env(FLOW_SETTINGS)

set libraries [list $kit_slow_lib {*}$macro_slow_libs]
set quoted [join [lmap lib $libraries {string cat ' $lib '}] ", "]
set golden    $::env(EQCHECK_GOLDEN)
set candidate $::env(EQCHECK_CANDIDATE)
set hints     [expr {[info exists ::env(EQCHECK_HINTS)] ? $::env(EQCHECK_HINTS) : ""}]

# Two clocks meet at the clock mux, so the pulse rule is off and crossings
# go unchecked here. scan_en is held at its functional value, and the scan
# outputs, which only the layout has, are off both designs. The word-level
# reading applies only where the golden is the RTL reference.
set job [open $::env(EQCHECK_JOB) w]
puts $job "input_paths:"
puts $job "  - \['$golden', 'in/ref.v.boxes'\]"
puts $job "  - \['$candidate', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design_top'"
puts $job "verilog_design2_top: '$design_top'"
puts $job "liberty_files: \[$quoted\]"
puts $job "mode: replace"
puts $job "golden_x: free"
if {$golden eq "in/ref.v"} {
  puts $job "coarse_cells: true"
}
puts $job "clock: \['clk', 'scan_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {$hints ne ""} {
  puts $job "hints: \['$hints'\]"
}
puts $job "budget_wall_s: $::env(EQCHECK_WALL)"
puts $job "threads: $::env(EQCHECK_THREADS)"
puts $job "report_json: '$::env(EQCHECK_REPORT)'"
puts $job "log_file: '$::env(EQCHECK_LOG)'"
close $job
