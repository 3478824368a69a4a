#!/usr/bin/env bash
# Stage inputs and build commands of the 1.1 GHz grade against its release
set -uo pipefail

release=$1
shift
echo "grade inputs: $# paths of the 1.1 GHz grade against commit $release"
if ! git cat-file -e "$release^{commit}" 2>/dev/null; then
  echo "FAIL  commit $release is not in this checkout, so nothing was compared"
  echo "GRADE_INPUTS FAIL"
  exit 1
fi
status=0

# Compare the committed and the uncommitted content of every path
changed=$(git diff --name-only "$release" -- "$@")
untracked=$(git ls-files --others --exclude-standard -- "$@")
for path in $changed $untracked; do
  echo "FAIL  $path differs from commit $release"
  status=1
done
[ $status -eq 0 ] && echo "ok    $(git ls-files -- "$@" | wc -l) files are as at commit $release"

# Compare the commands that make gives for the grade's builds, in copies of both trees with empty build folders. The
# make includes gained the speed grade's variables, so their commands are compared rather than their text.
work=$(mktemp -d /tmp/grade_inputs.XXXXXX)
mkdir -p "$work/release/build" "$work/current/build"
git archive "$release" | tar -x -C "$work/release"
git ls-files -z | xargs -0 tar -c 2>/dev/null | tar -x -C "$work/current"
targets="synth final eco power-sources handoff"
for name in aida_lane aida_fe aida_mvu aida_lane_eco aida_mvu_eco; do
  targets="$targets signoff-kept-$name"
done
for target in $targets; do
  for tree in release current; do
    (cd "$work/$tree" && make -n "$target" 2>&1 | sed -e ':join' -e '/\\$/N; s/\\\n//; t join' \
      -e "s|$work/$tree|ROOT|g" -e 's/[ \t]\+/ /g' -e 's/ $//' -e 's/\[Makefile:[0-9]*:/[Makefile:/' > "$work/$tree.$target")
  done
  if diff -q "$work/release.$target" "$work/current.$target" > /dev/null; then
    echo "ok    make $target runs the same $(wc -l < "$work/current.$target") commands as at commit $release"
  else
    echo "FAIL  make $target runs other commands than at commit $release:"
    diff "$work/release.$target" "$work/current.$target" | head -n 6
    status=1
  fi
done
rm -rf "$work"
if [ $status -ne 0 ]; then
  echo "GRADE_INPUTS FAIL"
  exit 1
fi
echo "GRADE_INPUTS PASS"
