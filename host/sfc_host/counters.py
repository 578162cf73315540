# ============================================================================
# counters.py
# Counter dumps and rates in device time
# ============================================================================

from . import regmap
from .session import CYCLE_HI, CYCLE_LO, NOMINAL_HZ

SATURATED = 0xFFFFFFFF
SKIPPED = ("GLOBAL.RESET_REQ", ".EXC_LOG_POP", "TRACE.READ_DATA")
DUMPED = tuple(register for register in regmap.REGISTERS
               if not any(register.name == skip or register.name.endswith(skip) or register.name.startswith(skip)
                          for skip in SKIPPED))


def is_counter(register):
    return (len(register.fields) == 1 and register.fields[0].access == "RO"
            and (register.fields[0].high, register.fields[0].low) == (31, 0))


COUNTERS = {register.address for register in DUMPED if is_counter(register)}


class Dump:
    def __init__(self, before, after, values):
        self.before = before
        self.after = after
        self.values = values

    @property
    def cycle(self):
        return (self.before + self.after) // 2


class Rate:
    def __init__(self, register, value, difference, rate, state):
        self.register = register
        self.value = value
        self.difference = difference
        self.rate = rate
        self.state = state


def dump(session):
    """Every readable register without a read effect, between two cycle readings."""
    addresses = [CYCLE_LO, CYCLE_HI] + [register.address for register in DUMPED] + [CYCLE_LO, CYCLE_HI]
    values = session.read_many(addresses)
    before = values[1] << 32 | values[0]
    after = values[-1] << 32 | values[-2]
    session.sample_cycles(after)
    return Dump(before, after, dict(zip(addresses[2:-2], values[2:-2])))


def rates(first, second):
    """Difference and rate a second of every register from one dump to the next."""
    cycles = second.cycle - first.cycle
    result = []
    for register in DUMPED:
        old, new = first.values[register.address], second.values[register.address]
        difference = new - old
        state = ""
        rate = None
        if register.address in COUNTERS:
            if new == SATURATED:
                state = "saturated"
            elif difference < 0:
                state = "cleared"
            elif cycles > 0:
                rate = difference * NOMINAL_HZ / cycles
        result.append(Rate(register, new, difference, rate, state))
    return result


def format_line(register, value, difference=None, rate=None, state=""):
    text = f"0x{register.address:04X}  {register.name:<28} 0x{value:08X}"
    if state:
        return f"{text}  {state}"
    if difference is not None:
        text += f"  {difference:>+12}"
        text += f"  {rate:>14.1f}/s" if rate is not None else f"  {'-':>14}"
    return text
