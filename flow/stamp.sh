#!/usr/bin/env bash
# Writes STAMP with a digest of the files and of the settings that their
# scripts read, and keeps the old file (and its date) when nothing changed.
# usage: stamp.sh STAMP [--settings CONFIG] FILE...
set -euo pipefail

stamp=$1
shift
config=""
if [ "${1:-}" = "--settings" ]; then
  config=$2
  shift 2
fi
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp.sh: missing $file" >&2; exit 1; }
done

mkdir -p "$(dirname "$stamp")"
{
  cat "$@"
  if [ -n "$config" ]; then
    for name in $(grep -ho 'setting [A-Z][A-Z_0-9]*' "$@" | cut -d' ' -f2 | sort -u); do
      grep -E "^export $name( |=|$)" "$config" || { echo "stamp.sh: setting $name missing from $config" >&2; exit 1; }
    done
  fi
} | md5sum > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
