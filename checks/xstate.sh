#!/usr/bin/env bash
# ============================================================================
# xstate.sh : four-state reset check of the top RTL in Icarus
# ============================================================================
# checks/xstate.sh [SOURCE_ROOT]
# SOURCE_ROOT holds rtl/ and sim/ (default: this checkout).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
work=$root/build/scan/xstate
mkdir -p "$work"

fail() {
  echo "xstate: $1"
  echo "XSTATE FAIL"
  exit 1
}

command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog or vvp is not on PATH"

# RTL in the order of design.json, then the macro and clock gate models
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
                     "$root/design.json") || fail "design.json cannot be read"
[ "${#files[@]}" -gt 0 ] || fail "design.json lists no files"
sources=()
for file in "${files[@]}"; do
  sources+=("$source_root/$file")
done
sources+=("$source_root"/rtl/models/*.sv "$source_root"/sim/cells/*.v)

iverilog -g2012 -s xstate_tb -o "$work/xstate.vvp" "$root/checks/xstate_tb.sv" "${sources[@]}" \
  >"$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "iverilog failed"; }

# function mode, then memory BIST mode
status=0
for mode in func bist; do
  plusargs=()
  [ "$mode" = bist ] && plusargs=(+bist)
  start=$(date +%s)
  vvp -n "$work/xstate.vvp" "${plusargs[@]}" >"$work/$mode.log" 2>&1
  grep -v '^VCD\|\$finish' "$work/$mode.log"
  echo "$mode run: $(( $(date +%s) - start )) s"
  tail -n 3 "$work/$mode.log" | grep -q '^XSTATE PASS$' || status=1
done

[ $status -eq 0 ] || fail "an output was unknown after reset, or a run did not finish"
echo "XSTATE PASS"
