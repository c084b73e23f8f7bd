#!/bin/sh
# gate_liberty.sh IN OUT: a copy of one of the kit's SEQ Liberty files in which
# OpenSTA times the clock gates with scan_en held at 1.
#
# Each ICG cell's falling CLK to GCLK arc carries the condition
#   when : "(ENA) + (!ENA * SE)";
# and OpenSTA, given a conditional arc, disables the cell's default arc. With
# SE held at 1 by case analysis (shift mode) no rising clock edge then passes
# the gate, and every register behind it is left untimed. The copy drops that
# one line from each combinational_fall arc, so the arc is unconditional, as
# the sign-off times the gates. Every other line is kept.
#
# This is the project's one definition of the correction. The hand-off's SDC
# sessions (flow/Makefile) and flat timing (tests/flat_timing.tcl) read their
# SEQ Liberty through it. IN may be gzipped; OUT is plain text.
#
# Exit status 0 with the copy written; 1, with no copy, when IN is unreadable
# or when the lines taken out are not exactly one for each ICG cell in IN.
set -eu

if [ $# -ne 2 ]; then
    echo "usage: gate_liberty.sh IN OUT" >&2
    exit 1
fi
in=$1
out=$2
if [ ! -r "$in" ]; then
    echo "ERROR: gate_liberty: cannot read $in" >&2
    exit 1
fi

# Written under a name of its own and renamed, so that runs side by side that
# write the same copy never read a partial one.
mkdir -p "$(dirname "$out")"
part="$out.part.$$"
trap 'rm -f "$part"' EXIT
zcat -f "$in" | sed '/combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' > "$part"

lines_in=$(zcat -f "$in" | wc -l)
lines_out=$(wc -l < "$part")
removed=$((lines_in - lines_out))
gates=$(zcat -f "$in" | grep -c '^ *cell *(ICG' || true)
if [ "$gates" -eq 0 ] || [ "$removed" -ne "$gates" ]; then
    echo "ERROR: gate_liberty: $in: $removed conditions taken out for $gates ICG cells" >&2
    exit 1
fi
mv -f "$part" "$out"
trap - EXIT
echo "gate_liberty: $out, the condition taken out of $gates ICG cells"
