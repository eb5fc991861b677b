#!/bin/sh
# Usage: check_spares.sh --level tone_partition|symbol_aligner [--flow build/spare/flow]
#   [--used FILE], the used spares' pins as instance,cell,pin,net (default:
#   metal_cells.csv beside the database when there is one)
level=
flow=build/spare/flow
used=
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --flow) flow=$2; shift 2 ;;
    --used) used=$2; shift 2 ;;
    *) echo "unknown option $1"; echo "SPARE FIELD FAIL"; exit 2 ;;
  esac
done

case $level in
  tone_partition|symbol_aligner) ;;
  *) echo "--level must be tone_partition or symbol_aligner"; echo "SPARE FIELD FAIL"; exit 2 ;;
esac

SPARE_LEVEL=$level SPARE_FLOW=$flow SPARE_USED=$used exec openroad -exit -no_init -no_splash \
  "$(dirname "$0")/check_spares.tcl"
