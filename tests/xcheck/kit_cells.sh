#!/usr/bin/env bash
# Kit cell models for simulation
set -euo pipefail

output=$1
cell_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# List the cells
cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[RLS]\b' rtl/*.sv | sort -u)
if [ -z "$cells" ]; then
  echo "kit_cells: no kit cell found in rtl/" >&2
  exit 1
fi

# Write the latch that stands in for the UDP
cat > "$output" <<'VERILOG'
module kit_latch (q, v, clk, d);
  output reg q;
  input v, clk, d;
  always @(clk or d)
    if (clk)
      q = d;
endmodule
VERILOG

# Copy each cell without its timing. The kit models take their inputs through
# the delayed_* nets of their timing checks and keep state in UDP tables, which
# neither Verilator nor a zero-delay run can use, so the copies read the inputs
# directly and use the plain latch above.
for cell in $cells; do
  source_file=$(grep -lE "^module $cell \(" "$cell_dir"/*.v | head -n 1 || true)
  if [ -z "$source_file" ]; then
    echo "kit_cells: $cell has no model in $cell_dir" >&2
    exit 1
  fi
  awk -v cell="$cell" '
    $0 ~ "^module " cell " \\(" { copy = 1 }
    copy && /^[ \t]*specify/ { skip = 1 }
    copy && !skip { print }
    copy && /^[ \t]*endspecify/ { skip = 0 }
    copy && /^endmodule/ { copy = 0 }
  ' "$source_file" \
    | sed -e '/wire delayed_/d' -e 's/delayed_//g' \
          -e 's/^\([ \t]*\)altos_latch (/\1kit_latch u_latch (/' \
    >> "$output"
  if grep -qE '^[ \t]*altos_[a-z_0-9]+ \(' "$output"; then
    echo "kit_cells: $cell uses a UDP that has no stand-in" >&2
    exit 1
  fi
  echo "kit_cells: $cell from $(basename "$source_file")"
done
