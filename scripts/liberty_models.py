"""Cell models from Liberty"""

import argparse
import gzip
import re
import sys


class LibertyError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Read the groups and attributes that a logic model needs
# The kit writes one statement a line, so a line scan with a group stack is enough.
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')


def read_cells(path):
    cells = {}
    stack = []
    cell = None
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            opened = line.count("{")
            closed = line.count("}")
            match = GROUP.match(line)
            if match and opened == 1 and closed == 0:
                kind, arguments = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, arguments))
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": arguments, "pins": {}, "storage": None, "gate": None}
                    cells[arguments] = cell
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell["pins"][arguments] = {}
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    if cell["storage"] is not None:
                        raise LibertyError(f"{path}:{number}: {cell['name']} has two storage groups")
                    names = [name.strip() for name in arguments.split(",")]
                    cell["storage"] = {"kind": kind, "names": names}
                continue
            if opened != closed:
                if opened > closed:
                    for _ in range(opened - closed):
                        stack.append(("other", ""))
                else:
                    for _ in range(closed - opened):
                        if not stack:
                            raise LibertyError(f"{path}:{number}: unbalanced brace")
                        kind, arguments = stack.pop()
                        if kind == "cell":
                            cell = None
                continue
            if cell is None:
                continue
            match = ATTRIBUTE.match(line)
            if not match:
                continue
            name, value = match.group(1), match.group(2).strip()
            if len(stack) == 2 and name == "clock_gating_integrated_cell":
                cell["gate"] = value
            elif len(stack) == 3 and stack[-1][0] == "pin":
                pin = cell["pins"][stack[-1][1]]
                if name in ("direction", "function", "state_function", "clock_gate_clock_pin",
                            "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                    pin[name] = value
            elif len(stack) == 3 and stack[-1][0] in ("ff", "latch"):
                cell["storage"][name] = value
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open")
    return cells


# Turn a Liberty expression into Verilog
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^()&|'])")


def expression(text, names):
    out = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read expression {text!r} at {position}")
        token = match.group(1)
        position = match.end()
        if token == "'":
            raise LibertyError(f"postfix negation in {text!r}")
        if token[0].isalpha() or token[0] == "_":
            if token not in names:
                raise LibertyError(f"unknown name {token} in {text!r}")
            if out and (out[-1][0].isalnum() or out[-1] == ")"):
                raise LibertyError(f"implicit AND in {text!r}")
            out.append(token)
        elif token in "01":
            out.append("1'b" + token)
        else:
            out.append({"!": "~", "*": "&", "+": "|", "&": "&", "|": "|", "^": "^", "(": "(", ")": ")"}[token])
    return " ".join(out) if out else None


def edge(text, names):
    text = text.strip()
    if text.startswith("!"):
        name = text[1:].strip()
        sense = "negedge"
    else:
        name = text
        sense = "posedge"
    if name not in names:
        raise LibertyError(f"edge on {text!r} is not a pin")
    return f"{sense} {name}"


# Write one cell
def cell_model(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    ports = outputs + inputs
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    names = set(inputs)

    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            raise LibertyError(f"{cell['name']}: clock gate kind {cell['gate']}")
        clock = [name for name in inputs if pins[name].get("clock_gate_clock_pin") == "true"]
        enables = [name for name in inputs if pins[name].get("clock_gate_enable_pin") == "true"
                   or pins[name].get("clock_gate_test_pin") == "true"]
        gated = [name for name in outputs if pins[name].get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or not enables or len(gated) != 1:
            raise LibertyError(f"{cell['name']}: clock gate pins not found")
        lines += ["  reg enable_latch;",
                  f"  always_latch if (!{clock[0]}) enable_latch = {' | '.join(enables)};",
                  f"  assign {gated[0]} = {clock[0]} & enable_latch;"]
        lines.append("endmodule")
        return "\n".join(lines)

    storage = cell["storage"]
    if storage:
        state, inverse = storage["names"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        names |= {state, inverse}
        if storage["kind"] == "ff":
            edges = [edge(storage["clocked_on"], inputs)]
            body = []
            # Both asserted leave the state that clear_preset_var1 names
            order = (("clear", "1'b0"), ("preset", "1'b1"))
            if storage.get("clear_preset_var1") == "H":
                order = order[::-1]
            elif storage.get("clear_preset_var1") not in (None, "L"):
                raise LibertyError(f"{cell['name']}: clear_preset_var1 {storage['clear_preset_var1']}")
            for key, value in order:
                if key in storage:
                    edges.append(edge(storage[key], inputs))
                    body.append(f"if ({expression(storage[key], names)}) {state} <= {value};")
            body.append(f"{state} <= {expression(storage['next_state'], names)};")
            lines.append(f"  always @({' or '.join(edges)}) {' else '.join(body)}")
        else:
            if "clear" in storage or "preset" in storage:
                raise LibertyError(f"{cell['name']}: latch with clear or preset")
            lines.append(f"  always_latch if ({expression(storage['enable'], names)}) "
                         f"{state} = {expression(storage['data_in'], names)};")

    for name in outputs:
        function = pins[name].get("function") or pins[name].get("state_function")
        if function is None:
            raise LibertyError(f"{cell['name']}: output {name} has no function")
        lines.append(f"  assign {name} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    models = {}
    for path in arguments.lib:
        cells = read_cells(path)
        print(f"liberty_models: {len(cells)} cells in {path}")
        for name, cell in cells.items():
            if name in models:
                continue
            try:
                models[name] = cell_model(cell)
            except LibertyError as error:
                sys.exit(f"liberty_models: {error}")
    with open(arguments.out, "w") as out:
        out.write("// Cell models from Liberty\n\n")
        for name in sorted(models):
            out.write(models[name] + "\n\n")
    print(f"liberty_models: wrote {len(models)} models to {arguments.out}")


if __name__ == "__main__":
    main()
