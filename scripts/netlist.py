import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(){},.;=]|\[\d+:\d+\]")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []


def read(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0
    module = None
    while position < len(stream):
        token = stream[position]
        if token == "module":
            module = Module(stream[position + 1])
            modules[module.name] = module
            position = stream.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = stream.index(";", position)
            width = None
            for word in stream[position + 1:end]:
                if word.startswith("["):
                    width = tuple(int(value) for value in word[1:-1].split(":"))
                elif word != ",":
                    if token != "wire":
                        module.ports[word] = (token, width)
            position = end + 1
        elif token == "assign":
            end = stream.index(";", position)
            module.assigns.append((stream[position + 1], stream[position + 3]))
            position = end + 1
        else:
            cell, name = token, stream[position + 1]
            end = stream.index(";", position)
            pins = {}
            body = stream[position + 3:end - 1]
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = body[index + 1]
                    start = index
                    depth = 0
                    nets = []
                    index += 2
                    while True:
                        word = body[index]
                        if word == "(":
                            depth += 1
                        elif word == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        elif word not in ("{", "}", ","):
                            nets.append(word)
                        index += 1
                    # a concatenation lists the most significant bit first
                    if "{" in body[start:index]:
                        nets.reverse()
                    pins[pin] = nets
                index += 1
            module.instances[name] = (cell, pins)
            position = end + 1
    return modules


def port_bits(module):
    bits = {}
    for port, (direction, width) in module.ports.items():
        if width is None:
            bits[port] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                bits["%s[%d]" % (port, bit)] = direction
    return bits


def liberty_cells(paths):
    """Returns {cell: {"pins": {pin: direction}, "clock": pin or None,
    "gate": bool, "function": {pin: function}}} for every cell of the files."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"\\\n", " ", handle.read())
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
            depth = 0
            for end in range(match.end() - 1, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[match.end():end]
            test = re.search(r"\btest_cell\s*\(\s*\)\s*\{", body)
            if test:
                body = body[:test.start()]
            entry = {"pins": {}, "clock": None, "gate": "clock_gating_integrated_cell" in body,
                     "function": {}, "flop": False}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if direction:
                    entry["pins"][pin.group(1)] = direction.group(1)
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", chunk)
                if function:
                    entry["function"][pin.group(1)] = function.group(1).strip()
            flop = re.search(r"\bff\s*\([^)]*\)\s*\{[^}]*clocked_on\s*:\s*\"([^\"]+)\"", body)
            if flop:
                entry["flop"] = True
                entry["clock"] = flop.group(1).strip().lstrip("!").rstrip("'")
            cells[match.group(1)] = entry
    return cells


def drivers(module, cells):
    """Maps each net to the (instance, pin) that drives it, or to ("port", name)."""
    found = {}
    for port, direction in port_bits(module).items():
        if direction == "input":
            found[port] = ("port", port)
    for name, (cell, pins) in module.instances.items():
        directions = cells.get(cell, {}).get("pins", {})
        for pin, nets in pins.items():
            if directions.get(pin) == "output":
                for net in nets:
                    found[net] = (name, pin)
    return found


def buffer_input(cell, cells):
    """The input pin of a buffer or an inverter, or None for any other cell."""
    entry = cells.get(cell)
    if not entry or entry["flop"] or entry["gate"]:
        return None
    inputs = [pin for pin, direction in entry["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in entry["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    if inverts(cell, cells) is None:
        return None
    return inputs[0]


def inverts(cell, cells):
    """True for an inverter, False for a buffer, None for any other cell."""
    entry = cells[cell]
    if len(entry["pins"]) != 2 or len(entry["function"]) != 1:
        return None
    pin = [name for name, direction in entry["pins"].items() if direction == "input"][0]
    function = "".join(character for character in list(entry["function"].values())[0] if character not in "() ")
    if function == pin:
        return False
    if function in ("!" + pin, pin + "'"):
        return True
    return None
