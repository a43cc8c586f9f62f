#!/usr/bin/env bash
# Builds the SLVT-free copy of the ASAP7 platform: make_kit.sh SOURCE DEST
set -euo pipefail

source_dir=${1:-$FLOW_HOME/platforms/asap7}
dest=${2:-build/kit}

rm -rf "$dest"
mkdir -p "$dest"

# whole files that hold only SLVT cells stay behind
tar -C "$source_dir" -cf - \
    --exclude='*SLVT*' \
    --exclude='*_SL_*' \
    --exclude='*_SL.v' \
    . | tar -C "$dest" -xf -

# The multi-bit flop LEFs hold every flavour in one file, so their SLVT
# macros are cut out and the rest is kept byte for byte.
for lef in "$dest"/lef/asap7sc7p5t_DF*.lef; do
    awk '
        /^MACRO .*_SL[ \t]*$/ { skip = 1 }
        !skip { print }
        skip && /^END .*_SL[ \t]*$/ { skip = 0 }
    ' "$lef" > "$lef.tmp"
    mv "$lef.tmp" "$lef"
done

# nothing with an SLVT cell may remain
left=$(grep -rlE '_ASAP7_75t_SL\b' "$dest" --include='*.lef' --include='*.lib' --include='*.v' || true)
left+=$(find "$dest" -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v')
if [ -n "$left" ]; then
    echo "make_kit: SLVT cells left in:" >&2
    echo "$left" >&2
    exit 1
fi

echo "make_kit: $(find "$dest" -type f | wc -l) files in $dest"
