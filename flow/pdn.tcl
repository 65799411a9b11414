# ----------------------------------------------------------------------
# pdn.tcl    Power grid of the mhe block
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# The M5 pairs repeat with the M7 reservation (90 M7 tracks, 5.76 um)
# and sit in the middle of its open 60 tracks, so the M5-M8 via stacks
# never land in a reserved M7 column (see blockages.tcl).
set m7         [$tech findLayer M7]
set m7_tracks  [[$block findTrackGrid $m7] getGridX]
set m7_pitch   [expr {[$m7 getPitchX] / double($dbu)}]
set period     $::env(MHE_M7_PERIOD_TRACKS)
set reserved   $::env(MHE_M7_RESERVED_TRACKS)
set phase      $::env(MHE_M7_PHASE_TRACKS)
set m5_pitch   [expr {$period * $m7_pitch}]
set m5_width   0.120
set m5_spacing 0.072
set open_mid   [expr {[lindex $m7_tracks 0] / double($dbu) \
                      + ($phase + $reserved + ($period - $reserved - 1) / 2.0) * $m7_pitch}]
set m5_offset  [expr {fmod($open_mid - ($m5_width + $m5_spacing / 2.0) - $core_x0 + 10 * $m5_pitch, $m5_pitch)}]
set m5_offset  [expr {round($m5_offset * 1000) / 1000.0}]

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M8 and M9 are the block's supply pins. M8 pairs run between the M6
# pairs, so the M5-M8 stacks pass M6 only through their own pads.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.200 -spacing 0.800 -pitch 10.8 -offset 1.800
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 23.04 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# No M7 straps: M5 reaches M8 through stacked vias with M6 and M7 pads
# only. pdngen's default cut arrays break the cut spacing above M6, so
# the pitches are set.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------

# The SRAM supply pins are M4 stripes across the macro. The core M5
# straps continue over the macros and take them.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
