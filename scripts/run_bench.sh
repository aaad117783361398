#!/usr/bin/env bash
# Usage: scripts/run_bench.sh [--verilator-only] [RUN_FILTER]
# Builds the top-level testbench, the latency bench and the C-plane table bench, runs every
# run in Verilator and in the simulator named by tools/bench_sim.sh, and prints
# "N passed, M failed".
set -u
cd "$(dirname "$0")/.."

verilator_only=0
filter=""
for arg in "$@"; do
  case "$arg" in
    --verilator-only) verilator_only=1 ;;
    *) filter="$arg" ;;
  esac
done

build=build/tb
hook=${BENCH_SIM_HOOK:-tools/bench_sim.sh}
mkdir -p "$build"

# the runs of the sign-off configuration
runs=(
  "+test=workload"
  "+test=backpressure +seed=1"
  "+test=backpressure +seed=2"
  "+test=errors"
  "+test=buffers"
  "+test=rank2"
  "+test=reset_core"
  "+test=reset_ctl"
  "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7"
  "+test=axi"
  "+test=mbist"
  "+test=mbist_fault +sram_fault=u_layer0.u_bank6:127:1,u_layer1.u_bank0:0:0,u_layer2.u_bank2:69:0,u_layer3.u_bank5:36:1,u_table1:100:0,u_range:63:1"
)
period="+period_ns=0.941"

# the C-plane table cases, run by tests/cplane_tb.sv
cplane_runs=(
  "+test=cplane_early_end"
  "+test=cplane_bad_slot_a"
  "+test=cplane_bad_slot_b"
  "+test=cplane_bad_late"
  "+test=cplane_empty_slot"
  "+test=cplane_range_open"
)

rtl=(rtl/sbr_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/sbr_pkg.sv ] || rtl+=("$file")
done
models=(sim/fakeram_256x128.sv sim/fakeram_256x64.sv)
bench=(tb/sbr_tb_pkg.sv tb/sbr_tb.sv)
latency=(tb/sbr_tb_pkg.sv tests/latency_tb.sv)
cplane=(tb/sbr_tb_pkg.sv tests/cplane_tb.sv)
printf '%s\n' "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/bench.f"
printf '%s\n' "${rtl[@]}" "${models[@]}" "${latency[@]}" > "$build/latency.f"
printf '%s\n' "${rtl[@]}" "${models[@]}" "${cplane[@]}" > "$build/cplane.f"

passed=0
failed=0

record() {
  local name=$1 log=$2 seconds=$3
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '  pass  %-62s %6.2f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE readout_rate_min\|^FIGURE ingress_rate_peak\|^FIGURE mbist_cycles\|^FIGURE ingress_write_latency' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '  FAIL  %-62s %6.2f s  %s\n' "$name" "$seconds" "${last:-no output}"
  fi
}

elapsed() {
  echo "$(date +%s.%N) - $1" | bc
}

# reference model and generated cases
start=$(date +%s.%N)
if python3 model/sbr_model.py --self-test > "$build/model.log" 2>&1; then
  passed=$((passed + 1))
  printf '  pass  %-62s %6.2f s\n' "model self-test" "$(elapsed "$start")"
else
  failed=$((failed + 1))
  printf '  FAIL  %-62s %6.2f s\n' "model self-test" "$(elapsed "$start")"
fi
start=$(date +%s.%N)
rm -rf "$build/cases"
stale=0
python3 model/gen_cases.py --out "$build/cases" > "$build/cases.log" 2>&1 || stale=1
: > "$build/cases_diff.log"
for file in "$build"/cases/* tests/cases/*.stim tests/cases/*.exp; do
  name=$(basename "$file")
  cmp -s "$build/cases/$name" "tests/cases/$name" || { echo "$name differs" >> "$build/cases_diff.log"; stale=1; }
done
if [ $stale = 0 ]; then
  passed=$((passed + 1))
  printf '  pass  %-62s %6.2f s\n' "tests/cases match their generator" "$(elapsed "$start")"
else
  failed=$((failed + 1))
  printf '  FAIL  %-62s %6.2f s  %s\n' "tests/cases match their generator" "$(elapsed "$start")" \
    "$(head -n 1 "$build/cases_diff.log")"
fi

# Verilator
echo "Verilator build"
verilator_flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$(nproc)")
built=1
verilator "${verilator_flags[@]}" --top-module sbr_tb --Mdir "$build/verilator" \
  -f "$build/bench.f" -o sbr_tb > "$build/verilator_build.log" 2>&1 || built=0
verilator "${verilator_flags[@]}" --top-module sbr_latency_tb --Mdir "$build/verilator_latency" \
  -f "$build/latency.f" -o sbr_latency_tb > "$build/verilator_latency_build.log" 2>&1 || built=0
verilator "${verilator_flags[@]}" --top-module sbr_cplane_tb --Mdir "$build/verilator_cplane" \
  -f "$build/cplane.f" -o sbr_cplane_tb > "$build/verilator_cplane_build.log" 2>&1 || built=0
[ $built = 1 ] || echo "  build failed: see $build/verilator_build.log"

echo "Verilator runs"
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  [ -z "$filter" ] || [[ "$run" == *"$filter"* ]] || continue
  log="$build/verilator_$(echo "$run" | tr -c 'a-zA-Z0-9=\n' '_').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/verilator/sbr_tb" $run "$period" > "$log" 2>&1
  record "$run" "$log" "$(elapsed "$start")"
done
printf '  all runs together: %.2f s\n' "$(elapsed "$total_start")"
log="$build/verilator_latency.log"
start=$(date +%s.%N)
timeout 300 "$build/verilator_latency/sbr_latency_tb" "$period" > "$log" 2>&1
record "latency bench" "$log" "$(elapsed "$start")"
for run in "${cplane_runs[@]}"; do
  [ -z "$filter" ] || [[ "$run" == *"$filter"* ]] || continue
  log="$build/verilator_cplane_$(echo "$run" | tr -c 'a-zA-Z0-9=\n' '_').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/verilator_cplane/sbr_cplane_tb" $run "$period" > "$log" 2>&1
  record "C-plane bench $run" "$log" "$(elapsed "$start")"
done

# the simulator, through its hook in tools/
if [ $verilator_only = 0 ]; then
  echo "Simulator runs ($hook)"
  for run in "${runs[@]}" latency "${cplane_runs[@]/#/cplane }"; do
    [ -z "$filter" ] || [[ "$run" == *"$filter"* ]] || continue
    if [ "$run" = latency ]; then
      top=sbr_latency_tb
      list="$build/latency.f"
      args=("$period")
      name="latency bench"
    elif [[ "$run" == "cplane "* ]]; then
      top=sbr_cplane_tb
      list="$build/cplane.f"
      read -r -a args <<< "${run#cplane } $period"
      name="C-plane bench ${run#cplane }"
    else
      top=sbr_tb
      list="$build/bench.f"
      # Verilator's own start-state options mean nothing there
      read -r -a args <<< "$(echo "$run" | sed 's/+verilator+[^ ]*//g') $period"
      name="$run"
    fi
    log="$build/sim_$(echo "$name" | tr -c 'a-zA-Z0-9=\n' '_').log"
    start=$(date +%s.%N)
    if [ -x "$hook" ]; then
      timeout 900 "$hook" "$top" "$list" "$build/sim" "${args[@]}" > "$log" 2>&1
    else
      echo "cannot run: $hook is missing" > "$log"
    fi
    record "$name" "$log" "$(elapsed "$start")"
  done
fi

echo "$passed passed, $failed failed"
[ $failed = 0 ]
