"""A clock tree with one memory clocked from the root, for the clock check"""

import argparse
import sys

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--memory", default="u_vectors.u_protocol_vector.u_macro")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()

# Move the memory's clock pin from its leaf to the clock port's net
# The memory is then clocked a whole tree ahead of its registers.
memory = block.findInst(arguments.memory)
root = block.findBTerm("clk").getNet()
if memory is None or root is None:
    sys.exit(f"no instance {arguments.memory} or no net on port clk")
pin = memory.findITerm("clk")
print(f"{arguments.memory}/clk moved from {pin.getNet().getName()} to {root.getName()}")
pin.disconnect()
pin.connect(root)

odb.write_db(database, arguments.out)
print(f"wrote {arguments.out}")
