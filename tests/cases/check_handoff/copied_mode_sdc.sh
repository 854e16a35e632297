#!/bin/sh
# Hand-off with the mode SDCs copied and the models on the flow's SDC

# Build the views as the hand-off once did: the mode SDCs copied from
# constraints, which leave the clocks ideal, source the sign-off helper and
# put an ideal latency on the SRAM clock pins, and each corner's model written
# from the flow's own SDC of the stage, which leaves scan_en and test_mode free.
set -e
project=$(cd "$(dirname "$0")/../../.." && pwd)
stage=${BAD_FROM%.odb}
spef=""
if [ -f "$stage.spef" ]; then
  spef=$stage.spef
fi
rm -rf "$BAD_TO"
mkdir -p "$BAD_TO"
cp "$project/constraints/mdu_func.sdc" "$project/constraints/mdu_shift.sdc" "$BAD_TO/"
if [ -n "$spef" ]; then
  cp "$spef" "$BAD_TO/mdu.spef"
fi
if [ -f "$stage.v" ]; then
  cp "$stage.v" "$BAD_TO/mdu.v"
fi

# Write each corner's model in a session of its own
for corner in slow fast; do
  echo "copied_mode_sdc: $corner model from $(basename "$stage").sdc"
  HANDOFF_DB=$BAD_FROM HANDOFF_SPEF=$spef HANDOFF_SDC=$stage.sdc HANDOFF_CORNER=$corner \
    HANDOFF_DIR=$BAD_TO openroad -exit -no_init "$project/scripts/write_handoff_model.tcl"
done
ls -l "$BAD_TO"
