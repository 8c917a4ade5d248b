`verilator_config
// Kit memory and clock-gate models are not project code
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
lint_off -rule LATCH -file "*tb/cells/sg13g2_slgcp_1.v"

// Reset pins feed synchronous-assertion synchronisers as data, and assertions sample resets in disable iff
lint_off -rule SYNCASYNCNET -file "*" -match "*rst_n*"
lint_off -rule SYNCASYNCNET -file "*" -match "*hresetn*"

// Scan chains are stitched after placement, so the top reads no scan input
lint_off -rule UNUSEDSIGNAL -file "*rtl/grenadine_ftr.sv" -match "*scan_in*"

// The capture window flag only enables the capture control's own clock gate
lint_off -rule PINCONNECTEMPTY -file "*rtl/grenadine_ftr.sv" -match "*armed*"
