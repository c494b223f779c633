#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patch", help="patch applied before the renaming, none for the control")
parser.add_argument("--suffix", default="_mutant")
parser.add_argument("--output", required=True)
parser.add_argument("sources", nargs="+")
arguments = parser.parse_args()

output = pathlib.Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)
for old in output.glob("*.sv"):
    old.unlink()

# copy
for source in arguments.sources:
    path = pathlib.Path(source)
    (output / path.name).write_text(path.read_text())

# patch, with paths of the form a/rtl/NAME.sv
if arguments.patch:
    with open(arguments.patch) as patch:
        done = subprocess.run(["patch", "--silent", "--forward", "-p2", "-d", str(output)], stdin=patch)
    if done.returncode != 0:
        sys.exit(f"{arguments.patch} does not apply")

# every module defined in the copy is renamed, and so is each instance of it
texts = {path: path.read_text() for path in sorted(output.glob("*.sv"))}
modules = set()
for text in texts.values():
    modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
if not modules:
    sys.exit("no module found")
pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b(?=\s*(#|\(|;|\w))")
for path, text in texts.items():
    path.write_text(pattern.sub(lambda match: match.group(1) + arguments.suffix, text))
print(f"{len(texts)} files, {len(modules)} modules renamed with {arguments.suffix}")
