`verilator_config
// =============================================================================
// lint.vlt — Verilator waivers for the packet parser
// =============================================================================

// Header windows hold a few bytes that no field uses
lint_off -rule UNUSEDSIGNAL -file "*pp_walk.sv" -match "*head_bytes*"
lint_off -rule UNUSEDSIGNAL -file "*pp_walk.sv" -match "*l3_header*"
