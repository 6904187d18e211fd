#!/bin/sh
# Usage: model/check.sh MODEL [NAME=VALUE ...]
# Checks model/MODEL.m with rumur, with any constant overridden for this run.
# Exits non-zero on a violated property, a deadlock, a time-out or a tool fault.
set -u

here=$(cd "$(dirname "$0")" && pwd)
model=$1
shift
work=${MODEL_WORK:-$here/../build/model}
limit=${MODEL_TIME_LIMIT:-300}

mkdir -p "$work"
if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL $model: rumur is not installed (apt-get install -y rumur)"
    exit 2
fi

tag=$model
source=$work/$model.m
cp "$here/$model.m" "$source"
for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $name: " "$source"; then
        echo "FAIL $model: no constant $name"
        exit 2
    fi
    sed -i "s/^  $name: [^;]*;/  $name: $value;/" "$source"
    tag=$tag-$name-$value
done

rumur --deadlock-detection stuttering --pack-state off --colour off "$source" --output "$work/$tag.c" || exit 2
cc -std=gnu11 -O2 -mcx16 -o "$work/$tag" "$work/$tag.c" -lpthread || exit 2

log=$work/$tag.log
start=$(date +%s)
timeout "$limit" "$work/$tag" >"$log" 2>&1 </dev/null
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* fired in .*/\1/p' "$log" | tail -1)

if [ $status -eq 124 ]; then
    echo "FAIL $tag: not complete after $limit s ($log)"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "No error found" "$log"; then
    grep -m 3 -E "failed|deadlock|Error|error:" "$log" | sed "s/^/  /"
    echo "FAIL $tag: $states states in $seconds s ($log)"
    exit 1
fi
echo "PASS $tag: $states states in $seconds s"
