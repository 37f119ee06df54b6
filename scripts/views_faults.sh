#!/bin/sh
# Each read-back check of the views runs on a copy with one view spoilt, and must fail
# with the expected line. It needs the flat session's files of make views-check.
set -u
build=${BUILD_DIR:-build/meshlet_binner}
views=$build/views
faults=$build/views_faults
python=${PYTHON_EXE:-python3}
openroad="openroad -no_init -no_splash -threads 2 -exit"
rm -rf "$faults"
mkdir -p "$faults"
missed=0

if [ ! -f "$build/views_check/flat_slow.txt" ]; then
  echo "views faults: run make views-check first"
  exit 1
fi

# a folder of links to the good views, in which one file is then replaced
copy() {
  mkdir -p "$faults/$1"
  for file in "$views"/*; do
    ln -s "$(realpath "$file")" "$faults/$1/"
  done
  rm "$faults/$1/$2"
}

expect() {
  name=$1
  says=$2
  shift 2
  if "$@" > "$faults/$name.log" 2>&1; then
    echo "fault $name: MISSED, the check passed"
    missed=1
  elif grep -qF -- "$says" "$faults/$name.log"; then
    echo "fault $name: caught: $says"
  else
    echo "fault $name: MISSED, the check failed without '$says' (log $faults/$name.log)"
    missed=1
  fi
}

# payload_data[0] moved from the north edge to the east edge
copy pin_side meshlet_binner.lef
awk '/^  PIN payload_data\[0\]$/ { inside = 1 }
     inside && /LAYER M5/ { sub(/M5/, "M4") }
     inside && /^ +RECT / { $0 = "        RECT  178.764 100.008 179.064 100.032 ;"; inside = 0 }
     { print }' "$views/meshlet_binner.lef" > "$faults/pin_side/meshlet_binner.lef"
expect pin_side "FAIL  lef: payload_data[0] on east, wanted north" \
  env CHECK_VIEWS="$faults/pin_side" CHECK_OUT="$faults/pin_side" CHECK_CORNER=slow $openroad scripts/views_model.tcl

# record_ready 25 ps late in the slow model, as with a driving cell on the clock port
copy late_arc meshlet_binner_slow.lib
"$python" - "$views/meshlet_binner_slow.lib" "$faults/late_arc/meshlet_binner_slow.lib" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("record_ready")')
end = text.index("pin(", start + 1)


def later(match):
    values = ",".join("%.5f" % (float(value) + 25.0) for value in match.group(2).split(","))
    return match.group(1) + values + match.group(3)


block = re.sub(r'(cell_(?:rise|fall)\(template_1\) \{\s+index_1\("[^"]+"\);\s+values\(")([^"]+)("\);)', later,
               text[start:end])
open(sys.argv[2], "w").write(text[:start] + block + text[end:])
EOF
env CHECK_VIEWS="$faults/late_arc" CHECK_OUT="$faults/late_arc" CHECK_CORNER=slow $openroad scripts/views_model.tcl \
  > "$faults/late_arc_model.log" 2>&1
expect late_arc "FAIL  compare: slow: record_ready arrival_max pessimistic by" \
  env CHECK_OUT="$faults/late_arc" CHECK_CORNERS=slow python3 scripts/views_compare.py

# record_data[5] needing 5 ps less setup in the slow model than flat timing gives it
copy short_setup meshlet_binner_slow.lib
"$python" - "$views/meshlet_binner_slow.lib" "$faults/short_setup/meshlet_binner_slow.lib" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("record_data[5]")')
end = text.index("pin(", start + 1)
block = text[start:end]
setup = block.index("timing_type : setup_rising;")


def shorter(match):
    return match.group(1) + "%.5f" % (float(match.group(2)) - 5.0) + match.group(3)


block = block[:setup] + re.sub(r'(values\(")([-0-9.]+)("\);)', shorter, block[setup:])
open(sys.argv[2], "w").write(text[:start] + block + text[end:])
EOF
env CHECK_VIEWS="$faults/short_setup" CHECK_OUT="$faults/short_setup" CHECK_CORNER=slow $openroad scripts/views_model.tcl \
  > "$faults/short_setup_model.log" 2>&1
expect short_setup "FAIL  compare: slow: record_data[5] setup optimistic by" \
  env CHECK_OUT="$faults/short_setup" CHECK_CORNERS=slow python3 scripts/views_compare.py

# the vertex memory moved 1 um east in the GDS
copy moved_macro meshlet_binner.gds
"$python" - "$views/meshlet_binner.gds" "$faults/moved_macro/meshlet_binner.gds" <<'EOF'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("meshlet_binner")
for instance in top.each_inst():
    if instance.cell.name == "fakeram7_64x256":
        instance.transform(db.DTrans(db.DVector(1.0, 0.0)))
layout.write(sys.argv[2])
EOF
expect moved_macro "FAIL  gds: u_vertex_ram.u_macro" \
  env CHECK_VIEWS="$faults/moved_macro" "$python" scripts/views_gds.py

# a constraint that names a port the netlist does not have
copy unmatched_sdc meshlet_binner.func.sdc
cp "$views/meshlet_binner.func.sdc" "$faults/unmatched_sdc/meshlet_binner.func.sdc"
echo "set_input_delay 100 -clock clk [get_ports record_stall]" >> "$faults/unmatched_sdc/meshlet_binner.func.sdc"
expect unmatched_sdc "record_stall" \
  env CHECK_VIEWS="$faults/unmatched_sdc" CHECK_MODE=func sta -no_init -threads 2 -exit scripts/views_netlist.tcl

if [ $missed -ne 0 ]; then
  echo "views faults: FAIL"
  exit 1
fi
echo "views faults: every spoilt view was caught"
