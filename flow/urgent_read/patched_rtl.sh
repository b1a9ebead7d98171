#!/usr/bin/env bash
# usage: patched_rtl.sh FROM PATCH OUT
# FROM is an RTL folder (rtl) or a git revision, whose rtl/ is read with git archive. OUT/base
# receives the base sources as they are and OUT/patched the same sources with PATCH applied;
# OUT/base.f and OUT/patched.f list them in the order of the Makefile's RTL_FILES, and
# OUT/sources.txt holds their sums, so that later stages see any change of content.
set -euo pipefail
from=$1
patch_file=$2
out=$3

rm -rf "$out/base" "$out/patched"
mkdir -p "$out/base" "$out/patched"

if [ -d "$from" ]; then
    cp "$from"/*.sv "$out/base/"
else
    git archive "$from" rtl | tar -x -C "$out/base" --strip-components=1
fi
cp "$out"/base/*.sv "$out/patched/"

# a hunk that does not apply stops here, and no rejected file is left behind
patch --batch --forward --no-backup-if-mismatch -r - -p2 -d "$out/patched" < "$patch_file"

for side in base patched; do
    { echo "$out/$side/uci_pkg.sv"; ls "$out/$side"/*.sv | grep -v '/uci_pkg\.sv$' | LC_ALL=C sort; } > "$out/$side.f"
done
sha256sum $(cat "$out/base.f" "$out/patched.f") > "$out/sources.txt"
diff -q "$out/base" "$out/patched" | sed 's/^/changed: /' || true
