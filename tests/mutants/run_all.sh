#!/bin/sh
# ==============================================================================
# run_all.sh : hand mutants of one change, one table
# ==============================================================================
set -u
table=$1
jobs=${MUTANT_JOBS:-2}
out=$(dirname "$table")
mkdir -p "$out"

# Link-up mutants on the frozen RTL, or restart mutants on the ECO's copy
eco=${ECO:-}
if [ -n "$eco" ]; then
    group=restart
    make --no-print-directory eco_copy > "$out/eco_copy.out" 2>&1 || { cat "$out/eco_copy.out"; exit 1; }
else
    group=linkup
fi

# A run that the unchanged copy fails would count as a kill of every mutant,
# so the table is made only on a copy that passes every run.
make --no-print-directory -o build/eco/design.json mutant_run ECO="$eco" PATCH=none > "$out/none.out" 2>&1 \
    || { cat "$out/none.out"; echo "mutant_table: FAIL, no table"; exit 1; }
tail -1 "$out/none.out"

# Two mutants at a time keep the simulator within four threads. The patched
# copy is made once above, because two runs that both renew it would race on
# its stamp.
ls tests/mutants/${group}_*.patch | xargs -P "$jobs" -n 1 \
    sh -c 'make --no-print-directory -o build/eco/design.json mutant_run ECO="$2" PATCH="$3" \
        > "$1/$(basename "$3" .patch).out" 2>&1' sh "$out" "$eco"

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
{
    printf '%-40s %-9s %s\n' "Mutant" "Result" "Killed by"
    for patch in tests/mutants/${group}_*.patch; do
        name=$(basename "$patch" .patch)
        line=$(grep "^mutant_run $name.patch:" "$out/$name.out")
        case "$line" in
            *"killed by"*) result=killed; runs=${line#*killed by } ;;
            *survived*)    result=survived; runs=- ;;
            *)             result=error; runs=- ;;
        esac
        printf '%-40s %-9s %s\n' "$name" "$result" "$runs"
    done
} > "$table"
cat "$table"

killed=$(grep -c ' killed ' "$table")
survived=$(grep -c ' survived ' "$table")
errors=$(grep -c ' error ' "$table")
echo "mutant_table: $killed killed, $survived survived, $errors not run"

# A mutant whose runs gave no verdict was not tested.
[ "$errors" -eq 0 ]
