#!/bin/bash
# Manifest of the hand-off views
#
# Usage: views_manifest.sh VARIANT VIEWS_DIR WORK_DIR DATABASE
set -euo pipefail
variant=$1
views=$2
work=$3
database=$4
repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$views"

commit=$(git -C "$repository" rev-parse --short HEAD)
if [ -n "$(git -C "$repository" status --porcelain)" ]; then
  commit="$commit, with uncommitted changes in the work tree"
fi

# Describe each view
describe() {
  case $1 in
    rce.gds) echo "routed GDS, a copy of the flow's 6_final.gds" ;;
    rce.lef) echo "abstract, routing layers obstructed over the die except at the pins" ;;
    rce.v) echo "netlist without fill, decap, tap and endcap cells (write_verilog -remove_cells)" ;;
    rce_phys.v) echo "netlist of every cell with supply connections (write_verilog -include_pwr_gnd)" ;;
    rce_pins.tsv) echo "edge, layer and centre of every signal pin" ;;
    rce_scan_chains.txt) echo "scan chains: ports, length and flops from scan_in to scan_out" ;;
    liberty/*_min.lib) echo "the model with early clock-to-output times, for read_liberty -min" ;;
    liberty/*) echo "timing model, write_timing_model with this corner alone" ;;
    spef/*) echo "extracted parasitics of the routed database" ;;
    sdc/*) echo "standalone constraints of the mode, clock arrivals resolved at this corner" ;;
    timing/*) echo "setup and hold report_checks with the corner's SPEF" ;;
    ir/*) echo "static IR drop of the rail" ;;
    *) echo "" ;;
  esac
}

echo "rce hand-off views, $variant"
echo "=========================="
echo
echo "Written by make views$( [ "$variant" = base ] || echo " VARIANT=$variant") from $database"
echo "(modified $(date -u -r "$database" '+%Y-%m-%d %H:%M UTC')), in the repository at $commit."
echo
echo "Parasitics: $(cat "$work/spef.source")."
echo "IR drop: $(cat "$work/ir.source")."
echo
echo "Files"
echo "-----"
echo
printf "%-28s %10s  %s\n" "File" "Bytes" "Contents"
find . -type f ! -name README ! -name 'README.new' | sed 's|^\./||' | sort | while read -r file; do
  printf "%-28s %10s  %s\n" "$file" "$(stat -c %s "$file")" "$(describe "$file")"
done
echo
echo "Worst slack (ps)"
echo "----------------"
echo
printf "%-6s %-6s %10s %10s\n" "Mode" "Corner" "Setup" "Hold"
for report in timing/rce_*.rpt; do
  stem=$(basename "$report" .rpt)
  mode=$(echo "$stem" | cut -d_ -f2)
  corner=$(echo "$stem" | cut -d_ -f3)
  read -r setup hold < "$work/$stem.slack"
  printf "%-6s %-6s %10s %10s\n" "$mode" "$corner" "$setup" "$hold"
done
echo
echo "IR drop"
echo "-------"
echo
for report in ir/rce_*.rpt; do
  grep -m 1 "^Net" "$report" | sed 's/^/  /'
  grep -E "^(Worstcase IR drop|Percentage drop)|worst drop" "$report" | sed 's/^/  /'
done
echo
echo "Notes"
echo "-----"
echo
echo "- Each Liberty model was written in a session with only its corner loaded, from"
echo "  sdc/rce_func_CORNER.sdc without its set_driving_cell lines and with the"
echo "  corner's SPEF. write_timing_model sets the SDC's derates, port delays and"
echo "  loads aside, so the models hold no on-chip variation: the top must apply"
echo "  its own derate to the block's arcs. The SRAM views behind them are typical only."
echo "- write_timing_model gives each output its late clock-to-output time only and"
echo "  takes the slope over load from the output driver's table. make views fits each"
echo "  clock-to-output table to the flat times at one and two times the SDC's load, the"
echo "  late ones in liberty/rce_CORNER.lib and the early ones in liberty/rce_CORNER_min.lib."
echo "  Read the second with read_liberty -min beside the first, or hold at the outputs"
echo "  is overstated by the spread between the early and late paths."
echo "- The SDC files need nothing but the netlist: the port delays, which the"
echo "  project's constraints count from the mean clock arrival, are resolved to the"
echo "  arrival at their reference register at each corner, so each corner has its own."
echo "- The timing reports read the project's constraints in one session per mode and"
echo "  corner, with sequential Liberty copies whose ICG clock arcs have no when condition."
