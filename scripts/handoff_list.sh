#!/usr/bin/env bash
# ============================================================================
# handoff_list.sh : list of the hand-off files with sizes and hashes
# ============================================================================
set -euo pipefail

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [[ -n $(git status --porcelain --untracked-files=no 2>/dev/null) ]]; then
  commit="$commit, with changes"
fi

echo "Hand-off files of chest_top and chest_tile, checkout $commit"
echo
printf '%-10s %-14s %-44s %12s  %s\n' level view file bytes sha256

for file in "$@"; do
  if [[ ! -s $file ]]; then
    echo "handoff_list.sh: $file is missing or empty" >&2
    exit 1
  fi
  name=$(basename "$file")
  case $name in
    chest_tile*) level=chest_tile ;;
    chest_top*)  level=chest_top ;;
    6_final.gds) level=$(basename "$(dirname "$file")") ;;
    *)           level=- ;;
  esac
  case $name in
    *.gds)         view=GDS ;;
    *.lef)         view=LEF ;;
    *.v)           view=netlist ;;
    *_slow.lib)    view="Liberty SS" ;;
    *_typical.lib) view="Liberty TT" ;;
    *_fast.lib)    view="Liberty FF" ;;
    *.spef)        view=SPEF ;;
    *_func.sdc)    view="SDC func" ;;
    *_shift.sdc)   view="SDC shift" ;;
    *)             view=- ;;
  esac
  digest=$(sha256sum "$file")
  printf '%-10s %-14s %-44s %12d  %s\n' "$level" "$view" "$file" "$(stat -c %s "$file")" "${digest%% *}"
done
