#!/bin/sh
set -eu

if [ $# -lt 2 ]; then
  echo "usage: tb/bad/bad_designs.sh OUT VARIANT..." >&2
  exit 2
fi
out=$1
shift
status=0

for variant in "$@"; do
  # VARIANT TABLE
  # The file each patch edits, the lines it must change, and the first
  # error that both backpressure runs must stop on.
  case $variant in
    lane_en_ignored)
      target=rtl/top/nairn_lce.sv
      changed=4
      expect='LANE_EN\[[0-3]\] clear since edge'
      ;;
    lane_en_dropped)
      target=rtl/top/nairn_lce.sv
      changed=4
      expect='LANE_EN\[[0-3]\] clear since edge'
      ;;
    drain_slow)
      target=rtl/top/lce_read_return.sv
      changed=1
      expect='merge buffer drained [0-9]* lines in [0-9]* cycles'
      ;;
    *)
      echo "$variant: no such bad design" >&2
      exit 2
      ;;
  esac

  # COPY AND PATCH
  work=$out/$variant
  rm -rf "$work"
  mkdir -p "$work"
  python3 - "$work" <<'PY'
import json
import shutil
import sys
from pathlib import Path

work = Path(sys.argv[1])
design = json.load(open("design.json"))
for name in design["files"]:
    (work / name).parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(name, work / name)
design["files"] = [f"{work}/{name}" for name in design["files"]]
json.dump(design, open(work / "design.json", "w"), indent=2)

text = open("signoff/nairn_lce.toml").read()
line = 'design = "design.json"'
if text.count(line) != 1:
    sys.exit(f"signoff/nairn_lce.toml has no single line '{line}'")
open(work / "nairn_lce.toml", "w").write(text.replace(line, f'design = "{work}/design.json"'))
PY
  sed -f "tb/bad/$variant.sed" "$target" > "$work/$target"
  lines=$(diff "$target" "$work/$target" | grep -c '^<' || true)
  if [ "$lines" != "$changed" ]; then
    echo "$variant: the patch changed $lines lines of $target, expected $changed"
    exit 1
  fi

  # BENCH
  if signoff run "$work/nairn_lce.toml" --only bench -j 1 --out "$work/bench" > "$work/bench.log" 2>&1; then
    echo "$variant: the bench passed a bad design"
    status=1
    continue
  fi
  for run in 'test=backpressure,seed=3' 'test=backpressure,seed=4'; do
    if ! grep -q "fail run/$run: BENCH FAIL .* after: ERROR @[0-9]* [0-9]*: $expect" "$work/bench.log"; then
      echo "$variant: run $run did not fail on its check, see $work/bench.log"
      status=1
      continue 2
    fi
  done
  echo "$variant: both backpressure runs fail, as they must"
done

exit $status
