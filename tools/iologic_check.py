#!/usr/bin/env python3
# ============================================================================
# iologic_check.py
# Pin registers and input delays in the I/O logic
# ============================================================================
"""Check that every bit of the named top-level ports has its registers and its
input delay in the I/O logic beside its pad. The netlist is either one written
by nextpnr-ecp5 with --write after packing or routing, or the JSON netlist of
synth_ecp5 before placement.

Each rule is PORT_REGEX=FEATURE[,FEATURE...], with the features
  out      output register in the I/O logic
  tri      tristate register in the I/O logic
  in       input register in the I/O logic
  iddr     IDDRX1F in the I/O logic, rising-edge output used
  fall     IDDRX1F in the I/O logic, falling-edge output used
  oddr     ODDRX1F in the I/O logic
  delay=N  input delay programmed with N taps (the load value of a DELAYF)
  stepped  input delay is a DELAYF with LOADN, MOVE and DIRECTION driven
           by logic rather than constants

After packing, the delay is read from DELAY.DEL_VALUE, the word that reaches
the bitstream, because a DELAYG mode name alone does not set it. Before
placement it is the DEL_VALUE of the DELAYG or DELAYF on the pad's input,
which nextpnr copies, and the registers are the cells that synth_ecp5 marked
for the I/O logic and that connect to the pad without other logic. The last line is the
usual N passed, N failed count over the pins checked."""

import json
import re
import sys

IO_PRIMITIVES = {"OFS1P3DX", "OFS1P3BX", "OFS1P3IX", "OFS1P3JX", "IFS1P3DX", "IFS1P3BX",
                 "IFS1P3IX", "IFS1P3JX", "IDDRX1F", "ODDRX1F", "DELAYG", "DELAYF"}
FEATURES = {"out", "tri", "in", "iddr", "fall", "oddr", "delay", "stepped"}
DELAY_CELLS = ("DELAYG", "DELAYF")
STEP_PORTS = ("LOADN", "MOVE", "DIRECTION")
CONSTANT_CELLS = ("$PACKER_VCC", "$PACKER_GND")


class NetlistError(Exception):
    pass


def parse_rule(text):
    if "=" not in text:
        raise ValueError(f"rule {text!r} has no '='")
    pattern, features = text.split("=", 1)
    wanted = {}
    for item in features.split(","):
        name, _, value = item.partition("=")
        if name not in FEATURES:
            raise ValueError(f"rule {text!r}: unknown feature {name!r}")
        if name == "delay":
            if not value.isdigit() or int(value) > 127:
                raise ValueError(f"rule {text!r}: delay needs a tap count 0..127")
            wanted[name] = int(value)
        else:
            wanted[name] = True
    return re.compile(pattern), wanted


def word(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    return int(text, 2) if text and set(text) <= set("01") else None


def load_top(path):
    try:
        netlist = json.load(open(path))
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = netlist.get("modules", {})
    if len(modules) == 1:
        return next(iter(modules.values()))
    tops = [module for module in modules.values()
            if word(module.get("attributes", {}).get("top")) == 1]
    if len(tops) != 1:
        raise NetlistError(f"{path}: expected one top module")
    return tops[0]


# ----------------------------------------------------------------------------
# Packed or routed netlist
# ----------------------------------------------------------------------------
def packed_problems(logic, wanted, drivers):
    parameters = logic["parameters"]
    mode = parameters.get("MODE", "")
    connected = {port for port, bits in logic["connections"].items() if bits}
    found = []
    if wanted.get("out") and parameters.get("OUTREG.OUTREGMODE") != "FF":
        found.append("output register not in the I/O logic")
    if wanted.get("tri") and parameters.get("TSREG.OUTREGMODE") != "FF":
        found.append("tristate register not in the I/O logic")
    if wanted.get("in") and parameters.get("FF.INREGMODE") != "FF":
        found.append("input register not in the I/O logic")
    if wanted.get("iddr") and ("IDDRX1" not in mode or "RXDATA0" not in connected):
        found.append(f"mode {mode}, no IDDRX1F")
    if wanted.get("fall") and ("IDDRX1" not in mode or "RXDATA1" not in connected):
        found.append(f"mode {mode}, no falling-edge IDDRX1F output")
    if wanted.get("oddr") and "ODDRX1" not in mode:
        found.append(f"mode {mode}, no ODDRX1F")
    if "delay" in wanted:
        taps = word(parameters.get("DELAY.DEL_VALUE", "0"))
        if taps != wanted["delay"]:
            found.append(f"input delay {taps} taps, not {wanted['delay']}")
    if wanted.get("stepped"):
        missing = [port for port in STEP_PORTS if port not in connected]
        if missing:
            found.append(f"input delay without {', '.join(missing)}")
        # The packer ties an unused or constant control to its own VCC or GND
        # cell, so a connection alone does not show that logic drives it.
        for port in STEP_PORTS:
            bits = logic["connections"].get(port, [])
            if port in connected and drivers.get(bits[0], "") in CONSTANT_CELLS:
                found.append(f"input delay {port} tied to {drivers[bits[0]]}")
    return found


def check_packed(top, rules):
    cells = top["cells"]
    pads = {}
    drivers = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pads[bit] = name
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = name

    def problems(bit, wanted):
        pad = pads.get(bit)
        if pad is None:
            return ["no pad"]
        logic = cells.get(f"{pad}$IOL")
        if logic is None:
            return ["no I/O logic"]
        return packed_problems(logic, wanted, drivers)

    lines, passed, failed = each_bit(top, rules, problems)
    for name, cell in sorted(cells.items()):
        if cell["type"] in IO_PRIMITIVES:
            lines.append(f"{name}: {cell['type']} left outside the I/O logic")
            failed += 1
    return lines, passed, failed


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
# Output and input ports without a TRELLIS_IO connect straight to their cells,
# because nextpnr adds those pads itself.
def check_synthesized(top, rules):
    cells = top["cells"]
    drivers = {}
    loads = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, port)
                else:
                    loads.setdefault(bit, []).append((name, port))

    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pads[bit] = cell

    def net(cell, port):
        bits = cell["connections"].get(port, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def io_register(name, direction):
        cell = cells[name]
        if cell["type"] == "TRELLIS_FF":
            return cell.get("attributes", {}).get("ioff_dir") == direction
        prefix = "OFS1P3" if direction == "output" else "IFS1P3"
        return cell["type"].startswith(prefix)

    def problems(bit, wanted):
        pad = pads.get(bit)
        if pad is not None:
            out_net, tri_net, in_net = net(pad, "I"), net(pad, "T"), net(pad, "O")
        else:
            out_net = tri_net = in_net = bit

        found = []
        driver = drivers.get(out_net)
        if wanted.get("out") and not (driver and driver[1] == "Q" and io_register(driver[0], "output")):
            found.append("output register not at the pad")
        if wanted.get("oddr") and not (driver and cells[driver[0]]["type"] == "ODDRX1F"):
            found.append("no ODDRX1F at the pad")
        tristate = drivers.get(tri_net) if pad is not None else None
        if wanted.get("tri") and not (tristate and tristate[1] == "Q" and io_register(tristate[0], "output")):
            found.append("tristate register not at the pad")

        delays = [name for name, port in loads.get(in_net, [])
                  if cells[name]["type"] in DELAY_CELLS and port == "A"]
        if "delay" in wanted or "stepped" in wanted:
            if len(delays) != 1:
                found.append(f"{len(delays)} delay cells on the pad input, not 1")
            else:
                parameters = cells[delays[0]]["parameters"]
                mode = parameters.get("DEL_MODE", "USER_DEFINED")
                taps = word(parameters.get("DEL_VALUE", "0"))
                if mode != "USER_DEFINED":
                    found.append(f"input delay in mode {mode}, not USER_DEFINED")
                if "delay" in wanted and taps != wanted["delay"]:
                    found.append(f"input delay {taps} taps, not {wanted['delay']}")
                if wanted.get("stepped"):
                    delay = cells[delays[0]]
                    if delay["type"] != "DELAYF":
                        found.append(f"input delay is a {delay['type']}, not a DELAYF")
                    for port in STEP_PORTS:
                        bit = net(delay, port)
                        if bit is None or bit not in drivers:
                            found.append(f"input delay {port} not driven by logic")

        sampled = in_net
        if len(delays) == 1:
            sampled = net(cells[delays[0]], "Z")
        registers = [(name, port) for name, port in loads.get(sampled, [])]
        if wanted.get("in") and not any(port == "DI" and io_register(name, "input")
                                        or cells[name]["type"].startswith("IFS1P3") and port == "D"
                                        for name, port in registers):
            found.append("input register not at the pad")
        for feature, output in (("iddr", "Q0"), ("fall", "Q1")):
            if not wanted.get(feature):
                continue
            iddr = [name for name, port in registers
                    if cells[name]["type"] == "IDDRX1F" and port == "D"]
            if not iddr or net(cells[iddr[0]], output) not in loads:
                found.append(f"no IDDRX1F at the pad with {output} used")
        return found

    return each_bit(top, rules, problems)


# ----------------------------------------------------------------------------
# Rules over port bits
# ----------------------------------------------------------------------------
def each_bit(top, rules, problems):
    ports = top["ports"]
    lines = []
    passed = failed = 0
    for pattern, wanted in rules:
        matched = [port for port in sorted(ports) if pattern.fullmatch(port)]
        if not matched:
            lines.append(f"{pattern.pattern}: no such port")
            failed += 1
            continue
        for port in matched:
            bits = ports[port]["bits"]
            for index, bit in enumerate(bits):
                label = f"{port}[{index}]" if len(bits) > 1 else port
                found = problems(bit, wanted)
                lines.extend(f"{label}: {problem}" for problem in found)
                failed += bool(found)
                passed += not found
    return lines, passed, failed


def check(path, rules):
    """Return the problem lines and the passed and failed pin counts, and
    whether the netlist had been packed."""
    top = load_top(path)
    packed = any(cell["type"] in ("IOLOGIC", "SIOLOGIC") for cell in top["cells"].values())
    if packed:
        lines, passed, failed = check_packed(top, rules)
    else:
        lines, passed, failed = check_synthesized(top, rules)
    return lines, passed, failed, packed


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: iologic_check.py NETLIST.json PORT_REGEX=FEATURE[,FEATURE...] ...")
    try:
        rules = [parse_rule(text) for text in sys.argv[2:]]
        lines, passed, failed, _ = check(sys.argv[1], rules)
    except (ValueError, NetlistError) as error:
        sys.exit(f"iologic_check.py: {error}")
    for line in lines:
        print(line)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
