#!/bin/bash
set -euo pipefail

tops=()
files=""
options=()
threads="${TOOL_THREADS:-8}"
seed=1
while [ $# -gt 0 ]; do
    case "$1" in
        --top) tops+=(--top "$2"); shift 2 ;;
        --files) files="$2"; shift 2 ;;
        # Netlists run with the kit's cell models, from X, with their timing off.
        --gates) options+=(-nospecify -notimingchecks); shift ;;
        --seed) seed="$2"; shift 2 ;;
        --threads) threads="$2"; shift 2 ;;
        +*) options+=("$1"); shift ;;
        *) echo "simulate.sh: unknown argument $1" >&2; exit 2 ;;
    esac
done
if [ ${#tops[@]} -eq 0 ] || [ ! -s "$files" ]; then
    echo "usage: simulate.sh --top TOP... --files LIST [--gates] [--seed N] [--threads N] [+ARG...]" >&2
    exit 2
fi

exec "${POPPY:-poppy}" sim -f "$files" "${tops[@]}" --seed "$seed" --threads "$threads" "${options[@]}"
