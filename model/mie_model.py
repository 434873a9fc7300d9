"""Reference model of Sassafras-MIE: the keyed MAC, the version rules and the table tree.

The permutation is Ascon p from Ascon v1.2, Submission to NIST, section 2.6.
Run this file to execute the self-test.
"""

MASK64 = (1 << 64) - 1

SECTOR_IV = 0x80400C0C00000001
NODE_IV = 0x80400C0C00000002

ROUND_CONSTANTS = [0xF0 - 0x0F * r for r in range(12)]

LEVELS = 10
REGION_BITS = 20

OK = 0
FAIL = 1
RANGE = 2
REFUSED = 3

OP_WRITE = 0
OP_READ = 1
OP_ADVANCE = 2
OP_RESERVED = 3


def rotate_right(x, n):
    return ((x >> n) | (x << (64 - n))) & MASK64


def ascon_round(state, constant):
    x0, x1, x2, x3, x4 = state

    # constant addition
    x2 ^= constant

    # substitution layer
    x0 ^= x4
    x4 ^= x3
    x2 ^= x1
    t0 = ~x0 & x1
    t1 = ~x1 & x2
    t2 = ~x2 & x3
    t3 = ~x3 & x4
    t4 = ~x4 & x0
    x0 ^= t1
    x1 ^= t2
    x2 ^= t3
    x3 ^= t4
    x4 ^= t0
    x1 ^= x0
    x0 ^= x4
    x3 ^= x2
    x2 = ~x2
    x0 &= MASK64
    x1 &= MASK64
    x2 &= MASK64
    x3 &= MASK64
    x4 &= MASK64

    # linear layer
    x0 ^= rotate_right(x0, 19) ^ rotate_right(x0, 28)
    x1 ^= rotate_right(x1, 61) ^ rotate_right(x1, 39)
    x2 ^= rotate_right(x2, 1) ^ rotate_right(x2, 6)
    x3 ^= rotate_right(x3, 10) ^ rotate_right(x3, 17)
    x4 ^= rotate_right(x4, 7) ^ rotate_right(x4, 41)
    return [x0, x1, x2, x3, x4]


def permutation(state, rounds=12):
    state = list(state)
    for constant in ROUND_CONSTANTS[12 - rounds:]:
        state = ascon_round(state, constant)
    return state


def split_words(value, count=4):
    return [(value >> (64 * i)) & MASK64 for i in range(count)]


def join_words(words):
    value = 0
    for i, word in enumerate(words):
        value |= (word & MASK64) << (64 * i)
    return value


def keyed_mac(iv, key, word3, word4, data):
    state = [iv, (key >> 64) & MASK64, key & MASK64, word3 & MASK64, word4 & MASK64]
    state = permutation(state)
    words = split_words(data)
    for i in range(4):
        state[i] ^= words[i]
    state[4] ^= 1
    state = permutation(state)
    return state[0]


def sector_mac(key, address, version, data):
    return keyed_mac(SECTOR_IV, key, address, version, data)


def node_mac(key, number, words):
    mac = keyed_mac(NODE_IV, key, number, 0, join_words(words))
    return mac if mac != 0 else 1


# Ascon-Hash, used only to check the permutation against published values

HASH_IV = 0x00400C0000000100


def ascon_hash(message):
    state = permutation([HASH_IV, 0, 0, 0, 0])
    padded = message + b"\x80" + b"\x00" * (7 - len(message) % 8)
    for offset in range(0, len(padded), 8):
        state[0] ^= int.from_bytes(padded[offset:offset + 8], "big")
        state = permutation(state)
    digest = b""
    for block in range(4):
        digest += state[0].to_bytes(8, "big")
        if block < 3:
            state = permutation(state)
    return digest


# Table tree

def level_offset(level):
    return sum(1 << (18 - 2 * lower) for lower in range(level))


def node_number(level, index):
    return level_offset(level) + index


def path_nodes(region):
    """(level, index, word on the path) from leaf to top for a region."""
    path = []
    for level in range(LEVELS):
        index = region >> (2 * level + 2)
        slot = (region >> (2 * level)) & 3
        path.append((level, index, slot))
    return path


def region_of(address):
    return (address >> 12) & ((1 << REGION_BITS) - 1)


class IntegrityError(Exception):
    pass


class VersionTable:
    """The version table in DRAM and the on-chip root."""

    def __init__(self, key, base=0):
        self.key = key
        self.base = base
        self.nodes = {}
        self.root = 0

    def read(self, number):
        return list(self.nodes.get(number, [0, 0, 0, 0]))

    def write(self, number, words):
        self.nodes[number] = list(words)

    def address(self, number):
        return self.base + 32 * number

    def valid(self, number, words, slot_value):
        if slot_value == node_mac(self.key, number, words):
            return True
        return slot_value == 0 and not any(words)

    def walk(self, region):
        """Read and check the ten nodes of a region's path, leaf to top."""
        path = path_nodes(region)
        contents = [self.read(node_number(level, index)) for level, index, _ in path]
        for position, (level, index, _) in enumerate(path):
            if position + 1 < LEVELS:
                slot_value = contents[position + 1][path[position + 1][2]]
            else:
                slot_value = self.root
            if not self.valid(node_number(level, index), contents[position], slot_value):
                raise IntegrityError("level %d node %d fails its check" % (level, index))
        return path, contents

    def fill(self, region):
        path, contents = self.walk(region)
        return contents[0][path[0][2]]

    def spill(self, region, version):
        path, contents = self.walk(region)
        value = version & MASK64
        for position, (level, index, word) in enumerate(path):
            number = node_number(level, index)
            contents[position][word] = value
            self.write(number, contents[position])
            value = node_mac(self.key, number, contents[position])
        self.root = value
        return self.root

    def tamper(self, number, word, value):
        words = self.read(number)
        words[word] = value & MASK64
        self.write(number, words)


class Engine:
    """Request-level behaviour at the controller port.

    Every request sees exactly the advances accepted before it. Caching is
    invisible here: a spill and a later fill of a region through the table
    must return the version that this model holds.

    With eco=True it models the ECO revision, whose read check also passes a
    read at version zero with data and stored tag all zero.
    """

    def __init__(self, eco=False):
        self.eco = eco
        self.core_reset()
        self.key_registers = 0
        self.key_loaded = False

    def core_reset(self):
        self.armed = False
        self.integrity = False
        self.versions = {}
        self.captured_key = None
        self.key_loaded = False

    def write_key(self, key):
        self.key_registers = key
        self.key_loaded = True

    def arm(self):
        if self.key_loaded and not self.armed:
            self.armed = True
            self.captured_key = self.key_registers

    def version(self, region):
        return self.versions.get(region, 0)

    def request(self, op, address, data=0, tag=0):
        """Status and tag of one accepted request."""
        if not self.armed or self.integrity:
            return REFUSED, 0
        if op == OP_RESERVED or (address >> 32) != 0:
            return RANGE, 0
        region = region_of(address)
        if op == OP_ADVANCE:
            self.versions[region] = (self.version(region) + 1) & MASK64
            return OK, 0
        version = self.version(region)
        mac = sector_mac(self.captured_key, address, version, data)
        if op == OP_WRITE:
            return OK, mac
        scrubbed = self.eco and version == 0 and data == 0 and tag == 0
        return (OK if mac == tag or scrubbed else FAIL), 0


def self_test():
    initial = permutation([HASH_IV, 0, 0, 0, 0])
    published = [0xEE9398AADB67F03D, 0x8BB21831C60F1002, 0xB48A92DB98D5DA62,
                 0x43189921B8F8E3E8, 0x348FA5C9D525E140]
    assert initial == published, "Ascon-Hash initial state differs"
    digest = ascon_hash(b"").hex()
    assert digest == "7346bc14f036e87ae03d0997913088f5f68411434b3cf8b54fa796a80d251f91", digest

    assert level_offset(9) == (1 << 18) + (1 << 16) + (1 << 14) + (1 << 12) + (1 << 10) + 256 + 64 + 16 + 4
    assert node_number(9, 0) == 349524

    # scrubbed table
    key = 0x000102030405060708090A0B0C0D0E0F
    table = VersionTable(key, base=0x10_0000_0000)
    assert table.fill(5) == 0

    # spill, fill back, and a neighbour in the same leaf
    table.spill(5, 7)
    assert table.fill(5) == 7
    assert table.fill(4) == 0
    table.spill(1 << 19, 3)
    assert table.fill(1 << 19) == 3
    assert table.fill(5) == 7

    # tamper on the path of region 5
    leaf = node_number(0, 5 >> 2)
    saved = table.read(leaf)
    table.tamper(leaf, 1, 6)
    for action in (lambda: table.fill(5), lambda: table.spill(5, 8)):
        try:
            action()
        except IntegrityError:
            pass
        else:
            raise AssertionError("tamper not detected")
    table.write(leaf, saved)
    assert table.fill(5) == 7

    # a written node in a scrubbed table is detected
    fresh = VersionTable(key)
    fresh.tamper(node_number(3, 0), 2, 1)
    try:
        fresh.fill(0)
    except IntegrityError:
        pass
    else:
        raise AssertionError("nonzero node under a zero slot not detected")

    # version rules
    engine = Engine()
    assert engine.request(OP_WRITE, 0x1000)[0] == REFUSED
    engine.write_key(key)
    engine.arm()
    status, tag0 = engine.request(OP_WRITE, 0x1020, data=123)
    assert status == OK
    assert engine.request(OP_READ, 0x1020, data=123, tag=tag0)[0] == OK
    assert engine.request(OP_ADVANCE, 0x1FFF)[0] == OK
    assert engine.request(OP_READ, 0x1020, data=123, tag=tag0)[0] == FAIL
    assert engine.request(OP_READ, 0x1_0000_1020)[0] == RANGE
    assert engine.request(OP_RESERVED, 0x1020)[0] == RANGE

    # scrubbed memory: passes in the ECO revision only, and only all zero at version zero
    address = 0x2040
    assert sector_mac(key, address, 0, 0) != 0
    for eco in (False, True):
        engine = Engine(eco=eco)
        engine.write_key(key)
        engine.arm()
        assert engine.request(OP_READ, address)[0] == (OK if eco else FAIL)
        for bit in (0, 131, 255):
            assert engine.request(OP_READ, address, data=1 << bit)[0] == FAIL
        for bit in (0, 63):
            assert engine.request(OP_READ, address, tag=1 << bit)[0] == FAIL
        status, tag = engine.request(OP_WRITE, address)
        assert status == OK and tag == sector_mac(key, address, 0, 0)
        assert engine.request(OP_READ, address, tag=tag)[0] == OK
        assert engine.request(OP_ADVANCE, address)[0] == OK
        assert engine.request(OP_READ, address)[0] == FAIL
        engine.integrity = True
        assert engine.request(OP_READ, address + 0x1000)[0] == REFUSED
    print("mie_model self-test passed")


if __name__ == "__main__":
    self_test()
