#!/usr/bin/env python3
# Writes a bad partition netlist for flat timing's hop-register figure: the register behind chain_in_valid gets
# its clock through four delay cells, about 2 ns late at slow. The nets of the delay cells have no parasitics.
import re
import sys

source, target = sys.argv[1:3]
REGISTER = r"\u_count.chain_valid_q$_DFF_PN0_ "

text = open(source).read()
start = text.index(" sg13g2_sdfrbpq_1 " + REGISTER)
end = text.index(");", start)
cell = text[start:end]
clock = re.search(r"\.CLK\(([^)]+)\)", cell)
if clock is None:
    sys.exit("no clock pin on " + REGISTER)
net = clock.group(1).strip()

chain = []
previous = net
for index in range(4):
    output = f"hop_late_net_{index}"
    chain.append(f" wire {output};\n sg13g2_dlygate4sd3_1 hop_late_cell_{index} (.A({previous}), .X({output}));\n")
    previous = output
cell = cell.replace(clock.group(0), f".CLK({previous})")
text = text[:start] + "".join(chain) + cell + text[end:]
open(target, "w").write(text)
print(f"{REGISTER.strip()} now clocked from {net} through 4 delay cells")
