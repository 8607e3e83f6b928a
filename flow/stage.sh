#!/bin/bash
set -euo pipefail
name=$1
previous=$2
inputs=$3
settings=$4
shift 4
stamp=$FLOW_OUT/$name.stamp

for file in $inputs; do
  [ -f "$file" ] || { echo "$name: missing input $file" >&2; exit 1; }
done
if [ "$previous" != "-" ] && [ ! -f "$previous" ]; then
  echo "$name: missing stamp $previous" >&2
  exit 1
fi

hash=$( {
  [ "$previous" = "-" ] || cat "$previous"
  for file in $inputs; do echo "== $file"; cat "$file"; done
  echo "$settings"
} | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$FLOW_OUT/$name"
echo "$name: running, log in $FLOW_OUT/$name/log"
start=$(date +%s)
if ! STAGE_DIR="$FLOW_OUT/$name" timeout "${STAGE_TIMEOUT:?$name: no STAGE_TIMEOUT}" "$@" > "$FLOW_OUT/$name/log" 2>&1; then
  tail -n 40 "$FLOW_OUT/$name/log" >&2
  echo "$name: failed" >&2
  exit 1
fi
if grep -q "^\[ERROR" "$FLOW_OUT/$name/log"; then
  grep "^\[ERROR" "$FLOW_OUT/$name/log" >&2
  echo "$name: errors in the log" >&2
  exit 1
fi
# A constraint that matches nothing is only a warning in OpenSTA.
if grep -E "^\[WARNING STA-[0-9]+\].* not found" "$FLOW_OUT/$name/log" >&2; then
  echo "$name: a constraint matches nothing" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
