"""Content stamps of flow stages"""

import argparse
import hashlib
import os
import pathlib
import sys

# Paths under the checkout are stored relative to it, so that another checkout
# over the same build folder finds the same stamps.
CHECKOUT = os.getcwd() + os.sep


def relative(text):
    return text.replace(CHECKOUT, "")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while block := stream.read(1 << 20):
            digest.update(block)
    return digest.hexdigest()


# Hash each input file and each named value
def current_entries(files, values):
    entries = {}
    for name in files:
        entries[relative(os.path.normpath(name))] = file_digest(name)
    for value in values:
        name, _, text = value.partition("=")
        entries["$" + name] = hashlib.sha256(relative(text).encode()).hexdigest()
    return entries


def read_stamp(path):
    entries = {}
    for line in path.read_text().splitlines():
        digest, _, name = line.partition("  ")
        entries[name] = digest
    return entries


def differences(old, new):
    changed = [name for name in new if name in old and old[name] != new[name]]
    added = [name for name in new if name not in old]
    removed = [name for name in old if name not in new]
    return [f"{name} changed" for name in changed] + [f"{name} is new" for name in added] + \
        [f"{name} is gone" for name in removed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("check", "write"))
    parser.add_argument("--output", action="append", required=True,
                        help="file that the recipe writes; the first names the stamp")
    parser.add_argument("--value", action="append", default=[], metavar="NAME=TEXT")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()
    output = relative(arguments.output[0])
    stamp = pathlib.Path(arguments.output[0] + ".inputs")

    # Write the stamp once the recipe has succeeded
    if arguments.action == "write":
        entries = current_entries(arguments.files, arguments.value)
        partial = stamp.with_name(stamp.name + ".partial")
        partial.write_text("".join(f"{digest}  {name}\n" for name, digest in sorted(entries.items())))
        partial.replace(stamp)
        print(f"{output}: stamped {len(entries)} inputs", flush=True)
        return

    # Compare the inputs with the stamp
    missing = [relative(name) for name in arguments.output if not os.path.exists(name)]
    if missing:
        print(f"{output}: rerun, {', '.join(missing)} missing", flush=True)
        sys.exit(1)
    if not stamp.exists():
        print(f"{output}: rerun, no stamp", flush=True)
        sys.exit(1)
    absent = [name for name in arguments.files if not os.path.exists(name)]
    if absent:
        print(f"{output}: rerun, input {', '.join(relative(name) for name in absent)} missing", flush=True)
        sys.exit(1)
    reasons = differences(read_stamp(stamp), current_entries(arguments.files, arguments.value))
    if reasons:
        print(f"{output}: rerun, {', '.join(reasons)}", flush=True)
        sys.exit(1)
    print(f"{output}: up to date", flush=True)


if __name__ == "__main__":
    main()
