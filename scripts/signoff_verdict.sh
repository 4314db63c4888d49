#!/usr/bin/env bash
# usage: signoff_verdict.sh LOG REVISION
#
# The summary line of one 'signoff run' for make signoff, from the run's log, which ends with the
# line 'exit N' that make signoff appends. SIGNOFF PASS with exit 0 gives PASS, and SIGNOFF OPEN
# with exit 0 gives OPEN, since the pending rows stand; anything else, a log without a verdict or
# an exit code included, gives FAIL. The script exits 1 on FAIL.
set -euo pipefail
log=$1
revision=$2
verdict=$(grep -o '^SIGNOFF [A-Z]*' "$log" 2>/dev/null | tail -1 || true)
status=$(sed -n 's/^exit \([0-9]*\)$/\1/p' "$log" 2>/dev/null | tail -1 || true)
if [[ -z $status ]]; then
  echo "FAIL signoff run $revision: no exit code in $log"
  exit 1
fi
case "$verdict:$status" in
  "SIGNOFF PASS:0") echo "PASS signoff run $revision: SIGNOFF PASS" ;;
  "SIGNOFF OPEN:0") echo "OPEN signoff run $revision: SIGNOFF OPEN, not signed off; the rows of signoff/pending stand" ;;
  *) echo "FAIL signoff run $revision: ${verdict:-no verdict}, exit $status"; exit 1 ;;
esac
