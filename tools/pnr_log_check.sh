#!/bin/bash
# Fails a layout stage whose log shows a constraint that matched nothing
log=$1
if grep -E '\[WARNING STA-[0-9]+\].*(not found|matched no|no .* matched)' "$log"; then
  echo "$log: a constraint matched no object" >&2
  exit 1
fi
exit 0
