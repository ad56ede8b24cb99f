#!/usr/bin/env bash
# eqcheck of a placed, scan-stitched netlist against the RTL
#
# Usage: bash tools/eqcheck_job.sh NETLIST FOLDER
# RTL_FILES and FLOW_SDC come from the Makefile. Only exit 0 is a proof.

set -euo pipefail

netlist=$1
folder=$2

if [[ ! -s $netlist ]]; then
  echo "equivalence: no netlist at $netlist" >&2
  exit 1
fi

# eqcheck refuses a path through a symbolic link, so the folder is resolved.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

# Top and libraries of the flow
settings=$(tclsh <<'EOF'
source flow/settings.tcl
puts $design_top
puts $cell_lib_slow
puts $io_lib_slow
puts [join $sram_libs_slow]
EOF
)
{
  read -r top
  read -r cell_lib
  read -r io_lib
  read -r sram_libs
} <<< "$settings"

# Stages
# A second synthesis of the same sources, which writes the same netlist,
# keeps the stages. The stage files name the pads, so each gets their models.
FLOW_BUILD="$folder/synthesis" EQUIV_STAGES="$folder/in/stages" \
  gatesyn tools/eqcheck_stages.tcl > "$folder/synthesis.log" 2>&1 \
  || { tail -20 "$folder/synthesis.log"; exit 1; }
for stage in "$folder"/in/stages/*.v; do
  cat tools/eqcheck_pads.v >> "$stage"
done
cp tools/eqcheck_pads.v "$folder/in/pads.v"

# Reference
# The RTL ties scan_out low and the netlist drives it from the chains, so the
# port is taken off both sides.
library_options=()
for lib in $cell_lib $io_lib $sram_libs; do
  library_options+=(--lib "$lib")
done
# shellcheck disable=SC2086
gatesyn ref --top "$top" "${library_options[@]}" --remove-port scan_out \
  --findings "$folder/reference.findings" -o "$folder/in/ref.v" $RTL_FILES \
  > "$folder/reference.log" 2>&1 \
  || { tail -20 "$folder/reference.log"; exit 1; }

# Netlist without scan_out
python3 - "$netlist" "$folder/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body, count = re.subn(r"^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;",
                      text[header_end:], count=1, flags=re.M)
if header == text[:header_end] or count != 1:
    sys.exit("equivalence: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
EOF

# Job
# Two clocks need control_rule off, so glitches and crossings stay unchecked
# here. The pad library is left out because the pad models replace it.
liberty_list="'$cell_lib'"
for lib in $sram_libs; do
  liberty_list+=", '$lib'"
done
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes', 'in/pads.v']
  - ['in/net.v', 'in/ref.v.boxes', 'in/pads.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'spi_sclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict:' eqcheck.out | sed 's/^.*\] //' || tail -20 eqcheck.out
exit $status
