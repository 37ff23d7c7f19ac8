# Synthesis

yosys -import
set level $::env(LEVEL)
source flow/$level/synth.tcl
set build build/$level
set reports $build/reports
file mkdir $reports

# Read cells and macros as black boxes
set lib_files $::env(LIB_FILES)
foreach lib $lib_files {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top_module]
foreach module $black_box_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top_module

# Keep equal registers apart where the level asks for it
# Merged, the top's per-row and per-link copies (97 registers) left the registers that read them
# without partners in sign-off's comparison with the RTL (run r26). Registers with a constant value
# are still removed.
if {[info exists keep_registers] && $keep_registers} {
  setattr -set keep 1 t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$adffe t:\$sdffe t:\$sdffce
}

# Elaborate and flatten
synth -top $top_module -flatten -noabc -run :fine
opt -full
memory_map
opt -full
techmap
opt -fast -purge

# Name every flop after the register it holds
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean -purge

# Map flops
# DFFHQx4 has no scan twin, so only the DFFHQN family is offered.
set seq_lib [lsearch -inline -glob $lib_files *SEQ_LVT_SS*]
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt

# Map logic for delay
setundef -zero
set abc_constraints $build/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint_file "set_load 3.9"
close $constraint_file
# The script rebuilds each cone as a balanced sum of products before every mapping pass, so
# wide XOR trees (the CRC units) come out logarithmic rather than as the chains the RTL writes.
set abc_script "+&get -n;&st;&dch;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&put;buffer -c;topo;stime -c;upsize -c {D};dnsize -c {D}"
set abc_args [list -D $map_delay_ps -constr $abc_constraints -script $abc_script]
foreach lib $lib_files {
  if {[string match *asap7sc7p5t* $lib]} {
    lappend abc_args -liberty $lib
  }
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* TIE* TAPCELL* FILLER* DECAP* DFF* DHL* DLL* ASYNC*} {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean
check -assert -mapped

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Report cells, area and Vt share
set stat_args {}
foreach lib $lib_files {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_args

proc count_cells {args} {
  set names [string trim [tee -q -s result.string select -list {*}$args]]
  return [llength [split $names "\n"]]
}
set cells_all [count_cells t:*_ASAP7_75t_*]
set cells_flop [count_cells t:DFF*_ASAP7_75t_* t:ASYNC_DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*]
set cells_latch [count_cells t:DHL*_ASAP7_75t_* t:DLL*_ASAP7_75t_*]
set cells_slvt [count_cells t:*_ASAP7_75t_SL]
set cells_lvt [count_cells t:*_ASAP7_75t_L]
set cells_rvt [count_cells t:*_ASAP7_75t_R]
set macros [count_cells t:fake* t:gardena_pll t:rtr_link]
set stat_text [read [open $reports/synth_stat.txt]]
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat_text -> chip_area
set macro_area 0.0
foreach {line count area} [regexp -all -inline -line {^\s+(\d+)\s+([0-9.]+)\s+(?:fake\S+|gardena_pll|rtr_link)$} $stat_text] {
  set macro_area [expr {$macro_area + $area}]
}
set slvt_share [expr {100.0 * $cells_slvt / $cells_all}]

set summary [open $reports/synth_summary.txt w]
puts $summary [format "%-24s %s" level $level]
puts $summary [format "%-24s %d" "logic cells" [expr {$cells_all - $cells_flop - $cells_latch}]]
puts $summary [format "%-24s %d" "flops" $cells_flop]
puts $summary [format "%-24s %d" "latches" $cells_latch]
puts $summary [format "%-24s %d" "standard cells" $cells_all]
puts $summary [format "%-24s %d" "macros and blocks" $macros]
puts $summary [format "%-24s %.1f" "cell area um2" [expr {$chip_area - $macro_area}]]
puts $summary [format "%-24s %.1f" "macro area um2" $macro_area]
puts $summary [format "%-24s %d LVT, %d RVT, %d SLVT" "Vt split" $cells_lvt $cells_rvt $cells_slvt]
puts $summary [format "%-24s %.1f %%" "SLVT share" $slvt_share]
close $summary
exec cat $reports/synth_summary.txt >> $reports/synth_stat.txt
