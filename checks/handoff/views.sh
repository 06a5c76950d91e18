#!/bin/bash
# One level's views for the hand-off, from its final database
set -euo pipefail

level=$1
level_dir=$2
signoff_dir=$3
out=$4
work=$5

fail() {
    echo "handoff $level: $*" >&2
    exit 1
}

need() {
    [ -s "$1" ] || fail "no $2 at $1"
}

# database and the views that the flow writes from it
need "$level_dir/final.odb" "final database"
views=("$level_dir/final.gds" "$level_dir/final.v")
if [ "$level" = scp_tile ]; then
    views+=("$level_dir/scp_tile.lef" "$level_dir/scp_tile_SS.lib" "$level_dir/scp_tile_TT.lib" "$level_dir/scp_tile_FF.lib")
fi
for view in "${views[@]}"; do
    need "$view" view
    if [ "$view" -ot "$level_dir/final.odb" ]; then
        fail "$view is older than $level_dir/final.odb"
    fi
done
for mode in func shift; do
    need "constraints/$level.$mode.sdc" constraints
done

mkdir -p "$work"
partial=$out.partial
rm -rf "$partial"
mkdir -p "$partial"

cp "$level_dir/final.gds" "$partial/$level.gds"
cp "$level_dir/final.v" "$partial/$level.v"
if [ "$level" = scp_tile ]; then
    cp "$level_dir/scp_tile.lef" "$level_dir"/scp_tile_{SS,TT,FF}.lib "$partial/"
fi
cp "constraints/$level.func.sdc" "constraints/$level.shift.sdc" "$partial/"

# parasitics
# Sign-off's SPEF is taken only when its database is this one, byte for
# byte. Otherwise the level is extracted here with the same rules and cut
# resistances. The rules hold one process corner, so one extraction serves
# every corner, as in the sign-off run.
origin=$work/$level.origin
if cmp -s "$level_dir/final.odb" "$signoff_dir/layout/final.odb"; then
    for corner in SS TT FF; do
        need "$signoff_dir/parasitics/$corner.spef" "sign-off SPEF"
        cp "$signoff_dir/parasitics/$corner.spef" "$partial/${level}_$corner.spef"
    done
    echo "$level parasitics: sign-off's extraction, $signoff_dir/parasitics/{SS,TT,FF}.spef" > "$origin"
else
    if [ -s "$signoff_dir/layout/final.odb" ]; then
        reason="$signoff_dir is the sign-off of another database"
    else
        reason="$signoff_dir holds no sign-off database"
    fi
    echo "handoff $level: $reason, so the SPEF is extracted from $level_dir/final.odb"
    log=$work/$level.extract.log
    if ! LEVEL_DIR=$work INPUT_DB="$level_dir/final.odb" OUTPUT_SPEF="$work/$level.spef" \
            $OPENROAD -no_splash -exit checks/handoff/extract.tcl > "$log" 2>&1; then
        tail -n 20 "$log"
        fail "extraction failed, log in $log"
    fi
    grep -q "^\*D_NET" "$work/$level.spef" || fail "$work/$level.spef holds no net"
    for corner in SS TT FF; do
        cp "$work/$level.spef" "$partial/${level}_$corner.spef"
    done
    echo "$level parasitics: extracted from $level_dir/final.odb by checks/handoff/extract.tcl ($reason)" > "$origin"
fi

rm -rf "$out"
mv "$partial" "$out"
ls -l "$out"
