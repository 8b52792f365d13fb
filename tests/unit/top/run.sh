#!/bin/sh
# Unit test of the top level: builds once, runs once, then reruns with each check inverted.
set -eu
cd "$(dirname "$0")/../../.."
build=build/top_rtl/unit
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module perentie_tbr_unit_tb -Mdir "$build/obj" -o unit_tb \
  rtl/common/perentie_pkg.sv rtl/revision/base/perentie_rev_pkg.sv \
  rtl/common/perentie_clock_gate.sv rtl/common/perentie_clock_mux.sv \
  rtl/common/perentie_reset_sync.sv rtl/common/perentie_sync.sv \
  rtl/top/*.sv \
  tests/unit/top/icg_model.sv tests/unit/top/mock_pkg.sv \
  tests/unit/top/mock_pool_slice.sv tests/unit/top/mock_resolve_engine.sv \
  tests/unit/top/perentie_tbr_unit_tb.sv > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "UNIT FAIL: build"
  exit 1
}

"$build/obj/unit_tb" > "$build/run.log" 2>&1 || true
grep "CHECK FAIL" "$build/run.log" || true
if grep -q "CHECK FAIL" "$build/run.log" || ! grep -q "^UNIT PASS$" "$build/run.log"; then
  tail -5 "$build/run.log"
  echo "UNIT FAIL: $(grep -c 'CHECK FAIL' "$build/run.log") checks"
  exit 1
fi
checks=$(grep "^check ok " "$build/run.log" | awk '{print $3}' | sort -u)
echo "$(echo "$checks" | wc -l) checks passed"

# every check must be seen to fail once on a wrong expectation
missed=0
for name in $checks; do
  "$build/obj/unit_tb" "+break=$name" > "$build/break_$name.log" 2>&1 || true
  if ! grep -q "^CHECK FAIL $name" "$build/break_$name.log"; then
    echo "check $name did not fail when inverted"
    missed=$((missed + 1))
  fi
done
if [ "$missed" -ne 0 ]; then
  echo "UNIT FAIL: $missed checks never failed"
  exit 1
fi
echo "every check failed once when inverted"
echo "UNIT PASS"
