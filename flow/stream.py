# DATR GDS stream

import os
import re
import subprocess
import sys

import pya


def fail(message):
    print(f"stream: FAIL {message}")
    sys.exit(1)


# Read the kit paths from the flow settings
flow = os.path.dirname(os.path.abspath(__file__))
try:
    listing = subprocess.run(["tclsh", os.path.join(flow, "stamp.tcl"), "finish"],
                             check=True, capture_output=True, text=True).stdout
except (OSError, subprocess.CalledProcessError) as error:
    fail(f"settings: {error}")
settings = {}
for line in listing.splitlines():
    match = re.match(r"^(\w+\(\w+\)) (.*)$", line)
    if not match:
        fail(f"settings: unparsed line '{line}'")
    settings[match.group(1)] = match.group(2)
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
out = os.environ["DATR_OUT"]
def_file = os.path.join(out, "final.def")
gds_file = os.path.join(out, "final.gds")
top_name = "datr"
macros = set(settings["platform(macros)"].split())
lef_files = [settings["platform(tech_lef)"]] + settings["platform(cell_lefs)"].split() \
    + settings["platform(macro_lefs)"].split()
gds_files = settings["finish(cell_gds)"].split()
via_layers = settings["finish(via_layers)"].split()
for path in [def_file, os.path.join(kit, "KLayout", "asap7.lyt")] + lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# List the masters that the DEF places
masters = {}
declared = None
with open(def_file) as handle:
    section = False
    for line in handle:
        line = line.strip()
        if line.startswith("COMPONENTS "):
            declared = int(line.split()[1])
            section = True
            continue
        if not section:
            continue
        if line == "END COMPONENTS":
            break
        if line.startswith("- "):
            fields = line.split()
            masters[fields[2]] = masters.get(fields[2], 0) + 1
        elif not line.startswith("+ ") and line:
            fail(f"{def_file}: unparsed component line '{line}'")
if declared is None or sum(masters.values()) != declared:
    fail(f"{def_file}: COMPONENTS section missing or short ({sum(masters.values())} of {declared})")
print(f"stream: {declared} components of {len(masters)} masters in {def_file}")

# Read the DEF with the kit's layer map and explicit LEF files, because the
# .lyt names its LEF relative to the DEF's folder and vias vanish otherwise.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top_name):
    fail(f"{def_file}: no cell {top_name}")
print(f"stream: read {def_file} with {len(lef_files)} LEF files")

# Empty the masters' LEF views and merge the cell layouts in their place
for name in masters:
    if layout.has_cell(name):
        layout.cell(name).clear()
for path in gds_files:
    layout.read(path)
    print(f"stream: merged {path}")

# Keep only the design's own tree
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(layout.cell(top_name))
final.write(gds_file)
print(f"stream: wrote {gds_file}")

# Check the written file
written = pya.Layout()
written.read(gds_file)
problems = []
tops = [cell.name for cell in written.top_cells()]
if tops != [top_name]:
    problems.append(f"top cells {tops}, expected [{top_name}]")
for name, count in sorted(masters.items()):
    if name in macros:
        continue
    if not written.has_cell(name) or written.cell(name).is_empty():
        problems.append(f"master {name} ({count} instances) has no layout")
numbers = {}
for index in written.layer_indexes():
    info = written.get_info(index)
    numbers[f"{info.layer}/{info.datatype}"] = index
via_numbers = dict(re.findall(r"'(V\d) : (\d+/\d+)'", open(os.path.join(kit, "KLayout", "asap7.lyt")).read()))
for via in via_layers:
    if via not in via_numbers:
        problems.append(f"via layer {via} is not in the layer map")
        continue
    index = numbers.get(via_numbers[via])
    shapes = written.top_cell().begin_shapes_rec(index) if index is not None else None
    if shapes is None or shapes.at_end():
        problems.append(f"via layer {via} ({via_numbers[via]}) has no shapes")
    else:
        print(f"stream: via layer {via} ({via_numbers[via]}) present")
# Remove a failed stream, so that no later step reads it
for problem in problems:
    print(f"stream: FAIL {problem}")
if problems:
    os.remove(gds_file)
    sys.exit(1)
empty = sorted(name for name in masters if name in macros)
print(f"stream: PASS top cell {top_name}, {len(masters) - len(empty)} cell masters with layout, "
      f"{len(via_layers)} via layers, macros without layout: {' '.join(empty)}")
