#!/usr/bin/env python3
import re
import sys


def read_macro(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"FAIL: {path} holds {len(macros)} macros, expected 1")
    name, body = macros[0]
    parts = {"name": name}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        found = re.search(rf"^\s+{key} (.*?) ;$", body, re.M)
        parts[key] = found.group(1).split() if found else None

    # pins and obstructions as sets of lines, so that their order does not count
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        pins[pin] = sorted(line.split() for line in pin_body.splitlines() if line.strip())
    parts["pins"] = pins

    obstructions = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    if obstructions is None:
        sys.exit(f"FAIL: {path} has no OBS section")
    parts["obstructions"] = sorted(line.split() for line in obstructions.group(1).splitlines() if line.strip())
    return parts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py BASE.lef NEW.lef")
    base = read_macro(sys.argv[1])
    new = read_macro(sys.argv[2])
    differences = []

    for key in ("name", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "obstructions"):
        if base[key] != new[key]:
            differences.append(f"{key} differs: {base[key]} against {new[key]}")

    for pin in sorted(set(base["pins"]) | set(new["pins"])):
        if pin not in new["pins"]:
            differences.append(f"pin {pin} missing from {sys.argv[2]}")
        elif pin not in base["pins"]:
            differences.append(f"pin {pin} added in {sys.argv[2]}")
        elif base["pins"][pin] != new["pins"][pin]:
            differences.append(f"pin {pin} differs in shape, layer or use")

    print(f"{new['name']}: {len(new['pins'])} pins, {len(new['obstructions'])} obstruction lines, size {' '.join(new['SIZE'] or [])}")
    if differences:
        for line in differences[:20]:
            print(line)
        print(f"FAIL: {len(differences)} differences between {sys.argv[1]} and {sys.argv[2]}")
        sys.exit(1)
    print(f"PASS: outline, pins and obstructions of {sys.argv[2]} equal those of {sys.argv[1]}")


if __name__ == "__main__":
    main()
