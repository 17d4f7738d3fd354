#!/usr/bin/env bash
# Patched sources of the ECO
set -euo pipefail

out=${1:-build/eco/src}
mkdir -p "$out"

# Take the copy's lock, since steps that run side by side write the same copy
exec 9> "$(dirname "$out")/sources.lock"
flock 9
scratch=$(mktemp -d "$(dirname "$out")/src.XXXXXX")

# Copy the frozen sources
cp -r rtl tb sim model designs design.json "$scratch"/

# Apply the patches in order; ECO_PATCHES can name a subset, such as the bench alone on the frozen RTL
for patch_file in ${ECO_PATCHES:-eco/*.patch}; do
  echo "eco: applying $patch_file"
  patch --quiet --no-backup-if-mismatch -p1 -d "$scratch" < "$patch_file"
done

# Keep the dates of files whose content is unchanged
rsync -rc --delete "$scratch"/ "$out"/
rm -rf "$scratch"

# Point the design files at the copy
python3 scripts/eco_designs.py "$out" "$(dirname "$out")"
