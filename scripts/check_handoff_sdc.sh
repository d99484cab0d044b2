#!/bin/sh
# usage: check_handoff_sdc.sh HANDOFF_DIR LIBERTY...
# Each delivered SDC is read by scripts/check_handoff_sdc.tcl in a mount namespace where the
# sign-off installation's folder is an empty tmpfs, so a line that needs it fails there.
set -u
handoff=$1
shift
signoff_command=$(command -v signoff) || { echo "FAIL check_handoff_sdc: no signoff command to hide"; exit 1; }
installation=$(dirname "$(dirname "$(readlink -f "$signoff_command")")")
mkdir -p "$handoff/checks"

status=0
for mode in func shift; do
    log=$handoff/checks/sdc_$mode.log
    HUB_HANDOFF=$handoff HUB_MODE=$mode HUB_LIBS="$*" HUB_HIDDEN=$installation \
        timeout 1200 unshare --mount sh -c 'mount -t tmpfs none "$HUB_HIDDEN" && exec sta -no_init -no_splash -exit -threads 2 scripts/check_handoff_sdc.tcl' \
        > "$log" 2>&1 || status=1
    grep -h -e '^check_handoff_sdc' -e '^FAIL' -e '^Error' "$log"
    grep -q "^check_handoff_sdc: hubnerite_$mode.sdc reads without the sign-off installation" "$log" || status=1
done
if [ $status != 0 ]; then
    echo "check_handoff_sdc: FAILED"
    exit 1
fi
