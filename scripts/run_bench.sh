#!/usr/bin/env bash
# Usage: scripts/run_bench.sh [--verilator-only] [RUN_FILTER]
# Builds the top-level testbench and the benches under tests/, runs every run in Verilator
# and in the simulator named by tools/bench_sim.sh, and prints "N passed, M failed".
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

rtl=(rtl/sbr_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/sbr_pkg.sv ] || rtl+=("$file")
done
models=(sim/fakeram_256x128.sv sim/fakeram_256x64.sv)
bench=(tb/sbr_tb_pkg.sv tb/sbr_tb.sv)
printf '%s\n' "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/bench.f"
printf '%s\n' "${rtl[@]}" "${models[@]}" tb/sbr_tb_pkg.sv tests/latency_tb.sv > "$build/latency.f"
printf '%s\n' "${rtl[@]}" "${models[@]}" tb/sbr_tb_pkg.sv tests/bist_select_tb.sv \
  tests/credit_probe.sv > "$build/bist_select.f"
printf '%s\n' "${rtl[@]}" "${models[@]}" tests/layer_bist_select_tb.sv > "$build/layer_bist_select.f"
printf '%s\n' "${rtl[@]}" "${models[@]}" tb/sbr_tb_pkg.sv tests/cplane_tb.sv > "$build/cplane.f"
printf '%s\n' "${rtl[@]}" "${models[@]}" tb/sbr_tb_pkg.sv tests/cplane_spacing_tb.sv \
  > "$build/cplane_spacing.f"
printf '%s\n' "${rtl[@]}" "${models[@]}" tb/sbr_tb_pkg.sv tests/cplane_bubble_tb.sv \
  > "$build/cplane_bubble.f"
printf '%s\n' "${rtl[@]}" "${models[@]}" tb/sbr_tb_pkg.sv tests/axil_reset_tb.sv \
  > "$build/axil_reset.f"

# benches beside the testbench: name, top, file list, parameters and plusargs
extra=(
  "latency bench|sbr_latency_tb|latency||"
  "BIST select cleared by MBIST_CTRL|sbr_bist_select_tb|bist_select||+select_fall=ctrl"
  "BIST select cleared by trst_n|sbr_bist_select_tb|bist_select||+select_fall=trst"
  "partition BIST select, WQ_DEPTH 3|sbr_layer_bist_select_tb|layer_bist_select|-GWQ_DEPTH=3|"
  "partition BIST select, WQ_DEPTH 1|sbr_layer_bist_select_tb|layer_bist_select|-GWQ_DEPTH=1|"
  "C-plane bench +test=cplane_early_end|sbr_cplane_tb|cplane||+test=cplane_early_end"
  "C-plane bench +test=cplane_bad_slot_a|sbr_cplane_tb|cplane||+test=cplane_bad_slot_a"
  "C-plane bench +test=cplane_bad_slot_b|sbr_cplane_tb|cplane||+test=cplane_bad_slot_b"
  "C-plane bench +test=cplane_bad_late|sbr_cplane_tb|cplane||+test=cplane_bad_late"
  "C-plane bench +test=cplane_empty_slot|sbr_cplane_tb|cplane||+test=cplane_empty_slot"
  "C-plane bench +test=cplane_range_open|sbr_cplane_tb|cplane||+test=cplane_range_open"
  "C-plane bench +test=cplane_empty_run|sbr_cplane_tb|cplane||+test=cplane_empty_run"
  "C-plane bench +test=cplane_layer_ahead|sbr_cplane_tb|cplane||+test=cplane_layer_ahead"
  "C-plane bench +test=cplane_late_packet|sbr_cplane_tb|cplane||+test=cplane_late_packet"
  "C-plane to U-plane spacing|sbr_cplane_spacing_tb|cplane_spacing||"
  "C-plane packets and U-plane bubbles|sbr_cplane_bubble_tb|cplane_bubble||"
  "AXI4-Lite readies after a core reset|sbr_axil_reset_tb|axil_reset||"
)

extra_dir() {
  local list=$1 params=$2
  echo "${list}${params:+_${params#-G}}" | tr -c 'a-zA-Z0-9_\n' '_'
}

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
    grep -m 1 '^ERROR' "$log" | sed 's/^/        /'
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
wanted=0
for run in "${runs[@]}"; do
  [ -z "$filter" ] || [[ "$run" == *"$filter"* ]] && wanted=1
done
if [ $wanted = 1 ]; then
  verilator "${verilator_flags[@]}" --top-module sbr_tb --Mdir "$build/verilator" \
    -f "$build/bench.f" -o sbr_tb > "$build/verilator_build.log" 2>&1 || built=0
fi
declare -A made=()
for entry in "${extra[@]}"; do
  IFS='|' read -r name top list params plusargs <<< "$entry"
  [ -z "$filter" ] || [[ "$name" == *"$filter"* ]] || continue
  dir=$(extra_dir "$list" "$params")
  [ -z "${made[$dir]:-}" ] || continue
  made[$dir]=1
  # shellcheck disable=SC2086
  verilator "${verilator_flags[@]}" --top-module "$top" $params --Mdir "$build/verilator_$dir" \
    -f "$build/$list.f" -o "$top" > "$build/verilator_${dir}_build.log" 2>&1 || built=0
done
[ $built = 1 ] || echo "  build failed: see $build/verilator*_build.log"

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
for entry in "${extra[@]}"; do
  IFS='|' read -r name top list params plusargs <<< "$entry"
  [ -z "$filter" ] || [[ "$name" == *"$filter"* ]] || continue
  dir=$(extra_dir "$list" "$params")
  log="$build/verilator_$(echo "$name" | tr -c 'a-zA-Z0-9=\n' '_').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/verilator_$dir/$top" $plusargs "$period" > "$log" 2>&1
  record "$name" "$log" "$(elapsed "$start")"
done

# the simulator, through its hook in tools/
if [ $verilator_only = 0 ]; then
  echo "Simulator runs ($hook)"
  for run in "${runs[@]}" "${extra[@]}"; do
    if [[ "$run" == *"|"* ]]; then
      IFS='|' read -r name top list params plusargs <<< "$run"
      [ -z "$filter" ] || [[ "$name" == *"$filter"* ]] || continue
      # shellcheck disable=SC2206
      args=($params $plusargs "$period")
      work="$build/sim_$(extra_dir "$list" "$params")"
      list="$build/$list.f"
    else
      [ -z "$filter" ] || [[ "$run" == *"$filter"* ]] || continue
      top=sbr_tb
      list="$build/bench.f"
      work="$build/sim"
      # Verilator's own start-state options mean nothing there
      read -r -a args <<< "$(echo "$run" | sed 's/+verilator+[^ ]*//g') $period"
      name="$run"
    fi
    log="$build/sim_$(echo "$name" | tr -c 'a-zA-Z0-9=\n' '_').log"
    start=$(date +%s.%N)
    if [ -x "$hook" ]; then
      timeout 900 "$hook" "$top" "$list" "$work" "${args[@]}" > "$log" 2>&1
    else
      echo "cannot run: $hook is missing" > "$log"
    fi
    record "$name" "$log" "$(elapsed "$start")"
  done
fi

echo "$passed passed, $failed failed"
[ $failed = 0 ]
