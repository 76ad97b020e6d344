#!/usr/bin/env bash
# ==========================================================================
# run_mutant.sh : one host FIFO mutant through the bench runs
# ==========================================================================
# Usage: run_mutant.sh patched|release NAME [PATCH], from mutants.mk.
# Without PATCH the unmutated copy is run, and every run must pass.
# PC_FILES, when set, adds the partition bench wds_pc_sched_tb to the runs
# of the patched copy, and CROSS_FILES the crossing bench
# wds_fifo_crossing_tb, once with the RTL synchronizers and once with the
# late model. POWERUP_ARGS are added to the power-up case, and
# LATE_POWERUP_ARGS and RANDOM_POWERUP_ARGS, when set, add two power-up runs
# with the late model behind it.
set -u -o pipefail

set_name=$1
name=$2
patch_file=${3:-}

for variable in MUTANT_DIR MUTANT_PATCHED_RTL MUTANT_RELEASE_RTL MUTANT_TESTS \
                MUTANT_LATE_MODEL MUTANT_LIMIT UNIT_FILES SIM; do
  if [ -z "${!variable:-}" ]; then
    echo "[mutants] $variable is not set" >&2
    exit 2
  fi
done

case $set_name in
  patched) base=$MUTANT_PATCHED_RTL; late_seeds=${MUTANT_LATE_SEEDS:-}; powerup=yes; pc_files=${PC_FILES:-}
           cross_files=${CROSS_FILES:-}; late_powerup=${LATE_POWERUP_ARGS:-}
           random_powerup=${RANDOM_POWERUP_ARGS:-} ;;
  release) base=$MUTANT_RELEASE_RTL; late_seeds=; powerup=; pc_files=; cross_files=; late_powerup=
           random_powerup= ;;
  *) echo "[mutants] unknown set $set_name" >&2; exit 2 ;;
esac

dir=$MUTANT_DIR/$set_name/$name
result=$dir/result.txt
rm -rf "$dir"
mkdir -p "$dir/logs"

# Writes the verdict line: verdict, run, detail.
record() {
  printf '%s|%s|%s\n' "$1" "$2" "$3" > "$result"
}

# --------------------------------------------------------------------------
# Mutated copy
# --------------------------------------------------------------------------
cp -r "$base" "$dir/rtl"
if [ -n "$patch_file" ]; then
  if ! head -n 1 "$patch_file" | grep -q '^#.*deliberate test bug'; then
    record "bad patch" "-" "first line is not a 'deliberate test bug' comment"
    exit 1
  fi
  if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$dir" < "$patch_file" > "$dir/logs/patch.log" 2>&1; then
    record "bad patch" "-" "does not apply to $base: $(grep -m 1 -i -E 'fail|garbage|malformed' "$dir/logs/patch.log")"
    exit 1
  fi
fi

# --------------------------------------------------------------------------
# File lists
# --------------------------------------------------------------------------
sed -e "s|^rtl/|$dir/rtl/|" tb/wds_tb.f > "$dir/bench.f"
sed -e "s|^$dir/rtl/wds_sync2\.sv\$|$MUTANT_LATE_MODEL|" "$dir/bench.f" > "$dir/late.f"
: > "$dir/unit.f"
for file in $UNIT_FILES; do
  echo "$file" | sed -e "s|^rtl/|$dir/rtl/|" >> "$dir/unit.f"
done
sed -e "s|^$dir/rtl/wds_sync2\.sv\$|$MUTANT_LATE_MODEL|" "$dir/unit.f" > "$dir/unit_late.f"
lists="bench late unit unit_late"
if [ -n "$pc_files" ]; then
  : > "$dir/pc.f"
  for file in $pc_files; do
    echo "$file" | sed -e "s|^rtl/|$dir/rtl/|" >> "$dir/pc.f"
  done
  if ! grep -q -x -F "$dir/rtl/wds_pc.sv" "$dir/pc.f"; then
    record "bad list" "-" "$dir/pc.f does not take the copy's partition"
    exit 1
  fi
  lists="$lists pc"
fi
if [ -n "$cross_files" ]; then
  : > "$dir/cross.f"
  for file in $cross_files; do
    echo "$file" | sed -e "s|^rtl/|$dir/rtl/|" >> "$dir/cross.f"
  done
  sed -e "s|^$dir/rtl/wds_sync2\.sv\$|$MUTANT_LATE_MODEL|" "$dir/cross.f" > "$dir/cross_late.f"
  lists="$lists cross cross_late"
fi

for list in $lists; do
  if ! grep -q -x -F "$dir/rtl/wds_host_fifo.sv" "$dir/$list.f" || grep -q '^rtl/' "$dir/$list.f"; then
    record "bad list" "-" "$dir/$list.f does not take the copy's FIFO"
    exit 1
  fi
done
for list in late unit_late $([ -n "$cross_files" ] && echo cross_late); do
  if [ -n "$late_seeds$late_powerup$random_powerup$cross_files" ] && { ! grep -q -x -F "$MUTANT_LATE_MODEL" "$dir/$list.f" ||
                                                           grep -q "^$dir/rtl/wds_sync2" "$dir/$list.f"; }; then
    record "bad list" "-" "$dir/$list.f does not take $MUTANT_LATE_MODEL"
    exit 1
  fi
done

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
# Each run ends as pass, caught, watchdog, time-out or crash. Only the
# bench's own verdict counts as caught; the watchdog is one of its checks.
run_outcome() {
  local kind=$1 log=$2 status=$3 first top=wds_host_fifo_tb
  if [ "$status" -eq 124 ]; then
    echo "time-out"
    return
  fi
  if [ "$kind" = pc ]; then
    kind=unit
    top=wds_pc_sched_tb
  elif [ "$kind" = cross ]; then
    kind=unit
    top=wds_fifo_crossing_tb
  fi
  if [ "$kind" = unit ]; then
    if [ "$status" -eq 0 ] && grep -q -E "^$top: [0-9]+ passed, 0 failed\$" "$log"; then
      echo "pass"
    elif [ "$status" -ne 0 ] && grep -q -E "^$top: [0-9]+ passed, [1-9][0-9]* failed\$" "$log"; then
      echo "caught"
    else
      echo "crash"
    fi
    return
  fi
  first=$(grep -m 1 '^ERROR' "$log" || true)
  if [ "$status" -eq 0 ] && [ -z "$first" ] && grep -q '^BENCH PASS' "$log"; then
    echo "pass"
  elif [ "$status" -ne 0 ] && grep -q '^BENCH FAIL' "$log"; then
    if echo "$first" | grep -q ' watchdog: '; then
      echo "watchdog"
    else
      echo "caught"
    fi
  else
    echo "crash"
  fi
}

runs=()
for test in $MUTANT_TESTS; do
  runs+=("bench:$test")
done
runs+=("unit:wds_host_fifo_tb")
if [ -n "$powerup" ]; then
  runs+=("powerup:wds_host_fifo_tb")
fi
if [ -n "$late_powerup" ]; then
  runs+=("powerup_late:wds_host_fifo_tb")
fi
if [ -n "$random_powerup" ]; then
  runs+=("powerup_random:wds_host_fifo_tb")
fi
for seed in $late_seeds; do
  runs+=("late:$seed")
done
if [ -n "$pc_files" ]; then
  runs+=("pc:wds_pc_sched_tb")
fi
if [ -n "$cross_files" ]; then
  runs+=("cross:wds_fifo_crossing_tb" "cross_late:wds_fifo_crossing_tb")
fi

failures=0
missed=""
for run in "${runs[@]}"; do
  kind=${run%%:*}
  what=${run#*:}
  case $kind in
    bench)
      label="test=$what"
      command=(timeout "$MUTANT_LIMIT" $SIM wds_tb -f "$dir/bench.f" "+test=$what") ;;
    unit)
      label="$what"
      command=(timeout "$MUTANT_LIMIT" $SIM wds_host_fifo_tb -f "$dir/unit.f") ;;
    powerup)
      label="$what powerup"
      command=(timeout "$MUTANT_LIMIT" $SIM wds_host_fifo_tb -f "$dir/unit.f" +case=powerup ${POWERUP_ARGS:-}) ;;
    powerup_late)
      label="$what powerup late"
      command=(timeout "$MUTANT_LIMIT" $SIM wds_host_fifo_tb -f "$dir/unit_late.f" +case=powerup $late_powerup) ;;
    powerup_random)
      label="$what powerup random"
      command=(timeout "$MUTANT_LIMIT" $SIM wds_host_fifo_tb -f "$dir/unit_late.f" +case=powerup $random_powerup) ;;
    late)
      label="late clear_race seed=$what"
      command=(timeout "$MUTANT_LIMIT" $SIM wds_tb -f "$dir/late.f" +test=clear_race "+seed=$what") ;;
    pc)
      label="$what"
      command=(timeout "$MUTANT_LIMIT" $SIM wds_pc_sched_tb -f "$dir/pc.f") ;;
    cross)
      label="$what"
      command=(timeout "$MUTANT_LIMIT" $SIM wds_fifo_crossing_tb -f "$dir/cross.f") ;;
    cross_late)
      label="$what late"
      command=(timeout "$MUTANT_LIMIT" $SIM wds_fifo_crossing_tb -f "$dir/cross_late.f" +late +seed=1) ;;
  esac
  log=$dir/logs/${label// /_}.log
  status=0
  start=$(date +%s)
  "${command[@]}" > "$log" 2>&1 || status=$?
  case $kind in
    powerup*) outcome=$(run_outcome unit "$log" "$status") ;;
    cross_late) outcome=$(run_outcome cross "$log" "$status") ;;
    *) outcome=$(run_outcome "$kind" "$log" "$status") ;;
  esac
  echo "$label $outcome (exit $status, $(( $(date +%s) - start )) s)" >> "$dir/runs.txt"

  if [ -z "$patch_file" ]; then
    [ "$outcome" = pass ] || failures=$((failures + 1))
    continue
  fi
  case $outcome in
    caught)
      record "caught" "$label" "$(grep -m 1 -E '^ERROR|^%?Error|failed' "$log" | cut -c 1-150)$missed"
      exit 0 ;;
    watchdog)
      record "caught" "$label (watchdog)" "$(grep -m 1 '^ERROR' "$log" | cut -c 1-150)$missed"
      exit 0 ;;
    time-out)
      missed="$missed, $label time-out after $MUTANT_LIMIT s" ;;
    crash)
      missed="$missed, $label crash (exit $status)" ;;
  esac
done

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if [ -z "$patch_file" ]; then
  if [ "$failures" -eq 0 ]; then
    record "passes" "all ${#runs[@]} runs" ""
  else
    record "fails" "$failures of ${#runs[@]} runs" "see $dir/runs.txt"
  fi
elif [ -n "$missed" ]; then
  record "undecided" "-" "no run caught it${missed}"
else
  record "survived" "-" "all ${#runs[@]} runs pass"
fi
exit 0
