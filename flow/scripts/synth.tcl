# Synthesis to ASAP7 cells at the slow corner
yosys -import

set design $::env(DESIGN)
set results $::env(LEVEL_DIR)

# cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib $lib
}

set slang_args [list -D SYNTHESIS --top $design --ignore-assertions --compat=vcs --threads $::env(THREADS)]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Each synchronizer stands beside the logic that it serves, and equal ones
# (the edge ports' reset synchronizers all sample rst_n) must not be merged
# into one flop that drives the whole die.
yosys proc
setattr -set keep 1 w:*_sync.meta* w:*_sync.sync_out* %u w:*_sync.stage* %u %ci1 {t:$dff} %i

set adder_args {}
if {$::env(ADDER_MAP) ne ""} {
    set adder_args [list -extra-map $::env(ADDER_MAP)]
}
synth -top $design -flatten -noabc {*}$adder_args
opt_clean -purge

# Hardened blocks and macros are linked by name alone, so their instances
# keep no parameters.
foreach module $::env(SYNTH_BLACKBOXES) {
    set cells [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name t:$module
    }
}

# Register names follow the RTL, which equivalence and scan scripts rely on.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt

# logic
setundef -zero
set constraints [open $results/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
    lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args -constr $results/abc.constr
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

opt_clean -purge

check -assert -mapped
tee -o $results/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
