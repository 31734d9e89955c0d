#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail

# Arguments: netlist or layout database, work folder, synthesis stages
# RTL, THREADS, BUDGET_S and FLOW_HOME may come from the environment.
netlist=$(realpath "$1")
work=$2
hints=${3:+$(realpath "$3")}
threads=${THREADS:-4}
budget=${BUDGET_S:-1800}
root=$(cd "$(dirname "$0")/../.." && pwd)
read -r -a rtl_files <<< "${RTL:-$(echo "$root"/rtl/*.sv)}"
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Run in the real folder, with the inputs one folder below, because the
# checker refuses a path through a link and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"
echo "prove: $netlist in $work"

# Collect the slow-corner libraries
libraries=()
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
        gunzip -c "$lib_dir/asap7sc7p5t_$group.lib.gz" > "in/$group.lib"
        libraries+=("in/$group.lib")
    done
    cp "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" in/
    libraries+=("in/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macro_libs=()
for macro in fakeram_256x64 fakeram7_64x256 fakeram_256x128; do
    cp "$lib_dir/$macro.lib" in/
    libraries+=("in/$macro.lib")
    macro_libs+=(--lib "in/$macro.lib")
done

# Write the reference without the scan outputs
echo "prove: writing the reference"
gatesyn ref --top mlsd --threads "$threads" \
    --lib "in/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    --lib "in/AO_RVT_SS_nldm_211120.lib" --lib "in/INVBUF_RVT_SS_nldm_220122.lib" "${macro_libs[@]}" \
    --remove-port scan_out --findings in/ref.findings -o in/ref.v "${rtl_files[@]}"

# Write a layout database out as a netlist
case $netlist in
    *.odb|*.def)
        echo "prove: writing the netlist of $netlist"
        LAYOUT=$netlist NETLIST=in/layout.v laypnr -threads "$threads" -no_splash -exit \
            "$root/tools/eqcheck/write_netlist.tcl" > layout.log 2>&1 || { tail -20 layout.log; exit 5; }
        netlist=$work/in/layout.v
        ;;
esac

# Copy the netlist without the scan outputs
tclsh "$root/tools/eqcheck/drop_port.tcl" "$netlist" in/net.v scan_out

# Let an x of the reference take any value where the RTL leaves one open
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case)\b' in/ref.findings | sed 's/^/prove: finding /'
fi
echo "prove: golden_x $golden_x"

# Fill in the job
hint_list=""
if [ -n "$hints" ] && [ -d "$hints" ]; then
    cp -r "$hints" in/hints
    hint_list="'in/hints'"
fi
liberty_list=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty_list%, }|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@HINTS@|$hint_list|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$root/tools/eqcheck/job.yaml.in" > job.yaml

# Prove
echo "prove: running the checker, budget ${budget} s"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "prove: PASS, the netlist equals the RTL" ;;
    1) echo "prove: FAIL, the netlist differs from the RTL (see $work/eqcheck.log)" ;;
    2) echo "prove: FAIL, no answer within the budget" ;;
    *) echo "prove: FAIL, the checker stopped with exit $status (see $work/eqcheck.log)" ;;
esac
exit $status
