#!/bin/sh
# Prints a short content key of the named files and words, for stage stamps.
# Arguments that are not files count as words, so settings can join the key.
for item in "$@"; do
    if [ -f "$item" ]; then
        printf 'file %s ' "$(basename "$item")"
        sha256sum < "$item"
    else
        printf 'word %s\n' "$item"
    fi
done | sha256sum | cut -c1-16
