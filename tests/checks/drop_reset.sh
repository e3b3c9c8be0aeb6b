#!/usr/bin/env bash
# ============================================================================
# drop_reset.sh: RTL copy whose stop control loses a reset
# ============================================================================
# The busy flags of the stop control hold themselves until a context is
# released, so without their reset they stay unknown and so does
# seq_stop_ready once the configuration has crossed.
set -euo pipefail

target=${1:?usage: drop_reset.sh FOLDER}
line="      ctx_busy       <= '0;"

rm -rf "$target"
mkdir -p "$target"
cp -r rtl "$target/rtl"
count=$(grep -cxF "$line" "$target/rtl/csu_stop_ctrl.sv" || true)
if [ "$count" != 1 ]; then
    echo "drop_reset.sh: expected one reset line for ctx_busy in csu_stop_ctrl.sv, found $count"
    exit 1
fi
grep -vxF "$line" rtl/csu_stop_ctrl.sv > "$target/rtl/csu_stop_ctrl.sv"
echo "drop_reset.sh: ctx_busy reset removed in $target/rtl/csu_stop_ctrl.sv"
