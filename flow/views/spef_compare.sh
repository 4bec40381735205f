#!/bin/sh
# ==============================================================================
# spef_compare.sh : hand-off SPEF timed against the sign-off's extraction
# ==============================================================================

set -eu

if [ $# -lt 4 ]; then
    echo "usage: $0 OUT NETLIST SDC CORNER:VIEWS_SPEF:SIGNOFF_SPEF ..." >&2
    exit 2
fi
: "${TIMER_EXE:?TIMER_EXE must name the timer}"
: "${KIT_DIR:?KIT_DIR must hold the run-time SRAM Liberty and LEF copies (build/flow/kit)}"
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TOP=${TOP:-mle}
here=$(cd "$(dirname "$0")" && pwd)

out=$1
netlist=$(realpath "$2")
sdc=$(realpath "$3")
shift 3
mkdir -p "$out"
out=$(realpath "$out")

srams="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"
lefs="$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
sram_libs=""
for sram in $srams; do
    lefs="$lefs $KIT_DIR/$sram.lef"
    sram_libs="$sram_libs $KIT_DIR/$sram.lib"
done

# ------------------------------------------------------------------------------
# One session for each corner
# ------------------------------------------------------------------------------
# The corners run side by side, one thread each, and about 2 GB each.
corners=""
pids=""
for entry in "$@"; do
    corner=${entry%%:*}
    spefs=${entry#*:}
    views_spef=$(realpath "${spefs%%:*}")
    signoff_spef=$(realpath "${spefs#*:}")
    corners="$corners $corner"
    CORNER=$corner NETLIST=$netlist TOP=$TOP SDC=$sdc LEFS="$lefs" OUT=$out \
        LIBS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib$sram_libs" \
        VIEWS_SPEF=$views_spef SIGNOFF_SPEF=$signoff_spef \
        "$TIMER_EXE" -no_init -threads 1 -exit "$here/spef_compare.tcl" > "$out/$corner.log" 2>&1 &
    pids="$pids $!"
done

status=0
for pid in $pids; do
    wait "$pid" || status=1
done
for corner in $corners; do
    if ! grep -q "^spef_compare $corner: done" "$out/$corner.log"; then
        echo "spef_compare $corner: FAIL, see $out/$corner.log"
        tail -5 "$out/$corner.log"
        status=1
    fi
done
[ $status -eq 0 ] || exit 1

# ------------------------------------------------------------------------------
# Sign-off's own figures
# ------------------------------------------------------------------------------
# SIGNOFF_REPORT, when given, is the report.json of the sign-off run that
# extracted the second file.
: > "$out/own.tsv"
if [ -n "${SIGNOFF_REPORT:-}" ]; then
    python3 - "$SIGNOFF_REPORT" $corners > "$out/own.tsv" <<'PY'
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
for corner in sys.argv[2:]:
    for side, word in (("max", "setup"), ("min", "hold")):
        value = figures.get("%s_slack_func_%s_ns" % (word, corner))
        if value is not None:
            print("%s\t%s\t%.4f" % (corner, side, value))
PY
fi

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
cd "$out"
awk -F'\t' -v corners="$corners" '
    function signed(value) { return value == "" ? "-" : sprintf("%+.4f", value) }
    BEGIN {
        count = split(corners, corner, " ")
        label["views"] = "views SPEF"
        label["signoff"] = "sign-off extraction"
        label["own"] = "sign-off own timer"
    }
    FILENAME == "own.tsv" { slack["own", $1, $2] = $3; next }
    FNR == 1 { current = FILENAME; sub(/\.tsv$/, "", current) }
    $1 == "worst" {
        slack[$3, current, $2] = $4
        start[$3, current, $2] = $5
        finish[$3, current, $2] = $6
        cross[$3, current, $2] = $8
    }
    $1 == "clock" { arrival[$3, current, $2] = $4; clocks[$2] = 1 }
    $1 == "stage" && $9 != "?" {
        own[$3, current, $2, $4] += $7
        other[$3, current, $2, $4] += $9
    }
    END {
        printf "\nWorst slack (ns)\n%-22s", ""
        for (i = 1; i <= count; i++) printf "  %-22s  %-22s", "setup " corner[i], "hold " corner[i]
        printf "\n"
        split("views signoff own", rows, " ")
        for (r = 1; r <= 3; r++) {
            printf "%-22s", label[rows[r]]
            for (i = 1; i <= count; i++)
                printf "  %-22s  %-22s", signed(slack[rows[r], corner[i], "max"]), signed(slack[rows[r], corner[i], "min"])
            printf "\n"
        }

        printf "\nWorst paths, and the same path with the other file (ns)\n"
        for (i = 1; i <= count; i++)
            for (s = 1; s <= 2; s++) {
                side = s == 1 ? "max" : "min"
                for (r = 1; r <= 2; r++) {
                    key = rows[r] SUBSEP corner[i] SUBSEP side
                    printf "%-6s %-13s %-20s %s -> %s\n", (side == "max" ? "setup" : "hold"), corner[i], label[rows[r]], start[key], finish[key]
                    printf "%-41s slack %+.4f here, %+.4f with the other file\n", "", slack[key], cross[key]
                    printf "%-41s launch clock %.4f/%.4f, data %.4f/%.4f, capture clock %.4f/%.4f\n", "", \
                        own[key, "launch"], other[key, "launch"], own[key, "data"], other[key, "data"], \
                        own[key, "capture"], other[key, "capture"]
                }
            }

        printf "\nMean register arrival (ns)\n%-22s", ""
        for (i = 1; i <= count; i++) for (clock in clocks) printf "  %-24s", clock " " corner[i]
        printf "\n"
        for (r = 1; r <= 2; r++) {
            printf "%-22s", label[rows[r]]
            for (i = 1; i <= count; i++) for (clock in clocks) printf "  %-24s", arrival[rows[r], corner[i], clock]
            printf "\n"
        }
    }' own.tsv $(for corner in $corners; do echo "$corner.tsv"; done)

echo
echo "Stage tables: $out/CORNER.tsv; path reports: $out/CORNER_SIDE_*.rpt"
