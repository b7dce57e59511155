yosys -import
source flow/$::env(DESIGN)/setup.tcl
set netlist $::env(NETLIST)
file mkdir $report_dir

# READ

read_liberty -lib $slow_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}
read_slang --top $design --ignore-assertions {*}$::env(DESIGN_FILES)
hierarchy -check -top $design

# Arrays become flops word by word before the coarse passes, which merged the words of the engine's
# delay lines into two wide words (line_re[1][511] for line_re[63][15]) and so lost the RTL's names.
yosys proc
memory_collect
memory_map
opt_clean

# COARSE

# Booth-encoded multipliers halve the partial products of every im2c_cmul stage.
synth -top $design -flatten -booth -run :fine
opt -purge

# FINE

# Carries use a Kogge-Stone prefix tree. The stock ripple chain costs 0.85 ns a bit at the slow
# corner, so a 33-bit sum alone took 28 ns.
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
hierarchy -check
check
chformal -remove
delete t:\$print

# Flops take the name of the wire that they drive, so the netlist keeps the RTL register names for equivalence.
splitnets
yosys rename -wire t:*DFF*

# LATCHES

techmap -map $platform_dir/cells_latch_hd.v

# FLOPS

# Enable flops are kept out because their scan twins are slow, so enables become muxes.
set flop_dont_use {}
foreach pattern [concat $dont_use $dont_use_flops] {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $slow_lib {*}$flop_dont_use
opt
setundef -zero

# LOGIC

set abc_constraints $build_dir/abc.constr
set out [open $abc_constraints w]
puts $out "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $out "set_load 0.005"
close $out
set logic_dont_use {}
foreach pattern [concat $dont_use $dont_use_logic] {
  lappend logic_dont_use -dont_use $pattern
}
# The script maps with ABC's delay mapper (map) rather than the default area-flow mapper (&nf), to a
# target well inside the period: ABC sees neither wires nor the flops' clock-to-output and setup, which
# together took 2 to 4 ns of the 11.1 ns at ss after placement. With the default script and the period
# as target, ABC's worst path was 11.1 ns. With this script it is 7.9 ns at a 7 ns target, for the
# same area, and 6.9 ns at 5 ns, for 7% more; at 7 ns, placed paths still had ripple carries (run 08).
proc map_logic {target selection} {
  set script [join [list strash {&get -n} {&fraig -x} &put scorr dc2 strash {dch -f} \
    "map -D $target" topo {buffer -c} "upsize -D $target" "dnsize -D $target" {stime -p}] {;}]
  abc -script +[string map {{ } ,} $script] -liberty $::slow_lib -constr $::abc_constraints -D $target \
    {*}$::logic_dont_use {*}$selection
}

# ABC holds every output of one run to one required time: the target, or its worst path where the
# target cannot be met. Mapped in one run, every cone was relaxed to the multipliers' 6.9 ns, and the
# product sums of the complex multipliers came out as 21 to 25 cells in series (6.3 and 6.7 ns without
# wires); after routing, these sums were the last setup misses of run 18. The logic is therefore mapped
# in three runs: the sums behind the multipliers' first register stage (the partial products of each
# im2c_cmul, im2c_bin_scale and the envelope's squares, and each im2c_cmul's full products), then the
# multipliers in front of that stage, then the rest. Without wires at ss, the sums fell to 5.1 ns and
# the rest to 5.5 ns, for 0.9% more cell area (run 24).
select -set partial_flops t:sky130_fd_sc_hd__dfxtp_* c:*_low?* c:*_high?* %u %i
select -set cmul_flops t:sky130_fd_sc_hd__dfxtp_* c:*.u_cmul.* c:*.u_source_product.* c:*.u_power_square.* %u %u %i
select -set full_flops @cmul_flops c:*.re_re?* c:*.im_im?* c:*.re_im?* c:*.im_re?* %u %u %u %i @partial_flops %d
select -set sums @partial_flops @full_flops %u %x:+\[Q\] %coe* t:\$_*_ %i
select -set multipliers @partial_flops %x:+\[D\] %cie* t:\$_*_ %i @sums %d
tee -o $report_dir/synth_groups.rpt select -count @partial_flops
tee -a $report_dir/synth_groups.rpt select -count @full_flops
tee -a $report_dir/synth_groups.rpt select -count @sums
tee -a $report_dir/synth_groups.rpt select -count @multipliers
# A pattern that matches nothing after a change of the RTL's names stops synthesis here.
select -assert-min 1000 @sums
select -assert-min 1000 @multipliers
map_logic $abc_sum_target @sums
map_logic $abc_delay_target @multipliers
map_logic $abc_delay_target {}
splitnets
opt_clean -purge

# TIES AND PORT BUFFERS

hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# REPORT AND WRITE

tee -o $report_dir/synth_check.rpt check -assert -mapped
tee -o $report_dir/synth_stat.rpt stat -liberty $slow_lib
write_verilog -noexpr -nohex -nodec $netlist
