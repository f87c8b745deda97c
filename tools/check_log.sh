#!/bin/sh
# fails a stage whose log shows a constraint that matched nothing or an endpoint left untimed
set -eu
log=$1
if grep -E "STA-0363|STA-0471|STA-0566|^Warning: There (is|are) [0-9]+ " "$log"; then
  echo "check_log: $log has constraint warnings" >&2
  exit 1
fi
