# Pedestrian detection engine synthesis

yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set liberty_args {}
foreach lib $::env(LIB_FILES) {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# Read the RTL
read_slang --top $top -D SYNTHESIS --compat=vcs --ignore-assertions {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# Drop the initial values that read_slang attaches to variables, since no
# flop here can load them.
setattr -unset init

# Flatten and map to generic cells
synth -top $top -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Gate the clock of every register bank with an enable
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Name each flop after its register
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# Map logic
setundef -zero

set constraints [file join $::env(OBJECTS_DIR) abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file

set abc_script [file join $::env(SCRIPTS_DIR) [expr {$::env(ABC_AREA) ? "abc_area.script" : "abc_speed.script"}]]
set abc_args [list -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints]
set file [open $::env(SDC_FILE_CLOCK_PERIOD)]
set period [string trim [read $file]]
close $file
if {$period ne ""} {
    lappend abc_args -D $period
}
abc {*}$abc_args

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
check -assert -mapped

# Report cells and area, with and without the buffers that ABC adds
tee -o [file join $reports synth_stat.txt] stat {*}$liberty_args
tee -o [file join $reports synth_stat_unbuffered.txt] stat {*}$liberty_args t:* t:sg13g2_buf_* %d

write_verilog -noexpr -nohex -nodec -noattr [file join $results 1_2_yosys.v]
file copy -force $::env(SDC_FILE) [file join $results 1_synth.sdc]
