# WIRE ORDER REPAIR (run with openroad -python)
#
# The detailed router stores each net's wiring as separate two-point paths. The extractor first
# rebuilds every net's tree from those paths (odb's orderWires), and for some orders of the paths
# it leaves a piece of a net outside the tree, although the shapes touch: the extracted network
# then has a pin on an island of its own, while the routing check and LVS find the net whole.
# This step finds the nets that orderWires splits, on a scratch copy of the database, and writes
# their paths again in another order (reversed first, then seeded shuffles), until orderWires
# builds one tree for each. The shapes are not changed: the step compares each repaired net's
# paths, as the DEF writer gives them, before and after, and fails if they differ or if a net is
# still split after the last order. The database is written back only if a net was repaired.
#
# Usage: openroad -python -no_splash -exit wire_order.py IN.odb OUT.odb REPORT

import os
import random
import re
import sys
import tempfile

import odb
import openroad

ATTEMPTS = 8

in_odb, out_odb, report_path = sys.argv[1:4]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(in_odb)
block = design.getBlock()
logger = design.getLogger()
D = odb.dbWireDecoder
lines = []


def fail(message):
    lines.append("FAIL " + message)
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wire_order: " + message, file=sys.stderr)
    sys.exit(1)


def top_paths(wire):
    """Number of paths that start apart from the tree, after orderWires (one for a whole net)."""
    decoder = D()
    decoder.begin(wire)
    count = 0
    while True:
        opcode = decoder.next()
        if opcode == D.END_DECODE:
            return count
        if opcode == D.PATH:
            count += 1


def split_nets(path):
    """Nets that orderWires leaves in more than one tree, read from a scratch copy of path."""
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, path)
    scratch_block = scratch.getChip().getBlock()
    odb.orderWires(logger, scratch_block)
    split = sorted(net.getName() for net in scratch_block.getNets()
                   if net.getWire() is not None and top_paths(net.getWire()) > 1)
    odb.dbDatabase.destroy(scratch)
    return split


def def_text(target_block):
    handle, path = tempfile.mkstemp(suffix=".def")
    os.close(handle)
    odb.write_def(target_block, path)
    with open(path) as source:
        text = source.read()
    os.remove(path)
    return text


def routed_section(text, name):
    match = re.search(r"\n    - " + re.escape(name) + r" .*?;", text, re.S)
    if not match or "+ ROUTED" not in match.group(0):
        fail("no routed wiring for net %s in the DEF" % name)
    body = match.group(0).split("+ ROUTED", 1)[1].rstrip(";")
    body = re.sub(r"\+ USE \w+", "", body)
    if "+" in body:
        fail("net %s: DEF wiring attribute this step does not carry over: %s" % (name, body.split("+", 1)[1][:40]))
    return [part.split() for part in re.split(r"\bNEW\b", body.replace("(", " ( ").replace(")", " ) "))
            if part.strip()]


def parse_paths(tokens_list, name):
    """Each DEF path as (layer, items); items are ('pt', x, y), ('pte', x, y, ext), ('via', v), ('rect', a, b, c, d)."""
    db_tech = tech.getDB().getTech()
    paths = []
    for tokens in tokens_list:
        layer = db_tech.findLayer(tokens[0])
        if layer is None:
            fail("net %s: unknown layer %s" % (name, tokens[0]))
        items = []
        index = 1
        last_x = last_y = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                x = last_x if tokens[index + 1] == "*" else int(tokens[index + 1])
                y = last_y if tokens[index + 2] == "*" else int(tokens[index + 2])
                if tokens[index + 3] == ")":
                    items.append(("pt", x, y))
                    index += 4
                else:
                    items.append(("pte", x, y, int(tokens[index + 3])))
                    index += 5
                last_x, last_y = x, y
            elif token == "RECT":
                items.append(("rect",) + tuple(int(value) for value in tokens[index + 2:index + 6]))
                index += 7
            else:
                via = db_tech.findVia(token)
                if via is None:
                    fail("net %s: DEF token %s is neither a point, a patch nor a technology via" % (name, token))
                items.append(("via", via))
                index += 1
        paths.append((layer, items))
    return paths


def wire_type(net):
    decoder = D()
    decoder.begin(net.getWire())
    types = set()
    while True:
        opcode = decoder.next()
        if opcode == D.END_DECODE:
            break
        if opcode in (D.RULE, D.VIA):
            fail("net %s: non-default rule or block via, which this step does not carry over" % net.getName())
        if opcode in (D.PATH, D.JUNCTION, D.SHORT):
            types.add(decoder.getWireType())
    if len(types) != 1:
        fail("net %s: %d wire types" % (net.getName(), len(types)))
    return types.pop()


def encode(net, paths, kind):
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for layer, items in paths:
        encoder.newPath(layer, kind)
        for item in items:
            if item[0] == "pt":
                encoder.addPoint(item[1], item[2])
            elif item[0] == "pte":
                encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "via":
                encoder.addTechVia(item[1])
            else:
                encoder.addRect(*item[1:])
    encoder.end()
    net.setWireOrdered(False)


def shape_key(tokens_list):
    return sorted(" ".join(tokens) for tokens in tokens_list)


split = split_nets(in_odb)
lines.append("nets split by orderWires in %s: %d %s" % (os.path.basename(in_odb), len(split), " ".join(split)))
if not split:
    lines.append("PASS no net repaired; database not written")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(0)

text = def_text(block)
original = {name: routed_section(text, name) for name in split}
paths = {name: parse_paths(original[name], name) for name in split}
kinds = {name: wire_type(block.findNet(name)) for name in split}

pending = list(split)
scratch_dir = tempfile.mkdtemp(prefix="wire_order_")
scratch_odb = os.path.join(scratch_dir, "scratch.odb")
for attempt in range(ATTEMPTS):
    for name in pending:
        order = list(paths[name])
        if attempt == 0:
            order.reverse()
        else:
            random.Random(attempt).shuffle(order)
        encode(block.findNet(name), order, kinds[name])
    odb.write_db(tech.getDB(), scratch_odb)
    now = split_nets(scratch_odb)
    unexpected = sorted(set(now) - set(split))
    if unexpected:
        fail("nets split after repair that were whole before: %s" % " ".join(unexpected))
    for name in pending:
        if name not in now:
            lines.append("repaired %s with order %s" % (name, "reversed" if attempt == 0 else "shuffle %d" % attempt))
    pending = now
    if not pending:
        break
os.remove(scratch_odb)
os.rmdir(scratch_dir)
if pending:
    fail("still split after %d orders: %s" % (ATTEMPTS, " ".join(pending)))

text = def_text(block)
for name in split:
    if shape_key(routed_section(text, name)) != shape_key(original[name]):
        fail("net %s: wiring differs from the router's after the new order" % name)
lines.append("shapes of the %d repaired nets equal the router's (DEF paths compared)" % len(split))

odb.write_db(tech.getDB(), out_odb)
lines.append("PASS %d nets repaired; written %s" % (len(split), out_odb))
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
