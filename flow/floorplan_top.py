# Floorplan of the full chip for nextpnr-ecp5 (--pre-place)
# EBRs are fixed. The buffer banks take the two middle EBR rows, in the order of the
# buffer's out-of-context floorplan, the receive FIFOs the left ends of the outer rows next to
# their banks, and each egress FIFO the right end of the outer row on its bank's side.
# Regions on the buffer registers left no legal placement in the full chip (the heap
# placer gave up on a bank's write-data register, and strict legalisation in the static placer
# ran for half an hour without an end), so the buffer logic is left to the placer.
# Each port engine and each link's core side gets a loose region instead (see below).
import re

BUFFER_ROWS = [46, 70]
BANKS_PER_ROW = 6
UPPER_ROW = 22
LOWER_ROW = 82

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        sites.setdefault(loc.y, []).append((loc.x, bel))
for row in sites.values():
    row.sort()


def bank_site(bank, ebr):
    row = sites[BUFFER_ROWS[bank // BANKS_PER_ROW]]
    return row[(bank % BANKS_PER_ROW) * 8 + ebr][1]


# receive FIFOs: MAC A (bank 7, upper left) and MAC B (bank 6, lower left)
def receive_site(device, port, kind, ebr):
    row = sites[UPPER_ROW if device == "a" else LOWER_ROW]
    return row[port * 2 + (kind == "pay")][1] if ebr == 0 else None


# egress FIFOs: link 0 (bank 3, lower right) and link 1 (bank 2, upper right)
def egress_site(link, ebr):
    row = sites[LOWER_ROW if link == 0 else UPPER_ROW]
    return row[len(row) - 2 + ebr][1]


fixed = {}
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    bel = None
    match = re.match(r"buffer\.g_bank\[(\d+)\]\.u_ram\.mem\.0\.(\d+)$", name)
    if match:
        bel = bank_site(int(match.group(1)), int(match.group(2)))
    match = re.match(r"rx_([ab])\.g_port\[(\d)\]\.(hdr|pay)_fifo\.mem\.0\.(\d+)$", name)
    if match:
        bel = receive_site(match.group(1), int(match.group(2)), match.group(3), int(match.group(4)))
    match = re.match(r"egr\.link\[(\d)\]\.egress_fifo\.mem\.0\.(\d+)$", name)
    if match:
        bel = egress_site(int(match.group(1)), int(match.group(2)))
    if bel is not None:
        cell.setAttr("BEL", bel)
        fixed[name] = bel

if len(set(fixed.values())) != len(fixed):
    raise RuntimeError("two EBRs fixed on one site")
print("floorplan: %d EBRs fixed" % len(fixed))
if len(fixed) != 116:
    raise RuntimeError("expected 116 fixed EBRs (96 buffer, 16 receive FIFO, 4 egress FIFO), found %d"
                       % len(fixed))

# Loose regions for the logic. The static placer solves without them and only its
# legaliser and the refinement after it keep a cell inside, so each box lies where the
# unconstrained placement already put most of that logic, and holds about twice its area.
# Port engines of MAC A sit in two boxes side by side above the middle of the buffer
# rows and those of MAC B below, between their receive FIFOs at the left edge and the
# buffer's write port. The shared part of the write engine (arbiters, write-state RAM
# registers, output queues) stays between the engines and the banks. Each link's core
# side moves toward its egress FIFO at the right end of its outer row.
ENGINE_COLUMNS = [(30, 52), (50, 72)]
ENGINE_ROWS = [(32, 47), (45, 58), (58, 71), (69, 84)]
REGIONS = {"write_engine": (24, 40, 80, 84),
           "link0_core": (82, 56, 114, 86),
           "link1_core": (82, 26, 114, 60)}
for port in range(8):
    x0, x1 = ENGINE_COLUMNS[port % 2]
    y0, y1 = ENGINE_ROWS[port // 2]
    REGIONS["engine%d" % port] = (x0, y0, x1, y1)
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# block RAMs inside these units are left free, because the EBR rows they could use are
# nearly full
constrained = {}
for name, cell in ctx.cells:
    if cell.type == "DP16KD" or name in fixed:
        continue
    region = None
    match = re.match(r"core\.write_engine\.port\[(\d)\]\.", name)
    if match:
        region = "engine" + match.group(1)
    elif name.startswith("core.write_engine."):
        region = "write_engine"
    match = re.match(r"egr\.link\[(\d)\]\.core_side\.", name)
    if match:
        region = "link%s_core" % match.group(1)
    if region is not None:
        ctx.constrainCellToRegion(name, region)
        constrained[region] = constrained.get(region, 0) + 1

print("floorplan: " + ", ".join("%s %d cells" % (region, constrained.get(region, 0)) for region in sorted(REGIONS)))
for region in REGIONS:
    if constrained.get(region, 0) < 500:
        raise RuntimeError("region %s holds only %d cells, the instance names have changed"
                           % (region, constrained.get(region, 0)))
