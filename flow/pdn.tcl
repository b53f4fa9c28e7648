# ============================================================================
# pdn.tcl  power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

source [file dirname [info script]]/common.tcl

read_kit
read_stage $::env(FLOW_IN)

# ----------------------------------------------------------------------------
# Sizing against the 2% static drop (24 mV of 1.2 V on each rail)
# ----------------------------------------------------------------------------
# Assumed load: 150 mW over the 6.3 mm2 core, 125 mA or 0.020 uA/um2.
# Metal1 rail, 0.44 um at 0.135 ohm/sq = 0.31 ohm/um, carries 0.020 uA/um2
#   x 3.78 um = 0.075 uA/um. Fed from both ends every 90 um of TopMetal1
#   pitch: 0.075e-6 x 0.31 x 90^2 / 8 = 0.02 mV.
# Stack Metal1 to TopMetal1 at each crossing: 4 cut layers of 20 ohm over
#   about 12 cuts and one TopVia1, about 11 ohm at 6.8 uA = 0.08 mV.
# TopMetal1, 6 um at 0.021 ohm/sq = 3.5 mohm/um, is the block pin; with the
#   chip's TopMetal2 every 100 um: 1.8 uA/um x 3.5e-3 x 100^2 / 8 = 0.01 mV.
# Macros: 10 mW each (8.3 mA) through at least 12 Metal5 straps of 2.2 um at
#   0.103 ohm/sq (47 mohm/um), at most 45 um from a TopMetal1 strap:
#   0.7 mA x 2.1 ohm / 2 = 0.7 mV.
# The drop is far inside the budget; the strap widths follow from current
# density and from the 38.8 um high VDD! pins of the macros, which need at
# least two Metal5 straps of each net across them (pitch 15.12 um).

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
connect_supplies

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width \
  -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 straps form a grid of their own: in the core grid, pdngen takes
# the gaps between them for rail channels without a strap and refuses them.
# Each strap is centred between two rails, because over or beside a rail its
# TopVia1 cuts come closer than 0.42 um to those of the rail's stack. The
# offset gives the first strap's centre above the core's bottom rail.
set first_row  [lindex [[ord::get_db_block] getRows] 0]
set row_height [um [[$first_row getSite] getHeight]]
set m5_offset  [expr {6.5 * $row_height}]
set m5_spacing [expr {$row_height - $m5_strap_width}]

define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $m5_strap_width -spacing $m5_spacing \
  -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
define_pdn_grid -name macros -macro -cells [list $macro_coef $macro_dual] -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $m5_strap_width -spacing $m5_spacing \
  -pitch $m5_macro_pitch -offset [expr {$m5_macro_pitch / 4.0}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_stage $::env(FLOW_OUT)
