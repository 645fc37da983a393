#!/bin/sh
# =============================================================================
# same_inputs.sh
# Skip a stage whose inputs kept their content
# =============================================================================
# Usage: same_inputs.sh check TARGET INPUT...   exit 0 if TARGET is up to date by content
#        same_inputs.sh record TARGET INPUT...  store the content hash of the inputs
# Make decides by dates, and a fresh checkout or an edit that is undone gives
# every input a new date. The stage is then taken as current when the hash of
# its inputs equals the one recorded at its last run.
set -eu
action=$1
target=$2
shift 2
stamp="$target.inputs"
current=$(for input in "$@"; do printf '%s  %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"; done)

case $action in
check)
    [ -f "$target" ] && [ -f "$stamp" ] || exit 1
    [ "$current" = "$(cat "$stamp")" ] || exit 1
    touch "$target"
    echo "unchanged inputs: $target kept"
    ;;
record)
    printf '%s\n' "$current" > "$stamp"
    ;;
*)
    echo "same_inputs.sh: unknown action $action" >&2
    exit 2
    ;;
esac
