# ============================================================================
# settings.tcl  layout settings of ektara_ec, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set design_top             ektara_ec
# Technology, cell LEF and cell Liberty are the flow platform's copies, which
# sign-off reads too. The macros' views come from the kit: the platform's
# Liberty of the 512x64 macro gives its outputs a max_capacitance of 6.4e-14 pF.
set kit_platform           $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_root               $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_tech_lef           $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef           $kit_platform/lef/sg13g2_stdcell.lef
set kit_slow_lib           $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_coef             RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_dual             RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_lefs             [list $kit_root/sg13g2_sram/lef/$macro_coef.lef \
                                 $kit_root/sg13g2_sram/lef/$macro_dual.lef]
set macro_slow_libs        [list $kit_root/sg13g2_sram/lib/${macro_coef}_slow_1p08V_125C.lib \
                                 $kit_root/sg13g2_sram/lib/${macro_dual}_slow_1p08V_125C.lib]
set site_name              CoreSite
set kit_rc_script          $kit_platform/setRC.tcl
# Extraction as sign-off makes it: the kit's rules file for the wires and the
# technology LEF's resistance for each cut, in ohms.
set extraction_rules       $kit_platform/rcx_patterns.rules
set cut_resistance         {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Scan flops stay out of synthesis, because the layout swaps them in.
set dont_use_cells         {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set tie_high               {sg13g2_tiehi L_HI}
set tie_low                {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_threads          8
# high gave 0.75% less cell area than medium at the same timing
set synth_effort           high

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization       0.62
set die_aspect             1.5
set max_die_area           7.0
set core_inset             25.0
# The kit has no well-tap cells, so the tap estimate is zero.
set tap_area_estimate      0.0
# Release 1.1's core, kept for integration while the utilization it gives
# stays within the layout check's band around 62%; empty derives the core.
set kept_core              {3179.04 2101.68}
# Release 1.1's pin places, written by scripts/kept_pins.py from its LEF;
# empty places the pins by side.
set kept_pins              flow/kept_pins.txt

# region widths along x, in um
set tail_width             686.0
set fft_column_width       686.0
# The spine takes the kernel's common part, window and ports beside the
# east edge. At 105 um they spread into the slice channels, which then
# overflowed at global route (12,265 tracks on the 7.1 mm2 die). With the
# trunk gap the macro columns set the least core width, and at 170 um it
# held the die above 7 mm2.
set spine_width            140.0
set clock_notch            30.0
# Between the two macro columns of the slice stack: the vertical clock trunk
# on Metal4 and its buffers, and the only vertical signal path across the
# macro rows besides the spine, since the macros block Metal2 to Metal4. At
# 30 um it overflowed at global route (about 700 tracks a 200 um tile).
set slice_trunk_gap        60.0
# height of the six macro rows of the slices and their gaps
set slice_fixed_height     1178.0

set macro_halo             6.0
set track_pitch_x          0.48
set track_pitch_y          0.42
set track_layers           {Metal1 Metal2 Metal3 Metal4 Metal5}

set pins_west              {tx_smp_* tx_tone_*}
set pins_east              {rx_tone_* dec_err_* out_tone_*}
set pins_north             {clk scan_clk rst_n scan_mode scan_en scan_in* scan_out*}
set pin_layer_horizontal   Metal3
set pin_layer_vertical     Metal2
set clock_pin_layer        Metal4

# instance of each macro, with its wrapper path; coefficient macros by slice
set macro_tail             u_tail/u_macro
set macro_fft_a            u_work_0/u_macro
set macro_fft_b            u_work_1/u_macro
set slice_order            {1 3 5}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set power_net              VDD
set ground_net             VSS
set rail_width             0.44
set m5_strap_width         2.2
set m5_strap_pitch         45.36
set m5_macro_pitch         15.12
set tm1_strap_width        6.0
set tm1_strap_pitch        90.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count       16
set scan_twins             {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port       scan_en
set scan_mode_port         scan_mode
set scan_in_port           scan_in
set scan_out_port          scan_out
# first stage of the reset synchronizer: never the last flop of a chain
set scan_no_chain_end      {*u_reset_sync*first_stage*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers          Metal1-Metal5
set clock_layers           Metal3-Metal5
set place_density          0.70
set place_padding          1
set max_fanout             8
set max_transition         0.8
set setup_margin           0.0

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# The synchronized reset gets a tree of its own from the synchronizer's
# bypass mux, sizes from the list, smallest first, and the slew aim at
# every load. The groups of each level, from the leaves up, span at most
# the level's span in um, and longer hops get repeaters.
set reset_driver           u_reset_sync/u_bypass
set reset_buffer_pattern   sg13g2_buf_*
set reset_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_level_spans      {150.0 500.0}
set reset_buffer_distance  800.0
set reset_max_slew         0.15
# Nets of the tree that drive only its own buffers are kept on these layers,
# since on the lower ones route-31 took them round the crowded trunk gap and
# their loads saw up to 0.85 ns of slew after routing.
set reset_layers           Metal4-Metal5

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
set kit_fast_lib           $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_fast_libs        [list $kit_root/sg13g2_sram/lib/${macro_coef}_fast_1p32V_m55C.lib \
                                 $kit_root/sg13g2_sram/lib/${macro_dual}_fast_1p32V_m55C.lib]
# capacitance of the extraction at each corner, as sign-off scales it
set extraction_c_scale     {slow 1.12 fast 0.88}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clock_port             clk
set scan_clock_port        scan_clk
set clock_mux              u_clock_mux/u_mux
set root_gate_pattern      u_gate_*
set trunk_layers           Metal4-Metal5
set trunk_rule             clock_trunk
set trunk_width_factor     2
set trunk_spacing_factor   2
# wire below the trunk layers allowed at each pin, for the way up from Metal1
set trunk_pin_access_um    1.0
# the kit's fanout limit binds the tree as well
set cts_cluster_size       8
set cts_max_skew           0.15
set cts_max_sink_slew      0.15
# longest wire between two cells of the tree, in um (0: the builder's own)
set cts_buffer_distance    0
# skew aim when the routed tree is evened out (0: it is not)
set routed_max_skew        0
# lead of each macro clock pin over its capture flops, slow corner. The
# target is set on placement estimates, which read the cuts at sign-off's
# resistance. A lead above the maximum stands where setup and hold into the
# macro's inputs are met (macro_input_slack_min). At a target of 0.42 one
# coefficient macro came out at 0.288 ns on route-23, with setup -0.035 ns
# on its read path.
set macro_lead_min         0.30
set macro_lead_max         0.50
set macro_lead_target      0.48
set lead_buffer            sg13g2_buf_4
set gate_buffer            sg13g2_buf_16
# a bank gate's feed, smallest first
set gate_feed_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Longest feed from a net up the tree to its bank gate, in um. On route-40
# feeds up to 1,706 um kept their gates' clock pins under 0.4 ns on
# extraction, and one of 2,299 um read 0.457 ns.
set feed_reach_max         2000.0
set lead_levels_max        6
# planned top of the tree: a subtree's sinks go to taps by region (west of
# the slice stack, east of it, each band between its macro rows), and the
# widest group is halved while it spans more than the tap span, up to the
# fanout limit; trunk buffers stand at each bend and at most the trunk
# distance apart
set tap_span_max           900.0
set trunk_buffer_distance  800.0
# early subtrees are delayed at their tap, buffer by buffer, to the latest
set balance_tolerance      0.05
set balance_levels_max     16
# Clock pins are repaired to this slew, 10% inside the SDC's clock-path
# limit, because a reroute after a round moves a pin's slew.
set clock_slew_aim         0.36
set clock_slew_passes      3
set clock_buffer_sizes     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_inverter_sizes   {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set hold_margin            0.1
set shift_sdc              constraints/shift.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Metal2 and Metal3 keep room for pin access; at 0.65 and 0.5 the vertical
# paths between the slice rows had too few tracks (9,425 overflowed).
set route_layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_diode          sg13g2_antennanp
set antenna_margin         10
set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# wall-clock bound on detailed routing, in seconds
set route_time_limit       3000
set routed_repair_rounds   2
set routed_setup_margin    0.0
set routed_hold_margin     0.1
# margins of the repair rounds on sign-off's extraction after routing (one
# stage each, eco_1 to eco_4). Rerouting what a round touched took up to
# 0.37 ns of setup back (0.69 ns on route-31, after a round that ended at
# +0.004 ns), and a hold margin of 0.05 ns put 1,500 buffers in.
set eco_setup_margin       0.08
set eco_hold_margin        0.02
# Slew and capacitance are repaired to 10% inside their limits, because the
# reroute after a round moved a repaired pin of route-28 back to 0.80 ns.
set eco_slew_margin        10
set eco_cap_margin         10

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# Nets and cells of one layout that are routed again after the last repair
# round, the cells first moved by the given x and y in um and turned to the
# given orientation. Lists belong to one layout, and a new layout starts
# with empty ones. On route-23, mirroring _154192_ cleared two Metal1
# spacing markers of sign-off's router check beside its Y pin. On route-29,
# the router tapered three bank-gate feed nets to the default width over
# more than their pins' access (trunk report); turning the cell at the long
# end moved its pin across the track, and the three nets then passed.
set reroute_nets           {
  bank_clock_net34750
  bank_clock_pad_net34772
  macro_feed_net34557
  bank_clock_net34841
  bank_clock_net34899
  net43068
  clock_u_gate_slice_3_u_icg_tap4_335618_delay_net34689
}
set reroute_moves          {bank_clock35910 0 0 MY}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_path_count      5000
set report_cross_die_um    1000.0
# clock limits of the specification, slow corner
set clock_skew_max         0.6
set clock_insertion_max    3.0
set macro_clock_slew_max   0.15
# least slack into a macro's inputs, both modes and corners, for a lead
# above macro_lead_max
set macro_input_slack_min  0.0
set macro_count_expected   15
# registers that take a product: slices, twiddles and the front-end powers
set report_multiplier_ends {*product* *square* *_cosine* *_sine*}
