#!/usr/bin/env bash
# Stand-in for the flow's make in tests/eco/eco8_fallback.sh: it takes the same VAR=value arguments,
# runs no tool, and writes what the stage named by RUN_LOG_NAME_STEM would write, with the outcome
# that SCENARIO selects.
for arg in "$@"; do
  case $arg in
    *=*) export "${arg%%=*}=${arg#*=}" ;;
  esac
done
echo "stage $RUN_LOG_NAME_STEM"
case $RUN_LOG_NAME_STEM in
  eco_7_route)
    case $SCENARIO in
      route_markers)
        echo "eco route: 12 markers after 8 rounds of detailed route" > "${ECO_ROUTE_ODB%.odb}-failed.txt"
        exit 1 ;;
      route_crash) exit 1 ;;
    esac
    echo routed > "$ECO_ROUTE_ODB" ;;
  eco_7_drc)
    if [ "$SCENARIO" = checker_markers ]; then
      echo "violation type: Short" > "$ECO_DRC_REROUTE"
    else
      echo checked > "$ECO_DRC_ODB"
    fi ;;
  eco_7_drc_route) echo routed > "$ECO_ROUTE_ODB" ;;
  eco_7_drc_again) printf 'violation type: Short\nviolation type: EOL\n' > "$ECO_DRC_REROUTE" ;;
  eco_7_drc_check) echo "0 markers" > "$ECO_DRC_REPORT" ;;
  eco_8_extract) echo spef > "$ECO_SPEF" ;;
  eco_8_vt) echo third_route > "$ECO_VT_ODB" ;;
  *) echo "fake_orfs: unknown stage $RUN_LOG_NAME_STEM"; exit 3 ;;
esac
