#!/usr/bin/env bash
# Equivalence of the time base with its revision before the carry-select sums
#
# usage: scripts/equiv_time_base.sh OUTPUT [bad]   (bad breaks one block carry)
set -euo pipefail

out=$1
variant=${2:-good}
root=$(cd "$(dirname "$0")/.." && pwd)
reference=${EQUIV_REFERENCE:-5d2ca37}
work=$out/$variant
mkdir -p "$work"

# The reference revision is given the time base's later change of function,
# in plain sums. GUARD joins one stage earlier, so the register reference
# becomes reference_guard (reference_in plus GUARD), the former
# reference_guard becomes its copy reference_high, and HOLD_SPAN is added to
# reference_guard.
git -C "$root" show "$reference:rtl/top/brx_time_base.v" \
    | sed -e 's/^module brx_time_base\b/module brx_time_base_reference/' \
          -e 's/\breference_guard\b/reference_high/g' \
          -e 's/\breference\b/reference_guard/g' \
          -e 's/reference_guard <= reference_in;/reference_guard <= reference_in + cfg_guard;/' \
          -e 's/reference_high <= reference_guard + cfg_guard;/reference_high <= reference_guard;/' \
    > "$work/reference.v"
cp "$root/rtl/top/brx_time_base.v" "$work/"
cp "$root/rtl/top/brx_carry_select_adder.v" "$work/"

# The broken copy drops the incoming carry from the carry of blocks 1 and 2.
if [ "$variant" = bad ]; then
    sed -i 's/(carry\[block\] & sum_one\[8\])/sum_one[8]/' "$work/brx_carry_select_adder.v"
    ! cmp -s "$work/brx_carry_select_adder.v" "$root/rtl/top/brx_carry_select_adder.v"
fi

log=$work/equiv.log
status=0
(cd "$work" && yosys -q -l equiv.log -s "$root/scripts/equiv_time_base.ys") > /dev/null 2>&1 || status=$?
grep -A2 '^Found [0-9]* \$equiv cells' "$log" || { echo "equiv_time_base: no summary in $log"; exit 1; }
if [ "$status" -ne 0 ] || ! grep -q ' 0 are unproven' "$log"; then
    echo "equiv_time_base: $variant FAIL"
    exit 1
fi
echo "equiv_time_base: $variant PASS"
