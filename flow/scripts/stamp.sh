#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stamp.sh  Content hash of a stage's inputs
# ----------------------------------------------------------------------------
# Usage: stamp.sh STAMP ITEM...   where ITEM is a file, or FILE#SECTION for the
# part of a settings file under one ruled title. STAMP is rewritten only when
# the hash changes, so make sees a new date only for new content.
set -euo pipefail

stamp=$1
shift

for item in "$@"; do
  if [[ $item == *"#"* ]]; then
    file=${item%%#*}
    section=${item#*#}
    echo "== $item"
    awk -v title="$section" '
      /^# -{10,} / { inside = (substr($0, index($0, "- ") + 2) == title); next }
      inside' "$file"
  else
    echo "== $item"
    cat "$item"
  fi
done | sha256sum > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
