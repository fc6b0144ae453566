# Floorplan of the full chip for nextpnr-ecp5 (--pre-place)
# Only EBRs are fixed. The buffer banks take the two middle EBR rows, in the order of the
# buffer's out-of-context floorplan, the receive FIFOs the left ends of the outer rows next to
# their banks, and each egress FIFO the right end of the outer row on its bank's side.
# Regions on the logic left no legal placement in the full chip, so the logic is left to the
# placer. On the buffer registers the heap placer gave up on a bank's write-data register, and
# strict legalisation in the static placer ran for half an hour without an end. Loose regions
# of about twice their area for each port engine, the shared write engine and each link's core
# side did not legalise in 9 minutes either, because the static placer solves without them
# and its legaliser searches outward from the solved position, ripping up cells it has placed.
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
