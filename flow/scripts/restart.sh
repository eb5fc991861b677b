#!/bin/sh
# Usage: restart.sh RESULTS STAGE SCRIPT...
# The flow follows the netlist and the constraints but not its hook scripts.
# When a script is newer than the stage's database, that database and every
# later result are removed, so that make runs the level again from there.
results=$1
stage=$2
shift 2

[ -f "$results/$stage.odb" ] || exit 0

for script in "$@"; do
  if [ "$script" -nt "$results/$stage.odb" ]; then
    echo "$script changed, restarting at $stage"
    for file in "$results"/[0-9]*; do
      name=$(basename "$file")
      if [ ! "$name" \< "$stage" ]; then
        rm -f "$file"
      fi
    done
    exit 0
  fi
done
