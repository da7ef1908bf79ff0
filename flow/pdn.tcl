# ============================================================================
# pdn.tcl : rails, straps and the M8/M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_connect -grid core -layers {M1 M2}

# The rails of a row that ends at a macro's halo are fed only from the M5
# straps. At a pitch of 10.8 um a rail ran up to 10 um from the nearest one,
# and a clock buffer at that end dropped VSS by 2.75%; at 5.4 um no rail end
# lies more than 5.4 um from a strap.
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset 1.5
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 carries signals too, so its straps run at twice the mesh pitch. M8 and
# M9 carry power alone, and their pitch of 10.8 um keeps the drop at the
# SRAMs on the die's edges within the limit. The cut pitches keep the via
# arrays of V6 and V8 within the deck's spacing.
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 3.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supplies are M4 bars across the macro. The register files and the
# window table are narrower than the core strap pitch, so every SRAM gets M5
# straps of its own to reach the M6 straps above.
define_pdn_grid -name sram -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# An SRAM draws 2 to 3 mW at one place. With M7 only at the mesh pitch, the
# current of a register file at the die edge ran 7 um along a thin M6 strap
# to the nearest M7, and dropped 6% there. M7 straps over every SRAM take
# it straight up to the M8 mesh.
add_pdn_stripe -grid sram -layer M7 -width $strap_m7_width -pitch $sram_m7_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# The kit gives M8 and M9 no resistance, which stops a drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
