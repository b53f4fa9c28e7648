# ============================================================================
# eqcheck_job.tcl  eqcheck job file of the final netlist
# ============================================================================

source $::env(FLOW_SETTINGS)

set libraries [list $kit_slow_lib {*}$macro_slow_libs]
set quoted [join [lmap lib $libraries {string cat ' $lib '}] ", "]

# Two clocks meet at the clock mux, so the pulse rule is off and crossings
# go unchecked here. scan_en is held at its functional value, and the scan
# outputs, which only the layout has, are off both designs.
set job [open $::env(EQCHECK_JOB) w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/final.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design_top'"
puts $job "verilog_design2_top: '$design_top'"
puts $job "liberty_files: \[$quoted\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'scan_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: $::env(EQCHECK_WALL)"
puts $job "threads: $::env(EQCHECK_THREADS)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
