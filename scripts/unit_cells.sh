#!/bin/bash
# Unit cell count
#
# Usage: scripts/unit_cells.sh RTL_DIR MODULE
# Synthesizes one unit alone, flat, with Yosys and ABC on the RVT libraries at SS, and prints its
# cell and flop counts. The ECO's size goals are set from the growth of the patched units.

set -euo pipefail
rtl=$(cd "$1" && pwd)
module=$2
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# unpack the libraries
for name in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 \
    SIMPLE_RVT_SS_nldm_211120; do
  zcat "$lib_dir/asap7sc7p5t_$name.lib.gz" > "$work/$name.lib"
done
seq_lib=$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# stand in for the clock gate cell
cat > "$work/clock_gate_cell.sv" <<'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
EOF

echo "unit_cells: synthesizing $module from $rtl"
sources="$work/clock_gate_cell.sv"
for file in toulonet_pkg sync_bits reset_sync clock_gate lane_reader deskew axi_config; do
  sources="$sources $rtl/$file.sv"
done
libs=""
for lib in "$work"/*.lib; do
  libs="$libs -liberty $lib"
done
yosys -q -l "$work/yosys.log" -p "read_slang $sources --top $module; synth -top $module -flatten; \
  dfflibmap -liberty $seq_lib; abc $libs; opt_clean; tee -o $work/stat.txt stat" > /dev/null
cells=$(awk '/ cells$/ {print $1; exit}' "$work/stat.txt")
flops=$(awk '/DFF/ {sum += $1} END {print sum + 0}' "$work/stat.txt")
if [ -z "$cells" ]; then
  echo "unit_cells: no cell count in the statistics" >&2
  exit 1
fi
echo "unit_cells: $module $cells cells, $flops flops"
