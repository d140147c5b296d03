#!/usr/bin/env bash
# Dry runs that start no tool
#
# Runs make -n on each target given, with every tool of the flow and of
# sign-off replaced by a stand-in that only notes its call. A recipe line
# that calls make runs even in a dry run, so a tool on such a line would
# start for real. Usage: check_dry_run.sh MAKEFILE TARGET...
set -u
makefile=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/bin"
calls=$work/calls
: > "$calls"

# Stand-ins for the tools
for tool in signoff laypnr openroad gatesyn poppy eqcheck yosys verilator klayout sta; do
    printf '#!/bin/sh\necho "%s $*" >> %s\n' "$tool" "$calls" > "$work/bin/$tool"
    chmod +x "$work/bin/$tool"
done

status=0
for target in "$@"; do
    start=$SECONDS
    log=$work/$target.log
    PATH=$work/bin:$PATH make -n -f "$makefile" "$target" OPENROAD_EXE="$work/bin/laypnr" > "$log" 2>&1
    printed=$(grep -c . "$log" || true)
    if [ -s "$calls" ]; then
        echo "FAIL make -n $target started tools:"
        sed 's/^/  /' "$calls" | head -n 10
        status=1
        : > "$calls"
    else
        echo "PASS make -n $target started no tool ($printed lines printed, $((SECONDS - start)) s)"
    fi
done
exit $status
