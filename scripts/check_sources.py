#!/usr/bin/env python3
import argparse
import json
import re
import sys


def read_file_list(path):
    sources = []
    defines = {}
    with open(path) as handle:
        for line in handle:
            line = re.sub(r"#.*|//.*", "", line).strip()
            if not line:
                continue
            if line.startswith("+define+"):
                for item in line[len("+define+"):].split("+"):
                    name, _, value = item.partition("=")
                    defines[name] = value or None
            elif not line.startswith("+"):
                sources.append(line)
    return sources, defines


def read_design(path):
    with open(path) as handle:
        design = json.load(handle)
    defines = {name: None if value is None else str(value) for name, value in (design.get("defines") or {}).items()}
    return design["files"], defines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file-list", required=True, help="what synthesis and the equivalence check read")
    parser.add_argument("--design", required=True, help="what the bench and sign-off read")
    args = parser.parse_args()

    try:
        list_sources, list_defines = read_file_list(args.file_list)
        design_sources, design_defines = read_design(args.design)
    except (OSError, ValueError, KeyError) as error:
        print("sources FAIL  %s: %s" % (type(error).__name__, error))
        return 1

    misses = []
    if list_sources != design_sources:
        only_list = [name for name in list_sources if name not in design_sources]
        only_design = [name for name in design_sources if name not in list_sources]
        misses.append("sources differ (only in %s: %s; only in %s: %s%s)" % (
            args.file_list, " ".join(only_list) or "none", args.design, " ".join(only_design) or "none",
            "" if only_list or only_design else "; the order differs"))
    # A define of 1 and one without a value select the same ifdef.
    if {name: value or "1" for name, value in list_defines.items()} != \
            {name: value or "1" for name, value in design_defines.items()}:
        misses.append("defines differ (%s: %s; %s: %s)" % (
            args.file_list, sorted(list_defines.items()), args.design, sorted(design_defines.items())))

    for miss in misses:
        print("sources FAIL  %s" % miss)
    if misses:
        return 1
    print("sources pass  %s and %s name %d files in the same order and the same defines %s" % (
        args.file_list, args.design, len(list_sources), sorted(list_defines) or "(none)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
