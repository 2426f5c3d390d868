# ---------------------------------------------------------------------------
# synth.tcl   Yosys synthesis of darter_wqf with clock gates
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse and fine synthesis, flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Clock gates
# Every group of enabled registers gets an ICG. SE is tied low here and is
# moved to scan_en by the scan swap after the floorplan.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flops and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Cell counts
set all_cells   [llength [tee -q -s result.string select -list t:*]]
set buffer_ties [llength [tee -q -s result.string select -list t:BUF* t:TIEHI* t:TIELO* %u]]
set counts [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $counts "logic_cells [expr {$all_cells - $buffer_ties}]"
puts $counts "all_cells   $all_cells"
close $counts
puts "CELLS logic [expr {$all_cells - $buffer_ties}] all $all_cells"

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
