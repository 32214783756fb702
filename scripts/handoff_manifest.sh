#!/usr/bin/env bash
# ============================================================================
# handoff_manifest.sh  Checksums and origin of the hand-off files
# ============================================================================

set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 HANDOFF_DIR LEVEL..."
  exit 2
fi
handoff=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
manifest=$handoff/MANIFEST.txt

commit=$(git -C "$root" rev-parse HEAD) || { echo "FAIL  no git commit in $root"; exit 1; }
changed=$(git -C "$root" status --porcelain | wc -l)
if [ "$changed" -eq 0 ]; then
  tree=clean
else
  tree=dirty
fi
origin="${commit:0:12}$([ $tree = dirty ] && echo +dirty)"

# ----------------------------------------------------------------------------
# Expected files
# ----------------------------------------------------------------------------

missing=0
notes=()
files=()
for level in "$@"; do
  expected="$level.gds $level.lef $level.v $level.pg.v $level.func.sdc $level.shift.sdc $level.spares.txt"
  for corner in slow typ fast; do
    expected="$expected ${level}_$corner.spef ${level}_${corner}_func.lib ${level}_${corner}_shift.lib"
  done
  for name in $expected; do
    if [ -s "$handoff/$level/$name" ]; then
      files+=("$level/$name")
    else
      echo "FAIL  missing $level/$name"
      missing=$((missing + 1))
    fi
  done
  if [ -s "$handoff/$level/$level.lef" ] && ! grep -q "ANTENNA" "$handoff/$level/$level.lef"; then
    notes+=("$level/$level.lef carries no antenna data")
  fi
done
[ $missing -eq 0 ] || { echo "FAIL  $missing hand-off files missing"; exit 1; }

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

{
  echo "Okotoks-BF hand-off views"
  echo
  echo "commit   $commit"
  echo "tree     $tree ($changed changed or untracked files)"
  echo "written  $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  echo
  printf "%-64s  %12s  %-19s  %s\n" sha256 bytes made_by file
  for file in "${files[@]}"; do
    printf "%-64s  %12s  %-19s  %s\n" "$(sha256sum "$handoff/$file" | cut -d' ' -f1)" \
      "$(stat -c %s "$handoff/$file")" "$origin" "$file"
  done
  if [ ${#notes[@]} -gt 0 ]; then
    echo
    for note in "${notes[@]}"; do
      echo "note     $note"
    done
  fi
} > "$manifest"

cat "$manifest"
