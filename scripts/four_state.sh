#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
fault=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    *) echo "usage: scripts/four_state.sh [--out DIR] [--fault PATCH]" >&2; exit 2 ;;
  esac
done

# Exit 1 means the simulation failed, and 2 that it could not run
setup_error() {
  echo "four_state: $1"
  echo "four_state: FAIL (not run)"
  exit 2
}

for tool in iverilog vvp python3 patch; do
  command -v "$tool" > /dev/null || setup_error "$tool is not installed"
done

# Take the RTL files from design.json
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#files[@]} -gt 0 ] || setup_error "design.json lists no RTL files"

rm -rf "$out"
mkdir -p "$out"

# Apply a deliberate fault to a copy of the RTL
if [ -n "$fault" ]; then
  echo "four_state: applying $fault to a copy of rtl/"
  mkdir -p "$out/copy"
  cp -r rtl "$out/copy/"
  patch -s -d "$out/copy" -p1 < "$fault" || setup_error "$fault does not apply"
  files=("${files[@]/#rtl\//$out/copy/rtl/}")
fi

# Compile with the four-state macro and clock-gate models
echo "four_state: compiling ${#files[@]} RTL files with Icarus"
iverilog -g2012 -o "$out/sim" -s rce_reset_x_tb tests/models/*.v "${files[@]}" \
  tests/reset_x/rce_reset_x_tb.sv > "$out/compile.log" 2>&1 \
  || { grep -v "constant selects" "$out/compile.log"; setup_error "compilation failed"; }

# Icarus notes its coarse sensitivity to part-selects; nothing else is expected
if grep -v "constant selects" "$out/compile.log" | grep -q .; then
  grep -v "constant selects" "$out/compile.log"
fi

echo "four_state: simulating"
timeout 600 vvp -n "$out/sim" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ $status -eq 0 ] || setup_error "vvp exited with status $status"

verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$out/sim.log" | tail -n 1)
case $verdict in
  "FOUR-STATE PASS")
    echo "four_state: PASS"
    exit 0 ;;
  "FOUR-STATE FAIL"*)
    echo "four_state: FAIL"
    exit 1 ;;
  *)
    setup_error "the simulation printed no verdict" ;;
esac
