# ============================================================================
# exclog.py
# Exception-log drain of the four pools
# ============================================================================

from .session import field_of, field_value

POOLS = 4
DATA0 = {name: field_of("POOL0.EXC_LOG_DATA0", name) for name in ("SEQ", "TAG", "PASS", "SLOT", "NUMBER", "VALID")}
DATA1 = {name: field_of("POOL0.EXC_LOG_DATA1", name) for name in ("FLOW", "NUMBER", "TIMESTAMP")}
COUNT = field_of("POOL0.EXC_LOG_STATUS", "COUNT")
NUMBER_MODULO = 4
RETRIES = 3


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


def drain(session):
    """Reads and removes every record the pools held when the drain started."""
    addresses = []
    for pool in range(POOLS):
        addresses += [f"pool{pool}.EXC_LOG_STATUS", f"pool{pool}.EXC_LOG_DATA0"]
    values = session.read_many(addresses)
    records = []
    for pool in range(POOLS):
        count = field_value(values[2 * pool], COUNT)
        number = field_value(values[2 * pool + 1], DATA0["NUMBER"])
        for _ in range(count):
            record = _take(session, pool, number)
            if record is None:
                break
            records.append(record)
            number = (record.number + 1) % NUMBER_MODULO
    return records


def _take(session, pool, number):
    # A record whose two numbers differ is read again, since a pop of another
    # host session may have landed between the two reads.
    for _ in range(RETRIES):
        first, second = session.read_many([f"pool{pool}.EXC_LOG_DATA0", f"pool{pool}.EXC_LOG_DATA1"])
        if not field_value(first, DATA0["VALID"]):
            return None
        if field_value(first, DATA0["NUMBER"]) == field_value(second, DATA1["NUMBER"]):
            break
    else:
        return None
    record = Record(pool, first, second)
    if record.number != number:
        session.log(f"pool{pool}: oldest record is number {record.number}, expected {number}")
    session.write(f"pool{pool}.EXC_LOG_POP", record.number)
    return record


def lost(session):
    return session.read_many([f"pool{pool}.EXC_LOG_LOST" for pool in range(POOLS)])
