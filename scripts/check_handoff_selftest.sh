#!/usr/bin/env bash
# Hand-off check on planted faults
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
handoff=${1:-$root/build/handoff}
scratch=${2:-$root/build/handoff_selftest}
python=${PYTHON_EXE:-python3}

if [ ! -f "$handoff/manifest.tsv" ]; then
  echo "check_handoff_selftest: FAIL no hand-off at $handoff"
  exit 1
fi

# Link a copy of the views
# Every planted fault writes a new file in place of the link, so the hand-off itself is never changed.
echo "check_handoff_selftest: linking $handoff to $scratch"
rm -rf "$scratch"
cp -al "$handoff" "$scratch" || { echo "check_handoff_selftest: FAIL cannot link the copy"; exit 1; }
unlink_copy() {
  cp "$1" "$1.new" && mv "$1.new" "$1"
}

# Remove a corner's parasitics
echo "check_handoff_selftest: removing dce_lane_FF.spef"
rm "$scratch/dce_lane/spef/dce_lane_FF.spef"

# Drop one pin from the lane LEF
echo "check_handoff_selftest: dropping core_rst_n from dce_lane.lef"
unlink_copy "$scratch/dce_lane/lef/dce_lane.lef"
sed -i '/^  PIN core_rst_n$/,/^  END core_rst_n$/d' "$scratch/dce_lane/lef/dce_lane.lef"

# Drop one instance from the lane netlist
echo "check_handoff_selftest: dropping the first instance of dce_lane.v"
unlink_copy "$scratch/dce_lane/netlist/dce_lane.v"
"$python" - "$scratch/dce_lane/netlist/dce_lane.v" <<'EOF'
import re, sys
lines = open(sys.argv[1]).read().split("\n")
start = next(i for i, line in enumerate(lines)
             if re.match(r"\s*[A-Za-z_]\w*_ASAP7_\w+\s+\S+\s*\(", line))
end = next(i for i in range(start, len(lines)) if lines[i].rstrip().endswith(");"))
del lines[start:end + 1]
open(sys.argv[1], "w").write("\n".join(lines))
EOF

# Date a constraint file before its source
echo "check_handoff_selftest: dating dce_top_func_SS.sdc to 2000"
unlink_copy "$scratch/dce_top/sdc/dce_top_func_SS.sdc"
touch -d 2000-01-01 "$scratch/dce_top/sdc/dce_top_func_SS.sdc"

# Give one view another commit in the manifest
echo "check_handoff_selftest: giving dce_top_TT.lib another commit"
unlink_copy "$scratch/manifest.tsv"
"$python" - "$scratch/manifest.tsv" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split("\n")
for index, line in enumerate(lines):
    fields = line.split("\t")
    if len(fields) > 4 and fields[4] == "dce_top/lib/dce_top_TT.lib":
        fields[-2] = "0" * 40
        lines[index] = "\t".join(fields)
open(sys.argv[1], "w").write("\n".join(lines))
EOF

# Add a file that the manifest does not list
echo "check_handoff_selftest: adding dce_top/gds/extra.gds"
echo "not a layout" > "$scratch/dce_top/gds/extra.gds"

# Rename the lane layout's top cell
echo "check_handoff_selftest: renaming the top cell of dce_lane.gds"
rm "$scratch/dce_lane/gds/dce_lane.gds"
"$python" - "$handoff/dce_lane/gds/dce_lane.gds" "$scratch/dce_lane/gds/dce_lane.gds" <<'EOF'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
layout.top_cell().name = "dce_lane_renamed"
layout.write(sys.argv[2])
EOF

# Run the check on the copy
echo "check_handoff_selftest: running check_handoff.py on $scratch"
log=$scratch.log
"$python" "$root/scripts/check_handoff.py" "$scratch" > "$log" 2>&1
status=$?
cat "$log"

# Every fault must be reported
expected=(
  "FAIL missing dce_lane/spef/dce_lane_FF.spef is in the manifest"
  "FAIL lib dce_lane/lib/dce_lane_SS.lib pins differ from the LEF"
  "FAIL netlist dce_lane/netlist/dce_lane.v has"
  "FAIL stale dce_top/sdc/dce_top_func_SS.sdc is older than its source"
  "FAIL stale dce_top/lib/dce_top_TT.lib was built at commit 000000000000"
  "FAIL unlisted dce_top/gds/extra.gds"
  "FAIL gds dce_lane/gds/dce_lane.gds has top cells ['dce_lane_renamed']"
)
result=0
if [ "$status" -eq 0 ]; then
  echo "check_handoff_selftest: FAIL check_handoff.py passed a corrupted copy"
  result=1
fi
for text in "${expected[@]}"; do
  if grep -qF "$text" "$log"; then
    echo "check_handoff_selftest: seen: $text"
  else
    echo "check_handoff_selftest: FAIL not seen: $text"
    result=1
  fi
done

rm -rf "$scratch"
if [ "$result" -eq 0 ]; then
  echo "check_handoff_selftest: PASS"
else
  echo "check_handoff_selftest: FAIL"
fi
exit $result
