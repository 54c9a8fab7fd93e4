#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)

odb=""
chains=""
out=build/scan-sim
fault=""
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    *) echo "usage: scripts/scan_shift.sh --odb DB [--chains FILE] [--out DIR] [--fault TCL]" >&2; exit 2 ;;
  esac
done

# Exit 1 means a chain failed, and 2 that the check could not run
setup_error() {
  echo "scan_shift: $1"
  echo "scan_shift: FAIL (not run)"
  exit 2
}

for tool in openroad yosys iverilog vvp; do
  command -v "$tool" > /dev/null || setup_error "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || setup_error "FLOW_HOME is not set"
[ -n "$odb" ] || setup_error "no database given"
[ -f "$odb" ] || setup_error "$odb does not exist"

# The flow writes the chain order next to its results
[ -n "$chains" ] || chains=$(dirname "$odb")/scan_chains.txt
[ -f "$chains" ] || setup_error "$chains does not exist"
if [ -n "$fault" ]; then
  [ -f "$fault" ] || setup_error "$fault does not exist"
  fault=$(realpath "$fault")
fi

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# Write the netlist and chain lengths from the database
echo "scan_shift: writing the netlist of $odb"
SCAN_ODB=$(realpath "$odb") SCAN_CHAINS=$(realpath "$chains") SCAN_OUT=$out SCAN_FAULT=$fault \
  timeout 600 openroad -threads 2 -no_init -no_splash -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1
status=$?
grep -E '^scan_netlist|^scan_chain_skip|ERROR' "$out/netlist.log"
[ $status -eq 0 ] || setup_error "openroad exited with status $status"
[ -s "$out/rce_scan.v" ] || setup_error "openroad wrote no netlist"
[ -s "$out/chain_lengths.txt" ] || setup_error "openroad wrote no chain lengths"

# Build cell models from the typical Liberty of every Vt flavor
# The clock gate has no function there, so its model comes from tests/models.
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
script=""
for flavor in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    library=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib* 2> /dev/null | head -n 1)
    [ -n "$library" ] || setup_error "no $group $flavor typical Liberty in $liberty_dir"
    script="$script read_liberty -ignore_miss_func $library;"
  done
done
echo "scan_shift: building cell models from Liberty"
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || setup_error "yosys could not build the cell models, see $out/cells.log"

# Compile with Icarus
echo "scan_shift: compiling with Icarus"
iverilog -g2012 -o "$out/sim" -s rce_scan_tb "$out/cells.v" tests/models/*.v "$out/rce_scan.v" \
  tests/scan/rce_scan_tb.sv > "$out/compile.log" 2>&1 \
  || { cat "$out/compile.log"; setup_error "compilation failed"; }
if grep -q . "$out/compile.log"; then
  cat "$out/compile.log"
fi

echo "scan_shift: simulating"
timeout 900 vvp -n "$out/sim" +chain_lengths="$out/chain_lengths.txt" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ $status -eq 0 ] || setup_error "vvp exited with status $status"

verdict=$(grep -E '^SCAN-SHIFT (PASS|FAIL|NOT RUN)' "$out/sim.log" | tail -n 1)
case $verdict in
  "SCAN-SHIFT PASS")
    echo "scan_shift: PASS"
    exit 0 ;;
  "SCAN-SHIFT FAIL"*)
    echo "scan_shift: FAIL"
    exit 1 ;;
  "SCAN-SHIFT NOT RUN")
    setup_error "the testbench could not read the chain lengths" ;;
  *)
    setup_error "the simulation printed no verdict" ;;
esac
