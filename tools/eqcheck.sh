#!/usr/bin/env bash
# Equivalence job against the RTL
#
# eqcheck.sh WORK REFERENCE NETLIST HINTS [scan]
# With "scan", scan_en is held low and scan_out is taken off a copy of the netlist.

set -euo pipefail

work=$1
reference=$2
netlist=$3
hints=$4
scan=${5:-}
libs=${PLATFORM_DIR:?}/lib/NLDM

# Stage the inputs one folder below a real working folder, because eqcheck refuses links
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in/hints"
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp -r "$hints"/. "$work/in/hints/"

# Drop scan_out from the netlist copy
if [ "$scan" = scan ]; then
  python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
rest = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PY
else
  cp "$netlist" "$work/in/netlist.v"
fi

# Write the job
liberty=$(ls $libs/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $libs/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* $libs/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* $libs/fakeregfile_64x64.lib | sed "s/.*/'&'/" | paste -sd, -)
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: 'scheat_ilx'"
  echo "verilog_design2_top: 'scheat_ilx'"
  echo "liberty_files: [$liberty]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'ring_clk']"
  echo "reset: {core_rst_n: 0, ring_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "control_rule: off"
  echo "clock_gates: as_enables"
  echo "hints: ['in/hints']"
  if [ "$scan" = scan ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "threads: 8"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove
cd "$work"
echo "eqcheck: $netlist against the RTL"
eqcheck --config job.yaml
