# =============================================================================
# def_routes.py
# Components, nets and wire segments of a routed DEF
# =============================================================================

import re

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def statements(path, section):
    """Statements of one DEF section, each joined up to its semicolon."""
    inside = False
    current = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " ") or stripped == section:
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            current.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(current)
                current = []


def units(path):
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    return 1000


def components(path):
    """Instance name to (master, x, y)."""
    found = {}
    for statement in statements(path, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            x, y = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
            found[match.group(1)] = (match.group(2), x, y)
    return found


def segments(routing):
    """(layer, x1, y1, x2, y2) of each wire segment of a net's routing text.

    After a via the route goes on in another layer, so only the points ahead
    of the first via of a path are joined.
    """
    found = []
    for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", routing)[1:]:
        words = path.split(None, 1)
        if not words:
            continue
        layer = words[0]
        rest = words[1] if len(words) > 1 else ""
        rest = re.sub(r"^(TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\s*", "", rest)
        previous = None
        position = 0
        while True:
            match = POINT.search(rest, position)
            if not match:
                break
            between = rest[position:match.start()].strip()
            if previous is not None and between and not between.startswith("MASK"):
                break
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            if previous is not None:
                found.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
            position = match.end()
    return found


def nets(path, section="NETS"):
    """Net name to (connections, segments); a connection is (instance, pin)."""
    found = {}
    for statement in statements(path, section):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        head, _, routing = statement.partition("+ ROUTED")
        routing = "+ ROUTED" + routing if routing else ""
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])
        found[match.group(1)] = (connections, segments(routing) if routing else [])
    return found
