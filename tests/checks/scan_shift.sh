#!/usr/bin/env bash
# usage: scan_shift.sh NETLIST_OR_ODB OUT_DIR [CYCLES]
set -u -o pipefail

name=scan_shift
fail() {
    echo "CHECK FAIL $name: $*"
    exit 1
}

[ $# -ge 2 ] || fail "usage: scan_shift.sh NETLIST_OR_ODB OUT_DIR [CYCLES]"
input=$1
out=$2
cycles=${3:-2000}
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)

# INPUTS
[ -f "$input" ] || fail "no netlist or database at $input"
for tool in yosys iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=RM_IHPSG13_2P_512x32_c2_bm_bist
sram_views=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
for file in "$cells" "$sram_views/verilog/$sram.v" "$sram_views/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$sram_views/lib/${sram}_typ_1p20V_25C.lib" "$here/scan_shift_tb.sv" "$here/sg13g2_slgcp_1.v"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# NETLIST
netlist=$input
if [[ $input == *.odb ]]; then
    command -v openroad >/dev/null || fail "openroad not on PATH"
    netlist=$out/netlist.v
    cat >"$out/write_netlist.tcl" <<TCL
read_liberty $cells
read_liberty $sram_views/lib/${sram}_typ_1p20V_25C.lib
read_db [file normalize $input]
write_verilog $netlist
TCL
    openroad -exit -no_init -no_splash "$out/write_netlist.tcl" >"$out/write_netlist.log" 2>&1 \
        || fail "cannot write a netlist from $input"
fi
flops=$(grep -cE '^\s*sg13g2_sdf\w+\s' "$netlist")
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
echo "netlist $netlist, $flops scan flops"

# CELL MODELS
# Liberty gives every cell but the clock gates, which come from our own
# model. Flops written this way update on nonblocking assignments, so a
# zero-delay clock tree does not race the data.
yosys -q -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v" >"$out/cells.log" 2>&1 \
    || fail "yosys cannot read $cells"

# COMPILE AND SHIFT
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/scan_shift.vvp" "$here/scan_shift_tb.sv" \
    "$here/sg13g2_slgcp_1.v" "$out/cells.v" "$netlist" "$sram_views/verilog/$sram.v" \
    "$sram_views/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" >"$out/iverilog.log" 2>&1 \
    || { head -20 "$out/iverilog.log"; fail "Icarus cannot compile $netlist"; }
vvp -n "$out/scan_shift.vvp" "+cycles=$cycles" "+flops=$flops" >"$out/scan_shift.log" 2>&1
status=$?
grep -v 'finish called' "$out/scan_shift.log" | grep -v '^\s*$'
[ $status -eq 0 ] || fail "vvp exited with $status"

verdict=$(grep '^SCAN_SHIFT ' "$out/scan_shift.log") || fail "no verdict from the bench"
case $verdict in
    "SCAN_SHIFT PASS"*) echo "CHECK PASS $name" ;;
    *) fail "${verdict#SCAN_SHIFT FAIL }" ;;
esac
