#!/bin/sh
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
# The stamp changes only with the names or contents of the inputs, so that make redoes a stage by content.
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
