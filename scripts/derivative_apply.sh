#!/usr/bin/env bash
# ===========================================================================
# derivative_apply.sh : patched source copy of one derivative level
# ===========================================================================

set -euo pipefail

level="${1:?usage: scripts/derivative_apply.sh LEVEL DEST}"
dest="${2:?usage: scripts/derivative_apply.sh LEVEL DEST}"
root="$(cd "$(dirname "$0")/.." && pwd)"

patches=("$root/derivative/$level"/[0-9][0-9]_*.patch)
test -f "${patches[0]}" || { echo "derivative_apply: no patches in derivative/$level" >&2; exit 1; }

# Fresh copy of the base's sources
rm -rf "$dest"
mkdir -p "$dest"
cp -r "$root/rtl" "$root/tb" "$root/model" "$root/tests" "$root/design.json" "$dest/"

# Patches in name order. One that needs fuzz or an offset is refused, since
# the chain is written against the base as committed.
for patch_file in "${patches[@]}"; do
  step="$(basename "$patch_file" .patch)"
  if ! patch -d "$dest" -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch < "$patch_file" > "$dest/$step.log" 2>&1; then
    cat "$dest/$step.log" >&2
    echo "derivative_apply: $step does not apply cleanly" >&2
    exit 1
  fi
  if grep -q 'fuzz\|offset\|FAILED\|rejects' "$dest/$step.log"; then
    cat "$dest/$step.log" >&2
    echo "derivative_apply: $step applies only with fuzz or offset" >&2
    exit 1
  fi
done

# Test cases of the patched model and sizes
rm -f "$dest"/tests/cases/*
python3 "$dest/tests/make_cases.py" > "$dest/make_cases.log"
echo "derivative_apply: $level in $dest (${#patches[@]} patches, cases regenerated)"
