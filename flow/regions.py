# ============================================================================
# regions.py
# Placement regions of the floorplan for nextpnr
# ============================================================================

# ----------------------------------------------------------------------------
# Lanes and bands
# ----------------------------------------------------------------------------
# Tile X grows to the right and Y downwards, and every rectangle is inclusive.
# Pool k and reorder point k share lane k, pools above the crossbar strip and
# reorder points below it, so a pool head of pass r runs straight down its
# own lane or sideways across the strip to reorder point r.
LANES = [(18, 44), (45, 71), (72, 98), (99, 124)]

TOP_BAND  = (2, 33)
POOL_BAND = (34, 51)
XBAR_BAND = (50, 57)
RP_BAND   = (58, 93)

# name, (x0, y0, x1, y1), cell-name prefixes
REGIONS = [
    ("mac0",      (2, 2, 17, 45),                          ["g_mac[0]."]),
    ("mac1",      (2, 46, 17, 93),                         ["g_mac[1]."]),
    ("sdram_a",   (18, 2, 112, 13),                        ["u_pbuf.g_device[0]."]),
    ("sdram_b",   (108, 14, 124, 93),                      ["u_pbuf.g_device[1]."]),
    ("usb",       (100, 26, 124, 50),                      ["u_usb."]),
    ("buffer",    (64, TOP_BAND[0], 124, TOP_BAND[1]),     ["u_pbuf."]),
    ("flows",     (18, TOP_BAND[0], 66, TOP_BAND[1]),      ["u_core.u_flowtable.", "u_core.g_ingress[",
                                                            "u_core.u_ingress_csr.", "u_core.u_regbus."]),
    ("xbar",      (18, XBAR_BAND[0], 124, XBAR_BAND[1]),   ["u_core.u_xbar."]),
    ("egress",    (90, RP_BAND[0], 124, RP_BAND[1]),       ["u_core.u_egress."]),
    ("trace",     (18, RP_BAND[0], 89, RP_BAND[1]),        ["u_core.u_trace."]),
]

for index, (x0, x1) in enumerate(LANES):
    REGIONS.append((f"pool{index}", (x0, POOL_BAND[0], x1, POOL_BAND[1]),
                    [f"u_core.g_pool[{index}]."]))
    REGIONS.append((f"reorder{index}", (x0, RP_BAND[0], x1, RP_BAND[1]),
                    [f"u_core.g_reorder[{index}]."]))

# I/O cells are fixed by the LPF, so only fabric cells are constrained.
PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}
COUNTED = ("TRELLIS_COMB", "DP16KD")


class FloorplanError(Exception):
    pass


def region_of(name):
    best = None
    for region in REGIONS:
        for prefix in region[2]:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (region[0], len(prefix))
    return best[0] if best else None


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# ----------------------------------------------------------------------------
# Capacity of each rectangle
# ----------------------------------------------------------------------------
capacity = {name: {kind: 0 for kind in COUNTED} for name, _, _ in REGIONS}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind not in COUNTED:
        continue
    loc = ctx.getBelLocation(bel)
    for name, box, _ in REGIONS:
        if inside(box, loc.x, loc.y):
            capacity[name][kind] += 1

# ----------------------------------------------------------------------------
# Constrain cells
# ----------------------------------------------------------------------------
for name, (x0, y0, x1, y1), _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# A carry chain and every flip-flop packed with one of its LUTs form one
# cluster, which must not straddle two regions. nextpnr adds unnamed cells at
# the ends of a chain, so the whole chain takes the region of its named cells,
# and a flip-flop fed on DI follows the LUT that drives it.
def find(chain_root, name):
    while chain_root[name] != name:
        chain_root[name] = chain_root[chain_root[name]]
        name = chain_root[name]
    return name


chain_root = {}
for cell_name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_COMB":
        continue
    name = str(cell_name)
    chain_root.setdefault(name, name)
    for port_name, port in cell.ports:
        if str(port_name) != "FCO" or port.net is None:
            continue
        for user in port.net.users:
            if str(user.port) == "FCI":
                other = str(user.cell.name)
                chain_root.setdefault(other, other)
                chain_root[find(chain_root, other)] = find(chain_root, name)

chain_region = {}
for name in chain_root:
    region = region_of(name)
    if region is not None:
        chain_region.setdefault(find(chain_root, name), region)


def comb_region(name):
    return chain_region.get(find(chain_root, name)) if name in chain_root else region_of(name)


def cell_region(cell_name, cell):
    kind = str(cell.type)
    if kind == "TRELLIS_COMB":
        return comb_region(str(cell_name))
    if kind == "TRELLIS_FF":
        for port_name, port in cell.ports:
            if str(port_name) == "DI" and port.net is not None:
                driver = port.net.driver.cell
                if driver is not None and str(driver.type) == "TRELLIS_COMB":
                    return comb_region(str(driver.name))
    return region_of(str(cell_name))


demand = {name: {kind: 0 for kind in COUNTED} for name, _, _ in REGIONS}
constrained = {name: 0 for name, _, _ in REGIONS}
for cell_name, cell in ctx.cells:
    kind = str(cell.type)
    if kind not in PLACEABLE:
        continue
    region = cell_region(cell_name, cell)
    if region is None:
        continue
    ctx.constrainCellToRegion(cell_name, region)
    constrained[region] += 1
    if kind in demand[region]:
        demand[region][kind] += 1

# ----------------------------------------------------------------------------
# Report and checks
# ----------------------------------------------------------------------------
# A region that matches no cell means the netlist was renamed, and a region
# over its capacity cannot be legalised, so both stop the run here.
print("regions.py: region      cells    LUT used/sites    EBR used/sites")
errors = []
for name, box, prefixes in REGIONS:
    luts = demand[name]["TRELLIS_COMB"], capacity[name]["TRELLIS_COMB"]
    ebrs = demand[name]["DP16KD"], capacity[name]["DP16KD"]
    fill = 100.0 * luts[0] / luts[1] if luts[1] else 0.0
    print(f"regions.py: {name:10} {constrained[name]:6} {luts[0]:7}/{luts[1]:<6} {fill:5.1f}%"
          f" {ebrs[0]:5}/{ebrs[1]}")
    if constrained[name] == 0:
        errors.append(f"region {name} matches no cell (prefixes {', '.join(prefixes)})")
    for kind in COUNTED:
        if demand[name][kind] > capacity[name][kind]:
            errors.append(f"region {name} holds {demand[name][kind]} {kind} cells in "
                          f"{capacity[name][kind]} sites")
if errors:
    raise FloorplanError("; ".join(errors))
