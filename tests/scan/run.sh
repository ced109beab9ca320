#!/usr/bin/env bash
# Scan shift simulation
set -u
cd "$(dirname "$0")/../.."

database=${1:-}
work=${SCAN_WORK:-build/scan/sim}
threads=${SCAN_THREADS:-4}
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "scan: FAIL, no database at '${database}' (usage: tests/scan/run.sh DB)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/logs"
start=$(date +%s)

# Write the netlist and trace the chains in the database
if ! SCAN_DB="$database" SCAN_WORK="$work" openroad -no_init -no_splash -exit tests/scan/netlist.tcl \
    > "$work/logs/netlist.log" 2>&1 || [ ! -s "$work/chains.tsv" ]; then
  grep -E 'ERROR|Error|error' "$work/logs/netlist.log" | head -n 10
  echo "scan: FAIL, OpenROAD could not write the netlist, see $work/logs/netlist.log"
  exit 1
fi
grep '^scan:' "$work/logs/netlist.log"

# Drop cells without signal pins (taps, fillers, decaps)
grep -vE '^ [A-Za-z0-9_]+ [^ ]+ +\(\);$' "$work/iommu_netlist.v" > "$work/iommu.v"

# Build cell models from the kit's Liberty
# The kit's Verilog models are RVT only and keep state in UDP tables, so the
# models come from the typical Liberty of all three flavours instead.
liberty_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
liberty=$(ls "$liberty_dir"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,RVT,SLVT}_TT_*.lib* 2>/dev/null \
  | grep -v FAKE | tr '\n' ' ')
if [ -z "$liberty" ]; then
  echo "scan: FAIL, no typical Liberty files in $liberty_dir"
  exit 1
fi
echo "scan: cell models from $(echo $liberty | wc -w) Liberty files"
if ! yosys -q -l "$work/logs/models.log" \
    -p "read_liberty -ignore_miss_func $liberty; opt_clean -purge; write_verilog -noattr $work/cells.v" \
    > /dev/null 2>&1; then
  echo "scan: FAIL, Yosys could not read the Liberty files, see $work/logs/models.log"
  exit 1
fi

# Write the clock gate models
# read_liberty leaves out the ICG cells, whose latch is a statetable. The
# enable latch is open while CLK is low.
for cell in $(grep -oE '^ ICG[A-Za-z0-9_]+' "$work/iommu.v" | sort -u); do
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
models=$(cat "$work/cells.v" "$work/clock_gates.v" tb/models/*.sv | grep -oE '^module +[A-Za-z0-9_]+' | awk '{print $2}' | sort -u)
missing=$(grep -oE '^ [A-Za-z][A-Za-z0-9_]+ ' "$work/iommu.v" | awk '$1 != "input" && $1 != "output" && $1 != "wire" && $1 != "assign" {print $1}' \
  | sort -u | comm -23 - <(echo "$models"))
if [ -n "$missing" ]; then
  echo "scan: FAIL, no model for: $(echo $missing)"
  exit 1
fi

# Declare the top's ports for the testbench, inputs at 0
awk '/^ (input|output) / {
  sub(/;$/, "")
  direction = $1
  range = (NF == 3) ? $2 " " : ""
  name = $NF
  if (direction == "input")
    printf "  logic %s%s = %s;\n", range, name, (range == "" ? "1'\''b0" : "'\''0")
  else
  printf "  wire %s%s;\n", range, name
}' "$work/iommu.v" > "$work/scan_ports.svh"
for port in scan_clk test_mode scan_en scan_in scan_out; do
  if ! grep -qE " $port( = .*)?;$" "$work/scan_ports.svh"; then
    echo "scan: FAIL, the netlist has no port $port"
    exit 1
  fi
done

# Pass the traced lengths to the testbench
awk -F'\t' '
  NR > 1 {
    length_of[$1] = $2 ? $3 : 0
    inversions_of[$1] = $4
    if ($3 > longest) longest = $3
    count++
  }
  END {
    printf "  localparam int CHAINS = %d;\n", count
    printf "  localparam int BOUND = %d;\n", 2 * longest + 64
    printf "  localparam int LENGTH [CHAINS] = '\''{"
    for (i = 0; i < count; i++) printf "%s%d", (i ? ", " : ""), length_of[i]
    printf "};\n  localparam int INVERSIONS [CHAINS] = '\''{"
    for (i = 0; i < count; i++) printf "%s%d", (i ? ", " : ""), inversions_of[i]
    printf "};\n"
  }' "$work/chains.tsv" > "$work/scan_chains.svh"

# Build the testbench
echo "scan: building with Verilator ($threads threads)"
build_start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j "$threads" --top-module scan_tb --Mdir "$work/obj" -o scan_tb -I"$work" \
    tests/scan/scan_tb.sv "$work/iommu.v" "$work/cells.v" "$work/clock_gates.v" tb/models/*.sv \
    > "$work/logs/build.log" 2>&1; then
  grep -E '%Error' "$work/logs/build.log" | head -n 20
  echo "scan: FAIL, the testbench did not build, see $work/logs/build.log"
  exit 1
fi
echo "scan: built in $(( $(date +%s) - build_start )) s"

# Shift
timeout 600 "$work/obj/scan_tb" > "$work/logs/sim.log" 2>&1
code=$?
grep -E '^scan:' "$work/logs/sim.log"

# Judge the simulation and the traced structure together
failed=0
if [ $code -ne 0 ] || [ "$(grep -v '^- ' "$work/logs/sim.log" | tail -n 1)" != "SCAN PASS" ]; then
  echo "scan: the simulation failed (exit $code), see $work/logs/sim.log"
  failed=1
fi
faults=$(awk -F'\t' 'NR > 1 && $9 != "" {print "chain " $1 " " $9}' "$work/chains.tsv")
if [ -n "$faults" ]; then
  echo "$faults" | sed 's/^/scan: database: /'
  failed=1
fi
read -r flop_count unchained spares_skipped spares_chained < "$work/flops.txt"
if [ -z "${spares_chained:-}" ]; then
  echo "scan: FAIL, $work/flops.txt is incomplete"
  exit 1
fi
if [ "$unchained" -ne 0 ]; then
  echo "scan: database: $unchained of $flop_count scan flops are on no chain"
  failed=1
fi
echo "scan: database: $spares_skipped listed spare flops skipped"
if [ "$spares_chained" -ne 0 ]; then
  echo "scan: database: $spares_chained listed spare flops are on a chain"
  failed=1
fi
echo "scan: $database, $flop_count scan flops, $(( $(date +%s) - start )) s"
if [ $failed -ne 0 ]; then
  echo "scan: FAIL"
  exit 1
fi
echo "scan: PASS"
