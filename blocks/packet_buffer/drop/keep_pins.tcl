# =============================================================================
# keep_pins.tcl — second-release signal pins from the pin plan
# =============================================================================

# place_pins stops with an assertion when every pin is placed beforehand, so
# the pins are moved after it, and the stage's database is written again
# because the flow has written it before this hook.
source [file join [file dirname [info script]] pins.tcl]
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
