#!/usr/bin/env bash
# ============================================================================
# hash_inputs.sh : content hash of a stage's inputs, one line a file
# ============================================================================
# Prints what sha256sum prints for each file, so that stamps written before
# stay valid. A SPEF is hashed without its *DATE line: the extractor writes
# the time of the run there, and a stage must not run again on parasitics
# whose content did not change. A missing or unreadable file fails.
set -euo pipefail

for file in "$@"; do
  if [[ ! -r $file ]]; then
    echo "hash_inputs.sh: cannot read $file" >&2
    exit 1
  fi
  case $file in
    *.spef)
      digest=$(grep -v '^\*DATE' "$file" | sha256sum)
      printf '%s  %s\n' "${digest%% *}" "$file"
      ;;
    *)
      sha256sum "$file"
      ;;
  esac
done
