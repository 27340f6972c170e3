#!/bin/sh
# ----------------------------------------------------------------------------
# equiv.sh
# Equivalence of a layout netlist against the RTL
# ----------------------------------------------------------------------------
# sh tools/equiv.sh FOLDER NETLIST STAGES SRAM_LIB_DIR THREADS FILE...

set -eu
folder=$1
netlist=$2
stages=$3
sram_lib_dir=$4
threads=$5
shift 5

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder/in"
folder=$(realpath "$folder")
kit=$PDK_ROOT/sky130A/libs.ref
libs="$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(realpath "$sram_lib_dir")/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
$(realpath "$sram_lib_dir")/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top prut_rcg $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
    --remove-port scan_out --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@"
cp "$netlist" "$folder/in/net.v"
rm -rf "$folder/in/stages"
cp -r "$stages" "$folder/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@LIBS@|$lib_list|" -e "s|@THREADS@|$threads|" \
    "$(dirname "$0")/eqcheck_job.yaml" > "$folder/job.yaml"

cd "$folder"
exec eqcheck --config job.yaml
