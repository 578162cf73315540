# ============================================================================
# exclog.py
# Exception-log drain of the four pools
# ============================================================================

from .session import SessionRestarted, address_of, field_of, field_value

POOLS = 4
DATA0 = {name: field_of("POOL0.EXC_LOG_DATA0", name) for name in ("SEQ", "TAG", "PASS", "SLOT", "NUMBER", "VALID")}
DATA1 = {name: field_of("POOL0.EXC_LOG_DATA1", name) for name in ("FLOW", "NUMBER", "TIMESTAMP")}
COUNT = field_of("POOL0.EXC_LOG_STATUS", "COUNT")
NUMBER_MODULO = 4
IN_FLIGHT = 3
STALL_ROUNDS = 3
POPS = {address_of(f"POOL{pool}.EXC_LOG_POP") for pool in range(POOLS)}


class Record:
    __slots__ = ("pool", "number", "flow", "seq", "tag", "pass_", "slot", "timestamp")

    def __init__(self, pool, first, second):
        self.pool = pool
        self.number = field_value(first, DATA0["NUMBER"])
        self.flow = field_value(second, DATA1["FLOW"])
        self.seq = field_value(first, DATA0["SEQ"])
        self.tag = field_value(first, DATA0["TAG"])
        self.pass_ = field_value(first, DATA0["PASS"])
        self.slot = field_value(first, DATA0["SLOT"])
        self.timestamp = field_value(second, DATA1["TIMESTAMP"])

    def __str__(self):
        return (f"pool{self.pool} number={self.number} flow=0x{self.flow:03x} seq={self.seq} tag={self.tag} "
                f"pass={self.pass_} slot={self.slot} timestamp={self.timestamp}")


class Records(list):
    """Records read, with the count popped by a restart before they were read."""

    lost = 0


def drain(session):
    """Reads and removes every record that the pools held when the drain started."""
    records = Records()
    remaining, numbers = _status(session, range(POOLS))
    stalled = 0
    while any(remaining) and stalled < STALL_ROUNDS:
        before = sum(remaining)
        batch = []
        operations = []
        sent = [min(IN_FLIGHT, count) for count in remaining]
        for pool in range(POOLS):
            for offset in range(sent[pool]):
                number = (numbers[pool] + offset) % NUMBER_MODULO
                batch.append((pool, number, len(operations)))
                operations += [("r", address_of(f"pool{pool}.EXC_LOG_DATA0")),
                               ("r", address_of(f"pool{pool}.EXC_LOG_DATA1")),
                               ("w", address_of(f"pool{pool}.EXC_LOG_POP"), number)]
        try:
            results = session.transact(operations, pipeline=POPS, repeat=False)
            popped = None
        except SessionRestarted as restart:
            results = restart.results
            popped = _popped_after_restart(session, batch)

        resync = set()
        for pool, number, at in batch:
            first, second = results[at], results[at + 1]
            if popped is not None and (number - numbers[pool]) % NUMBER_MODULO >= popped[pool]:
                continue
            remaining[pool] -= 1
            if first is not None and second is not None and _matches(first, second, number):
                records.append(Record(pool, first, second))
            elif popped is not None and (first is None or second is None):
                records.lost += 1
                session.log(f"pool{pool}: record {number} popped without its data responses, counted as lost")
            else:
                # an empty log or a record of another number: that pop removed nothing
                remaining[pool] += 1
                resync.add(pool)
        for pool in range(POOLS):
            numbers[pool] = (numbers[pool] + (sent[pool] if popped is None else popped[pool])) % NUMBER_MODULO
        if resync:
            counts, first_numbers = _status(session, sorted(resync))
            for pool in resync:
                remaining[pool] = min(remaining[pool], counts[pool])
                numbers[pool] = first_numbers[pool]
        stalled = stalled + 1 if sum(remaining) >= before else 0
    if any(remaining):
        session.log(f"exception-log drain stopped with {sum(remaining)} records that never matched their numbers")
    return records


def _status(session, pools):
    addresses = []
    for pool in pools:
        addresses += [f"pool{pool}.EXC_LOG_STATUS", f"pool{pool}.EXC_LOG_DATA0"]
    values = session.read_many(addresses)
    counts, numbers = [0] * POOLS, [0] * POOLS
    for position, pool in enumerate(pools):
        counts[pool] = field_value(values[2 * position], COUNT)
        numbers[pool] = field_value(values[2 * position + 1], DATA0["NUMBER"])
    return counts, numbers


def _matches(first, second, number):
    return (field_value(first, DATA0["VALID"]) and field_value(first, DATA0["NUMBER"]) == number
            and field_value(second, DATA1["NUMBER"]) == number)


def _popped_after_restart(session, batch):
    """Pops that ran in each pool, from the number of its oldest record."""
    sent = {}
    for pool, number, _ in batch:
        sent.setdefault(pool, []).append(number)
    popped = [0] * POOLS
    for pool, numbers in sent.items():
        count, oldest = session.read_many([f"pool{pool}.EXC_LOG_STATUS", f"pool{pool}.EXC_LOG_DATA0"])
        if not field_value(oldest, DATA0["VALID"]):
            popped[pool] = len(numbers)
        else:
            popped[pool] = min((field_value(oldest, DATA0["NUMBER"]) - numbers[0]) % NUMBER_MODULO, len(numbers))
    return popped


def lost(session):
    return session.read_many([f"pool{pool}.EXC_LOG_LOST" for pool in range(POOLS)])
