# Synthesis of one level against the SS corner
yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
set period $::env(CLOCK_PERIOD_PS)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow-corner libraries
set liberty {}
foreach vt {L R SL} {
  set name [string map {L LVT R RVT SL SLVT} $vt]
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend liberty $kit/asap7sc7p5t_${group}_${name}_SS_nldm_$version.lib.gz
  }
  lappend liberty $kit/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}
# The top reads the macros too, so the partitions it keeps as blackboxes still elaborate.
foreach macro $::env(PROJECT_MACROS) {
  lappend liberty $kit/$macro.lib
}
foreach file $liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# sources
set slang_args [list --top $level --compat=vcs --ignore-assertions -D SYNTHESIS]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

# Slang's blackboxes carry the partitions' local parameters onto their instances, which OpenSTA
# cannot read, so they are taken off.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}
hierarchy -check -top $level

# generic synthesis, flat
synth -flatten -top $level -run :fine
opt -purge
# Carry chains become Kogge-Stone trees, so a wide add takes log depth rather than a ripple of MAJ cells.
synth -top $level -run fine:check -noabc -extra-map +/choices/kogge-stone.v

# Flops keep their RTL names, so equivalence and the scan script can find them.
splitnets
yosys rename -wire {t:$_*DFF*}

# flops: DFFHQx4 has no scan twin, so it is barred here
set flop_liberty $kit/asap7sc7p5t_SEQ_$::env(FLOP_VT)_SS_nldm_220123.lib
dfflibmap -liberty $flop_liberty {*}$dont_use
opt

# timing-driven mapping at the SS corner
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(PORT_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set mapping {}
foreach file $liberty {
  lappend mapping -liberty $file
}
abc -D $period -constr $constraints {*}$mapping {*}$dont_use
opt_clean -purge

# constants and netlist
splitnets
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
opt_clean -purge
tee -o $out/synth_check.txt check
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$mapping
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth_mapped.v
