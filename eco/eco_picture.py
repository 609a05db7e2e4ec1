# ============================================================================
# eco_picture.py : ECO cells and their nets over the die
# ============================================================================
# ECO_PICTURE_START=START.odb ECO_PICTURE_DB=FINAL.odb ECO_PICTURE_CELLS=FILE.txt
#   openroad -python -no_splash -threads 2 eco/eco_picture.py
# klayout -z -nc -rx -r eco/eco_picture.py -rd cells=FILE.txt -rd png=FILE.png -rd run=NAME [-rd release=1.2]
#
# The same file serves both steps. OpenROAD's Python can import pya as well,
# so the step is told by odb, which only OpenROAD's Python has.

import os
import re
import sys

try:
    import odb
except ImportError:
    odb = None

BIN = 2.16          # um, side of a square of the unit tint
NEAR = 30.0         # um from the CTRL flop, for the register slave window
CONTEXT = 20.0      # um of old cells around that window
LARGEST_NET = 500   # pins; an unbuffered clock or scan enable would cover the die

# Unit classes of flow/picture.tcl, without the clock, hold and repair classes
INDEX = r"\\?\[([0-9]+)\\?\]"
UNITS = [
    ("enqueue",   rf"^u_im{INDEX}\.u_enqueue[./]"),
    ("matcher",   rf"^u_im{INDEX}\.u_matcher[./]"),
    ("sram_wrap", rf"^u_im{INDEX}\.u_(group_table|mcast_queue)[./]"),
    ("arbiter",   rf"^u_cm{INDEX}\.u_link{INDEX}\.u_arbiter[./]"),
    ("sched_out", r"^u_sched_out[./]"),
    ("ahb_regs",  r"^u_ahb_regs[./]"),
    ("slot_ctrl", r"^u_slot_ctrl[./]"),
]


# ----------------------------------------------------------------------------
# Step 1, OpenROAD's Python
# ----------------------------------------------------------------------------
def is_fill(inst):
    return inst.getName().startswith("FILLER") or re.match(r"(FILLER|DECAP|TAPCELL)", inst.getMaster().getName())


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def corners(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "other"


def read(database_file):
    if not os.path.isfile(database_file):
        sys.exit(f"eco_picture: no database {database_file}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database_file)
    return db


def dump():
    start_file = os.environ["ECO_PICTURE_START"]
    final_file = os.environ["ECO_PICTURE_DB"]
    cells_file = os.environ["ECO_PICTURE_CELLS"]

    # ------------------------------------------------------------------------
    # Names of the start
    # ------------------------------------------------------------------------
    # Only the names are kept, so that the two databases are never in memory
    # at once.
    db = read(start_file)
    start_block = db.getChip().getBlock()
    start_cells = {inst.getName() for inst in start_block.getInsts()}
    start_nets = {net.getName() for net in start_block.getNets()}
    odb.dbDatabase.destroy(db)

    db = read(final_file)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # ------------------------------------------------------------------------
    # New cells
    # ------------------------------------------------------------------------
    added = [inst for inst in block.getInsts() if inst.getName() not in start_cells and not is_fill(inst)]
    if not added:
        sys.exit(f"eco_picture: {final_file} has no cell that {start_file} lacks")
    unplaced = [inst.getName() for inst in added if not inst.isPlaced()]
    if unplaced:
        sys.exit(f"eco_picture: {len(unplaced)} new cells of {final_file} are not placed, {unplaced[0]} first")
    added_names = {inst.getName() for inst in added}

    nets = {}
    for inst in added:
        for pin in inst.getITerms():
            net = pin.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                nets[net.getName()] = net

    # ------------------------------------------------------------------------
    # Register slave window
    # ------------------------------------------------------------------------
    # The southernmost new register of u_ahb_regs is the CTRL flop, and the
    # window holds every new cell within NEAR of it.
    flops = [inst for inst in added if inst.getName().startswith("u_ahb_regs/")
             and re.match(r"S?DF", inst.getMaster().getName())]
    window = None
    if flops:
        anchor = centre(min(flops, key=lambda inst: centre(inst.getBBox())[1]).getBBox())
        reach = NEAR * units
        boxes = [inst.getBBox() for inst in added
                 if max(abs(centre(inst.getBBox())[0] - anchor[0]), abs(centre(inst.getBBox())[1] - anchor[1])) <= reach]
        window = [min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                  max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)]
    margin = CONTEXT * units

    # ------------------------------------------------------------------------
    # Cells file
    # ------------------------------------------------------------------------
    counts = {"routed": 0, "unrouted": 0, "large": 0, "wire": 0, "flight": 0}
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    walker = odb.dbWirePathItr()
    with open(cells_file, "w") as out:
        out.write(f"# written by eco/eco_picture.py from {final_file} against {start_file}\n")
        out.write(f"units {units}\n")
        out.write(f"die {corners(die)}\n")
        out.write(f"bins {int(round(BIN * units))}\n")

        for inst in added:
            out.write(f"cell {inst.getName().replace(chr(92), '')} {inst.getMaster().getName()} "
                      f"{corners(inst.getBBox())}\n")

        # Macros, unit tints and context
        size = int(round(BIN * units))
        area = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            box = inst.getBBox()
            if master.isBlock():
                out.write(f"macro {inst.getName().replace(chr(92), '')} {master.getName()} {corners(box)}\n")
                continue
            if inst.getName() in added_names or is_fill(inst) or not inst.isPlaced():
                continue
            unit = unit_of(inst.getName())
            if window and box.xMax() > window[0] - margin and box.xMin() < window[2] + margin \
                    and box.yMax() > window[1] - margin and box.yMin() < window[3] + margin:
                out.write(f"context {unit} {corners(box)}\n")
            if unit != "other":
                x, y = centre(box)
                key = ((x - die.xMin()) // size, (y - die.yMin()) // size)
                share = area.setdefault(key, {})
                share[unit] = share.get(unit, 0) + (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
        for (column, row), share in sorted(area.items()):
            out.write(f"region {max(share, key=share.get)} {column} {row}\n")
        if window:
            out.write(f"window {' '.join(str(value) for value in window)}\n")

        # Nets of the new cells
        for name, net in sorted(nets.items()):
            wire = net.getWire()
            pins = len(net.getITerms()) + len(net.getBTerms())
            state = "large" if pins > LARGEST_NET else "routed" if wire is not None else "unrouted"
            out.write(f"net {name.replace(chr(92), '')} {'old' if name in start_nets else 'new'} {state} {pins}\n")
            counts[state] += 1
            if state == "large":
                continue

            if wire is not None:
                walker.begin(wire)
                while walker.getNextPath(path):
                    while walker.getNextShape(segment):
                        shape = segment.shape
                        if shape.isVia():
                            continue
                        out.write(f"wire {segment.layer.getName()} "
                                  f"{shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}\n")
                        counts["wire"] += 1
                continue

            drivers = []
            loads = []
            for pin in net.getITerms():
                inst = pin.getInst()
                point = (*centre(inst.getBBox()), inst.getName() in added_names)
                if pin.isOutputSignal():
                    drivers.append(point)
                elif pin.isInputSignal():
                    loads.append(point)
            for port in net.getBTerms():
                point = (*centre(port.getBBox()), False)
                (drivers if port.getIoType() == "INPUT" else loads).append(point)
            for x0, y0, new_driver in drivers:
                for x1, y1, new_load in loads:
                    if new_driver or new_load:
                        out.write(f"flight {x0} {y0} {x1} {y1}\n")
                        counts["flight"] += 1

    print(f"eco_picture: {len(added)} new cells, {len(nets)} nets ({counts['routed']} routed, "
          f"{counts['unrouted']} unrouted, {counts['large']} over {LARGEST_NET} pins), "
          f"{counts['wire']:,} wire segments and {counts['flight']:,} fly lines written to {cells_file}")


# ----------------------------------------------------------------------------
# Step 2, KLayout
# ----------------------------------------------------------------------------
# Groups in drawing order, matched by name in MATCH_ORDER, for each release
# (-rd release=1.2; release 1.1's by default)
RELEASE = globals().get("release", "1.1")
if RELEASE == "1.2":
    GROUPS = [
        ("other",   r"",                          "#2ca02c", "Other new cells (repair)"),
        ("logic",   r"^eco_",                     "#ff7f0e", "Table enables and schedule reset, eco_table_*, eco_sched_*"),
        ("gate",    r"^eco_desc_ready_[0-9]+$",   "#d62728", "AND2 on desc_ready, eco_desc_ready_N"),
        ("enable",  r"^eco_run_next_[0-9]+$",     "#1f77b4", "Run-state buffers, eco_run_next_N"),
        ("flop",    r"^eco_scan_en_hold_",        "#b000b0", "Scan-enable delay cells, eco_scan_en_hold_N"),
    ]
    PREFIX = r"^eco_"
else:
    GROUPS = [
        ("other",   r"",                          "#2ca02c", "Other new cells (repair, hold)"),
        ("logic",   r"^eco_",                     "#ff7f0e", "Other ECO logic, eco_offer_*"),
        ("gate",    r"^eco_offer_gate_[0-9]+$",   "#d62728", "AND2 on cm_blocked, eco_offer_gate_N"),
        ("enable",  r"^eco_offer_enable_buf_",    "#1f77b4", "Enable buffers, eco_offer_enable_buf_N"),
        ("flop",    r"^u_ahb_regs/offer_off",     "#b000b0", "Flops u_ahb_regs/offer_off, offer_off_slot"),
    ]
    PREFIX = r"^(eco_offer_|u_ahb_regs/)"
MATCH_ORDER = ["gate", "enable", "flop", "logic", "other"]

UNIT_TINTS = {
    "enqueue":   ("#4e79a7", "Enqueue"),
    "matcher":   ("#e15759", "Matcher and cover"),
    "arbiter":   ("#59a14f", "Link arbiters"),
    "sched_out": ("#b07aa1", "Schedule output"),
    "ahb_regs":  ("#f28e2b", "Registers"),
    "slot_ctrl": ("#ff3fbf", "Slot control"),
    "sram_wrap": ("#9c755f", "SRAM wrappers"),
    "other":     ("#9a9a9a", "Other"),
}
WIRE = "#303030"
FLIGHT = "#a8a8a8"


def group_of(name):
    patterns = {group: pattern for group, pattern, _, _ in GROUPS}
    for group in MATCH_ORDER:
        if re.match(patterns[group], name):
            return group


def pale(ink, strength):
    """ink laid over white at the given strength"""
    channels = [int(ink[place:place + 2], 16) for place in (1, 3, 5)]
    return "#" + "".join(f"{round(255 - (255 - value) * strength):02x}" for value in channels)


def short(name):
    return re.sub(PREFIX, "", name).replace("$_SDFFE_PP0P_", "")


def draw():
    import pya

    sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
    from picture_canvas import GREY, INK, Page, Panel, colour, pen

    # ------------------------------------------------------------------------
    # Cells file
    # ------------------------------------------------------------------------
    units = None
    die = None
    size = None
    source = None
    window = None
    added = []
    macros = []
    regions = []
    context = []
    nets = []
    wires = []
    flights = []
    with open(cells) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                if fields[0] == "#":
                    source = line.split(" from ", 1)[1].strip()
                elif fields[0] == "units":
                    units = float(fields[1])
                elif fields[0] == "die":
                    die = [int(value) / units for value in fields[1:5]]
                elif fields[0] == "bins":
                    size = int(fields[1]) / units
                elif fields[0] == "cell":
                    added.append((fields[1], fields[2], *[int(value) / units for value in fields[3:7]]))
                elif fields[0] == "macro":
                    macros.append((fields[1], fields[2], *[int(value) / units for value in fields[3:7]]))
                elif fields[0] == "region":
                    if fields[1] not in UNIT_TINTS:
                        raise ValueError
                    regions.append((fields[1], int(fields[2]), int(fields[3])))
                elif fields[0] == "context":
                    if fields[1] not in UNIT_TINTS:
                        raise ValueError
                    context.append((fields[1], *[int(value) / units for value in fields[2:6]]))
                elif fields[0] == "window":
                    window = [int(value) / units for value in fields[1:5]]
                elif fields[0] == "net":
                    if fields[2] not in ("old", "new") or fields[3] not in ("routed", "unrouted", "large"):
                        raise ValueError
                    nets.append((fields[1], fields[2], fields[3], int(fields[4])))
                elif fields[0] == "wire":
                    wires.append([int(value) / units for value in fields[2:6]])
                elif fields[0] == "flight":
                    flights.append([int(value) / units for value in fields[1:5]])
                else:
                    raise ValueError
            except (ValueError, IndexError, TypeError):
                raise RuntimeError(f"eco_picture: {cells} line {number} is not understood: {line.strip()}")

    if None in (units, die, size, source) or not added or not macros:
        raise RuntimeError(f"eco_picture: {cells} lacks its source, die, new cells or macros")
    members = {group: [] for group, _, _, _ in GROUPS}
    for cell in added:
        members[group_of(cell[0])].append(cell)
    inks = {group: ink for group, _, ink, _ in GROUPS}
    states = {state: sum(1 for net in nets if net[2] == state) for state in ("routed", "unrouted", "large")}

    # ------------------------------------------------------------------------
    # Painting
    # ------------------------------------------------------------------------
    page = Page(1600, 1100)
    painter = page.painter
    page.heading(f"gauley_sch release {RELEASE} ECO cells, run {run}",
                 f"{source}: {len(added)} new cells, {len(nets)} nets touching them, "
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um",
                 "Drawn by eco/eco_picture.py")

    def marker(x, y, group, scale=1.0):
        """A filled mark of a few pixels, its shape by group"""
        ink = inks[group]
        painter.setPen(pen(INK, 1.0))
        painter.setBrush(pya.QBrush(colour(ink)))
        if group == "flop":
            side = 11 * scale
            painter.drawRect(pya.QRectF(x - side / 2, y - side / 2, side, side))
        elif group == "enable":
            side = 6 * scale
            painter.drawPolygon(pya.QPolygonF([pya.QPointF(x, y - side * 1.15), pya.QPointF(x + side, y + side * 0.75),
                                               pya.QPointF(x - side, y + side * 0.75)]))
        elif group == "gate":
            radius = 3.6 * scale
            painter.drawEllipse(pya.QPointF(x, y), radius, radius)
        elif group == "logic":
            side = 5.5 * scale
            painter.drawPolygon(pya.QPolygonF([pya.QPointF(x, y - side), pya.QPointF(x + side, y),
                                               pya.QPointF(x, y + side), pya.QPointF(x - side, y)]))
        else:
            side = 4.5 * scale
            painter.setPen(pen(ink, 2.5))
            painter.drawLine(pya.QPointF(x - side, y - side), pya.QPointF(x + side, y + side))
            painter.drawLine(pya.QPointF(x - side, y + side), pya.QPointF(x + side, y - side))

    def dashed(width):
        line = pen(FLIGHT, width)
        line.setDashPattern([4.0, 3.0])
        return line

    def nets_on(panel, width):
        painter.setBrush(pya.QBrush())
        painter.setPen(dashed(width))
        for x0, y0, x1, y1 in flights:
            painter.drawLine(pya.QPointF(panel.x(x0), panel.y(y0)), pya.QPointF(panel.x(x1), panel.y(y1)))
        paint = colour(WIRE)
        paint.setAlphaF(0.75)
        painter.setPen(pya.QPen(pya.QBrush(paint), width))
        for x0, y0, x1, y1 in wires:
            if x1 - x0 >= y1 - y0:
                middle = panel.y((y0 + y1) / 2)
                painter.drawLine(pya.QPointF(panel.x(x0), middle), pya.QPointF(panel.x(x1), middle))
            else:
                middle = panel.x((x0 + x1) / 2)
                painter.drawLine(pya.QPointF(middle, panel.y(y0)), pya.QPointF(middle, panel.y(y1)))

    # ------------------------------------------------------------------------
    # Panel A, the die
    # ------------------------------------------------------------------------
    panel = Panel(page, 20, 112, 1060, die)
    panel.title("A  New cells over the die, units tinted for orientation")
    panel.clip()
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    for unit, column, row in regions:
        x0 = die[0] + column * size
        y0 = die[1] + row * size
        painter.fillRect(panel.rect(x0, y0, x0 + size, y0 + size), colour(pale(UNIT_TINTS[unit][0], 0.22)))
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    panel.macros(macros, fill="#e4e4e4", ink="#a0a0a0", masters=False, size=10)
    nets_on(panel, 0.8)
    for group, _, ink, _ in GROUPS:
        for name, master, *box in members[group]:
            painter.fillRect(panel.rect(*box, minimum=2.0), colour(ink))
    for group, _, _, _ in GROUPS:
        for name, master, *box in members[group]:
            marker(panel.x((box[0] + box[2]) / 2), panel.y((box[1] + box[3]) / 2), group)
    for name, master, *box in members["flop"]:
        page.text(panel.x(box[2]) + 9, panel.y((box[1] + box[3]) / 2) + 5, short(name),
                  size=13, bold=True, halo=True)
    for name, master, *box in members["enable"]:
        page.text(panel.x(box[2]) + 7, panel.y(box[1]) + 14, f"buf {name.rsplit('_', 1)[-1]}",
                  size=11, ink=inks["enable"], halo=True)

    # The inset keeps the aspect of its panel
    inset_width, inset_height = 470, 440
    if window:
        middle_x = (window[0] + window[2]) / 2
        middle_y = (window[1] + window[3]) / 2
        span_x = max(window[2] - window[0] + 6.0, 24.0, (window[3] - window[1] + 6.0) * inset_width / inset_height)
        span_y = span_x * inset_height / inset_width
        left = min(max(middle_x - span_x / 2, die[0]), die[2] - span_x)
        bottom = min(max(middle_y - span_y / 2, die[1]), die[3] - span_y)
        window = [left, bottom, left + span_x, bottom + span_y]
        painter.setPen(pen("#000000", 1.5))
        painter.setBrush(pya.QBrush())
        painter.drawRect(panel.rect(*window))
        page.text(panel.x(window[2]) + 5, panel.y(window[3]) + 4, "B", size=14, bold=True, halo=True)
    panel.clip(False)
    panel.frame()
    panel.scale_bar(50, 10)

    # ------------------------------------------------------------------------
    # Legend
    # ------------------------------------------------------------------------
    left = 1110
    right = 1580
    page.text(left, 104, "New cells by group", size=15, bold=True)
    page.text(right, 104, "cells", size=13, ink=GREY, align="right")
    y = 132
    for group in ["gate", "enable", "flop", "logic", "other"]:
        label = next(text for name, _, _, text in GROUPS if name == group)
        marker(left + 8, y - 5, group)
        page.text(left + 26, y, label, size=13)
        page.text(right, y, f"{len(members[group])}", size=13, align="right")
        y += 25
    page.text(left + 26, y, "All new cells", size=13, bold=True)
    page.text(right, y, f"{len(added)}", size=13, bold=True, align="right")

    y += 40
    page.text(left, y, "Nets touching a new cell", size=15, bold=True)
    page.text(right, y, "nets", size=13, ink=GREY, align="right")
    y += 28
    painter.setPen(pen(WIRE, 1.5))
    painter.drawLine(pya.QPointF(left, y - 5), pya.QPointF(left + 18, y - 5))
    page.text(left + 26, y, f"Routed wires without vias, {len(wires):,} segments", size=13)
    page.text(right, y, f"{states['routed']}", size=13, align="right")
    y += 25
    painter.setPen(dashed(1.5))
    painter.drawLine(pya.QPointF(left, y - 5), pya.QPointF(left + 18, y - 5))
    page.text(left + 26, y, "Unrouted, fly lines to and from new cells", size=13)
    page.text(right, y, f"{states['unrouted']}", size=13, align="right")
    if states["large"]:
        y += 25
        page.text(left + 26, y, f"Over {LARGEST_NET} pins, not drawn", size=13)
        page.text(right, y, f"{states['large']}", size=13, align="right")

    # ------------------------------------------------------------------------
    # Panel B, the register slave
    # ------------------------------------------------------------------------
    if window:
        inset = Panel(page, left, 420, inset_width, window)
        inset.title("B  Register slave near the south edge")
        inset.clip()
        painter.fillRect(pya.QRectF(inset.left, inset.top, inset.width, inset.height), colour("#ffffff"))
        painter.setPen(pen("#c8c8c8", 0.8))
        for unit, *box in context:
            painter.setBrush(pya.QBrush(colour(pale(UNIT_TINTS[unit][0], 0.30))))
            painter.drawRect(inset.rect(*box))
        nets_on(inset, 1.2)
        shown = []
        for group, _, ink, _ in GROUPS:
            for name, master, *box in members[group]:
                if box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
                    continue
                painter.setPen(pen(INK, 1.2))
                painter.setBrush(pya.QBrush(colour(ink)))
                painter.drawRect(inset.rect(*box, minimum=5.0))
                shown.append((name, box))

        # Labels right of their cells, each moved down past the ones above
        taken = []
        for name, box in sorted(shown, key=lambda item: (-item[1][3], item[1][0])):
            x = inset.x(box[2]) + 4
            y = inset.y(box[3]) + 10
            width = page.text_width(short(name), 12)
            while any(abs(y - other_y) < 14 and x < other_x + other_width and other_x < x + width
                      for other_x, other_y, other_width in taken):
                y += 14
            taken.append((x, y, width))
            page.text(x, y, short(name), size=12, halo=True)
        inset.clip(False)
        inset.frame()
        bar = max(value for value in (1, 2, 5, 10, 20) if value <= (window[2] - window[0]) / 3)
        inset.scale_bar(bar, bar / 2)
        page.text(right, inset.top + inset.height + 22 + 20,
                  f"({window[0]:.1f}, {window[1]:.1f}) to ({window[2]:.1f}, {window[3]:.1f}) um",
                  size=12, ink=GREY, align="right")

    # ------------------------------------------------------------------------
    # Units and notes
    # ------------------------------------------------------------------------
    y = 912
    x = 20
    page.text(x, y, "Units", size=15, bold=True)
    x += 62
    for unit in ["enqueue", "matcher", "arbiter", "sched_out", "ahb_regs", "slot_ctrl", "sram_wrap"]:
        ink, label = UNIT_TINTS[unit]
        page.swatch(x, y - 12, 14, pale(ink, 0.22), edge="#a0a0a0")
        x += 24 + page.text(x + 20, y, label, size=13) + 14
    page.swatch(x, y - 12, 14, "#e4e4e4", edge="#a0a0a0")
    page.text(x + 20, y, f"SRAM macro ({len(macros)})", size=13)

    notes = [
        "New cells are the instances of the final database whose names the start database lacks, fill left out. Cells are 0.2 to 2 um wide,",
        "so in A each is drawn as its box at least 2 px wide under a marker of a few pixels. Routed nets are drawn from their wires; a net",
        "without wires is drawn as fly lines from its driver to each load, wherever one of the two is new. Unit tints in A show the unit",
        f"holding most cell area in each {size:g} um square; in B the old cells are drawn in the same tints, and new cells are named",
        "without their prefix eco_offer_ or u_ahb_regs/." if RELEASE == "1.1" else "without their prefix eco_.",
    ]
    y += 30
    for line in notes:
        page.text(20, y, line, size=13, ink=GREY)
        y += 19

    page.save(png)
    print(f"eco_picture: {png} written")


if odb is not None:
    dump()
else:
    draw()
