#!/bin/bash
# Spare-cell sizing: the representative change mapped to the island's cell kinds
# usage: spares/size.sh [BUILD_FOLDER] (make spare-sizing). The change is not merged.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
build=${1:-$repo/build/spares}
cell=_ASAP7_75t_L

rm -rf "$build"
mkdir -p "$build/a" "$build/b" "$build/lib" "$build/out"

# RTL trees
cp -r "$repo/rtl" "$build/a/"
cp -r "$repo/rtl" "$build/b/"
(cd "$build/b" && patch -p1 -s < "$here/representative.patch")
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$repo/design.json")

# island libraries
python3 "$here/filter_liberty.py" "$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$build/lib/seq.lib" DFFHQNx1$cell
python3 "$here/filter_liberty.py" "$kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz" "$build/lib/simple.lib" \
    NAND2x1$cell NOR2x1$cell XOR2x1$cell XNOR2x1$cell TIEHIx1$cell TIELOx1$cell
python3 "$here/filter_liberty.py" "$kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" "$build/lib/invbuf.lib" INVx1$cell BUFx2$cell
python3 "$here/filter_liberty.py" "$kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz" "$build/lib/ao.lib" AOI21x1$cell AOI22x1$cell AO22x1$cell
python3 "$here/filter_liberty.py" "$kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz" "$build/lib/oa.lib" OAI21x1$cell
python3 "$here/merge_liberty.py" "$build/lib/island.lib" "$build/lib/simple.lib" "$build/lib/invbuf.lib" \
    "$build/lib/ao.lib" "$build/lib/oa.lib"

mapping="dfflibmap -liberty $build/lib/seq.lib
abc -liberty $build/lib/island.lib
opt_clean
hilomap -hicell TIEHIx1$cell H -locell TIELOx1$cell L
opt_clean"

# elaboration check of the whole changed design
(cd "$build/b" && yosys -q -l "$build/out/elaborate.log" -p "
read_verilog $here/icg_stub.v
read_slang $files rtl/macros/*.sv --top hubnerite
hierarchy -top hubnerite")

synthesize_module() {
    local tree=$1 module=$2
    (cd "$build/$tree" && yosys -q -l "$build/out/${tree}_$module.log" -p "
read_verilog $here/icg_stub.v
read_slang $files rtl/macros/*.sv --top $module --keep-hierarchy
hierarchy -top $module
$( [ "$module" = hub_propagate ] && echo 'blackbox fakeregfile_*' )
synth -top $module
$mapping
tee -q -o $build/out/${tree}_$module.stat stat
write_json $build/out/${tree}_$module.json")
}

synthesize_delta() {
    local name=$1
    yosys -q -l "$build/out/delta_$name.log" -p "
read_slang $here/delta/${name}_delta.sv --top ${name}_delta
hierarchy -top ${name}_delta
synth -top ${name}_delta -flatten
$mapping
tee -q -o $build/out/delta_$name.stat stat
write_json $build/out/delta_$name.json"
}

# three single-threaded runs at a time
for module in hub_regs hub_ctrl hub_propagate; do synthesize_module a $module & done
wait
for module in hub_regs hub_ctrl hub_propagate; do synthesize_module b $module & done
wait
for name in propagate control register; do synthesize_delta $name & done
wait

python3 "$here/table.py" "$build/out"
