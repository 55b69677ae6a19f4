#!/usr/bin/env bash
# One OpenROAD stage of the top, with its log
set -euo pipefail

log=$1
shift

mkdir -p "$(dirname "$log")"
"$@" 2>&1 | tee "$log"
