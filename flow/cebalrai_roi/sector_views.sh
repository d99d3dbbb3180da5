#!/bin/sh
# sector_views.sh VARS_FILE COMMAND...
# Runs COMMAND with the partition's sign-off views (roi_sector_CORNER.signoff.lib,
# written by scripts/write_sector_view.tcl) in place of the flow's own views in
# SLOW_LIB_FILES and FAST_LIB_FILES, which the flow takes from the environment.
# The top's closing pass runs so, while the stages before it read the flow's views.
set -eu
vars=$1
shift
for corner in slow fast; do
  name=$(echo "$corner" | tr a-z A-Z)_LIB_FILES
  # the flow's variable file is not a shell script that sources cleanly, so the one line is read
  files=$(sed -n "s|^export $name=\"\(.*\)\"\$|\1|p" "$vars" | sed "s|\${FLOW_HOME}|$FLOW_HOME|g")
  swapped=$(echo "$files" | sed "s|/roi_sector_$corner\.lib|/roi_sector_$corner.signoff.lib|")
  if [ "$swapped" = "$files" ]; then
    echo "sector_views.sh: $name in $vars names no roi_sector_$corner.lib" >&2
    exit 1
  fi
  for file in $swapped; do
    if [ ! -f "$file" ]; then
      echo "sector_views.sh: $file does not exist" >&2
      exit 1
    fi
  done
  export "$name=$swapped"
done
exec "$@"
