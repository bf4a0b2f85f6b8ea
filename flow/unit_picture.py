# Placement picture of the block with its units in colours, from the final DEF
#
# klayout -zz -rd def_file=DEF -rd lef_files="LEF ..." -rd out_file=PNG -r unit_picture.py

import collections
import re

import pya

# Units in the order of the data flow, by instance name prefix
UNITS = [
    ("channelizer", r"u_channelizer\.", 0x1f77b4),
    ("sample buffers", r"u_buffers\.", 0x17becf),
    ("pass control and table", r"u_pass_control\.", 0xbcbd22),
    ("lane 0", r"g_lane\\\[0\\\]\.", 0xd62728),
    ("lane 1", r"g_lane\\\[1\\\]\.", 0xff7f0e),
    ("lane 2", r"g_lane\\\[2\\\]\.", 0xe377c2),
    ("arbiter", r"u_arbiter\.", 0x8c564b),
    ("correlator", r"u_correlator\.", 0x9467bd),
    ("report queue", r"u_report_queue\.", 0x2ca02c),
    ("register port", r"u_cfg_port\.", 0x7f7f7f),
]
CLOCK_TREE = ("clock tree", 0xc7c7c7)
OUTLINE = 0x000000
KEEPOUT = 0x606060

# The scan chains, clocks and resets run through every unit, so their pins
# never join a cell to a unit, and neither do nets larger than this.
SKIPPED_PINS = {"SCD", "SCE", "CLK", "RESET_B", "GATE_N"}
LARGEST_NET = 16

# Cell sizes
sizes = {}
for path in lef_files.split():
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# Placement and connections
units_per_micron = 1000
die = None
keepout = None
cells = {}
pins = collections.defaultdict(list)
nets = []
section = None
with open(def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[:2] == ["UNITS", "DISTANCE"]:
            units_per_micron = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and words[2] in sizes:
                cells[words[1]] = (words[2], int(match.group(1)), int(match.group(2)))
        elif section == "PINS" and words[0] == "-":
            pin = words[1]
        elif section == "PINS" and "PLACED" in words:
            match = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", line)
            pins[re.sub(r"\[\d+\]$", "", pin)].append((int(match.group(1)), int(match.group(2))))
        elif section == "BLOCKAGES" and "RECT" in words:
            numbers = [int(word) for word in re.findall(r"-?\d+", line.split("RECT")[1])]
            if numbers[2] == die[2] and numbers[3] == die[3]:
                keepout = numbers[:4]
        elif section == "NETS" and words[0] == "-":
            connections = re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0])
            nets.append([name for name, pin in connections if name != "PIN" and pin not in SKIPPED_PINS])

# Units of the named cells
unit_of = {}
patterns = [(index, re.compile(pattern)) for index, (_, pattern, _) in enumerate(UNITS)]
for name in cells:
    for index, pattern in patterns:
        if pattern.match(name):
            unit_of[name] = index
            break

# Other cells join the unit that most of their neighbours belong to, a few
# rounds over, so that logic between two named registers is coloured too.
neighbours = collections.defaultdict(list)
for members in nets:
    if 2 <= len(members) <= LARGEST_NET:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
for _ in range(8):
    found = {}
    for name in cells:
        if name in unit_of or name.startswith("clkbuf"):
            continue
        votes = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit_of.update(found)

# Layout of coloured boxes, one layer per unit
layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("units")
layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
clock_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
keepout_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)


def micron(value):
    return int(round(value * units_per_micron))


for name, (master, x, y) in cells.items():
    width, height = sizes[master]
    box = pya.Box(x, y, x + micron(width), y + micron(height))
    if name in unit_of:
        top.shapes(layers[unit_of[name]]).insert(box)
    elif name.startswith("clkbuf"):
        top.shapes(clock_layer).insert(box)

left, bottom, right, upper = die
frame = micron(4)
top.shapes(outline_layer).insert(
    pya.Region(pya.Box(left - frame, bottom - frame, right + frame, upper + frame)) - pya.Region(pya.Box(*die))
)
if keepout:
    top.shapes(keepout_layer).insert(pya.Box(*keepout))

# Data flow
# Arrows join the units in the order of the data flow, from the sample pins
# to the channel and report pins, and from the register pins to the port.
def centre(points):
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


# A unit is marked where its cells stand densest, on a 150 um grid, since
# some units are far from round and their centre of mass may lie elsewhere.
def unit_centre(names):
    indices = [index for index, (name, _, _) in enumerate(UNITS) if name in names]
    step = micron(150)
    bins = collections.defaultdict(list)
    for name, index in unit_of.items():
        if index in indices:
            master, x, y = cells[name]
            bins[(x // step, y // step)].append((x, y))
    return centre(max(bins.values(), key=len))


def arrow(points, width=micron(7), head=micron(28)):
    end = pya.DPoint(*points[-1])
    last = pya.DPoint(*points[-2])
    along = (end - last) * (1.0 / end.distance(last))
    across = pya.DVector(-along.y, along.x)
    base = end - along * head
    shaft = pya.DPath([pya.DPoint(*point) for point in points[:-1]] + [base], width)
    tip = pya.DPolygon([end, base + across * (head * 0.6), base - across * (head * 0.6)])
    top.shapes(arrow_layer).insert(pya.Region(shaft.polygon().to_itype(1.0)) + pya.Region(tip.to_itype(1.0)))


# The SRAMs of the sample buffers stand in a column along the west edge, and
# their own logic in the bands between them, so arrows meet the east side of
# the column, level with the unit at the other end.
sram_spans = []
for name, (master, x, y) in cells.items():
    if name.startswith("u_buffers.") and sizes[master][1] > 100:
        width, height = sizes[master]
        sram_spans.append((x + micron(width), y + micron(30), y + micron(height - 30)))
column_east = max(span[0] for span in sram_spans)


def buffer_side(y):
    def distance(span):
        return 0 if span[1] <= y <= span[2] else min(abs(y - span[1]), abs(y - span[2]))

    east, low, high = min(sram_spans, key=distance)
    return (east, min(max(y, low), high))


arrow_layer = layout.layer(104, 0)
samples = centre(pins["smp_i"] + pins["smp_q"])
channelizer = unit_centre({"channelizer"})
arbiter = unit_centre({"arbiter"})
arrow([samples, (column_east + micron(60), samples[1]), channelizer])
arrow([channelizer, buffer_side(channelizer[1])])
arrow([channelizer, centre(pins["chn_i"] + pins["chn_q"])])
for lane in ("lane 0", "lane 1", "lane 2"):
    centre_of_lane = unit_centre({lane})
    arrow([buffer_side(centre_of_lane[1]), centre_of_lane])
    arrow([centre_of_lane, arbiter])
path = [arbiter, unit_centre({"correlator"}), unit_centre({"report queue"}), centre(pins["rpt_data"])]
for start, end in zip(path, path[1:]):
    arrow([start, end])
registers = centre(pins["cfg_addr"] + pins["cfg_wdata"])
arrow([registers, unit_centre({"register port"})])

# Labels and legend
generator = pya.TextGenerator.default_generator()


def write(text, x, y, height):
    region = generator.text(text, layout.dbu, height).moved(x, y)
    top.shapes(text_layer).insert(region)


write("PLL keep-out", keepout[0] + micron(40), keepout[1] + micron(150), 30)
sample_pins = centre(pins["smp_i"] + pins["smp_q"])
write("smp_", left - micron(130), sample_pins[1] - micron(18), 36)
channel_pins = centre(pins["chn_i"] + pins["chn_q"])
write("chn_", right + micron(20), channel_pins[1] - micron(18), 36)
report_pins = centre(pins["rpt_data"])
write("rpt_", right + micron(20), report_pins[1] - micron(18), 36)
register_pins = centre(pins["cfg_addr"] + pins["cfg_wdata"])
write("cfg_", register_pins[0] - micron(50), bottom - micron(70), 36)

entries = [(name, color) for name, _, color in UNITS] + [CLOCK_TREE]
legend_x = right + micron(160)
row = micron(60)
for number, (name, color) in enumerate(entries):
    y = upper - (number + 1) * row
    layer = layers[number] if number < len(UNITS) else clock_layer
    top.shapes(layer).insert(pya.Box(legend_x, y, legend_x + micron(40), y + micron(40)))
    write(name, legend_x + micron(60), y + micron(4), 36)
y = upper - (len(entries) + 1) * row + micron(20)
arrow([(legend_x, y), (legend_x + micron(40), y)], micron(7), micron(20))
write("data flow", legend_x + micron(60), y - micron(16), 36)

# Picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = [(layer, color) for layer, (_, _, color) in zip(layers, UNITS)]
styles += [(clock_layer, CLOCK_TREE[1]), (keepout_layer, KEEPOUT), (outline_layer, OUTLINE), (text_layer, OUTLINE),
           (arrow_layer, OUTLINE)]
for layer, color in styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 5 if layer == keepout_layer else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 1100, 620)

counts = collections.Counter(unit_of.values())
print("unit_picture: %s, %d of %d cells in units" % (out_file, len(unit_of), len(cells)))
for index, (name, _, _) in enumerate(UNITS):
    print("  %-24s %6d" % (name, counts[index]))
