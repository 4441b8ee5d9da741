#!/usr/bin/env bash
# usage: four_state.sh DESIGN_JSON OUT_DIR [CYCLES]
set -u -o pipefail

name=four_state
fail() {
    echo "CHECK FAIL $name: $*"
    exit 1
}

[ $# -ge 2 ] || fail "usage: four_state.sh DESIGN_JSON OUT_DIR [CYCLES]"
design=$1
out=$2
cycles=${3:-4000}
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)

# INPUTS
[ -f "$design" ] || fail "no design file $design"
command -v iverilog >/dev/null || fail "iverilog not on PATH"
command -v vvp >/dev/null || fail "vvp not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_views=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

root=$(cd "$(dirname "$design")" && pwd)
mapfile -t rtl < <(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' "$design") \
    || fail "cannot read the file list of $design"
mapfile -t macros < <(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1])).get("macros", []), sep="\n")' "$design") \
    || fail "cannot read the macros of $design"
[ ${#rtl[@]} -gt 0 ] && [ -n "${rtl[0]}" ] || fail "$design lists no RTL files"
mapfile -t defines < <(python3 -c 'import json, sys
for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items():
    print(f"-D{name}={value}")' "$design") \
    || fail "cannot read the defines of $design"

sources=("$here/four_state_tb.sv" "$here/sg13g2_slgcp_1.v")
for file in "${rtl[@]}"; do
    [ -f "$root/$file" ] || fail "missing RTL file $file"
    sources+=("$root/$file")
done
for macro in "${macros[@]}"; do
    [ -n "$macro" ] || continue
    [ -f "$sram_views/$macro.v" ] || fail "no kit model for $macro"
    sources+=("$sram_views/$macro.v")
done
behavioural=$sram_views/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
[ -f "$behavioural" ] || fail "missing $behavioural"
sources+=("$behavioural")
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# COMPILE
# The bench comes first, so that its timescale also covers the RTL and the
# SRAM model, which set none.
mkdir -p "$out"
compiled=""
for generation in -g2012 -g2009; do
    log=$out/iverilog${generation}.log
    if iverilog "$generation" -DFUNCTIONAL "${defines[@]}" -s four_state_tb -o "$out/four_state.vvp" "${sources[@]}" >"$log" 2>&1; then
        compiled=$generation
        break
    fi
    echo "iverilog $generation failed:"
    grep -v 'cannot be synthesized' "$log" | head -20 | sed 's/^/  /'
done
[ -n "$compiled" ] || fail "Icarus cannot compile the RTL with -g2012 or -g2009"
echo "compiled with iverilog $compiled${defines[*]:+ ${defines[*]}}"
grep -i 'sorry' "$log" | sed 's/^/iverilog: /'

# SIMULATE
timeout 900 vvp -n "$out/four_state.vvp" "+cycles=$cycles" >"$out/four_state.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "vvp timed out after 900 s"
grep -v 'finish called' "$out/four_state.log" | grep -v '^\s*$'
[ $status -eq 0 ] || fail "vvp exited with $status"

assertions=$(grep -c '^ERROR:' "$out/four_state.log")
[ "$assertions" -eq 0 ] || fail "$assertions assertion failures in the RTL"
verdict=$(grep '^FOUR_STATE ' "$out/four_state.log") || fail "no verdict from the bench"
case $verdict in
    "FOUR_STATE PASS"*) echo "CHECK PASS $name" ;;
    *) fail "${verdict#FOUR_STATE FAIL }" ;;
esac
