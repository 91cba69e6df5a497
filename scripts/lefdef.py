import os
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')
BUS_BIT = re.compile(r'^(.*)\[(\d+)\]$')
PHYSICAL_ONLY = re.compile(r'^(FILLER|DECAP)')

# DEF orientations of an instance: master point (x, y) in a box w by h to placed offset
INSTANCE_TRANSFORM = {
    'N': lambda x, y, w, h: (x, y),
    'S': lambda x, y, w, h: (w - x, h - y),
    'W': lambda x, y, w, h: (h - y, x),
    'E': lambda x, y, w, h: (y, w - x),
    'FN': lambda x, y, w, h: (w - x, y),
    'FS': lambda x, y, w, h: (x, h - y),
    'FW': lambda x, y, w, h: (h - y, w - x),
    'FE': lambda x, y, w, h: (y, x),
}

# DEF orientations of a pin shape about its placement point
PIN_TRANSFORM = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (-y, -x),
    'FE': lambda x, y: (y, x),
}


class CannotRun(Exception):
    pass


def run(check, main):
    """Runs a check; one that cannot finish fails with exit code 2, never with a figure."""
    try:
        code = main()
    except CannotRun as error:
        print(f'FAIL {check}: cannot run: {error}')
        code = 2
    except Exception as error:
        print(f'FAIL {check}: cannot run: {type(error).__name__}: {error}')
        code = 2
    sys.exit(code)


def split_bus(name):
    match = BUS_BIT.match(name.replace('\\', ''))
    if match:
        return match.group(1), int(match.group(2))
    return name.replace('\\', ''), None


def kit_lefs():
    flow_home = os.environ.get('FLOW_HOME')
    if not flow_home:
        raise CannotRun('FLOW_HOME is not set, so the kit LEFs cannot be found')
    lef_dir = os.path.join(flow_home, 'platforms', 'asap7', 'lef')
    names = ['asap7_tech_1x_201209.lef',
             'asap7sc7p5t_28_R_1x_220121a.lef',
             'asap7sc7p5t_28_L_1x_220121a.lef',
             'asap7sc7p5t_28_SL_1x_220121a.lef',
             'fakeregfile_128x64.lef']
    return [os.path.join(lef_dir, name) for name in names]


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f'{path}: {error.strerror}')


# RECTANGLES

def rect_area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def intersect(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def union_area(rects):
    rects = [r for r in rects if rect_area(r) > 0]
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    ys = sorted({y for r in rects for y in (r[1], r[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


# LEF

class Layer:
    def __init__(self, name):
        self.name = name
        self.type = None


class MacroPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = 'SIGNAL'
        self.shapes = []                 # (layer, x0, y0, x1, y1) in microns


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = None
        self.width = 0.0
        self.height = 0.0
        self.origin = (0.0, 0.0)
        self.pins = {}

    def outputs(self):
        return [p for p in self.pins.values() if p.direction == 'OUTPUT' and p.use == 'SIGNAL']


class Lef:
    def __init__(self):
        self.dbu = None
        self.layers = {}
        self.layer_order = []
        self.macros = {}

    def routing_index(self, layer):
        routing = [name for name in self.layer_order if self.layers[name].type == 'ROUTING']
        if layer not in routing:
            raise CannotRun(f'layer {layer} is not a routing layer of the technology LEF')
        return routing.index(layer)


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        text = re.sub(r'#[^\n]*', '', read_text(path))
        tokens = TOKEN.findall(text)
        try:
            parse_lef_tokens(tokens, lef)
        except (IndexError, ValueError) as error:
            raise CannotRun(f'{path}: unreadable LEF ({error})')
    return lef


def skip_statement(tokens, i):
    while tokens[i] != ';':
        i += 1
    return i + 1


def skip_block(tokens, i, name):
    while not (tokens[i] == 'END' and tokens[i + 1] == name):
        i += 1
    return i + 2


def parse_lef_tokens(tokens, lef):
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == 'LAYER':
            i = parse_layer(tokens, i + 1, lef)
        elif token == 'MACRO':
            i = parse_macro(tokens, i + 1, lef)
        elif token in ('SITE', 'VIA', 'VIARULE', 'NONDEFAULTRULE'):
            i = skip_block(tokens, i + 2, tokens[i + 1])
        elif token == 'UNITS':
            end = skip_block(tokens, i + 1, token)
            units = tokens[i:end]
            if 'DATABASE' in units:
                lef.dbu = int(units[units.index('DATABASE') + 2])
            i = end
        elif token in ('PROPERTYDEFINITIONS', 'SPACING'):
            i = skip_block(tokens, i + 1, token)
        elif token == 'END':
            i += 2
        else:
            i = skip_statement(tokens, i)


def parse_layer(tokens, i, lef):
    layer = Layer(tokens[i])
    i += 1
    while not (tokens[i] == 'END' and tokens[i + 1] == layer.name):
        key = tokens[i]
        if key == 'TYPE':
            layer.type = tokens[i + 1]
        i = skip_statement(tokens, i)
    if layer.name not in lef.layers:
        lef.layer_order.append(layer.name)
    lef.layers[layer.name] = layer
    return i + 2


def parse_macro(tokens, i, lef):
    macro = Macro(tokens[i])
    i += 1
    while not (tokens[i] == 'END' and tokens[i + 1] == macro.name):
        key = tokens[i]
        if key == 'PIN':
            i = parse_pin(tokens, i + 1, macro)
            continue
        if key == 'OBS':
            while tokens[i] != 'END':
                i += 1
            i += 1
            continue
        if key == 'CLASS':
            macro.cls = tokens[i + 1]
        elif key == 'SIZE':
            macro.width = float(tokens[i + 1])
            macro.height = float(tokens[i + 3])
        elif key == 'ORIGIN':
            macro.origin = (float(tokens[i + 1]), float(tokens[i + 2]))
        i = skip_statement(tokens, i)
    lef.macros[macro.name] = macro
    return i + 2


def parse_pin(tokens, i, macro):
    pin = MacroPin(tokens[i].replace('\\', ''))
    i += 1
    while not (tokens[i] == 'END' and tokens[i + 1].replace('\\', '') == pin.name):
        key = tokens[i]
        if key == 'PORT':
            i = parse_port(tokens, i + 1, macro, pin)
            continue
        if key == 'DIRECTION':
            pin.direction = tokens[i + 1]
        elif key == 'USE':
            pin.use = tokens[i + 1]
        i = skip_statement(tokens, i)
    macro.pins[pin.name] = pin
    return i + 2


def parse_port(tokens, i, macro, pin):
    layer = None
    ox, oy = macro.origin
    while tokens[i] != 'END':
        key = tokens[i]
        if key == 'LAYER':
            layer = tokens[i + 1]
        elif key == 'RECT':
            values = tokens[i + 1:i + 7]
            if values[0] == 'MASK':
                values = values[2:]
            x0, y0, x1, y1 = (float(v) for v in values[:4])
            pin.shapes.append((layer, min(x0, x1) + ox, min(y0, y1) + oy,
                               max(x0, x1) + ox, max(y0, y1) + oy))
        elif key == 'POLYGON':
            end = i + 1
            while tokens[end] != ';':
                end += 1
            values = [float(v) for v in tokens[i + 1:end] if v != 'MASK']
            xs, ys = values[0::2], values[1::2]
            pin.shapes.append((layer, min(xs) + ox, min(ys) + oy, max(xs) + ox, max(ys) + oy))
        i = skip_statement(tokens, i)
    return i + 1


# DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = 'UNPLACED'
        self.x = 0
        self.y = 0
        self.orient = 'N'
        self.halo = None


class DefPin:
    def __init__(self, name):
        self.name = name.replace('\\', '')
        self.net = None
        self.direction = None
        self.use = 'SIGNAL'
        self.shapes = []                 # (layer, x0, y0, x1, y1) in DBU, placed
        self.placed = False


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = 1000
        self.die = None
        self.rows = []                   # x, y, sites across, sites up, steps and site of each ROW
        self.row_boxes = []
        self.tracks = {}                 # (layer, axis) -> [(start, count, step)]
        self.components = {}
        self.pins = {}
        self.nets = {}                   # name -> [(instance or 'PIN', pin)]
        self.net_wire_layers = {}        # name -> set of layers
        self.special_wire_layers = {}
        self.placement_blockages = []

    def um(self, value):
        return value / self.dbu

    def dbu_of(self, microns):
        return int(round(microns * self.dbu))

    def box(self, component, macro):
        w = self.dbu_of(macro.width)
        h = self.dbu_of(macro.height)
        if component.orient in ('W', 'E', 'FW', 'FE'):
            w, h = h, w
        return (component.x, component.y, component.x + w, component.y + h)

    def instance_shapes(self, component, macro, pin_name):
        """Placed shapes of one pin of an instance, in DBU."""
        transform = INSTANCE_TRANSFORM[component.orient]
        w = self.dbu_of(macro.width)
        h = self.dbu_of(macro.height)
        shapes = []
        for layer, x0, y0, x1, y1 in macro.pins[pin_name].shapes:
            ax, ay = transform(self.dbu_of(x0), self.dbu_of(y0), w, h)
            bx, by = transform(self.dbu_of(x1), self.dbu_of(y1), w, h)
            shapes.append((layer, component.x + min(ax, bx), component.y + min(ay, by),
                           component.x + max(ax, bx), component.y + max(ay, by)))
        return shapes


def def_sections(text):
    sections = {}
    for match in re.finditer(r'^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^\s*END\s+\1\b',
                             text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    return sections


def statements(body):
    for statement in body.split(';'):
        tokens = TOKEN.findall(statement)
        if tokens:
            yield tokens


def read_def(path, nets=False):
    try:
        return parse_def(path, read_text(path), nets)
    except (IndexError, ValueError) as error:
        raise CannotRun(f'{path}: unreadable DEF ({type(error).__name__}: {error})')


def parse_def(path, text, nets):
    design = Design(path)
    header = text.split('COMPONENTS', 1)[0]
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', header)
    die = re.search(r'DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);', header)
    if not units or not die:
        raise CannotRun(f'{path}: no UNITS or DIEAREA, not a DEF')
    design.dbu = int(units.group(1))
    points = [int(v) for v in re.findall(r'-?\d+', die.group(1))]
    design.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    for row in re.finditer(r'^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)'
                           r'(?:\s+STEP\s+(\d+)\s+(\d+))?', header, re.M):
        x, y, nx, ny = (int(row.group(k)) for k in (3, 4, 6, 7))
        step_x, step_y = int(row.group(8) or 0), int(row.group(9) or 0)
        design.rows.append([x, y, nx, ny, step_x, step_y, row.group(2)])
    for track in re.finditer(r'^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);',
                             header, re.M):
        for layer in track.group(5).split():
            design.tracks.setdefault((layer, track.group(1)), []).append(
                (int(track.group(2)), int(track.group(3)), int(track.group(4))))
    sections = def_sections(text)
    if 'COMPONENTS' not in sections:
        raise CannotRun(f'{path}: no COMPONENTS section')
    for tokens in statements(sections['COMPONENTS']):
        read_component(design, tokens)
    for tokens in statements(sections.get('PINS', '')):
        read_pin(design, tokens)
    for tokens in statements(sections.get('BLOCKAGES', '')):
        if tokens[:2] == ['-', 'PLACEMENT'] and 'SOFT' not in tokens and 'PARTIAL' not in tokens:
            points = [(int(tokens[k + 1]), int(tokens[k + 2])) for k, token in enumerate(tokens) if token == '(']
            for (x0, y0), (x1, y1) in zip(points[0::2], points[1::2]):
                design.placement_blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if nets:
        for tokens in statements(sections.get('NETS', '')):
            read_net(design, tokens, design.nets, design.net_wire_layers)
        for tokens in statements(sections.get('SPECIALNETS', '')):
            read_net(design, tokens, {}, design.special_wire_layers)
    return design


def row_rects(design, sites):
    rects = []
    for x, y, nx, ny, step_x, step_y, site in design.rows:
        if site not in sites:
            raise CannotRun(f'{design.path}: site {site} has no size in the LEF')
        w, h = (design.dbu_of(v) for v in sites[site])
        rects.append((x, y, x + max(nx - 1, 0) * step_x + w, y + max(ny - 1, 0) * step_y + h))
    return rects


def read_sites(paths):
    sites = {}
    for path in paths:
        text = re.sub(r'#[^\n]*', '', read_text(path))
        for match in re.finditer(r'^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b', text, re.M | re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_component(design, tokens):
    if tokens[0] != '-' or len(tokens) < 3:
        raise CannotRun(f'{design.path}: unreadable component: {" ".join(tokens[:8])}')
    component = Component(tokens[1], tokens[2])
    i = 3
    while i < len(tokens):
        if tokens[i] == '+' and tokens[i + 1] in ('PLACED', 'FIXED', 'COVER'):
            if tokens[i + 2] != '(' or tokens[i + 5] != ')':
                raise CannotRun(f'{design.path}: unreadable placement of {component.name}')
            component.status = tokens[i + 1]
            component.x, component.y = int(tokens[i + 3]), int(tokens[i + 4])
            component.orient = tokens[i + 6]
            i += 7
        elif tokens[i] == '+' and tokens[i + 1] == 'HALO':
            k = i + 2 + (tokens[i + 2] == 'SOFT')
            component.halo = tuple(int(v) for v in tokens[k:k + 4])
            i = k + 4
        else:
            i += 1
    if component.orient not in INSTANCE_TRANSFORM:
        raise CannotRun(f'{design.path}: orientation {component.orient} of {component.name}')
    design.components[component.name] = component


def read_pin(design, tokens):
    if tokens[0] != '-':
        raise CannotRun(f'{design.path}: unreadable pin: {" ".join(tokens[:8])}')
    pin = DefPin(tokens[1])
    port_shapes = []

    def flush(place):
        x, y, orient = place
        transform = PIN_TRANSFORM[orient]
        for layer, x0, y0, x1, y1 in port_shapes:
            ax, ay = transform(x0, y0)
            bx, by = transform(x1, y1)
            pin.shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        pin.placed = True
        port_shapes.clear()

    i = 2
    while i < len(tokens):
        if tokens[i] != '+':
            i += 1
            continue
        key = tokens[i + 1]
        if key == 'NET':
            pin.net = tokens[i + 2]
        elif key == 'DIRECTION':
            pin.direction = tokens[i + 2]
        elif key == 'USE':
            pin.use = tokens[i + 2]
        elif key in ('LAYER', 'POLYGON'):
            layer = tokens[i + 2]
            k = i + 3
            while tokens[k] != '(':
                k += 1
            values = []
            while k < len(tokens) and tokens[k] == '(':
                values += [int(tokens[k + 1]), int(tokens[k + 2])]
                k += 4
            xs, ys = values[0::2], values[1::2]
            port_shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            i = k
            continue
        elif key in ('PLACED', 'FIXED', 'COVER'):
            flush((int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6]))
            i += 7
            continue
        i += 2
    design.pins[pin.name] = pin


ROUTE_KEYWORDS = {'ROUTED', 'FIXED', 'COVER', 'NEW', 'NOSHIELD'}


def read_net(design, tokens, connections, wire_layers):
    if tokens[0] != '-':
        raise CannotRun(f'{design.path}: unreadable net: {" ".join(tokens[:8])}')
    name = tokens[1]
    pins = []
    i = 2
    while i < len(tokens) and tokens[i] != '+':
        if tokens[i] == '(':
            if i + 3 >= len(tokens) or tokens[i + 3] != ')':
                raise CannotRun(f'{design.path}: unreadable connection in net {name}')
            pins.append((tokens[i + 1], tokens[i + 2].replace('\\', '')))
            i += 4
        elif tokens[i] == 'MUSTJOIN':
            i += 1
        else:
            raise CannotRun(f'{design.path}: unreadable token {tokens[i]} in net {name}')
    connections[name] = pins
    layers = wire_layers.setdefault(name, set())
    while i < len(tokens) - 1:
        if tokens[i] in ROUTE_KEYWORDS and tokens[i + 1] not in ('(', '+'):
            layers.add(tokens[i + 1])
        elif tokens[i] in ('RECT', 'POLYGON') and tokens[i - 1] == '+':
            layers.add(tokens[i + 1])
        i += 1


def load(def_path, lef_paths, nets=False):
    """Reads the kit LEFs, the given LEFs and the DEF."""
    paths = kit_lefs() + list(lef_paths)
    lef = read_lef(paths)
    design = read_def(def_path, nets=nets)
    missing = sorted({c.master for c in design.components.values() if c.master not in lef.macros})
    if missing:
        raise CannotRun(f'no LEF for {", ".join(missing[:5])}')
    design.row_boxes = row_rects(design, read_sites(paths))
    return lef, design


# TILE ARRAY

def cluster(values, spread):
    """Index of each value among clusters of values closer than spread."""
    order = sorted(set(values))
    index = {}
    group = -1
    last = None
    for value in order:
        if last is None or value - last > spread:
            group += 1
        index[value] = group
        last = value
    return index


def tile_array(design, lef, master):
    """Tiles of a top DEF by (row, column), with row 0 at the south and column 0 at the west."""
    tiles = [c for c in design.components.values() if c.master == master]
    if not tiles:
        raise CannotRun(f'{design.path} places no {master}')
    macro = lef.macros[master]
    column = cluster([t.x for t in tiles], design.dbu_of(macro.width) // 2)
    row = cluster([t.y for t in tiles], design.dbu_of(macro.height) // 2)
    array = {}
    for tile in tiles:
        key = (row[tile.y], column[tile.x])
        if key in array:
            raise CannotRun(f'{tile.name} and {array[key].name} share row {key[0]} column {key[1]}')
        array[key] = tile
    return array
