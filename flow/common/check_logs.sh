#!/usr/bin/env bash
# Fails on flow messages that CI must not let pass: an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or cell, an unconnected supply.
# Arguments are logs, and reports of check_setup, which must be empty.
set -u

patterns=(
  'unconstrained endpoint'
  "STA-[0-9]+\] .*'.*'.* not found"
  'ERROR'
  '(DPL|MPL)-[0-9]+\].*([Ii]llegal|overlap|outside)'
  'PSM-[0-9]+\].*([Uu]nconnected|not connected)'
  '[Uu]nconnected (instance|supply|power|ground)'
)

status=0
for file in "$@"; do
  if [[ ! -s $file && $file != *check_setup* ]]; then
    echo "missing or empty: $file"
    status=1
    continue
  fi
  if [[ $file == *check_setup* && -s $file ]]; then
    echo "$file is not empty:"
    head -20 "$file"
    status=1
  fi
  for pattern in "${patterns[@]}"; do
    if grep -E -n -- "$pattern" "$file" | head -5 | sed "s|^|$file:|" | grep .; then
      status=1
    fi
  done
done

if ((status)); then
  echo "flow logs: FAIL"
else
  echo "flow logs: PASS ($# files)"
fi
exit $status
