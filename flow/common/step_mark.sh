#!/bin/sh
# step_mark.sh OUTPUT: writes OUTPUT's marker with the stage's fingerprint,
# once the step has left OUTPUT behind (see step_done.sh).
test -n "$STAGE_HASH" || { echo "step_mark.sh: STAGE_HASH is not set" >&2; exit 2; }
test -f "$1" || { echo "step_mark.sh: $1 is missing" >&2; exit 1; }
echo "$STAGE_HASH" > "$1.done"
