// ============================================================================
// kit.vlt  lint waivers for the kit's cell models
// ============================================================================
`verilator_config

lint_off -file "*/libs.ref/sg13g2_stdcell/verilog/*"
