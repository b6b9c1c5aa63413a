#!/bin/sh
# usage: stamp.sh STAMP FILE...
# The stamp holds a hash of the files' names and contents and is rewritten
# only when that hash changes, so make redoes a stage on a change of content.
set -eu

stamp=$1
shift

sums=$(sha256sum -- "$@")
hash=$(printf '%s\n' "$sums" | sha256sum | cut -d ' ' -f 1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$hash" > "$stamp"
fi
