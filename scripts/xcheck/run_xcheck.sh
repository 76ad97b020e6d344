#!/bin/bash
# ==========================================================================
# run_xcheck.sh : power-up X check of wds_top
# ==========================================================================
# usage: run_xcheck.sh "SIMULATOR COMMAND" OUT_DIR [RTL_PATCH]
# With a patch from tests/cases, a scratch copy of rtl/ is patched and the
# run must fail.

set -u

sim=$1
out=$2
patch_file=${3:-}
kit_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

summary_fail() {
  echo "FAIL  $1"
  echo "0 passed, 1 failed"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

# RTL (XCHECK_RTL, else rtl/), patched in a scratch copy when a bad case
# is given
rtl=${XCHECK_RTL:-rtl}
if [ -n "$patch_file" ]; then
  mkdir -p "$out/case"
  cp -r "$rtl" "$out/case/rtl"
  patch -s -p1 -d "$out/case" < "$patch_file" > "$out/patch.log" 2>&1 \
    || summary_fail "$patch_file does not apply to $rtl, see $out/patch.log"
  rtl=$out/case/rtl
  echo "rtl patched with $patch_file"
fi

echo "rtl from $rtl"
sources=(scripts/xcheck/wds_xcheck_tb.sv "$rtl/wds_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = wds_pkg.sv ] || sources+=("$file")
done
sources+=(model/fakeram7_64x256.sv)
if grep -q '_ASAP7_75t_L\b' "$rtl"/*.sv; then
  sources+=(model/icg_lvt.sv)
fi
for group in SEQ SIMPLE; do
  model=$(ls "$kit_models"/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -n 1)
  [ -n "$model" ] || summary_fail "kit model $group not found in $kit_models"
  sources+=("$model")
done

# run
[ -n "$sim" ] || summary_fail "no simulator command"
status=0
$sim wds_xcheck_tb "${sources[@]}" > "$out/sim.log" 2>&1 || status=$?

grep -E '^(pass |FAIL |at the end|resets released)' "$out/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
if [ -z "$summary" ]; then
  tail -n 20 "$out/sim.log"
  summary_fail "simulation ended with $status before its summary, see $out/sim.log"
fi
if [ "$status" -ne 0 ] && [[ $summary == *" 0 failed" ]]; then
  tail -n 20 "$out/sim.log"
  echo "FAIL  simulator ended with $status"
  echo "${summary%% passed*} passed, 1 failed"
  exit 1
fi
echo "$summary"
[[ $summary == *" 0 failed" ]]
