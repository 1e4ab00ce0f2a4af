import pathlib
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    print("usage: view_names.py VIEWS_DIR NAME")
    sys.exit(2)
folder = pathlib.Path(sys.argv[1])
name = sys.argv[2]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
failures = []


def text_of(file_name):
    path = folder / file_name
    if not path.is_file():
        failures.append(f"{file_name} does not exist")
        return None
    return path.read_text()


def names(pattern, text):
    return re.findall(pattern, text, flags=re.MULTILINE)


def expect(file_name, what, found, wanted):
    if found != wanted:
        failures.append(f"{file_name}: {what} {', '.join(found) if found else 'none'}, expected {', '.join(wanted)}")


# netlist, abstract and constraints
text = text_of(f"{name}.v")
if text is not None:
    expect(f"{name}.v", "modules", names(r"^module\s+(\S+)", text), [name])
text = text_of(f"{name}.lef")
if text is not None:
    expect(f"{name}.lef", "macros", names(r"^MACRO\s+(\S+)", text), [name])
    expect(f"{name}.lef", "foreign cells", names(r"^\s+FOREIGN\s+(\S+)", text), [name])
for mode in ["func", "shift"]:
    file_name = f"{name}_{mode}.sdc"
    text = text_of(file_name)
    if text is not None:
        expect(file_name, "current design", names(r"^current_design\s+(\S+)", text), [name])

# timing views of each corner
for corner in corners:
    file_name = f"{name}_{corner}.lib"
    text = text_of(file_name)
    if text is not None:
        expect(file_name, "library", names(r"^library\s*\(\s*(\S+?)\s*\)", text), [f"{name}_{corner}"])
        expect(file_name, "cells", names(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text), [name])
    file_name = f"{name}_{corner}.spef"
    text = text_of(file_name)
    if text is not None:
        expect(file_name, "design", names(r'^\*DESIGN\s+"([^"]*)"', text), [name])

# layout
file_name = f"{name}.gds"
if (folder / file_name).is_file():
    layout = db.Layout()
    try:
        layout.read(str(folder / file_name))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [name]:
            failures.append(f"{file_name}: top cell {', '.join(tops) if tops else 'none'}, expected {name}")
    except RuntimeError as error:
        failures.append(f"{file_name}: cannot read it: {error}")
else:
    failures.append(f"{file_name} does not exist")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"PASS: netlist, LEF, both SDCs, three Liberty and SPEF views and the GDS of {folder} name the cell {name}")
