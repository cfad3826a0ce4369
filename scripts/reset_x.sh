#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "reset_x: FAIL $*"
  exit 1
}

rtl=0
if [[ "${1:-}" == "--rtl" ]]; then
  rtl=1
  shift
fi
netlist="${1:-}"
[[ -n "$netlist" ]] || fail "usage: reset_x.sh [--rtl] NETLIST [+PLUSARG ...]"
shift
plusargs=("$@")

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for variable in LIB_FILES LEF_FILES MACRO_NAMES RESET_X_WORK; do
  [[ -n "${!variable:-}" ]] || fail "$variable is not set"
done
bench=tests/reset_x/reset_x_tb.sv
for file in "$netlist" "$bench" $LIB_FILES $LEF_FILES; do
  [[ -f "$file" ]] || fail "$file not found"
done
work="$RESET_X_WORK"
mkdir -p "$work"

# kit cells from Liberty, macros as stand-ins whose contents start unknown
python3 scripts/cell_models.py --liberty $LIB_FILES --lef $LEF_FILES --macro $MACRO_NAMES \
  --output "$work/cells.v" > "$work/cells.log" 2>&1 || fail "cell models not written, see $work/cells.log"

# one run: compile, simulate, read the verdict
simulate() {
  local name="$1"
  shift
  local log="$work/$name.log"
  echo "reset_x: $name reads $*"
  if ! iverilog -g2012 -gsupported-assertions -o "$work/$name.vvp" -s reset_x_tb "$work/cells.v" "$@" "$bench" \
      > "$work/${name}_compile.log" 2>&1; then
    return 2
  fi
  vvp -n "$work/$name.vvp" "${plusargs[@]}" > "$log" 2>&1 || true
  grep '^reset_x:' "$log" | sed "s/^reset_x:/reset_x: $name/"
  if grep -qx 'RESET X PASS' "$log" && ! grep -q 'RESET X FAIL' "$log"; then
    echo "reset_x: $name PASS"
    return 0
  fi
  echo "reset_x: $name FAIL, see $log"
  return 1
}

status=0
simulate netlist "$netlist" || case $? in
  2) fail "iverilog stopped on $netlist, see $work/netlist_compile.log" ;;
  *) status=1 ;;
esac

# the rtl is simulated where Icarus can read it, and the verdict names what ran
simulated="netlist"
if [[ $rtl -eq 1 ]]; then
  rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "design.json not read"
  simulate rtl $rtl_files && simulated="netlist and rtl" || case $? in
    2) echo "reset_x: rtl not simulated, Icarus stops at: $(grep -m1 -i 'error' "$work/rtl_compile.log")" ;;
    *) status=1 ;;
  esac
fi

if [[ $status -ne 0 ]]; then
  echo "reset_x: FAIL"
  exit 1
fi
echo "reset_x: PASS $simulated"
