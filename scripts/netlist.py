import re

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w+$")
CLOCK_GATE = "sg13g2_slgcp_1"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, [bits, MSB first])
        self.widths = {}         # vector name: (msb, lsb)
        self.instances = {}      # name: (cell, {pin: [bits]})
        self.drivers = {}        # bit: (instance, pin), or ("assign", source bit)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def driver(self, bit):
        """Follows assignments back to the cell pin or port that drives the bit."""
        seen = set()
        while bit in self.drivers and self.drivers[bit][0] == "assign" and bit not in seen:
            seen.add(bit)
            bit = self.drivers[bit][1]
        return self.drivers.get(bit), bit

    def cell_of(self, instance):
        return self.instances[instance][0]

    def pin(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return bits[0] if bits else None


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _expression(tokens, position, netlist):
    """Returns the bits of a net expression, MSB first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = _expression(tokens, position, netlist)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'", 1)
        value = value.lstrip("sS")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        size = int(width) if width else 32
        if base == "b":
            text = digits
        else:
            text = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
        text = text.rjust(size, "0")[-size:]
        return [f"1'b{digit}" for digit in text], position + 1
    name = _name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return netlist.bits(name), position


def read(path, top=None):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        netlist = Netlist(_name(tokens[position + 1]))
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            statement = tokens[position]
            if statement in ("input", "output", "inout", "wire"):
                position += 1
                msb_lsb = None
                if tokens[position] == "[":
                    msb_lsb = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = _name(tokens[position])
                        if msb_lsb:
                            netlist.widths[name] = msb_lsb
                        if statement != "wire":
                            netlist.ports[name] = (statement, netlist.bits(name))
                    position += 1
                position += 1
            elif statement == "assign":
                targets, position = _expression(tokens, position + 1, netlist)
                sources, position = _expression(tokens, position + 1, netlist)
                for target, source in zip(targets, sources):
                    netlist.drivers[target] = ("assign", source)
                position += 1
            else:
                cell = statement
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                instance = _name(tokens[position])
                pins = {}
                position += 2
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        bits = []
                        if tokens[position] != ")":
                            bits, position = _expression(tokens, position, netlist)
                        pins[pin] = bits
                        position += 1
                    else:
                        position += 1
                position += 2
                netlist.instances[instance] = (cell, pins)
                for pin, bits in pins.items():
                    if pin in OUTPUT_PINS:
                        for bit in bits:
                            netlist.drivers[bit] = (instance, pin)
        modules[netlist.name] = netlist
        position += 1

    if top is None:
        top = "srr_rx" if "srr_rx" in modules else list(modules)[-1]
    netlist = modules[top]
    for name, (direction, bits) in netlist.ports.items():
        if direction == "input":
            for bit in bits:
                netlist.drivers.setdefault(bit, ("port", name))
    return netlist
