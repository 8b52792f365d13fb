# Functional-mode scan proofs of one level, run by yosys -c
yosys -import

set level $::env(PROOF_LEVEL)
set out $::env(PROOF_OUT)
set here [file dirname [info script]]

# cell models: the kit's Liberty functions, the clock gates and SRAMs from their own models
foreach file $::env(PROOF_LIBERTY) {
  read_liberty -ignore_miss_func $file
}
read_verilog -sv $::env(PROOF_CLOCK_GATES)
read_verilog -sv $here/state.v
set boxes {scan_proof_state}
foreach file $::env(PROOF_MACROS) {
  read_verilog -sv -lib $file
  lappend boxes [file rootname [file tail $file]]
}

# netlists, with the partitions at the top as blackboxes
set blocks {}
foreach file $::env(PROOF_BLOCKS) {
  read_verilog -lib $file
  set handle [open $file]
  regexp {module\s+(\S+?)\s*\(} [read $handle] -> block
  close $handle
  lappend blocks $block
}
read_verilog $::env(PROOF_NETLIST)
set handle [open $::env(PROOF_NETLIST)]
set netlist [read $handle]
close $handle
hierarchy -check -top $level
yosys proc
flatten -noscopeinfo
simplemap
opt_clean
techmap -map $here/state_map.v
delete t:TAPCELL_* t:DECAP* t:FILLER*
autoname t:scan_proof_state

# case analysis
log "scan-proof step: case analysis"
yosys cd $level
foreach port $::env(PROOF_CASE_ZERO) {
  delete -input w:$port
  connect -nounset -set $port 1'b0
}
yosys cd ..

# Nets that nothing drives become inputs that both copies share, and are counted.
tee -q -o $out/inputs_before.txt select -count $level/i:*
setundef -undriven -expose
tee -q -o $out/inputs_after.txt select -count $level/i:*

# every register, latch, clock gate, macro and partition as a cut point
set instances {}
if {[llength $blocks]} {
  tee -q -o $out/blocks.txt select -list {*}[lmap block $blocks {string cat t:$block}]
  set handle [open $out/blocks.txt]
  foreach line [split [read $handle] \n] {
    if {$line ne ""} {
      lappend instances [lindex [split $line /] end]
    }
  }
  close $handle
}
log "scan-proof step: cut points"
tee -q -o $out/cut.txt select -count {*}[lmap box [concat $boxes $blocks] {string cat t:$box}]
expose -evert {*}[lmap box [concat $boxes $blocks] {string cat t:$box}]
set gates {$_BUF_ $_NOT_ $_AND_ $_NAND_ $_OR_ $_NOR_ $_XOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_ $_MUX_ $_NMUX_
  $_AOI3_ $_OAI3_ $_AOI4_ $_OAI4_}
select -assert-none $level/t:* {*}[concat {*}[lmap gate $gates {list t:$gate %d}]]
opt_clean

# A partition's scan_in may follow the top's, and its scan_en must be low. Its scan_out goes to the
# top's scan_out pins through inverters at most.
foreach instance $instances {
  log "scan-proof step: partition $instance"
  sat -verify -prove $instance.scan_en 1'b0 $level
  delete -output w:$instance.scan_in
  select -assert-none $level/w:$instance.scan_out %co* c:* %i {t:$_NOT_} %d {t:$_BUF_} %d
  select -assert-none $level/w:$instance.scan_out %co* o:* %i w:scan_out %d
}

# scan_out: each bit one storage element or partition scan_out, through inverters at most, or low
# under the case analysis (the top gates its own chains' scan_out with scan_mode). Constants are
# folded in this copy only, so a gate that the case analysis does not hold stays and fails.
if {![regexp {output\s+\[(\d+):0\]\s+scan_out;} $netlist -> last_out]} {
  error "no scan_out bus in $::env(PROOF_NETLIST)"
}
log "scan-proof step: scan_out sources"
copy $level scan_out_check
yosys cd scan_out_check
splitnets -ports w:scan_out
opt_expr
opt_clean
set sources {}
for {set bit 0} {$bit <= $last_out} {incr bit} {
  set cone "w:scan_out\[$bit\] %ci*"
  tee -q -o $out/scan_out.txt select -list {*}$cone c:* i:* %u %i
  set handle [open $out/scan_out.txt]
  set inside [lsearch -all -inline -not [split [read $handle] \n] ""]
  close $handle
  if {[llength $inside] == 0} {
    sat -verify -prove scan_out\[$bit\] 1'b0
    lappend sources "scan_out\[$bit\] low"
    continue
  }
  select -assert-none {*}$cone c:* %i {t:$_NOT_} %d {t:$_BUF_} %d
  tee -q -o $out/scan_out.txt select -list {*}$cone i:* %i
  set handle [open $out/scan_out.txt]
  set found [lsearch -all -inline -not [split [read $handle] \n] ""]
  close $handle
  if {[llength $found] != 1 || ![regexp {\.(state|scan_out)$} [lindex $found 0]]} {
    error "scan_out\[$bit\] comes from [llength $found] sources: $found"
  }
  lappend sources "scan_out\[$bit\] [lindex [split [lindex $found 0] /] end]"
}
yosys cd ..
delete scan_out_check
set handle [open $out/scan_out.txt w]
puts $handle [join $sources \n]
close $handle

# gold with scan_in free, gate with it tied low
if {![regexp {input\s+\[(\d+):0\]\s+scan_in;} $netlist -> last_in]} {
  error "no scan_in bus in $::env(PROOF_NETLIST)"
}
yosys rename $level gold
copy gold gate
yosys cd gate
yosys rename scan_in scan_in_cut
delete -input w:scan_in_cut
setundef -zero -undriven w:scan_in_cut
add -input scan_in [expr {$last_in + 1}]
yosys cd ..
tee -q -o $out/compared.txt select -count gold/o:*

# The copies' shared logic is merged first, and SAT decides what is left.
log "scan-proof step: scan_in miter"
miter -equiv -flatten -make_outcmp gold gate miter
hierarchy -top miter
opt
sat -verify -prove trigger 0 -timeout $::env(PROOF_TIMEOUT) -show-ports -dump_json $out/counterexample.json miter
