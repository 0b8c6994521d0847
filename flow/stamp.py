#!/usr/bin/env python3
import argparse
import hashlib
import os

# the stamp is rewritten only when the content of an input changed, so that make redoes a stage
# for new content and not for a new date
parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("inputs", nargs="+")
parser.add_argument("--env", nargs="*", default=[])
args = parser.parse_args()

digest = hashlib.sha256()
for path in args.inputs:
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as data:
        digest.update(hashlib.sha256(data.read()).digest())
for name in ["PDK_ROOT"] + args.env:
    digest.update(("%s=%s\0" % (name, os.environ.get(name, ""))).encode())
text = digest.hexdigest() + "\n"
if not os.path.exists(args.stamp) or open(args.stamp).read() != text:
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as out:
        out.write(text)
