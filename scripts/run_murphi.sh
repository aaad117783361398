#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
models=$root/model/murphi
out=$root/build/murphi
limit_s=300

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "run_murphi: $tool not found (apt package rumur, a C compiler, coreutils)"
    exit 1
  fi
done
mkdir -p "$out"

failures=0
summary=()

# run NAME MODEL EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is pass, or the message of the counterexample that an old rule gives
run() {
  local name=$1 model=$2 expected=$3
  shift 3

  # one thread gives the same shortest trace on every run
  local threads=0
  if [ "$expected" != pass ]; then
    threads=1
  fi
  local source=$out/$name.m
  local log=$out/$name.log

  cp "$models/$model.m" "$source"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key: .*;" "$source"; then
      echo "run_murphi: $name: no constant $key in $model.m"
      failures=$((failures + 1))
      summary+=("$name|setup error|-|-")
      return
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
  done

  if ! rumur --threads $threads --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    echo "run_murphi: $name: rumur failed, see $out/$name.rumur.log"
    failures=$((failures + 1))
    summary+=("$name|rumur error|-|-")
    return
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "run_murphi: $name: compile failed, see $out/$name.cc.log"
    failures=$((failures + 1))
    summary+=("$name|compile error|-|-")
    return
  fi

  local start=$(date +%s%N)
  timeout $limit_s "$out/$name" > "$log" 2>&1
  local status=$?
  local tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  local seconds=$((tenths / 10)).$((tenths % 10))
  local states=$(grep -oE '[0-9]+ states' "$log" | tail -1 | cut -d' ' -f1)
  local result

  if [ $status -eq 124 ]; then
    result="timeout after $limit_s s"
  elif [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
      result=pass
    else
      result="FAIL: $(awk '/error trace for the error/ { getline; getline; print; exit }
                           /not hit|violated/ { print; exit }' "$log" | sed 's/^[[:space:]]*//')"
    fi
  else
    if [ $status -ne 0 ] && grep -qE "$expected" "$log"; then
      result="counterexample as expected"
    else
      result="FAIL: expected '$expected'"
    fi
  fi

  case $result in
    pass|counterexample*) ;;
    *) failures=$((failures + 1)) ;;
  esac
  summary+=("$name|$result|${states:-?}|$seconds")
  echo "$name: $result (${states:-?} states, $seconds s)"
}

# rules in force
run messages_depth1 sbr_messages pass WQ_DEPTH=1
run messages_depth2 sbr_messages pass WQ_DEPTH=2
run pipeline_depth1 sbr_pipeline pass WQ_DEPTH=1
run pipeline_depth2 sbr_pipeline pass WQ_DEPTH=2

# copies written into the next buffer, with the other rules in force
run pipeline_copy_next_buffer sbr_pipeline pass WQ_DEPTH=2 READ_TWICE=false

# old rules, each must give its counterexample
run pipeline_plan sbr_pipeline \
  "symbol finished in a buffer that still holds an unread symbol" \
  READ_TWICE=false EOS_WAITS_READ=false
run pipeline_r1 sbr_pipeline \
  "read of a quad that was never written or already released" \
  FINISHED_HOLDS=false
run pipeline_r2 sbr_pipeline \
  "read of a quad that was never written or already released" \
  READ_TWICE=false HANDOVER_AT_HEAD=false
run pipeline_r3 sbr_pipeline \
  "deadlock|liveness property .* violated" \
  WQ_DEPTH=2 READ_TWICE=false HANDOVER_AT_HEAD=false BIT_AT_WRITE=true
run pipeline_case3 sbr_pipeline \
  "symbol finished in a buffer that still holds an unread symbol" \
  EOS_WAITS_READ=false
run pipeline_open_drain sbr_pipeline \
  "written bit set again before the previous occupant read it" \
  OPEN_WAITS_DRAIN=false
run messages_case3 sbr_messages \
  "second finished symbol for one buffer" \
  EOS_WAITS_READ=false
run messages_open_drain sbr_messages \
  "symbol opened a buffer whose previous occupant has not finished" \
  OPEN_WAITS_DRAIN=false

echo
printf '%-28s %-30s %10s %8s\n' configuration result states seconds
for row in "${summary[@]}"; do
  IFS='|' read -r name result states seconds <<< "$row"
  printf '%-28s %-30s %10s %8s\n' "$name" "$result" "$states" "$seconds"
done

if [ $failures -ne 0 ]; then
  echo "run_murphi: $failures configuration(s) failed"
  exit 1
fi
echo "run_murphi: all configurations gave their expected result"
