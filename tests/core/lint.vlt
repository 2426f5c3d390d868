// ---------------------------------------------------------------------------
// lint.vlt   Verilator waivers for the core RTL
// ---------------------------------------------------------------------------

`verilator_config

// Scan chains are stitched after placement, so the RTL leaves scan_in open
lint_off -rule UNUSEDSIGNAL -file "*rtl/darter_wqf.sv" -match "*'scan_in'*"

// Tags at or above TAG_ENTRIES are never issued, so the upper tag bits go unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/wqf_tag_table.sv" -match "*'walk_tag'*"

// A reread needs only the page of the buffer address, and a table entry
// only its valid bit and frame
lint_off -rule UNUSEDSIGNAL -file "*rtl/wqf_xlat.sv" -match "*'read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/wqf_xlat.sv" -match "*'return_entry'*"

// The upper address bits were checked when the row was written
lint_off -rule UNUSEDSIGNAL -file "*rtl/wqf_desc_out.sv" -match "*'address'*"

// The lag is added as the word is read, so the data stage keeps no copy
lint_off -rule UNUSEDSIGNAL -file "*rtl/wqf_qstate.sv" -match "*'stage_data'*"
