#!/bin/sh
# def_digest.sh write|check DIGEST_FILE RELEASE BUILD DEF...
# Each DEF is a path under BUILD (eco4/final/medlar_dedx.def).
set -eu
if [ $# -lt 5 ]; then
    echo "usage: def_digest.sh write|check DIGEST_FILE RELEASE BUILD DEF..."
    exit 1
fi
action=$1
digest=$2
release=$3
build=$4
shift 4

digest_of() {
    sha256sum < "$1" | cut -d' ' -f1
}

case $action in
write)
    (
        echo "# SHA-256 of the final DEF of each layout, written by scripts/def_digest.sh from the build of release $release"
        for file in "$@"; do
            test -f "$build/$file" || { echo "def digest: no $build/$file" >&2; exit 1; }
            sum=$(digest_of "$build/$file")
            [ ${#sum} -eq 64 ] || { echo "def digest: cannot read $build/$file" >&2; exit 1; }
            printf '%s  %s\n' "$sum" "$file"
        done
    ) > "$digest.new" || { rm -f "$digest.new"; exit 1; }
    mv "$digest.new" "$digest"
    ;;
check)
    test -f "$digest" || { echo "def digest: FAIL no $digest"; exit 1; }
    failed=0

    # Digest file
    # Every line but a comment must be a digest and a path, each path once.
    # The release that the header names, if any, must be the one checked.
    named=$(sed -n '1s/^#.* release \([0-9][0-9.]*[0-9]\)$/\1/p' "$digest")
    if [ -n "$named" ] && [ "$named" != "$release" ]; then
        echo "def digest: FAIL $digest is written from release $named, not $release"
        failed=1
    fi
    unparsed=$(awk '!/^#/ && !(/^[0-9a-f]+  [^ ]+$/ && length($1) == 64) { print NR }' "$digest")
    for line in $unparsed; do
        echo "def digest: FAIL line $line of $digest is not a digest and a path"
        failed=1
    done
    repeated=$(awk '/^[0-9a-f]+  [^ ]+$/ { count[$2]++ } END { for (file in count) if (count[file] > 1) print file }' "$digest")
    for file in $repeated; do
        echo "def digest: FAIL $file is listed more than once in $digest"
        failed=1
    done
    listed=$(awk '/^[0-9a-f]+  [^ ]+$/ { print $2 }' "$digest")
    for file in $listed; do
        case " $* " in
        *" $file "*) ;;
        *) echo "def digest: FAIL $file is listed in $digest but not checked"; failed=1;;
        esac
    done

    # Layouts
    for file in "$@"; do
        expected=$(awk -v file="$file" '!/^#/ && $2 == file { print $1; exit }' "$digest")
        if [ -z "$expected" ]; then
            echo "def digest: FAIL $file is not in $digest"
            failed=1
            continue
        fi
        if [ ! -f "$build/$file" ]; then
            echo "def digest: FAIL no $build/$file"
            failed=1
            continue
        fi
        if [ "$(digest_of "$build/$file")" = "$expected" ]; then
            echo "def digest: $file matches release $release"
        else
            echo "def digest: FAIL $file differs from release $release"
            failed=1
        fi
    done
    exit $failed
    ;;
*)
    echo "def digest: unknown action $action"
    exit 1
    ;;
esac
