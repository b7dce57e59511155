import argparse
from pathlib import Path

from netlist import read_cells, rewire

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--chains", type=Path, required=True)
parser.add_argument("--case", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
arguments = parser.parse_args()

case = dict(line.split() for line in arguments.case.read_text().splitlines() if line.strip())
chain = int(case["chain"])
position = int(case["position"])
order_file = arguments.chains / f"scan_chain_{chain}.txt"
names = [line.strip().replace("\\", "") for line in order_file.read_text().splitlines() if line.strip()]
if position + 2 >= len(names):
    raise SystemExit(f"chain {chain} has {len(names)} flops, too few to swap at {position}")

# The flops at position and position + 1 trade places. Only scan data pins are moved, so that
# buffers between the flops go with them and the chain keeps its length.
text = arguments.netlist.read_text()
cells = read_cells(text)
first, second, following = names[position:position + 3]
scan_data = {name: cells[name][1]["SCD"] for name in (first, second, following)}
text = rewire(text, {
    (second, "SCD"): scan_data[first],
    (first, "SCD"): scan_data[following],
    (following, "SCD"): scan_data[second],
})
arguments.out.write_text(text)
print(f"chain {chain}: {first} (position {position}) and {second} (position {position + 1}) swapped")
