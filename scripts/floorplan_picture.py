# ------------------------------------------------------------------------------
# floorplan_picture.py     routed block drawn by function, for the README
# ------------------------------------------------------------------------------

import collections
import re

import pya

# ==============================================================================
# Groups
# ==============================================================================

CONTROL = ('u_regs.', 'u_bridge.', 'u_reset_sync.', 'u_cfg_reset_sync.', 'u_clk_reset_on_cfg_sync.')

# Key, legend title, colour and hierarchy prefixes
GROUPS = [
    ('array',   'Correction array',              '#4477aa', ('u_array.',)),
    ('capture', 'Capture',                       '#ee6677', ('u_adapt.u_capture.',)),
    ('buffers', 'Sample buffers',                '#228833', ('u_adapt.u_buffers.',)),
    ('engine',  'Adaptation engine',             '#aa3377', ('u_adapt.',)),
    ('master',  'Master taps',                   '#ccbb44', ('u_adapt.u_master.',)),
    ('control', 'Registers and bridge',          '#66ccee', CONTROL),
    ('clock',   'Clock tree and repair buffers', '#bbbbbb', ()),
]

COLOUR = {key: colour for key, _, colour, _ in GROUPS}

SRAM_MASTER = 'fakeram_256x128'
SRAM_NAME   = re.compile(r'^u_adapt\.u_buffers\.u_(\w+)\.u_macro$')
ANONYMOUS   = re.compile(r'^(_\d+_|net\d+)$')

# Nets wider than this are enables, resets and selects that reach several
# groups, so they are followed only for gates that have no narrower net.
FANOUT_LIMIT = 16


class PictureError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def is_repair(plain_name, source_type):
    return source_type == 'TIMING' or plain_name.startswith('port_skew_')


def group_of(name):
    best = None
    for key, _, _, prefixes in GROUPS:
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > len(best[1])):
                best = (key, prefix)
    return best[0] if best else None


# ==============================================================================
# Read cells and nets
# ==============================================================================

try:
    cells_path = cells
    picture_path = picture
except NameError:
    raise PictureError('give -rd cells=FILE and -rd picture=FILE')

block = None
written = None
dbu = None
die = None
instances = {}
nets = []

with open(cells_path) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == 'block' and len(fields) == 2:
            block = fields[1]
        elif kind == 'dbu' and len(fields) == 2:
            dbu = 1.0 / int(fields[1])
        elif kind == 'die' and len(fields) == 5:
            die = pya.Box(*map(int, fields[1:]))
        elif kind == 'inst' and len(fields) == 9:
            name, master, master_type, source_type = fields[1:5]
            box = pya.Box(*map(int, fields[5:9]))
            instances[name] = (plain(name), master, master_type, source_type, box)
        elif kind == 'net' and len(fields) >= 4:
            nets.append((plain(fields[1]), fields[2], fields[3], fields[4:]))
        elif kind == 'end' and len(fields) == 2:
            written = int(fields[1])
        else:
            raise PictureError(f'{cells_path}:{number}: cannot read line')

if block is None or dbu is None or die is None or not instances:
    raise PictureError(f'{cells_path}: no outline or no instances')
if written != len(instances):
    raise PictureError(f'{cells_path}: ends early, {len(instances)} instances read')

# ==============================================================================
# Assign cells to groups
# ==============================================================================

group = {}
srams = []
physical = 0

for name, (plain_name, master, master_type, source_type, box) in instances.items():
    if master_type == 'BLOCK':
        match = SRAM_NAME.match(plain_name)
        if master != SRAM_MASTER or not match:
            raise PictureError(f'unexpected macro {plain_name} ({master})')
        srams.append((match.group(1), box))
    elif master_type == 'CORE_WELLTAP':
        physical += 1
    elif is_repair(plain_name, source_type) or ANONYMOUS.match(plain_name):
        group[name] = None
    else:
        group[name] = group_of(plain_name)

if len(srams) != 4:
    raise PictureError(f'{len(srams)} SRAMs found, 4 expected')

# Synthesis flattened the hierarchy, so most gates carry no module name.
# A gate takes the group of the module wire it drives, and failing that the
# group met most often among its nearest named neighbours in the netlist.
# Wide nets are used only for the few gates that have no narrow one.
narrow = collections.defaultdict(list)
wide = collections.defaultdict(list)
for net_name, sig_type, driver, loads in nets:
    if driver in group and group[driver] is None and not ANONYMOUS.match(net_name):
        group[driver] = group_of(net_name)
    if sig_type == 'CLOCK':
        continue
    pins = [pin for pin in ([driver] + loads) if pin in group]
    links = narrow if len(loads) <= FANOUT_LIMIT else wide
    for pin in pins:
        links[pin].extend(other for other in pins if other != pin)


# Frontiers are sorted so that ties fall the same way in every run.
def spread(links):
    frontier = sorted(name for name, key in group.items() if key is not None)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in links[name]:
                if group.get(other) is None:
                    votes[other][group[name]] += 1
        for name, counter in votes.items():
            group[name] = counter.most_common(1)[0][0]
        frontier = sorted(votes)


spread(narrow)
spread(wide)

# Clock and repair cells were used as stepping stones only
for name in group:
    if is_repair(instances[name][0], instances[name][3]):
        group[name] = 'clock'

unassigned = [name for name, key in group.items() if key is None]
if unassigned:
    raise PictureError(f'{len(unassigned)} cells in no group, first {plain(unassigned[0])}')

counts = collections.Counter(group.values())
for key, title, _, _ in GROUPS:
    print(f'floorplan_picture: {title:32s} {counts[key]:7d} cells')
print(f'floorplan_picture: {"taps and end caps (not drawn)":32s} {physical:7d} cells')


# ==============================================================================
# Layers
# ==============================================================================

um = int(round(1.0 / dbu))

layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell('timc_floorplan')

# Later layers are drawn over earlier ones
styles = []
layer_of = {}


def add_layer(key, fill, frame, hollow=False):
    number = len(styles) + 1
    layer_of[key] = layout.layer(number, 0)
    styles.append((number, fill, frame, hollow))


for key, _, colour, _ in GROUPS:
    add_layer(key, colour, colour)
add_layer('sram', '#e4e4e4', '#404040')
add_layer('die', '#ffffff', '#202020', hollow=True)
add_layer('leader', '#000000', '#000000')
add_layer('tag', '#ffffff', '#404040')
add_layer('text', '#000000', '#000000')

# ==============================================================================
# Text
# ==============================================================================

# KLayout's sans stroke font has no metrics to ask for, so a text is
# taken as 0.8 of its size per character, which bounds every string used.
TEXT_SIZE = int(3.4 * um)
TEXT_FONT = 2
CHAR_WIDTH = 0.8
PAD = int(0.9 * um)


def put_text(string, x, y, vertical=False, centred=True):
    text = pya.Text(string, pya.Trans(pya.Trans.R90 if vertical else pya.Trans.R0, x, y))
    text.font = TEXT_FONT
    text.size = TEXT_SIZE
    text.halign = pya.Text.HAlignCenter if centred else pya.Text.HAlignLeft
    text.valign = pya.Text.VAlignCenter
    top.shapes(layer_of['text']).insert(text)


def text_width(string):
    return int(len(string) * CHAR_WIDTH * TEXT_SIZE)


def tag_box(string, centre, vertical=False):
    half_long = text_width(string) // 2 + PAD
    half_short = TEXT_SIZE // 2 + PAD
    if vertical:
        half_long, half_short = half_short, half_long
    return pya.Box(centre.x - half_long, centre.y - half_short, centre.x + half_long, centre.y + half_short)


def put_tag(string, centre, vertical=False):
    top.shapes(layer_of['tag']).insert(tag_box(string, centre, vertical))
    put_text(string, centre.x, centre.y, vertical)


# ==============================================================================
# Cells and macros
# ==============================================================================

for name, key in group.items():
    top.shapes(layer_of[key]).insert(instances[name][4])
top.shapes(layer_of['die']).insert(die)

taken = []
for label, box in sorted(srams):
    top.shapes(layer_of['sram']).insert(box)
    put_tag(label, box.center(), vertical=box.height() > box.width())
    taken.append(box.enlarged(um, um))

# ==============================================================================
# Group labels
# ==============================================================================

# Cell area of each group in 1 um bins, summed from the lower left corner
columns = die.width() // um + 1
rows = die.height() // um + 1
area = {key: [[0] * (columns + 1) for _ in range(rows + 1)] for key in list(COLOUR) + ['all']}
for name, key in group.items():
    box = instances[name][4]
    column = (box.center().x - die.left) // um + 1
    row = (box.center().y - die.bottom) // um + 1
    area[key][row][column] += box.area()
    area['all'][row][column] += box.area()
for table in area.values():
    for row in range(1, rows + 1):
        for column in range(1, columns + 1):
            table[row][column] += table[row - 1][column] + table[row][column - 1] - table[row - 1][column - 1]


def area_in(key, box):
    left = max(0, min(columns, (box.left - die.left) // um))
    right = max(0, min(columns, (box.right - die.left) // um))
    bottom = max(0, min(rows, (box.bottom - die.bottom) // um))
    upper = max(0, min(rows, (box.top - die.bottom) // um))
    table = area[key]
    return table[upper][right] - table[bottom][right] - table[upper][left] + table[bottom][left]


def free(box):
    return die.contains(box.p1) and die.contains(box.p2) and not any(box.overlaps(other) for other in taken)


def centres():
    for row in range(rows):
        for column in range(columns):
            yield pya.Point(die.left + column * um, die.bottom + row * um)


# A label sits on its own group where that group holds most of the cells
# under it, as deep inside the group as it can, and upright only where it
# must. Groups too small to carry their label get a tag beside the spot
# where they are densest, with a leader line to it.
MIN_SHARE = 0.75
CONTEXT = 12 * um
VERTICAL_WEIGHT = 0.5
RING = [pya.Point(int(distance * um * dx), int(distance * um * dy))
        for distance in range(8, 80, 2)
        for dx, dy in ((0, 1), (0, -1), (1, 0), (-1, 0), (0.7, 0.7), (-0.7, 0.7), (0.7, -0.7), (-0.7, -0.7))]

leaders = []
for key, title, _, _ in sorted(GROUPS, key=lambda entry: -counts[entry[0]]):
    if key == 'clock':
        continue
    best = None
    for centre in centres():
        for vertical in (False, True):
            box = tag_box(title, centre, vertical)
            if not free(box):
                continue
            if area_in(key, box) < MIN_SHARE * max(1, area_in('all', box)):
                continue
            score = area_in(key, box.enlarged(CONTEXT, CONTEXT)) * (VERTICAL_WEIGHT if vertical else 1)
            if best is None or score > best[0]:
                best = (score, centre, vertical, box)
    if best is not None:
        _, centre, vertical, box = best
        put_tag(title, centre, vertical)
        taken.append(box)
        continue
    spot = max(centres(), key=lambda point: area_in(key, pya.Box(point, point).enlarged(4 * um, 4 * um)))
    if area_in(key, pya.Box(spot, spot).enlarged(4 * um, 4 * um)) == 0:
        raise PictureError(f'no cells of {title} to label')
    placed = None
    for offset in RING:
        for vertical in (False, True):
            box = tag_box(title, spot + offset, vertical)
            if free(box):
                placed = (box, vertical)
                break
        if placed is not None:
            break
    if placed is None:
        raise PictureError(f'no room for the label of {title}')
    box, vertical = placed
    leaders.append((title, spot, box, vertical))
    taken.append(box)

for title, spot, box, vertical in leaders:
    end = pya.Point(min(max(spot.x, box.left), box.right), min(max(spot.y, box.bottom), box.top))
    top.shapes(layer_of['leader']).insert(pya.Path([spot, end], int(0.35 * um)))
    top.shapes(layer_of['leader']).insert(pya.Box(spot, spot).enlarged(int(0.8 * um), int(0.8 * um)))
    put_tag(title, box.center(), vertical)

# ==============================================================================
# Title and legend
# ==============================================================================

die_width = die.width() / um
die_height = die.height() / um
put_text(f'{block} routed block, die {die_width:.1f} um x {die_height:.1f} um, cell counts in parentheses',
         die.left, die.top + 3 * um, centred=False)

legend = [(key, f'{title} ({counts[key]:,})') for key, title, _, _ in GROUPS]
legend.append(('sram', 'SRAM 256x128 (4)'))
half = (len(legend) + 1) // 2
second_column = die.left + die.width() // 2
row_pitch = TEXT_SIZE + 2 * um
for index, (key, string) in enumerate(legend):
    x = die.left if index < half else second_column
    y = die.bottom - 4 * um - (index % half) * row_pitch - TEXT_SIZE // 2
    top.shapes(layer_of[key]).insert(pya.Box(x, y - TEXT_SIZE // 2, x + TEXT_SIZE, y + TEXT_SIZE // 2))
    put_text(string, x + TEXT_SIZE + um, y, centred=False)

# ==============================================================================
# Picture
# ==============================================================================

view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('cell-box-visible', 'false')
view.set_config('text-visible', 'true')
view.set_config('apply-text-trans', 'true')
view.set_config('text-color', '#000000')
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, hollow in styles:
    node = pya.LayerPropertiesNode()
    node.source = f'{number}/0@1'
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Texts have no extent of their own, so the frame is set from the legend.
extent = top.bbox().enlarged(4 * um, 4 * um)
extent.top = die.top + 3 * um + TEXT_SIZE + 4 * um
width = 900
height = int(round(width * extent.height() / extent.width()))
view.save_image_with_options(picture_path, width, height, 0, 2, 0, extent.to_dtype(dbu), False)
print(f'floorplan_picture: {width} x {height} picture written to {picture_path}')
