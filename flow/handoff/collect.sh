#!/bin/bash
# Hand-off view collection
set -euo pipefail

out_dir=${1:?usage: collect.sh OUT_DIR LEVEL:VIEW:SOURCE:DATABASE ...}
shift
[ $# -gt 0 ] || { echo "handoff: FAIL no views given"; exit 1; }

fail() {
  echo "handoff: FAIL $*"
  exit 1
}

# Check every view and database before anything is copied
faults=0
for entry in "$@"; do
  IFS=: read -r level view source database <<< "$entry"
  [ -n "$level" ] && [ -n "$view" ] && [ -n "$source" ] && [ -n "$database" ] || fail "malformed entry $entry"
  fault=0
  if [ ! -e "$source" ]; then
    echo "handoff: $level $view is missing: $source"
    fault=1
  elif [ ! -s "$source" ]; then
    echo "handoff: $level $view is empty: $source"
    fault=1
  fi
  if [ "$database" != none ] && [ ! -s "$database" ]; then
    echo "handoff: $level $view has no database: $database"
    fault=1
  fi
  faults=$((faults + fault))
done
[ "$faults" -eq 0 ] || fail "$faults of $# views missing, empty or without their database, nothing copied"
echo "handoff: all $# views present"

# Replace only a folder that an earlier collection wrote, because it is removed as a whole
if [ -d "$out_dir" ] && [ ! -f "$out_dir/MANIFEST" ] && [ -n "$(ls -A "$out_dir")" ]; then
  fail "$out_dir holds files but no MANIFEST, so it was not written here and is left alone"
fi
staging="$out_dir.partial"
rm -rf "$staging"
mkdir -p "$staging"

# Describe the checkout
commit=$(git rev-parse HEAD)
changes=$(git status --porcelain)
if [ -n "$changes" ]; then
  tree="dirty, $(printf '%s\n' "$changes" | wc -l) paths changed or untracked"
else
  tree="clean"
fi
echo "handoff: commit $commit, tree $tree"

# Hash each database once
declare -A database_hash
for entry in "$@"; do
  IFS=: read -r level view source database <<< "$entry"
  if [ "$database" != none ] && [ -z "${database_hash[$database]:-}" ]; then
    echo "handoff: hashing $database"
    database_hash[$database]=$(sha256sum < "$database" | cut -d ' ' -f 1)
  fi
done

# Write the manifest head
manifest="$staging/MANIFEST"
{
  echo "# Navelwort-NoC hand-off views"
  echo "# commit $commit"
  echo "# tree $tree"
  if [ -n "$changes" ]; then
    printf '%s\n' "$changes" | sed 's/^/#   /'
  fi
  echo "# collected $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  for database in $(printf '%s\n' "${!database_hash[@]}" | sort); do
    echo "# database $database sha256 ${database_hash[$database]}"
  done
  printf '%-16s %-12s %-42s %10s %-64s %s %s\n' level view file bytes sha256 source database
} > "$manifest"

# Copy each view, and check that the copy matches the source as hashed before it
for entry in "$@"; do
  IFS=: read -r level view source database <<< "$entry"
  file="$level/$(basename "$source")"
  mkdir -p "$staging/$level"
  before=$(sha256sum < "$source" | cut -d ' ' -f 1)
  cp "$source" "$staging/$file"
  after=$(sha256sum < "$staging/$file" | cut -d ' ' -f 1)
  [ "$before" = "$after" ] || fail "$source changed while it was copied"
  bytes=$(stat -c %s "$staging/$file")
  printf '%-16s %-12s %-42s %10s %-64s %s %s\n' "$level" "$view" "$file" "$bytes" "$after" "$source" "$database" >> "$manifest"
  echo "handoff: $level $view, $bytes bytes, from $source"
done

# Put the new folder in place of the old one
rm -rf "$out_dir"
mv "$staging" "$out_dir"
echo "handoff: PASS $# views and MANIFEST in $out_dir"
