"""Wires of a metal-only change order, handled as DEF text.

trim: a changed net whose old wiring reaches a held layer keeps that wiring.
The branches to the pins it lost are cut back to the rest of its tree, and
the pins it gained go to a tap net of their own with the old pin nearest
them, which the router wires in a session that holds every other wire.
splice: the final DEF takes each held net's statement byte for byte, every
other net's from the routes, and a trimmed net's kept wiring with its tap's.
"""
import argparse
import json
import re
import sys

WIDTH = {'Metal1': 160, 'Metal2': 200, 'Metal3': 200, 'Metal4': 200, 'Metal5': 200,
         'TopMetal1': 1640, 'TopMetal2': 2000}
VIA_LAYERS = {'Via1': ('Metal1', 'Metal2'), 'Via2': ('Metal2', 'Metal3'), 'Via3': ('Metal3', 'Metal4'),
              'Via4': ('Metal4', 'Metal5'), 'TopVia1': ('Metal5', 'TopMetal1'),
              'TopVia2': ('TopMetal1', 'TopMetal2')}
VIA_HALF = 100


def fail(message):
    sys.exit('eco_wires: ' + message)


def nets_section(text):
    match = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS\n', text, re.S | re.M)
    if not match:
        fail('no NETS section')
    statements = []
    current = []
    for line in match.group(2).splitlines(keepends=True):
        if re.match(r'\s*- ', line) and current:
            fail('statement without its end: %s' % current[0].strip())
        current.append(line)
        if line.rstrip().endswith(';'):
            statements.append(''.join(current))
            current = []
    if current or len(statements) != int(match.group(1)):
        fail('NETS %s but %d statements' % (match.group(1), len(statements)))
    names = [statement.split()[1] for statement in statements]
    return match, dict(zip(names, statements)), names


def block(text, name):
    match = re.search(r'^%s \d+ ;\n.*?^END %s\n' % (name, name), text, re.S | re.M)
    return match.group(0) if match else None


def split_statement(statement):
    """header (name, connections, properties) and the routing paths"""
    body = statement.rstrip().rstrip(';').rstrip()
    if '+ ROUTED' not in body:
        return body, []
    header, routing = body.split('+ ROUTED', 1)
    paths = [path.strip() for path in re.split(r'\s+NEW\s+', routing.strip())]
    if any('+' in path for path in paths):
        fail('a property after the routing of %s' % header.split()[1])
    return header.rstrip(), paths


def join_statement(header, paths):
    if not paths:
        return '%s ;\n' % header
    lines = [header, '      + ROUTED ' + paths[0]] + ['      NEW ' + path for path in paths[1:]]
    return '\n'.join(lines) + ' ;\n'


def connections(header):
    return re.findall(r'\( (\S+) (\S+) \)', header.split('+', 1)[0])


def upper_path(path, held_layers):
    tokens = path.split()
    if tokens[0] in held_layers:
        return True
    for token in tokens:
        via = token.split('_')[0]
        if via in VIA_LAYERS and any(layer in held_layers for layer in VIA_LAYERS[via]):
            return True
    return False


def path_boxes(path):
    """boxes (layer, x0, y0, x1, y1) in DEF units of one routing path"""
    tokens = path.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = tokens[0]
    boxes = []
    point = None
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token == '(':
            end = tokens.index(')', position)
            values = tokens[position + 1:end]
            x = point[0] if values[0] == '*' else int(values[0])
            y = point[1] if values[1] == '*' else int(values[1])
            extension = int(values[2]) if len(values) > 2 else WIDTH[layer] // 2
            half = WIDTH[layer] // 2
            if point is not None:
                boxes.append((layer, min(point[0], x) - extension, min(point[1], y) - extension,
                              max(point[0], x) + extension, max(point[1], y) + extension))
            else:
                boxes.append((layer, x - half, y - half, x + half, y + half))
            point = (x, y)
            position = end + 1
        elif token == 'RECT':
            end = tokens.index(')', position)
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[position + 2:end])
            boxes.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
            position = end + 1
        elif token in ('MASK', 'VIRTUAL', 'STYLE'):
            fail('unsupported %s in a path: %s' % (token, path))
        else:
            via = token.split('_')[0]
            if via not in VIA_LAYERS or point is None:
                fail('unknown via %s in a path: %s' % (token, path))
            for via_layer in VIA_LAYERS[via]:
                boxes.append((via_layer, point[0] - VIA_HALF, point[1] - VIA_HALF,
                              point[0] + VIA_HALF, point[1] + VIA_HALF))
            lower, upper = VIA_LAYERS[via]
            layer = upper if layer == lower else lower
            position += 1
    return boxes


def touch(first, second):
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] \
        and first[2] <= second[4] and second[2] <= first[4]


def touches(boxes, others):
    return any(touch(box, other) for box in boxes for other in others)


def path_graph(path):
    """edges ((layer, x, y), (layer, x, y)) of a path, its vias as edges
    between layers, and the nodes that carry its patches"""
    tokens = path.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = tokens[0]
    edges = []
    patches = []
    point = None
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token == '(':
            end = tokens.index(')', position)
            values = tokens[position + 1:end]
            x = point[0] if values[0] == '*' else int(values[0])
            y = point[1] if values[1] == '*' else int(values[1])
            if point is not None and (x, y) != point:
                edges.append(((layer,) + point, (layer, x, y)))
            point = (x, y)
            position = end + 1
        elif token == 'RECT':
            patches.append((layer,) + point)
            position = tokens.index(')', position) + 1
        else:
            lower, upper = VIA_LAYERS[token.split('_')[0]]
            other = upper if layer == lower else lower
            edges.append(((layer,) + point, (other,) + point))
            layer = other
            position += 1
    if not edges and not patches:
        patches.append((layer,) + point)
    return edges, patches


def on_edge(node, edge):
    (layer, x0, y0), (_, x1, y1) = edge
    return node[0] == layer == edge[1][0] and min(x0, x1) <= node[1] <= max(x0, x1) \
        and min(y0, y1) <= node[2] <= max(y0, y1) and node[1:] not in (edge[0][1:], edge[1][1:])


def trim_paths(net, paths, pins, kept_pins, lost_pins, cut_layers):
    """The paths left once the branch to each lost pin is cut back, on the
    cut layers only, to the rest of the tree; what the branch has above them
    stays as a stub, so that no held layer changes."""
    graphs = [path_graph(path) for path in paths]
    nodes = {node for edges, patches in graphs for edge in edges for node in edge} | \
        {node for _, patches in graphs for node in patches}

    # edges split at the joints that land inside them
    pieces = []
    for index, (edges, _) in enumerate(graphs):
        for edge in edges:
            inner = sorted((node for node in nodes if on_edge(node, edge)),
                           key=lambda node: abs(node[1] - edge[0][1]) + abs(node[2] - edge[0][2]))
            chain = [edge[0]] + inner + [edge[1]]
            pieces += [[index, chain[k], chain[k + 1], True] for k in range(len(chain) - 1)]

    def pin_nodes(pin_list):
        return {node for node in nodes for pin in pin_list
                if any(box[0] == node[0] and box[1] <= node[1] <= box[3] and box[2] <= node[2] <= box[4]
                       for box in pins[pin])}
    anchors = pin_nodes(kept_pins)

    # a via counts by its lower layer, so a stub keeps no bare landing below it
    def cuttable(piece):
        return any(end[0] in cut_layers for end in piece[1:3])
    changed = True
    while changed:
        changed = False
        degree = {}
        for piece in pieces:
            if piece[3]:
                for end in piece[1:3]:
                    degree[end] = degree.get(end, 0) + 1
        for piece in pieces:
            if not piece[3] or not cuttable(piece):
                continue
            for end in piece[1:3]:
                if end not in anchors and degree.get(end, 0) == 1:
                    piece[3] = False
                    changed = True
                    break

    # what is left must still join every kept pin
    live = [piece for piece in pieces if piece[3]]
    if anchors:
        start = next(iter(anchors))
        reached = {start}
        frontier = [start]
        while frontier:
            node = frontier.pop()
            for piece in live:
                for near, far in ((piece[1], piece[2]), (piece[2], piece[1])):
                    if near == node and far not in reached:
                        reached.add(far)
                        frontier.append(far)
        for pin in kept_pins:
            if not pin_nodes([pin]) & reached:
                fail('%s: the trimmed wiring no longer reaches %s' % (net, ' '.join(pin)))
    if pin_nodes(lost_pins) & {end for piece in live for end in piece[1:3]}:
        fail('%s: the wiring still reaches a lost pin' % net)

    live_nodes = {end for piece in live for end in piece[1:3]}
    kept = []
    for index, (edges, patches) in enumerate(graphs):
        own = [piece for piece in pieces if piece[0] == index]
        if own and any(piece[3] for piece in own):
            if not all(piece[3] for piece in own):
                fail('%s: path %s is cut inside' % (net, paths[index]))
            kept.append(paths[index])
        elif not own and all(node in live_nodes for node in patches):
            kept.append(paths[index])
    return kept


def read_pins(path):
    pins = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        inst, pin = fields[0], fields[1]
        x0, y0, x1, y1 = (int(value) for value in fields[2:6])
        pins[(inst, pin)] = [('Metal1', x0, y0, x1, y1)]
    return pins


def trim(args):
    start = open(args.start).read()
    edited = open(args.edited).read()
    touched = set(open(args.touched).read().split())
    pins = read_pins(args.pins)
    held_layers = set(args.held_layers.split(','))
    _, start_nets, _ = nets_section(start)
    match, edited_nets, order = nets_section(edited)

    plan = {}
    scratch = dict(edited_nets)
    route = []
    extra = []
    for name in order:
        if name not in touched:
            continue
        header, paths = split_statement(edited_nets[name])
        if name not in start_nets or not any(upper_path(path, held_layers) for path in paths):
            route.append(name)
            continue
        old = connections(split_statement(start_nets[name])[0])
        new = connections(header)
        lost = [pin for pin in old if pin not in new]
        gained = [pin for pin in new if pin not in old]
        kept = [pin for pin in old if pin in new]
        for pin in old + new:
            if pin not in pins:
                fail('%s: no shape of pin %s' % (name, ' '.join(pin)))
        kept_paths = trim_paths(name, paths, pins, kept, lost, set(args.cut_layers.split(',')))
        entry = {'paths': kept_paths, 'lost': [' '.join(pin) for pin in lost], 'tap': None}
        scratch_paths = kept_paths
        scratch_pins = new
        if gained:
            # the tap joins the gained pins to the old pin nearest them; the
            # old wire's paths on that pin give way in the scratch session
            centre = [sum((pins[pin][0][axis] + pins[pin][0][axis + 2]) / 2 for pin in gained) / len(gained)
                      for axis in (1, 2)]

            def distance(pin):
                box = pins[pin][0]
                return abs((box[1] + box[3]) / 2 - centre[0]) + abs((box[2] + box[4]) / 2 - centre[1])
            tap_pin = min(kept, key=distance)
            tap = 'eco_tap_%d' % len(extra)
            scratch_paths = [path for path in kept_paths if not touches(path_boxes(path), pins[tap_pin])]
            scratch_pins = [pin for pin in new if pin not in gained and pin != tap_pin]
            extra.append('    - %s %s + USE SIGNAL ;\n' % (tap, ' '.join('( %s %s )' % pin for pin in [tap_pin] + gained)))
            route.append(tap)
            entry['tap'] = tap
            entry['tap_pin'] = ' '.join(tap_pin)
            entry['gained'] = [' '.join(pin) for pin in gained]
        net_header = header.split('(', 1)[0] + ' '.join('( %s %s )' % pin for pin in scratch_pins) \
            + ' ' + header[header.index('+ USE'):] if '+ USE' in header else None
        if net_header is None:
            fail('%s: no USE in its statement' % name)
        scratch[name] = join_statement(net_header, scratch_paths)
        plan[name] = entry
        print('eco_wires: %s keeps %d of %d paths, loses %s%s' % (
            name, len(kept_paths), len(paths), ' '.join('/'.join(pin) for pin in lost) or 'no pin',
            ', taps %s for %s' % (entry['tap_pin'], ' '.join(entry['gained'])) if entry['tap'] else ''))

    body = 'NETS %d ;\n%s%sEND NETS\n' % (len(order) + len(extra), ''.join(scratch[name] for name in order), ''.join(extra))
    open(args.scratch, 'w').write(edited[:match.start()] + body + edited[match.end():])
    json.dump(plan, open(args.plan, 'w'), indent=1)
    open(args.route, 'w').write('\n'.join(route) + '\n')
    open(args.hold, 'w').write('\n'.join(plan) + '\n')


def splice(args):
    edited = open(args.edited).read()
    routes = open(args.routes).read()
    held = set(open(args.held).read().split())
    plan = json.load(open(args.plan))
    route = set(open(args.route).read().split())
    _, final_routes, _ = nets_section(open(args.antenna).read())

    # the router adds, moves and removes no cell
    for name in ('COMPONENTS', 'PINS', 'SPECIALNETS'):
        if block(edited, name) != block(routes, name):
            fail('%s differ between the edited and the routed DEF' % name)

    # the changed nets' wiring comes from the antenna step, the rest from
    # the route before it
    match, edited_nets, order = nets_section(edited)
    _, routed_nets, _ = nets_section(routes)
    if set(final_routes) != set(routed_nets):
        fail('the antenna step holds other nets than the route')
    for name in route:
        routed_nets[name] = final_routes[name]
    taps = {entry['tap'] for entry in plan.values() if entry['tap']}
    if set(edited_nets) | taps != set(routed_nets):
        fail('the routes hold other nets than the edited DEF and its taps')
    if not set(plan) <= held or not held <= set(edited_nets):
        fail('held nets and the plan disagree with the DEF')

    spliced = []
    moved = 0
    for name in order:
        if name in plan:
            header, _ = split_statement(edited_nets[name])
            paths = list(plan[name]['paths'])
            if plan[name]['tap']:
                tap_paths = split_statement(routed_nets[plan[name]['tap']])[1]
                if not tap_paths:
                    fail('tap %s of %s has no wiring' % (plan[name]['tap'], name))
                paths += tap_paths
            spliced.append(join_statement(header, paths))
            moved += 1
        elif name in held:
            spliced.append(edited_nets[name])
        else:
            if connections(split_statement(routed_nets[name])[0]) != connections(split_statement(edited_nets[name])[0]):
                fail('%s is connected differently in the routes' % name)
            if routed_nets[name] != edited_nets[name]:
                moved += 1
            spliced.append(routed_nets[name])

    body = 'NETS %d ;\n%sEND NETS\n' % (len(order), ''.join(spliced))
    text = supply_pins_last(edited[:match.start()] + body + edited[match.end():])
    open(args.out, 'w').write(text)
    print('eco_wires: %d nets, %d held, %d with new wiring, %d trimmed' % (len(order), len(held), moved, len(plan)))


def supply_pins_last(text):
    """A DEF lists pins by name, so the supply pins come first and a
    database read from it orders them so; the routed block had them after
    the signal pins, and its abstract lists them in that order."""
    match = re.search(r'^PINS \d+ ;\n(.*?)^END PINS\n', text, re.S | re.M)
    entries = re.split(r'(?m)^(?=    - )', match.group(1))
    entries = [entry for entry in entries if entry]
    supply = [entry for entry in entries if '+ SPECIAL' in entry.split('\n', 1)[0]]
    signal = [entry for entry in entries if entry not in supply]
    return text[:match.start(1)] + ''.join(signal + supply) + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('trim')
    for option in ('start', 'edited', 'touched', 'pins', 'scratch', 'plan', 'route', 'hold'):
        command.add_argument('--' + option, required=True)
    command.add_argument('--held-layers', default='Metal5,TopMetal1,TopMetal2')
    command.add_argument('--cut-layers', default='Metal1,Metal2,Metal3')
    command = commands.add_parser('splice')
    for option in ('edited', 'routes', 'antenna', 'route', 'held', 'plan', 'out'):
        command.add_argument('--' + option, required=True)
    args = parser.parse_args()
    trim(args) if args.command == 'trim' else splice(args)


if __name__ == '__main__':
    main()
