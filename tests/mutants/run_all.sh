#!/bin/sh
# ==============================================================================
# run_all.sh : hand mutants of one change, one table
# ==============================================================================
set -u
table=$1
jobs=${MUTANT_JOBS:-2}
out=$(dirname "$table")
mkdir -p "$out"

group=${GROUP:-linkup}

# A run that the unchanged copy fails would count as a kill of every mutant,
# so the table is made only on a copy that passes every run.
make --no-print-directory mutant_run PATCH=none > "$out/none.out" 2>&1 \
    || { cat "$out/none.out"; echo "mutant_table: FAIL, no table"; exit 1; }
tail -1 "$out/none.out"

# Two mutants at a time keep the simulator within four threads.
ls tests/mutants/${group}_*.patch | xargs -P "$jobs" -n 1 \
    sh -c 'make --no-print-directory mutant_run PATCH="$2" \
        > "$1/$(basename "$2" .patch).out" 2>&1' sh "$out"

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
