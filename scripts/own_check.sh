#!/usr/bin/env bash
# Runs one of the project's own checks under a key. A failure passes only when
# signoff/pending lists that key as an open miss; a check that cannot run (exit 2
# or more) never passes.
#   own_check.sh KEY COMMAND...
set -u
key=$1
shift
"$@"
status=$?
if [ "$status" -eq 0 ]; then
  echo "own check $key: pass"
  exit 0
fi
if [ "$status" -eq 1 ] && grep -qE "^${key}[[:space:]]" signoff/pending 2>/dev/null; then
  echo "own check $key: fail, listed in signoff/pending"
  exit 0
fi
echo "own check $key: FAIL (exit $status)"
exit 1
