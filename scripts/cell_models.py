#!/usr/bin/env python3
"""Write simulation models of the standard cells that a netlist uses, from their Liberty functions."""

import argparse
import fnmatch
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yield (argument, body) for every group of this kind at any depth, matching braces."""
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position, brace)
            if opening >= 0:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def top_level(body):
    """The body without its nested groups, so that a pin's own attributes are read."""
    result = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    # Liberty also writes AND as a plain space between operands
    text = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", text)
    return text


def inverse(inverse_state, true_state, outputs):
    used = any(re.search(r"\b%s\b" % inverse_state, function or "") for _, function in outputs)
    return ["  wire %s = ~%s;" % (inverse_state, true_state)] if used else []


def cell_model(name, body):
    pins = []
    for pin, pin_body in groups(body, "pin"):
        own = top_level(pin_body)
        pins.append((pin, attribute(own, "direction"), attribute(own, "function")))
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]

    lines = ["module %s (%s);" % (name, ", ".join([pin for pin, _ in outputs] + inputs))]
    for pin, _ in outputs:
        lines.append("  output %s;" % pin)
    if inputs:
        lines.append("  input %s;" % ", ".join(inputs))

    for state, state_body in groups(body, "ff"):
        true_state, inverse_state = [part.strip() for part in state.split(",")]
        if attribute(state_body, "clear") or attribute(state_body, "preset"):
            raise ValueError("%s has an asynchronous set or clear" % name)
        clock = "%s_clock" % true_state
        next_state = expression(attribute(state_body, "next_state"))
        lines.append("  reg %s;" % true_state)
        lines.append("  reg %s_last;" % clock)
        lines.append("  wire %s = %s;" % (clock, expression(attribute(state_body, "clocked_on"))))
        # the clock's value at time zero, which the block below may not see as a change
        lines.append("  initial #0 %s_last = %s;" % (clock, clock))
        lines.extend(inverse(inverse_state, true_state, outputs))
        # an edge from or to X may or may not be a rising edge, so the state becomes X unless it would not change
        lines.append("  always @(%s) begin" % clock)
        lines.append("    if (%s_last === 1'b0 && %s === 1'b1)" % (clock, clock))
        lines.append("      %s <= %s;" % (true_state, next_state))
        lines.append("    else if (%s_last !== 1'b1 && %s !== 1'b0 && %s !== (%s))" % (clock, clock, true_state, next_state))
        lines.append("      %s <= 1'bx;" % true_state)
        lines.append("    %s_last = %s;" % (clock, clock))
        lines.append("  end")

    for state, state_body in groups(body, "latch"):
        true_state, inverse_state = [part.strip() for part in state.split(",")]
        lines.append("  reg %s;" % true_state)
        lines.extend(inverse(inverse_state, true_state, outputs))
        enable = expression(attribute(state_body, "enable"))
        data = expression(attribute(state_body, "data_in"))
        # an unknown enable passes X wherever the data differs from the held value
        lines.append("  always @*")
        lines.append("    if ((%s) === 1'b1)" % enable)
        lines.append("      %s <= %s;" % (true_state, data))
        lines.append("    else if ((%s) !== 1'b0 && %s !== (%s))" % (enable, true_state, data))
        lines.append("      %s <= 1'bx;" % true_state)

    if "statetable" in body:
        raise ValueError("%s is described by a state table" % name)
    for pin, function in outputs:
        if function is None:
            raise ValueError("%s has no function on %s" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", action="append", default=[], help="a master that has a model of its own")
    parser.add_argument("--physical", action="append", default=[],
                        help="a master or a pattern of masters without signal pins, such as tap and fill cells")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.MULTILINE))
    used -= set(options.skip)

    physical = [name for name in used if any(fnmatch.fnmatchcase(name, pattern) for pattern in options.physical)]
    models = {name: "module %s ();\nendmodule" % name for name in physical}
    for path in options.liberty:
        for name, body in groups(read_text(path), "cell"):
            if name in used and name not in models:
                models[name] = cell_model(name, body)

    missing = sorted(used - set(models))
    if missing:
        sys.exit("no Liberty cell for %s" % " ".join(missing))
    with open(options.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(models):
            handle.write(models[name] + "\n\n")
    print("wrote %d cell models to %s" % (len(models), options.output))


if __name__ == "__main__":
    main()
