#!/usr/bin/env bash
# ============================================================================
# damage_floorplan.sh  Top DEF with a widened channel and a flipped lane
# ============================================================================
set -euo pipefail
sed -e 's/\(- u_lane[01] lane_bank + FIXED ( [0-9]* \)92880 )/\194880 )/' \
    -e 's/\(- u_lane1 lane_bank + FIXED ( [0-9]* [0-9]* )\) FN/\1 N/' \
    "$1" > "$2"
