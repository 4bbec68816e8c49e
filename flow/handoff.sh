#!/usr/bin/env bash
# ==============================================================================
# handoff.sh  Hand-off folder of one revision
# ==============================================================================
#
# Usage: flow/handoff.sh OUTPUT REVISION DESIGN=FOLDER:STAGE...
set -euo pipefail

output=$1
revision=$2
shift 2

rm -rf "$output"
mkdir -p "$output"

for entry in "$@"; do
    design=${entry%%=*}
    IFS=: read -r folder stage <<< "${entry#*=}"
    target=$output/$design
    mkdir -p "$target"

    cp "$folder/$stage.gds" "$target/$design.gds"
    cp "$folder/$stage.v" "$target/$design.v"
    cp "$folder/abstract/$design.lef" "$target/$design.lef"
    for corner in SS TT FF; do
        cp "$folder/abstract/${design}_$corner.lib" "$target/${design}_$corner.lib"
        # One set of extraction rules serves every corner
        cp "$folder/$stage.spef" "$target/${design}_$corner.spef"
        # Constraints of each mode at this corner
        for mode in func shift; do
            cp "$folder/sdc/${design}_${mode}_$corner.sdc" "$target/${design}_${mode}_$corner.sdc"
        done
    done
done

# Contents with their checksums and the commit they were built from
commit=$(git rev-parse HEAD 2> /dev/null || echo unknown)
if [ "$commit" != unknown ] && [ -n "$(git status --porcelain --untracked-files=no 2> /dev/null)" ]; then
    commit="$commit (with uncommitted changes)"
fi
{
    echo "revision $revision"
    echo "commit   $commit"
    echo
    (cd "$output" && find . -type f ! -name "MANIFEST.txt*" | sort | xargs sha256sum)
} > "$output/MANIFEST.txt.new"
mv "$output/MANIFEST.txt.new" "$output/MANIFEST.txt"
echo "handoff: $revision in $output, $(($(wc -l < "$output/MANIFEST.txt") - 3)) files"
