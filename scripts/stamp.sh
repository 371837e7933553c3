#!/usr/bin/env bash
# OUT is rewritten only when the hash of the inputs and of $STAMP_EXTRA
# changes, so make reruns a stage on a change of content, not of date.
# In Tcl and SDC files, blank lines and lines that hold only a comment are left
# out of the hash, so that a change of comment alone reruns nothing.
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: $0 OUT FILE..." >&2
    exit 2
fi
out=$1
shift

# a missing input fails the stamp, so the stage cannot run on a stale one
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done

hash=$(
    {
        printf 'extra %s\n' "${STAMP_EXTRA:-}"
        for file in "$@"; do
            case $file in
            *.tcl | *.sdc)
                sum=$(grep -Ev '^[[:space:]]*(#.*)?$' "$file" | sha256sum | cut -d' ' -f1)
                ;;
            *)
                sum=$(sha256sum <"$file" | cut -d' ' -f1)
                ;;
            esac
            printf 'file %s %s\n' "$file" "$sum"
        done
    } | sha256sum | cut -d' ' -f1
)

if [ -f "$out" ] && [ "$(cat "$out")" = "$hash" ]; then
    exit 0
fi
mkdir -p "$(dirname "$out")"
printf '%s\n' "$hash" >"$out.tmp"
mv "$out.tmp" "$out"
