#!/usr/bin/env bash
# Workload power split
set -u
cd "$(dirname "$0")/../.."

database=${1:-}
work=${2:-build/power}
threads=${POWER_THREADS:-4}
stem=${database%.odb}
spef=${POWER_SPEF:-$stem.spef}
netlist=${POWER_NETLIST:-$stem.v}
export PLATFORM_DIR=${PLATFORM_DIR:-build/platform/asap7_m7}
export FLOW_SDC=${FLOW_SDC:-constraints/iommu_func.sdc}
start=$(date +%s)

fail() {
  echo "power: FAIL, $*"
  exit 1
}

# Check the inputs
if [ -z "$database" ] || [ ! -f "$database" ]; then
  fail "no database at '$database' (usage: tests/power/run.sh DB [WORK])"
fi
for path in "$spef" "$FLOW_SDC" tests/cases/bench_runs.txt; do
  [ -s "$path" ] || fail "$path is missing or empty"
done
if [ -n "${POWER_SPARES+set}" ]; then
  spares=$POWER_SPARES
  [ -z "$spares" ] || [ -f "$spares" ] || fail "the spare list $spares is missing"
elif [ -f "$(dirname "$database")/spares.txt" ]; then
  spares=$(dirname "$database")/spares.txt
else
  spares=
fi
mkdir -p "$work/logs"
echo "power: $database with $spef, spare list '${spares:-none}'"

# Simulate the workload unless a SAIF is given
if [ -n "${POWER_SAIF:-}" ]; then
  saif=$POWER_SAIF
  scope=${POWER_SCOPE:-}
  [ -n "$scope" ] || fail "POWER_SCOPE must name the block's instance in $saif"
  echo "power: taking the activity from $saif"
else
  saif=$work/workload.saif
  scope=${POWER_SCOPE:-power_tb/bench/dut}
  [ -s "$netlist" ] || fail "no netlist at $netlist"
  plusargs=$(grep -m 1 -E '^\+test=workload( |$)' tests/cases/bench_runs.txt)
  [ -n "$plusargs" ] || fail "tests/cases/bench_runs.txt has no workload run"

  # Build cell models from the typical Liberty
  # The kit's Verilog models are RVT only and keep state in UDP tables, so the
  # models are written from the Liberty of all three flavours instead.
  liberty=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,RVT,SLVT}_TT_*.lib* 2>/dev/null \
    | grep -v FAKE | tr '\n' ' ')
  [ "$(echo $liberty | wc -w)" -eq 15 ] || fail "expected 15 typical Liberty files in $PLATFORM_DIR/lib/NLDM"
  if ! yosys -q -l "$work/logs/models.log" \
      -p "read_liberty -ignore_miss_func $liberty; opt_clean -purge; write_verilog -noattr $work/cells.v" \
      > /dev/null 2>&1; then
    fail "Yosys could not read the Liberty files, see $work/logs/models.log"
  fi

  # Write the clock gate models
  # read_liberty leaves out the ICG cells, whose latch is a statetable. The
  # enable latch is open while CLK is low.
  for cell in $(grep -oE '^ ICG[A-Za-z0-9_]+' "$netlist" | sort -u); do
    cat <<VERILOG
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
VERILOG
  done > "$work/clock_gates.v"

  # Check that every cell of the netlist has a model
  models=$(cat "$work/cells.v" "$work/clock_gates.v" tb/models/*.sv | grep -oE '^module +[A-Za-z0-9_]+' \
    | awk '{print $2}' | sort -u)
  missing=$(grep -oE '^ [A-Za-z][A-Za-z0-9_]+ ' "$netlist" \
    | awk '$1 != "input" && $1 != "output" && $1 != "wire" && $1 != "assign" {print $1}' \
    | sort -u | comm -23 - <(echo "$models"))
  [ -z "$missing" ] || fail "no model for: $(echo $missing)"

  # Build the testbench around the netlist
  # Yosys names most cells and nets with a leading underscore, and Verilator
  # leaves such names out of its traces unless --trace-underscore is given.
  echo "power: building the workload testbench on $netlist ($threads threads)"
  build_start=$(date +%s)
  if ! verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
      -j "$threads" --top-module power_tb --Mdir "$work/obj" -o power_tb \
      tb/iommu_model.sv tb/iommu_tb_memory.sv tb/iommu_tb.sv tests/power/power_tb.sv \
      "$netlist" "$work/cells.v" "$work/clock_gates.v" tb/models/*.sv \
      > "$work/logs/build.log" 2>&1; then
    grep -E '%Error' "$work/logs/build.log" | head -n 20
    fail "the testbench did not build, see $work/logs/build.log"
  fi
  echo "power: built in $(( $(date +%s) - build_start )) s"

  # Run the workload
  echo "power: running $plusargs"
  sim_start=$(date +%s)
  rm -f "$saif"
  timeout 1200 "$work/obj/power_tb" $plusargs +period_ns=1 +saif="$saif" > "$work/logs/workload.log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$work/logs/workload.log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] \
      || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$work/logs/workload.log"; then
    grep -m 5 -E 'BENCH FAIL|%Error|Assertion failed' "$work/logs/workload.log" | sed 's/^/    /'
    fail "the workload run failed (exit $code), see $work/logs/workload.log"
  fi
  echo "power: workload passed in $(( $(date +%s) - sim_start )) s, $(grep -m 1 '^FIGURE cycles' "$work/logs/workload.log")"
fi

# Cut the block out of the activity file
[ -s "$saif" ] || fail "the SAIF $saif is missing or empty"
if ! awk -v scope="$scope" -f tests/power/saif_scope.awk "$saif" > "$work/block.saif"; then
  fail "the SAIF $saif has no single instance at $scope"
fi
echo "power: SAIF $(du -h "$saif" | cut -f 1), $(grep -c '(INSTANCE' "$work/block.saif") instances under $scope"

# Split the power in one session
rm -f "$work/power_split.txt"
if ! POWER_DB="$database" POWER_SPEF="$spef" POWER_SAIF="$work/block.saif" POWER_SCOPE="$scope" \
    POWER_SPARES="$spares" POWER_REPORT="$work/power_split.txt" POWER_THREADS="$threads" \
    openroad -no_init -no_splash -threads "$threads" -exit tests/power/power.tcl \
    > "$work/logs/power.log" 2>&1 || [ ! -s "$work/power_split.txt" ]; then
  grep -E '^power:|Error' "$work/logs/power.log" | head -n 30
  fail "the power session failed, see $work/logs/power.log"
fi
grep -E '^power:' "$work/logs/power.log"
echo "power: PASS in $(( $(date +%s) - start )) s"
