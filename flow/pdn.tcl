# Power grid

# Connect cell and macro supply pins
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its pins on TopMetal1
# The rails drop straight from TopMetal1. Metal5 straps run the same way as the
# rails, and with them in this grid the rail vias are not made (PDN-0179), so
# Metal5 carries supply only over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Strap the macros' Metal4 supply pins with Metal5
define_pdn_grid -name macros -macro -cells [list $accumulator_master $residual_master] -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
