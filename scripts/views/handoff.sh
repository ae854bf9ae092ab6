#!/usr/bin/env bash
# usage: scripts/views/handoff.sh CONFIG VIEWS_DIR OUT_DIR
#
# Puts the checked views of configuration CONFIG into a library of its own,
# OUT_DIR/CONFIG, with a MANIFEST of its lane count, commit and files, and
# packs it as OUT_DIR/CONFIG.tar.gz. The files keep the cell's name
# plumbline; the library, its folder and its Liberty libraries carry the
# configuration's name, so that a top can hold both configurations apart.
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 3 ]; then
  echo "usage: $0 CONFIG VIEWS_DIR OUT_DIR" >&2
  exit 2
fi
config=$1
views=$(realpath -m "$2")
out=$(realpath -m "$3")
design=plumbline

fail() {
  echo "HANDOFF FAIL: $*" >&2
  exit 1
}

lanes=$(python3 scripts/config/config.py "$config" lanes) || fail "no configuration $config"
files=("$design".{gds,lef,v} "$design"_{SS,FF}.spef)
for mode in func shift; do
  for corner in SS FF; do
    files+=("${design}_${mode}_$corner".{lib,sdc})
  done
done
for file in "${files[@]}"; do
  [ -s "$views/$file" ] || fail "missing or empty $views/$file"
done

# the views are those of this configuration: its lane count in the
# netlist, and Liberty libraries named after it
python3 scripts/config/lanes.py "$config" netlist "$views/$design.v" || fail "the netlist is not of $config"
for mode in func shift; do
  for corner in SS FF; do
    lib=$views/${design}_${mode}_$corner.lib
    name=$(sed -n 's/^library *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *) *{.*$/\1/p' "$lib" | tr '\n' ' ')
    [ "$name" = "${config}_${mode}_$corner " ] || fail "$lib names library '${name% }', expected ${config}_${mode}_$corner"
  done
done
# the views are those that passed the views check
[ -s "$views/check/passed" ] || fail "the views in $views have not passed the views check (make views-check)"
(cd "$views" && md5sum --check --quiet --strict check/passed) || fail "the views in $views changed after their check"

commit=$(git rev-parse HEAD 2>/dev/null) || fail "not in a git checkout"
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  commit="$commit (with changes not committed)"
fi

library=$out/$config
rm -rf "$library" "$out/$config.tar.gz"
mkdir -p "$library"
for file in "${files[@]}"; do
  cp "$views/$file" "$library/$file"
  cmp -s "$views/$file" "$library/$file" || fail "the copy of $file differs"
done
{
  echo "library   $config"
  echo "cell      $design"
  echo "lanes     $lanes"
  echo "liberty   ${config}_func_SS ${config}_func_FF ${config}_shift_SS ${config}_shift_FF"
  echo "commit    $commit"
  echo "files     ${#files[@]}"
  for file in "${files[@]}"; do
    printf '%s  %12d  %s\n' "$(md5sum < "$library/$file" | cut -d' ' -f1)" "$(stat -c %s "$library/$file")" "$file"
  done
} > "$library/MANIFEST"
tar -C "$out" --sort=name --mtime=@0 --owner=0 --group=0 --numeric-owner \
  -czf "$out/$config.tar.gz" "$config" || fail "packing $config"
echo "handoff: library $config ($lanes lanes, cell $design, ${#files[@]} files) in $library and $out/$config.tar.gz"
