REGISTER_READ = 1
REGISTER_WRITE = 2
COEFFICIENT_READ = 3
COEFFICIENT_WRITE = 4

ACKNOWLEDGE = 8
ERROR = 9
REGISTER_DATA = 10
COEFFICIENT_DATA = 11
EVENT = 12

PAYLOAD_LENGTH = {
    REGISTER_READ: 1,
    REGISTER_WRITE: 4,
    COEFFICIENT_READ: 2,
    COEFFICIENT_WRITE: 7,
}

ERROR_OPCODE = 1
ERROR_RANGE = 2
ERROR_NOT_DOWN = 3
ERROR_BIST = 4

EVENT_ACTIVATION_DONE = 1
EVENT_OVERRUN = 2
EVENT_RESET_DONE = 3

STATE = 0
BULK_DELAY = 1
STEP = 2
BLOCK_LENGTH = 3
ACTIVATION_LENGTH = 4
STATUS = 5


def header(opcode, port):
    return 0x80 | (opcode << 3) | port


def groups(value, count):
    return [(value >> (7 * index)) & 0x7F for index in range(count)]


def join_groups(payload):
    value = 0
    for index, byte in enumerate(payload):
        value |= (byte & 0x7F) << (7 * index)
    return value


# requests

def register_read(port, address):
    return [header(REGISTER_READ, port), address & 0x7F]


def register_write(port, address, value):
    return [header(REGISTER_WRITE, port), address & 0x7F] + groups(value, 3)


def coefficient_read(port, tap):
    return [header(COEFFICIENT_READ, port)] + groups(tap, 2)


def coefficient_write(port, tap, word):
    return [header(COEFFICIENT_WRITE, port)] + groups(tap, 2) + groups(word, 5)


def unknown_request(port, opcode, payload=()):
    return [header(opcode, port)] + list(payload)


# expected bytes are (value, mask)

def expect_exact(data):
    return [(byte, 0xFF) for byte in data]


def acknowledge(port):
    return expect_exact([header(ACKNOWLEDGE, port)])


def error(port, code):
    return expect_exact([header(ERROR, port), code])


def register_data(port, value, care=0x1FFFFF):
    data = [header(REGISTER_DATA, port)] + groups(value, 3)
    masks = [0xFF] + [0x80 | group for group in groups(care, 3)]
    return [(byte & mask, mask) for byte, mask in zip(data, masks)]


def coefficient_data(port, word, care=0xFFFFFFFF):
    care |= 0x7 << 32
    data = [header(COEFFICIENT_DATA, port)] + groups(word, 5)
    masks = [0xFF] + [0x80 | group for group in groups(care, 5)]
    return [(byte & mask, mask) for byte, mask in zip(data, masks)]


class Framer:
    """Splits the byte stream into requests as the block sees it."""

    def __init__(self):
        self.opcode = None
        self.port = 0
        self.payload = []

    def idle(self):
        return self.opcode is None

    def push(self, byte):
        """Returns a finished request (opcode, port, payload), or None."""
        if byte & 0x80:
            opcode = (byte >> 3) & 0xF
            port = byte & 0x7
            self.opcode = None
            self.payload = []
            if opcode not in PAYLOAD_LENGTH:
                return (opcode, port, [])
            self.opcode = opcode
            self.port = port
            return None
        if self.opcode is None:
            return None
        self.payload.append(byte)
        if len(self.payload) < PAYLOAD_LENGTH[self.opcode]:
            return None
        request = (self.opcode, self.port, self.payload)
        self.opcode = None
        self.payload = []
        return request
