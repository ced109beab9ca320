#!/usr/bin/env bash
# Testbench build and runs
set -u
cd "$(dirname "$0")/.."

work=${BENCH_WORK:-build/tb}
mkdir -p "$work/logs"

# Kit cells for simulation
tests/xcheck/kit_cells.sh "$work/kit_cells.v" || exit 1

# Build once
echo "run_bench: building the testbench"
rtl_files="$(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module iommu_tb --Mdir "$work/obj" -o iommu_tb \
    $rtl_files tb/models/*.sv "$work/kit_cells.v" \
    tb/iommu_model.sv tb/iommu_tb_memory.sv tb/iommu_tb.sv \
    > "$work/logs/build.log" 2>&1; then
  grep -E '%Error' "$work/logs/build.log" | head -n 20
  echo "run_bench: build failed, see $work/logs/build.log"
  exit 1
fi

# Run each line of the list, or only the tests named as arguments
failed=0
total=0
while read -r plusargs; do
  case "$plusargs" in ''|'#'*) continue ;; esac
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $(echo "$name" | sed -e 's/^test=//' -e 's/,.*//') "; then
    continue
  fi
  log="$work/logs/$name.log"
  start=$(date +%s.%N)
  timeout 300 "$work/obj/iommu_tb" $plusargs +period_ns=1 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  total=$((total + 1))
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    printf 'run_bench: %-26s PASS  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 '^FIGURE cycles' "$log")"
  else
    printf 'run_bench: %-26s FAIL  %6.2f s  exit %d, see %s\n' "$name" "$seconds" "$code" "$log"
    grep -m 5 -E 'BENCH FAIL|%Error' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done < tests/cases/bench_runs.txt

grep -h '^FIGURE' "$work/logs/test=workload,seed=1.log" 2>/dev/null | sed 's/^/run_bench: workload /'
if [ $total -eq 0 ]; then
  echo "run_bench: no run matched"
  exit 1
fi
echo "run_bench: $((total - failed)) of $total runs passed"
[ $failed -eq 0 ]
