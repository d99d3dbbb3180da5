#!/bin/sh
# step_done.sh OUTPUT: succeeds when OUTPUT exists and its marker OUTPUT.done
# holds the fingerprint of the stage that is being built (STAGE_HASH, which
# the stage's recipe exports). A long stage that was stopped then skips the
# steps that it had finished on the same inputs.
test -n "$STAGE_HASH" || { echo "step_done.sh: STAGE_HASH is not set" >&2; exit 2; }
test -f "$1" && test -f "$1.done" && test "$(cat "$1.done")" = "$STAGE_HASH"
