#!/bin/sh
# def_digest.sh write|check DIGEST_FILE BUILD DESIGN FOLDER...
set -eu
action=$1
digest=$2
build=$3
design=$4
shift 4

case $action in
write)
    {
        echo "# SHA-256 of the final DEF of each layout, written by scripts/def_digest.sh from the release build"
        for folder in "$@"; do
            test -f "$build/$folder/$design.def" || { echo "def digest: no $build/$folder/$design.def" >&2; exit 1; }
            printf '%s  %s\n' "$(sha256sum < "$build/$folder/$design.def" | cut -d' ' -f1)" "$folder/$design.def"
        done
    } > "$digest"
    ;;
check)
    test -f "$digest" || { echo "def digest: no $digest"; exit 1; }
    failed=0
    for folder in "$@"; do
        file=$folder/$design.def
        expected=$(awk -v file="$file" '$2 == file { print $1 }' "$digest")
        if [ -z "$expected" ]; then
            echo "def digest: $file is not in $digest"
            failed=1
            continue
        fi
        if [ ! -f "$build/$file" ]; then
            echo "def digest: no $build/$file"
            failed=1
            continue
        fi
        actual=$(sha256sum < "$build/$file" | cut -d' ' -f1)
        if [ "$actual" = "$expected" ]; then
            echo "def digest: $file matches release 1.2"
        else
            echo "def digest: FAIL $file differs from release 1.2"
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
