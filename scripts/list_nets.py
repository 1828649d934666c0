# List the nets of a database

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Write one name a line, without the database's escapes
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
names = sorted(net.getName().replace("\\[", "[").replace("\\]", "]") for net in block.getNets())
with open(arguments.out, "w") as handle:
    handle.write("".join(name + "\n" for name in names))
print(f"list_nets: {len(names)} nets of {arguments.odb} in {arguments.out}")
