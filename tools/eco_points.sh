#!/bin/sh
# ----------------------------------------------------------------------------
# eco_points.sh
# Registers whose next state differs from the new RTL
# ----------------------------------------------------------------------------
# sh tools/eco_points.sh FOLDER NETLIST SRAM_LIB_DIR THREADS OUT FILE...
#
# The base layout's netlist is compared with the patched RTL register by
# register. The registers that the search finds different are written to
# OUT, one netlist instance name a line. Registers that read a new register
# are not compared in full here; the cone script adds them.

set -eu
folder=$1
netlist=$2
sram_lib_dir=$3
threads=$4
out=$5
shift 5

mkdir -p "$folder/in"
folder=$(realpath "$folder")
kit=$PDK_ROOT/sky130A/libs.ref
libs="$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(realpath "$sram_lib_dir")/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
$(realpath "$sram_lib_dir")/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

gatesyn ref --top prut_rcg $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
    --remove-port scan_out --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@"
cp "$netlist" "$folder/in/net.v"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@LIBS@|$lib_list|" -e "s|@THREADS@|$threads|" \
    "$(dirname "$0")/eqcheck_points.yaml" > "$folder/job.yaml"

# Exit 1 (a difference) and 2 (points left open by registers without a
# partner) are the expected answers for a changed design
status=0
(cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
if [ "$status" -ne 1 ] && [ "$status" -ne 2 ]; then
    tail -20 "$folder/run.log"
    echo "eco_points: the comparison ended with exit $status"
    exit 1
fi

python3 - "$folder/report.json" "$out" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report.get('diagnosis') or {}
failing = diagnosis.get('failing')
if failing is None:
    sys.exit('eco_points: the report has no list of failing points')
names = set()
for point in failing:
    candidate = point['candidate']
    instance, _, pin = candidate.rpartition(':')
    if not instance:
        sys.exit('eco_points: unread point ' + candidate)
    names.add(instance)
with open(sys.argv[2], 'w') as out:
    out.write('# Registers that differ from the new RTL, from %s\n' % sys.argv[1])
    out.write('# %d failing points, %d undecided\n' % (len(failing), diagnosis.get('undecided', 0)))
    for name in sorted(names):
        out.write(name + '\n')
print('eco_points: %d registers differ' % len(names))
PYTHON
