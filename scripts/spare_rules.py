"""Rules of the spare-cell groups (the specification, section Spare cells), shared by the
script that places the groups and by the floorplan check that holds the layout to them."""
import re

# one group: kind, master and count, all LVT
GROUP_CELLS = (
    ("inv", "INVx1_ASAP7_75t_L", 2),
    ("nand2", "NAND2xp5_ASAP7_75t_L", 2),
    ("nor2", "NOR2xp33_ASAP7_75t_L", 2),
    ("aoi22", "AOI22xp5_ASAP7_75t_L", 1),
    ("oai22", "OAI22xp5_ASAP7_75t_L", 1),
    ("xor2", "XOR2xp5_ASAP7_75t_L", 1),
    ("buf", "BUFx2_ASAP7_75t_L", 1),
    ("flop", "SDFHx1_ASAP7_75t_L", 1),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
)
# the spare clock gate that a pair of neighbouring groups shares, and the OR of the pair's two
# QN that enables it
GATE_MASTER = "ICGx1_ASAP7_75t_L"
ENABLE_MASTER = "OR2x2_ASAP7_75t_L"

# logic inputs on the group's TIELO, outputs open. The flops' D are on the TIEHI and the gate
# opens while either flop of the pair holds 0, so that a gate left open by reset or by a scan
# shift closes on its first functional edge and stays closed.
TIED_LOW = {
    "inv": ("A",), "nand2": ("A", "B"), "nor2": ("A", "B"), "aoi22": ("A1", "A2", "B1", "B2"),
    "oai22": ("A1", "A2", "B1", "B2"), "xor2": ("A", "B"), "buf": ("A",),
}
TIED_HIGH = {"flop": ("D",)}
TIE_OUTPUT = {"tielo": "L", "tiehi": "H"}

# the two rows of a group: the flop, ties, buffer and inverters in the first (with the pair's
# gate where the group holds it), the two-input and complex gates in the second
FIRST_ROW = ("flop_0", "tielo_0", "tiehi_0", "buf_0", "inv_0", "inv_1")
SECOND_ROW = ("nand2_0", "nand2_1", "nor2_0", "nor2_1", "aoi22_0", "oai22_0", "xor2_0")

# every register has a group within FAR_UM; the units where fixes land, and every register in
# a table channel, within NEAR_UM (Manhattan, from the register's centre to the nearest cell
# of the group)
FAR_UM = 25.0
NEAR_UM = 15.0
NEAR_UNITS = (
    ("configuration unit", re.compile(r"^config_unit\.")),
    ("ingress", re.compile(r"^ingress\.")),
    ("egress", re.compile(r"^egress\.")),
    ("split", re.compile(r"^lane_path\[\d+\]\.split\.")),
    ("group gates", re.compile(r"^(main|peak)_group_gate\.")),
)

# no spare cell within this distance of an output register
OUTPUT_KEEPOUT_UM = 1.5
# the two groups that share a gate lie within twice the far radius of each other
MAX_PAIR_UM = 50.0
# the spare cells' area over all groups and gates
MAX_AREA_UM2 = 60.0

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
GATE_NAME = re.compile(r"^spare_gate_(\d+)$")
ENABLE_NAME = re.compile(r"^spare_gate_(\d+)_enable$")
FLOP_PATTERN = re.compile(r"^(DFF|SDF)")


def cell_name(group, kind, index):
    return f"spare_{group:02d}_{kind}_{index}"


def gate_name(pair):
    return f"spare_gate_{pair:02d}"


def enable_name(pair):
    return f"spare_gate_{pair:02d}_enable"


def enable_net(pair):
    return f"spare_enable_{pair:02d}"


def tie_net(group):
    return f"spare_{group:02d}_lo"


def high_net(group):
    return f"spare_{group:02d}_hi"


def flop_net(group):
    return f"spare_{group:02d}_qn"


def gate_net(pair):
    return f"spare_gclk_{pair:02d}"


def masters_of_group():
    return {f"{kind}_{index}": master for kind, master, count in GROUP_CELLS for index in range(count)}


def near_unit(name):
    for unit, pattern in NEAR_UNITS:
        if pattern.search(name):
            return unit
    return None


def table_channels(macros, halo_x, halo_y):
    """The channels between neighbouring tables: (x1, y1, x2, y2) in um, between the halos and
    below the tables' top. macros holds (x1, y1, x2, y2) boxes of the tables in um."""
    boxes = sorted(macros)
    top = max(box[3] for box in boxes) + halo_y
    channels = []
    for left, right in zip(boxes, boxes[1:]):
        gap = right[0] - left[2]
        if gap > 2 * halo_x + 1e-6:
            channels.append((left[2] + halo_x, 0.0, right[0] - halo_x, top))
    return channels


def channel_of(x, y, channels):
    for index, (x1, y1, x2, y2) in enumerate(channels):
        if x1 <= x <= x2 and y1 <= y <= y2:
            return index
    return None


def radius_of(name, x, y, channels):
    """The rule that binds a register, as (radius in um, reason)."""
    unit = near_unit(name)
    if unit:
        return NEAR_UM, unit
    channel = channel_of(x, y, channels)
    if channel is not None:
        return NEAR_UM, f"table channel {channel}"
    return FAR_UM, "register"


def box_distance(x, y, box):
    """Manhattan distance from a point to a box (x1, y1, x2, y2)."""
    x1, y1, x2, y2 = box
    return max(x1 - x, 0.0, x - x2) + max(y1 - y, 0.0, y - y2)
