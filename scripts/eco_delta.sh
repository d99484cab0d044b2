#!/bin/bash
# Maps an ECO's added logic to the spare islands' cell kinds at LVT, every other kind dont_use
# usage: scripts/eco_delta.sh DELTA.sv TOP OUTPUT_FOLDER
set -euo pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)
delta=$(realpath "$1")
top=$2
out=$3
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
cell=_ASAP7_75t_L

rm -rf "$out"
mkdir -p "$out/lib"
python3 "$repo/spares/filter_liberty.py" "$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$out/lib/seq.lib" DFFHQNx1$cell
python3 "$repo/spares/filter_liberty.py" "$kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz" "$out/lib/simple.lib" \
    NAND2x1$cell NOR2x1$cell XOR2x1$cell XNOR2x1$cell TIEHIx1$cell TIELOx1$cell
python3 "$repo/spares/filter_liberty.py" "$kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" "$out/lib/invbuf.lib" INVx1$cell BUFx2$cell
python3 "$repo/spares/filter_liberty.py" "$kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz" "$out/lib/ao.lib" AOI21x1$cell AOI22x1$cell AO22x1$cell
python3 "$repo/spares/filter_liberty.py" "$kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz" "$out/lib/oa.lib" OAI21x1$cell
python3 "$repo/spares/merge_liberty.py" "$out/lib/island.lib" "$out/lib/simple.lib" "$out/lib/invbuf.lib" \
    "$out/lib/ao.lib" "$out/lib/oa.lib"

# Each kind's area is the island's share of one such cell, so that the mapping spends the kinds
# that the islands hold twice (NOR2, INV, AO22) before those that they hold once.
python3 - "$out/lib/island.lib" <<'PYTHON'
import re, sys
path = sys.argv[1]
counts = {"NAND2x1": 1, "NOR2x1": 2, "XOR2x1": 1, "XNOR2x1": 1, "INVx1": 2, "BUFx2": 1,
          "AOI21x1": 1, "AOI22x1": 1, "AO22x1": 2, "OAI21x1": 1, "TIEHIx1": 1, "TIELOx1": 1}
text = open(path).read()
def share(match):
    body = match.group(0)
    name = match.group(1).split("_")[0]
    return re.sub(r"area\s*:\s*[0-9.]+", f"area : {1.0 / counts[name]:.3f}", body, count=1)
text = re.sub(r"cell \((\w+)\) \{.*?(?=\n\s*cell \(|\Z)", share, text, flags=re.S)
open(path, "w").write(text)
PYTHON

# Flops keep their RTL names, so that the change file names them
yosys -q -l "$out/synth.log" -p "
read_slang $delta --top $top
hierarchy -top $top
synth -top $top -flatten
splitnets
rename -wire t:*DFF*
dfflibmap -liberty $out/lib/seq.lib
abc -liberty $out/lib/island.lib -D 1000
opt_clean
hilomap -hicell TIEHIx1$cell H -locell TIELOx1$cell L
opt_clean
tee -q -o $out/delta.stat stat
write_json $out/delta.json
write_verilog -noattr $out/delta.v"
cat "$out/delta.stat" | sed -n '/Number of cells/,$p'
