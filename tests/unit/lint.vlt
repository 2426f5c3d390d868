// ---------------------------------------------------------------------------
// lint.vlt   Verilator waivers for the kit cell models
// ---------------------------------------------------------------------------

`verilator_config

lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
