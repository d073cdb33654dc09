#!/usr/bin/env python3
import glob
import json
import os
import re
import sys
import tomllib
from pathlib import Path

# keys whose values are paths, in a block's configuration and in design.json
CONFIG_PATHS = {
    ("include",), ("design",), ("files",), ("mode", "sdc"), ("macro", "gds"), ("macro", "lef"), ("macro", "lib"),
    ("macro", "model"), ("macro", "netlist"), ("macro", "report"), ("platform",), ("corner", "lib"),
    ("corner", "extra_lib"), ("corner", "rcx"), ("extra_bench", "files"), ("extra_bench", "inc"),
    ("frozen", "start"), ("fault", "patch"), ("sim", "models"), ("rebuilt",), ("decks", "own"),
}
DESIGN_PATHS = {
    ("files",), ("inc",), ("verilog",), ("bench", "files"), ("bench", "inc"), ("bench", "data"), ("spec",),
    ("model",), ("flow",),
}


def strings(value, key=()):
    if isinstance(value, str):
        yield key, value
    elif isinstance(value, dict):
        for name, item in value.items():
            yield from strings(item, key + (name,))
    elif isinstance(value, list):
        for item in value:
            yield from strings(item, key)


def expand(text, variables):
    return re.sub(r"\$\{?(\w+)\}?", lambda match: str(variables.get(match[1], match[0])), text)


def files_of(text, errors):
    """The files that a path, a folder or a pattern names; one that names nothing is an error."""
    if any(mark in text for mark in "*?["):
        found = sorted(glob.glob(text, recursive=True))
    else:
        found = [text] if os.path.exists(text) else []
    if not found:
        errors.append(f"{text} does not exist")
        return []
    result = []
    for path in found:
        if os.path.isdir(path):
            result += sorted(str(file) for file in Path(path).rglob("*") if file.is_file())
        else:
            result.append(path)
    return result


def collect(value, path_keys, variables, found, errors):
    for key, text in strings(value):
        text = expand(text, variables)
        if any(key[: len(prefix)] == prefix for prefix in path_keys):
            found.update(files_of(text, errors))
        elif os.path.isfile(text):
            found.add(text)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_inputs.py signoff/NAME.toml")
    found, errors = set(), []
    configs, pending = [], [sys.argv[1]]
    while pending:
        path = pending.pop()
        if not os.path.isfile(path):
            sys.exit(f"signoff_inputs.py: {path} does not exist")
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
        configs.append(config)
        found.add(path)
        include = config.get("include", [])
        pending += [include] if isinstance(include, str) else include

    variables = dict(os.environ)
    for config in configs:
        variables.update(config.get("vars", {}))
    design_path = next((config["design"] for config in configs if "design" in config), "design.json")
    design_path = expand(design_path, variables)
    if not os.path.isfile(design_path):
        sys.exit(f"signoff_inputs.py: {design_path} does not exist")
    with open(design_path) as stream:
        design = json.load(stream)
    found.add(design_path)

    # every other string that names a file is taken too, so that a key not listed above still counts
    for config in configs:
        collect({key: value for key, value in config.items() if key != "vars"}, CONFIG_PATHS, variables, found, errors)
    collect(design, DESIGN_PATHS, variables, found, errors)
    if errors:
        sys.exit("signoff_inputs.py: " + "; ".join(errors))
    for path in sorted(found):
        print(path)


if __name__ == "__main__":
    main()
