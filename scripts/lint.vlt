// ============================================================================
// lint.vlt
// Lint waivers for the kit's models and known unused bits
// ============================================================================

`verilator_config

// Kit cell and SRAM models are read only to resolve instances
lint_off -file "*/libs.ref/*"

// Channel X carries the valid and tag for both multipliers
lint_off -rule PINCONNECTEMPTY -file "*rtl/pdm.sv" -match "*out_valid*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/pdm.sv" -match "*out_tag*"

// Port A of the store only writes
lint_off -rule PINCONNECTEMPTY -file "*rtl/sram_2p_256x32.sv" -match "*A_DOUT*"

// The scan chains are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/pdm.sv" -match "*scan_in*"

// The shifts were applied by the multipliers
lint_off -rule UNUSEDSIGNAL -file "*rtl/pdm_accum.sv" -match "*in_tag*"

// Register bits above the threshold field ignore writes
lint_off -rule UNUSEDSIGNAL -file "*rtl/pdm_regs.sv" -match "*cfg_wdata*"

// Only the angle of the last iteration is kept
lint_off -rule UNUSEDSIGNAL -file "*rtl/pdm_cordic.sv" -match "*turned*"
