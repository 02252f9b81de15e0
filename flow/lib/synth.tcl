yosys -import

set block $::env(BLOCK)
set out $::env(FLOW_OUT)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
file mkdir $out/reports

# libraries, slow corner, first flavour gives the flops
set cell_libs [kit_cell_libs SS $flavours]
set macro_libs [kit_macro_libs $macro_masters]
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}
set lib_args [concat {*}[lmap lib $cell_libs { list -liberty $lib }]]
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

# sources
set includes [lmap folder $::env(FLOW_INC) { string cat -I $folder }]
read_slang --top $design --ignore-assertions {*}$includes {*}$::env(FLOW_RTL)
hierarchy -check -top $design

# Flat synthesis would merge equal registers of different memory wrappers (the sample banks' write data) into one
# set, though every macro takes its inputs from flops of its own beside it.
yosys proc
flatten
opt_dff

# Flop arrays and case tables are mapped to flops here, ahead of synth's own memory passes, which would rename the
# delay-line flops and move a table's index flops behind the table. That would be retiming, which the specification
# rules out, and the netlist would no longer match the RTL register by register.
memory_collect
memory_map
opt_clean

# The two read-bank delays of the sample banks hold equal values, but the RTL keeps them apart.
select -set bank_delays w:sample_banks.*_bank_delay* %ci2 {t:$*dff*} %i
techmap @bank_delays
select -set bank_delays w:sample_banks.*_bank_delay* %ci2 {t:$_*DFF*} %i
setattr -set keep 1 @bank_delays
set memories [lmap master $macro_masters { string cat t: $master }]
select -set memories {*}$memories {*}[lrepeat [expr {[llength $memories] - 1}] %u]
setattr -set keep 1 @memories %ci2 {t:$*dff*} %i

# generic synthesis, flat, with Booth multipliers, fast carry chains and no retiming
synth -top $design -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge

# Registers take their output's name, so that the netlist and the RTL compare register by register.
splitnets
yosys rename -wire {t:$*DFF*}

# mapping
dfflibmap -liberty [kit_sequential_lib SS [lindex $flavours 0]] {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set channel_file [open $constraints w]
puts $channel_file "set_driving_cell [kit_cell BUFx2 [lindex $flavours 0]]"
puts $channel_file "set_load 3.898"
close $channel_file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -D $synth_clock_period -constr $constraints

# The RTL keeps the compare trees' partial results on wires of their own, and abc may still rebuild such a bit inside
# the logic that reads it, which leaves the kept wire's gate without a load. The wires lose their keep once abc has
# run, so that these gates go.
setattr -unset keep w:*
splitnets
opt_clean -purge
hilomap -singleton -hicell [kit_cell TIEHIx1 [lindex $flavours 0]] H -locell [kit_cell TIELOx1 [lindex $flavours 0]] L
insbuf -buf [kit_cell BUFx2 [lindex $flavours 0]] A Y

# every cell drives a load or a port, and every cell input has a driver
select -set driven t:* %co1 w:* %i
select -set read t:* %ci1 w:* %i
select -set loadless t:* @read o:* %u %ci1 t:* %i %d
select -set driverless @read @driven %d i:* %d %co1 t:* %i
tee -o $out/reports/synth_loads.txt select -list @loadless @driverless %u
select -assert-none @loadless
select -assert-none @driverless

# reports
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs { list -liberty $lib }]]

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
