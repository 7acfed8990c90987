#!/bin/sh
# =============================================================================
# stage_hash.sh
# Content hash of one flow stage's inputs
# =============================================================================

# stage_hash.sh LEVEL HASH PREVIOUS SECTION [FILE...]
# HASH is rewritten only when the content differs, so its date moves only then.
set -e
level=$1
hash=$2
previous=$3
section=$4
shift 4

mkdir -p "$(dirname "$hash")"
{
  if [ -n "$previous" ]; then
    cat "$previous"
  fi
  for title in "Libraries and corners" "$section"; do
    awk -v want="# $title" '/^# -----/ {rule++; next} rule % 2 == 1 {on = ($0 == want)} on' \
      "flow/$level/config.mk"
  done
  if [ $# -gt 0 ]; then
    sha256sum "$@"
  fi
} | sha256sum > "$hash.new"

if cmp -s "$hash.new" "$hash"; then
  rm "$hash.new"
else
  mv "$hash.new" "$hash"
  echo "$level: inputs of $(basename "$hash") changed"
fi
