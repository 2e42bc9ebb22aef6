#!/bin/sh
# Writes STAMP only when the content of the inputs or the tool versions
# change, so that make reruns a stage on content rather than on dates.
set -e
stamp=$1
shift
hash=$( { sha256sum "$@"; openroad -version; yosys -V; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
