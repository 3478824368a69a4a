#!/usr/bin/env bash
# Stage inputs of the 1.1 GHz grade against its release
set -uo pipefail

release=$1
shift
echo "grade inputs: $# paths of the 1.1 GHz grade against commit $release"
if ! git cat-file -e "$release^{commit}" 2>/dev/null; then
  echo "FAIL  commit $release is not in this checkout, so nothing was compared"
  echo "GRADE_INPUTS FAIL"
  exit 1
fi

# Compare the committed and the uncommitted content of every path
changed=$(git diff --name-only "$release" -- "$@")
untracked=$(git ls-files --others --exclude-standard -- "$@")
if [ -n "$changed$untracked" ]; then
  for path in $changed $untracked; do
    echo "FAIL  $path differs from commit $release"
  done
  echo "GRADE_INPUTS FAIL"
  exit 1
fi
echo "ok    $(git ls-files -- "$@" | wc -l) files are as at commit $release"
echo "GRADE_INPUTS PASS"
