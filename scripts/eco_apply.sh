#!/usr/bin/env bash
# ===========================================================================
# eco_apply.sh : patched source copy of one ECO revision
# ===========================================================================

set -euo pipefail

revision="${1:?usage: scripts/eco_apply.sh rounding|hop_guard DEST}"
dest="${2:?usage: scripts/eco_apply.sh rounding|hop_guard DEST}"
root="$(cd "$(dirname "$0")/.." && pwd)"

# Patch chain of each revision
case "$revision" in
  rounding)  chain="rounding" ;;
  hop_guard) chain="rounding hop_guard" ;;
  *) echo "eco_apply: unknown revision $revision" >&2; exit 1 ;;
esac

# Fresh copy of the frozen sources
rm -rf "$dest"
mkdir -p "$dest"
cp -r "$root/rtl" "$root/tb" "$root/model" "$root/tests" "$root/design.json" "$dest/"

# A patch that needs fuzz is refused, as is one that fails. An offset is
# reported, since later edits of the bench can move its hunks.
for step in $chain; do
  patch_file="$root/eco/$step/$step.patch"
  test -f "$patch_file" || { echo "eco_apply: $patch_file missing" >&2; exit 1; }
  if ! patch -d "$dest" -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch < "$patch_file" > "$dest/$step.patch.log" 2>&1; then
    cat "$dest/$step.patch.log" >&2
    echo "eco_apply: $step.patch does not apply cleanly" >&2
    exit 1
  fi
  if grep -q 'fuzz\|FAILED\|rejects' "$dest/$step.patch.log"; then
    cat "$dest/$step.patch.log" >&2
    echo "eco_apply: $step.patch applies only with fuzz" >&2
    exit 1
  fi
  if grep -q 'offset' "$dest/$step.patch.log"; then
    grep 'offset' "$dest/$step.patch.log" | sed "s/^/eco_apply: $step: /" >&2
  fi
done
echo "eco_apply: $revision in $dest ($chain)"
