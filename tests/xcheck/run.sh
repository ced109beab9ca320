#!/usr/bin/env bash
# Four-state reset check
set -u
cd "$(dirname "$0")/../.."

work=build/tb/xcheck
mkdir -p "$work"

# Kit cells for simulation
tests/xcheck/kit_cells.sh "$work/kit_cells.v" || exit 1

# Stand-ins for the macros and kit cells while the RTL is elaborated
{
  for model in tb/models/*.sv; do
    echo "(* blackbox *)"
    awk '/^module/ { copy = 1 } copy { print } copy && /\);/ { exit }' "$model"
    echo "endmodule"
  done
  awk '/^module [A-Z]/ { print "(* blackbox *)"; copy = 1 }
       copy && /^module|^[ \t]*(output|input)/ { print }
       copy && /^endmodule/ { print; copy = 0 }' "$work/kit_cells.v"
} > "$work/blackboxes.sv"

# Elaborate the RTL to plain Verilog first, because Icarus cannot read some of
# its packed-array selects. Flip-flops and logic keep their four-state values.
echo "xcheck: elaborating the RTL with Yosys"
if ! yosys -q -l "$work/elaborate.log" -p "read_slang --top iommu $work/blackboxes.sv $(echo rtl/*.sv); hierarchy -top iommu; proc; opt_clean; write_verilog -noattr $work/iommu_elab.v" > /dev/null 2>&1; then
  grep -iE 'error' "$work/elaborate.log" | head -n 20
  echo "xcheck: FAIL, the RTL did not elaborate"
  exit 1
fi

# Compile
echo "xcheck: compiling with Icarus"
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s iommu_xcheck_tb \
    "$work/iommu_elab.v" tb/models/*.sv "$work/kit_cells.v" tests/xcheck/iommu_xcheck_tb.sv \
    > "$work/compile.log" 2>&1; then
  head -n 20 "$work/compile.log"
  echo "xcheck: FAIL, the bench did not compile"
  exit 1
fi

# Simulate
echo "xcheck: simulating"
timeout 600 vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1
code=$?
grep -E '^(xcheck|XCHECK)' "$work/sim.log" | head -n 30
if [ $code -ne 0 ] || [ "$(grep -E '^XCHECK' "$work/sim.log" | tail -n 1)" != "XCHECK PASS" ]; then
  echo "xcheck: FAIL, see $work/sim.log"
  exit 1
fi
echo "xcheck: PASS"
