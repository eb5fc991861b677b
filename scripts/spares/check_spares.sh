#!/bin/sh
# Usage: check_spares.sh --level tone_partition|symbol_aligner [--flow build/spare/flow]
#   [--used FILE], the used spares' pins as instance,cell,pin,net (default:
#   metal_cells.csv beside the database when there is one)
#   [--designed], for a partition whose field was placed before the logic;
#   SPARE_DESIGNED_LEVELS in the environment can name such levels instead
#   [--reach-list FILE], with --designed: every free reset, scan_en and clock
#   net within reach of each island
#   [--top-band apart|only], at the top: judge every rule but the band's
#   distance (apart), or that distance alone (only)
level=
flow=build/spare/flow
used=
designed=0
reach_list=
top_band=
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --flow) flow=$2; shift 2 ;;
    --used) used=$2; shift 2 ;;
    --designed) designed=1; shift ;;
    --reach-list) reach_list=$2; shift 2 ;;
    --top-band) top_band=$2; shift 2 ;;
    *) echo "unknown option $1"; echo "SPARE FIELD FAIL"; exit 2 ;;
  esac
done

case $level in
  tone_partition|symbol_aligner) ;;
  *) echo "--level must be tone_partition or symbol_aligner"; echo "SPARE FIELD FAIL"; exit 2 ;;
esac

case $top_band in
  '') ;;
  apart|only)
    if [ $level != symbol_aligner ]; then
      echo "--top-band applies to the top only"
      echo "SPARE FIELD FAIL"
      exit 2
    fi ;;
  *) echo "--top-band must be apart or only"; echo "SPARE FIELD FAIL"; exit 2 ;;
esac

case " $SPARE_DESIGNED_LEVELS " in
  *" $level "*) designed=1 ;;
esac
if [ $designed = 1 ] && [ $level != tone_partition ]; then
  echo "only the partition's field is planned to be placed before the logic"
  echo "SPARE FIELD FAIL"
  exit 2
fi

SPARE_LEVEL=$level SPARE_FLOW=$flow SPARE_USED=$used SPARE_DESIGNED=$designed SPARE_REACH_LIST=$reach_list \
  SPARE_TOP_BAND=$top_band \
  exec openroad -exit -no_init -no_splash "$(dirname "$0")/check_spares.tcl"
