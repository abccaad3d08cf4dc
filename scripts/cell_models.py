#!/usr/bin/env python3

import re
import sys


def groups(text, kind):
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.end():position]
                    break


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def top_level(body):
    depth = 0
    kept = []
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "~" + parse_unary()
        token = take()
        if token == "(":
            result = parse_or()
            take()
        elif token in ("0", "1"):
            result = "1'b" + token
        else:
            result = token
        while peek() == "'":
            take()
            result = "~" + result
        return result

    result = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed function: " + text)
    return result


def model(name, body):
    for _, test_body in list(groups(body, "test_cell")):
        body = body.replace(test_body, "")
    pins = []
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, attribute(top_level(pin_body), "function")))
    if not pins:
        return None
    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _, _ in pins))]
    for pin, direction, _ in pins:
        lines.append("  %s %s;" % (direction, pin))

    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            return None
        enable = "GATE | SCE" if gating.endswith("precontrol") else "GATE"
        lines += [
            "  logic enabled;",
            "  always_latch if (!CLK) enabled = %s;" % enable,
            "  assign GCLK = CLK & enabled;",
            "endmodule",
        ]
        return "\n".join(lines)

    for state, state_body in list(groups(body, "ff")) + list(groups(body, "latch")):
        names = [part.strip() for part in state.split(",")]
        lines.append("  logic %s;" % names[0])
        if len(names) > 1:
            lines.append("  wire %s = ~%s;" % (names[1], names[0]))
        clear = attribute(state_body, "clear")
        preset = attribute(state_body, "preset")
        if clear and preset:
            return None
        if attribute(state_body, "clocked_on"):
            lines.append("  wire clock = %s;" % expression(attribute(state_body, "clocked_on")))
            data = expression(attribute(state_body, "next_state"))
            events = ["posedge clock"]
            for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
                condition = attribute(state_body, kind)
                if condition:
                    lines.append("  wire %s = %s;" % (kind, expression(condition)))
                    events.append("posedge " + kind)
                    lines.append("  always @(%s)" % " or ".join(events))
                    lines.append("    if (%s) %s <= %s;" % (kind, names[0], value))
                    lines.append("    else %s <= %s;" % (names[0], data))
                    break
            else:
                lines.append("  always @(posedge clock) %s <= %s;" % (names[0], data))
        else:
            enable = expression(attribute(state_body, "enable"))
            data = expression(attribute(state_body, "data_in"))
            if clear:
                lines.append("  always_latch if (%s) %s = 1'b0; else if (%s) %s = %s;"
                             % (expression(clear), names[0], enable, names[0], data))
            else:
                lines.append("  always_latch if (%s) %s = %s;" % (enable, names[0], data))

    if re.search(r"\bstatetable\b", body):
        return None
    for pin, direction, function in pins:
        if direction == "output":
            if not function:
                return None
            lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


# The kit's own models drive their outputs from the delayed signals of their
# timing checks, which Verilator leaves undriven, so netlists simulated with
# Verilator use models written from the Liberty instead. Tracing is off inside
# them, which keeps the activity file to the netlist's own nets.
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py LIBERTY OUTPUT")
    liberty, output = sys.argv[1:3]
    with open(liberty) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    written = 0
    skipped = []
    with open(output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n/* verilator tracing_off */\n\n")
        for name, body in groups(text, "cell"):
            text_model = model(name, body)
            if text_model is None:
                skipped.append(name)
                continue
            handle.write(text_model + "\n\n")
            written += 1
    print("cell models: %d written, skipped %s" % (written, " ".join(skipped) or "none"))


if __name__ == "__main__":
    main()
