#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import os
import sys


# Follow the patch in a file list
# Files that the patch removed are dropped, and files that it added are appended in name order.
def patched_files(listed, source, folder):
    present = sorted(name for name in os.listdir(os.path.join(source, folder)) if name.endswith((".v", ".sv")))
    kept = [path for path in listed if os.path.exists(os.path.join(source, path))]
    added = [f"{folder}/{name}" for name in present if f"{folder}/{name}" not in listed]
    return kept + added, len(listed) - len(kept), added


def main():
    parser = argparse.ArgumentParser(description="Design description of a patched copy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source", required=True, help="the patched copy, with rtl/ and tb/")
    parser.add_argument("--output", required=True)
    parser.add_argument("--prefix", default="", help="folder that the written paths start with")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    files, dropped, added = patched_files(design["files"], arguments.source, "rtl")
    bench_files, bench_dropped, bench_added = patched_files(design["bench"]["files"], arguments.source, "tb")
    prefix = arguments.prefix.rstrip("/") + "/" if arguments.prefix else ""
    design["files"] = [prefix + path for path in files]
    design["bench"]["files"] = [prefix + path for path in bench_files]
    with open(arguments.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"eco_design: wrote {arguments.output} with {len(files)} RTL files ({dropped} removed, {len(added)} added "
          f"by the patch) and {len(bench_files)} bench files")
    if not files or not bench_files:
        print("eco_design: FAIL: the patched copy has no RTL or no bench")
        sys.exit(1)


if __name__ == "__main__":
    main()
