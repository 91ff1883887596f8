#!/bin/bash
# tools/equivalence.sh NETLIST STAGES WORK_DIR QUEUES RTL_FILES..

set -euo pipefail
netlist=$1
stages=$2
work=$3
queues=$4
shift 4
rtl=("$@")
top=herbarium_dqp
wall=${EQUIVALENCE_WALL_S:-1800}
threads=${EQUIVALENCE_THREADS:-4}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# Slow corner cells of every threshold, and the macros
liberty=()
for vt in LVT RVT SLVT; do
    for lib in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz; do
        liberty+=("$libs/asap7sc7p5t_$lib")
    done
done
for macro in fakeram_256x64 fakeram7_64x256 fakeram_32x46; do
    liberty+=("$libs/$macro.lib")
done

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
echo "equivalence: reference from ${#rtl[@]} RTL files"
lib_args=()
for lib in "${liberty[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top $top "${lib_args[@]}" -G QUEUES=$queues --remove-port scan_out \
    -o "$work/in/ref.v" "${rtl[@]}"

# Scan outputs leave both sides, since only the chains drive them
echo "equivalence: netlist $netlist without scan_out"
python3 "$(dirname "$0")/remove_port.py" scan_out "$netlist" "$work/in/net.v"
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
fi

quoted=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@WALL@|$wall|" \
    -e "s|@THREADS@|$threads|" "$(dirname "$0")/eqcheck_job.yaml.in" > "$work/job.yaml"
if [ ! -d "$stages" ]; then
    sed -i "/^hints:/d" "$work/job.yaml"
fi

echo "equivalence: eqcheck, at most $wall s"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence: eqcheck ended with $status"

# Say in the project's words what the answer was
if grep -q "paired registers differ" eqcheck.log; then
    echo "equivalence: a simulation run made paired registers differ"
fi
case $status in
    0) echo "equivalence: PROVED" ;;
    1) echo "equivalence: NOT EQUAL, a difference was found" ;;
    *) echo "equivalence: NOT PROVED, no answer" ;;
esac
exit $status
