# ------------------------------------------------------------------
# synth.tcl
# Flat Yosys synthesis of echo_dpd to ASAP7 LVT
# ------------------------------------------------------------------

yosys -import
source flow/common.tcl

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

set synth_libs [cell_libs SS LVT]
foreach file [concat $synth_libs $macro_libs] {
    read_liberty -lib $file
}

# The clock gate wrapper is kept as a black box here and replaced by the ICG
# cell below. Its latch model is for simulation only.
set slang_args [list --top echo_dpd --blackboxed-module clock_gate --ignore-assertions]
if {[info exists ::env(TAPS)] && $::env(TAPS) ne ""} {
    lappend slang_args -G TAPS=$::env(TAPS)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top echo_dpd

techmap -map flow/yosys/clock_gate.v
hierarchy -check -top echo_dpd

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# No adder map: the platform's FAx1 and HAxp5 cells are slow at SS, and ABC
# builds faster adders and compressors from simple gates.
synth -top echo_dpd -flatten -noabc

# Flops are named after the register bit that they hold
splitnets
yosys rename -wire {t:$_*DFF*}

# ------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# Plain flops become DFFHQNx1, which has the scan twin SDFHx1. The reset
# synchronizers' asynchronous clear becomes DFFASRHQNx1.
dfflibmap -liberty [lindex $synth_libs end] {*}$dont_use_args
opt
setundef -zero

# ------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------

set lib_args {}
foreach file $synth_libs {
    lappend lib_args -liberty $file
}

# Mapped logic is driven like a flop output and loads about four gate inputs
# with their wire.
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 4.0"
close $handle

# ABC's default area flow missed the tap accumulators at SS by about 190 ps.
# Delay-oriented mapping against the core period meets them for 6% more
# area, then buffers and sizes the high-fanout nets.
set abc_script [join {
    strash
    dch
    {map -D 889 -B 0.9}
    topo
    {stime -c}
    {buffer -c}
    {upsize -c}
    {dnsize -c}
} ";"]
abc -script +$abc_script -constr $constraint_file {*}$lib_args {*}$dont_use_args
opt_clean -purge

# ------------------------------------------------------------------
# Ties and netlist
# ------------------------------------------------------------------

hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
splitnets
insbuf -buf {*}$buffer_cell
opt_clean -purge

tee -o $out_dir/check.txt check
check -assert -mapped

set area_args $lib_args
foreach file $macro_libs {
    lappend area_args -liberty $file
}
tee -o $out_dir/stat.txt stat {*}$area_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/echo_dpd.synth.v
