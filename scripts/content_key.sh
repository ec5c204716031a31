#!/usr/bin/env bash
# ----------------------------------------------------------------------
# content_key.sh        Stage key from the content of its inputs
# ----------------------------------------------------------------------

# The key file is rewritten only when the content of an input or a
# setting changes, so make redoes a stage on content and not on dates.

set -euo pipefail

key=$1
shift
mkdir -p "$(dirname "$key")"
fresh=$(mktemp "$key.XXXXXX")

for item in "$@"; do
    if [[ -d $item ]]; then
        find "$item" -type f -print0 | sort -z | xargs -0 -r sha256sum
    elif [[ -f $item ]]; then
        sha256sum "$item"
    else
        echo "setting $item"
    fi
done > "$fresh"

if cmp -s "$fresh" "$key"; then
    rm -f "$fresh"
else
    mv "$fresh" "$key"
fi
