#!/bin/sh
# ============================================================================
# drop_reset.sh : RTL copy with one register reset removed
# ============================================================================
# usage: drop_reset.sh RTL_DIR OUT_DIR
set -eu

rtl_dir=$1
out_dir=$2

rm -rf "$out_dir"
mkdir -p "$out_dir"
cp "$rtl_dir"/*.v "$out_dir"/

# Held write address flag of the register port. Without its reset it stays
# unknown while no address is offered, and so does lite_awready.
file=$out_dir/mle_regs.v
pattern='^ *aw_held *<= *1'"'"'b0;'
awk -v pattern="$pattern" '
    /if \(!rst_reg_n\) begin/ { in_reset = 1 }
    /end else begin/          { in_reset = 0 }
    in_reset && $0 ~ pattern && !done { done = 1; next }
    { print }
    END { if (!done) exit 1 }
' "$rtl_dir/mle_regs.v" > "$file" || {
    echo "drop_reset: no reset of aw_held found in $rtl_dir/mle_regs.v"
    exit 1
}

removed=$(diff "$rtl_dir/mle_regs.v" "$file" | grep -c '^<' || true)
if [ "$removed" -ne 1 ]; then
    echo "drop_reset: $removed lines changed, expected 1"
    exit 1
fi
echo "drop_reset: removed the reset of aw_held in $file"
