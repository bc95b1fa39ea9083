import re

VIA_LAYERS = re.compile(r'^[Vv]ia(\d)')


def unescape(name):
    return name.replace('\\', '')


def statements(path, section, required=True):
    """The statements of one section, by unescaped name, as raw text."""
    found = {}
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + ' '):
                    inside = True
                continue
            if line.startswith('END ' + section):
                break
            current.append(line)
            if line.rstrip().endswith(';'):
                text = ''.join(current)
                current = []
                match = re.match(r'\s*- (\S+)', text)
                if not match:
                    raise ValueError(f'unparsed {section} statement: {text[:80]}')
                found[unescape(match.group(1))] = text
    if not inside and required:
        raise ValueError(f'{path} has no {section} section')
    return found


def components(path):
    """Master, status, place and orientation of every component."""
    placed = {}
    for name, text in statements(path, 'COMPONENTS').items():
        match = re.match(r'\s*- \S+ (\S+)(?: .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?', text, re.S)
        placed[name] = match.groups()
    return placed


def net_use(text):
    match = re.search(r'\+ USE (\w+)', text)
    return match.group(1) if match else 'SIGNAL'


def via_layers(name, vias):
    """Cut layer and the two metals of a via, from its name or the DEF's
    own via definitions."""
    if name in vias:
        return vias[name]
    match = VIA_LAYERS.match(name)
    if not match:
        raise ValueError(f'via {name} of unknown layers')
    level = int(match.group(1))
    return (f'Via{level}', f'Metal{level}', f'Metal{level + 1}')


def defined_vias(path):
    vias = {}
    for name, text in statements(path, 'VIAS', required=False).items():
        match = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', text)
        if match:
            vias[name] = (match.group(2), match.group(1), match.group(3))
    return vias


def wiring(text, vias):
    """Every wire segment, via and patch of a net's regular wiring, as
    ('wire', layer, taper, x1, y1, x2, y2, ext1, ext2), ('via', name, cut,
    x, y) and ('rect', layer, x1, y1, x2, y2), in database units."""
    start = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b', text)
    if not start:
        return set()
    body = text[start.end():]
    end = re.search(r'\n\s*\+ (?!ROUTED|FIXED|COVER|NOSHIELD)', body)
    if end:
        body = body[:end.start()]
    body = body.rstrip().rstrip(';')
    tokens = re.findall(r'\(|\)|[^\s()]+', body)
    elements = set()
    index = 0
    layer = None
    point = None
    extension = None
    taper = False

    def number(token, previous):
        return previous if token == '*' else int(token)

    while index < len(tokens):
        token = tokens[index]
        if token in ('NEW', 'ROUTED', 'FIXED', 'COVER', 'NOSHIELD', '+'):
            if token != '+':
                layer = None
                point = None
            index += 1
            continue
        if layer is None:
            layer = token
            taper = False
            index += 1
            continue
        if token in ('TAPER', 'VIRTUAL'):
            taper = taper or token == 'TAPER'
            index += 1
            continue
        if token in ('TAPERRULE', 'STYLE', 'MASK'):
            taper = taper or token == 'TAPERRULE'
            index += 2
            continue
        if token == '(':
            close = tokens.index(')', index)
            values = tokens[index + 1:close]
            x = number(values[0], point[0] if point else None)
            y = number(values[1], point[1] if point else None)
            ext = int(values[2]) if len(values) > 2 else None
            if point is not None:
                first, second = sorted([(point, extension), ((x, y), ext)])
                elements.add(('wire', layer, taper, *first[0], *second[0], first[1], second[1]))
            point = (x, y)
            extension = ext
            index = close + 1
            continue
        if token == 'RECT':
            close = tokens.index(')', index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            elements.add(('rect', layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index = close + 1
            continue
        cut, bottom, top = via_layers(token, vias)
        elements.add(('via', token, cut, *point))
        layer = top if layer == bottom else bottom
        extension = None
        index += 1
    return elements


def element_layers(element):
    """The layers that a wiring element occupies."""
    if element[0] == 'via':
        return [element[2]]
    return [element[1]]


def layer_widths(path, units=1000):
    """Default width of each routing layer of a technology LEF, in database
    units."""
    widths = {}
    for name, body in re.findall(r'^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1\b', open(path).read(), re.S | re.M):
        match = re.search(r'^\s*WIDTH\s+([\d.]+)\s*;', body, re.M)
        if match and re.search(r'TYPE\s+ROUTING', body):
            widths[name] = round(float(match.group(1)) * units)
    return widths


def outline(element, widths):
    """The rectangle of a wire at the layer's default width, or of a patch."""
    if element[0] == 'rect':
        return element[2:6]
    _, layer, _, x1, y1, x2, y2, ext1, ext2 = element
    half = widths[layer] // 2
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if y1 == y2:
        return (x1 - ext1, y1 - half, x2 + ext2, y2 + half)
    return (x1 - half, y1 - ext1, x2 + half, y2 + ext2)


def covered(element, others, widths=None):
    """A wire segment is kept where segments of the same layer, width and
    line together still span it, and a patch where one wire or patch of its
    layer still holds it; a via must be there as it is."""
    if element in others:
        return True
    if element[0] == 'rect' and widths:
        x1, y1, x2, y2 = element[2:6]
        for other in others:
            if other[0] in ('wire', 'rect') and other[1] == element[1]:
                ox1, oy1, ox2, oy2 = outline(other, widths)
                if ox1 <= x1 and oy1 <= y1 and ox2 >= x2 and oy2 >= y2:
                    return True
        return False
    if element[0] != 'wire':
        return False
    _, layer, taper, x1, y1, x2, y2, _, _ = element
    if x1 != x2 and y1 != y2:
        return False
    horizontal = y1 == y2
    spans = []
    for other in others:
        if other[0] != 'wire' or other[1] != layer or other[2] != taper:
            continue
        _, _, _, ox1, oy1, ox2, oy2, _, _ = other
        if horizontal and oy1 == oy2 == y1:
            spans.append((min(ox1, ox2), max(ox1, ox2)))
        elif not horizontal and ox1 == ox2 == x1:
            spans.append((min(oy1, oy2), max(oy1, oy2)))
    low, high = (x1, x2) if horizontal else (y1, y2)
    reach = low
    for begin, finish in sorted(spans):
        if begin > reach:
            break
        reach = max(reach, finish)
    return reach >= high
