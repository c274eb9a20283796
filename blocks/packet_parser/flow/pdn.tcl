# =============================================================================
# pdn.tcl
# Core grid and ring of the packet parser
# =============================================================================

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The strap pitch is the only difference between the two start grids. Supply
# pins are not made on the straps, because the block is fed from its pads
# through the ring (feed.tcl).
set pitch $::env(PDN_PITCH)

define_pdn_grid -name grid -voltage_domains CORE
add_pdn_ring -grid grid -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5
add_pdn_stripe -grid grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 \
  -followpins -extend_to_core_ring
add_pdn_stripe -grid grid -layer TopMetal1 -width 2.2 -pitch $pitch -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid grid -layer TopMetal2 -width 2.2 -pitch $pitch -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid grid -layers {TopMetal1 TopMetal2}
