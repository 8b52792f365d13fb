#!/bin/bash
# flow/reset_xlock.py on hand-written cases: it must gate the folded reset of t, and leave u (no reset)
# and w (forced to the other value) as they are; and it must stop on an instance it cannot read.
set -u
kit=$1
out=$2
mkdir -p "$out"
python3 flow/reset_xlock.py tests/flow/reset_xlock_cases.v "$out/cases.v" --kit "$kit" --known "$out/known.txt" \
  --hold rst_n=0 > "$out/reset_xlock.log" 2>&1 || { cat "$out/reset_xlock.log"; echo "reset_xlock test: the pass failed"; exit 1; }
cat "$out/reset_xlock.log"
status=0
check() {
  if ! grep -q "$1" "$2"; then echo "reset_xlock test: missing: $1"; status=1; fi
}
check 'AND2x2_ASAP7_75t_R reset_xlock_0 (.A(rst_n), .B(t_d), .Y(reset_xlock_d_0));' "$out/cases.v"
check '\\t$_SDFF_PN0_  (.CLK(clk), .D(reset_xlock_d_0), .QN(t_qn));' "$out/cases.v"
check '\\u$_SDFF_PN0_  (.CLK(clk), .D(u_qn), .QN(u_qn));' "$out/cases.v"
check '\\w$_SDFF_PN1_  (.CLK(clk), .D(w_d), .QN(w_qn));' "$out/cases.v"
check 'left unknown: \\u\$_SDFF_PN0_' "$out/reset_xlock.log"
check 'left unknown: \\w\$_SDFF_PN1_' "$out/reset_xlock.log"
check '1 flops given a reset gate' "$out/reset_xlock.log"
if [ "$(grep -c reset_xlock_ "$out/cases.v")" != 4 ]; then echo "reset_xlock test: other gates were added"; status=1; fi
sed 's/  OR2x2_ASAP7_75t_R t_or (/  OR2x2_ASAP7_75t_R(t_or (/' tests/flow/reset_xlock_cases.v > "$out/unreadable.v"
if python3 flow/reset_xlock.py "$out/unreadable.v" "$out/unreadable_out.v" --kit "$kit" --known "$out/unreadable.txt" \
    --hold rst_n=0 > "$out/unreadable.log" 2>&1; then
  echo "reset_xlock test: the pass accepted an instance it cannot read"; status=1
fi
check 'FAIL 11 cell instances in the netlist, 10 understood' "$out/unreadable.log"
[ $status = 0 ] && echo "reset_xlock test: passed (t gated, u and w left, an unreadable instance stops the pass)"
exit $status
