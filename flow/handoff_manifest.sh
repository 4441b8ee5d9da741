#!/usr/bin/env bash
# usage: handoff_manifest.sh OUT_DIR REVISION RESULTS FUNC_SDC SHIFT_SDC
set -euo pipefail

fail() {
    echo "handoff_manifest: $*" >&2
    exit 1
}

[[ $# -eq 5 ]] || fail "expected OUT_DIR REVISION RESULTS FUNC_SDC SHIFT_SDC"
out=$1
revision=$2
results=$3
func_sdc=$4
shift_sdc=$5

# VIEWS
views=(vdi.gds vdi.odb vdi.lef vdi.v vdi_power.v vdi.sdc vdi_scan.sdc vdi.spef
       vdi_slow.lib vdi_typ.lib vdi_fast.lib
       timing_func_slow.rpt timing_func_fast.rpt timing_shift_slow.rpt timing_shift_fast.rpt
       vdi.pins vdi_pins.txt)
for view in "${views[@]}"; do
    [[ -s $out/$view ]] || fail "no $out/$view"
done

# CONTENT
grep -q '^MACRO vdi' "$out/vdi.lef" || fail "vdi.lef holds no macro vdi"
grep -q '^module vdi' "$out/vdi.v" || fail "vdi.v holds no module vdi"
grep -q '^module vdi' "$out/vdi_power.v" || fail "vdi_power.v holds no module vdi"
grep -q '^create_clock' "$out/vdi.sdc" || fail "vdi.sdc creates no clock"
grep -q '^create_clock' "$out/vdi_scan.sdc" || fail "vdi_scan.sdc creates no clock"
grep -q '^\*D_NET' "$out/vdi.spef" || fail "vdi.spef holds no net"
for corner in slow typ fast; do
    grep -q 'cell ("vdi")' "$out/vdi_$corner.lib" || fail "vdi_$corner.lib holds no cell vdi"
done
for report in "$out"/timing_*.rpt; do
    grep -q '^setup ' "$report" || fail "$report has no setup summary"
    grep -q '^hold ' "$report" || fail "$report has no hold summary"
    grep -q 'slack (' "$report" || fail "$report has no path"
done
grep -Eq '^\S+ +\S+ +(north|south|west|east) ' "$out/vdi_pins.txt" || fail "vdi_pins.txt lists no edge pin"

# PARASITIC CORNERS
# The flow extracts with the platform's rule files. Should the platform
# ever ship more than one set, each needs a SPEF of its own here.
platform=$FLOW_HOME/platforms/ihp-sg13g2
rule_sets=$(for rules in "$platform"/*.rules; do readlink -f "$rules"; done | sort -u | wc -l)
models=$(awk '$1 == "DensityRate" { print $2 }' "$platform/rcx_patterns.rules")
if [[ $rule_sets -ne 1 || $models -ne 1 ]]; then
    fail "the platform ships $rule_sets rule files with $models models; extract a SPEF at each corner"
fi

# COMMIT
commit=$(git rev-parse --short HEAD)
if [[ -n $(git --no-optional-locks status --porcelain) ]]; then
    commit+=-dirty
fi

# MANIFEST
{
    echo "vdi hand-off views, revision $revision"
    echo "commit       $commit"
    echo "source       $results, 6_final.odb of $(date -r "$results/6_final.odb" '+%Y-%m-%d %H:%M')"
    echo "modes        func $func_sdc, shift $shift_sdc"
    echo "liberty      slow, typ, fast, mode func"
    echo "timing       func and shift at slow and fast, on vdi.spef"
    echo "parasitics   nominal RC only: the platform ships one extraction rule set"
    echo "written      $(date '+%Y-%m-%d %H:%M')"
    echo
    printf '%12s  %-64s  %s\n' BYTES SHA256 FILE
    for path in "$out"/*; do
        name=${path##*/}
        [[ $name == MANIFEST.txt ]] && continue
        printf '%12d  %-64s  %s\n' "$(stat -c %s "$path")" "$(sha256sum "$path" | cut -d' ' -f1)" "$name"
    done
} > "$out/MANIFEST.txt"
