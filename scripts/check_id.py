#!/usr/bin/env python3
"""ID cells of the final layout"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
from cre_model import BLOCK_CODE, id_value  # noqa: E402

BITS = 16
ID_CELL = re.compile(r"^u_apb\.gen_id\[(\d+)\]\.u_id_cell\.u_tie_(high|low)$")
MASTERS = {"high": ("TIEHIx1_ASAP7_75t_L", "H"), "low": ("TIELOx1_ASAP7_75t_L", "L")}
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class CheckError(Exception):
    pass


def plain(name):
    # Verilog escapes a whole name, DEF each bracket; both read back as the database's name.
    return name.replace("\\", "").strip()


class Layout:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.nets = {}
        self.port_nets = set()

    def connect(self, instance, pin, net):
        self.pins[(instance, pin)] = net
        self.nets.setdefault(net, []).append((instance, pin))


def read_verilog(path):
    layout = Layout()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("output", "inout"):
            for name in words[1].split("]")[-1].split(","):
                layout.port_nets.add(plain(name))
            continue
        if words[0] == "assign":
            right = statement.split("=", 1)[-1]
            for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", right):
                layout.port_nets.add(plain(name))
            continue
        if words[0] in KEYWORDS:
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed statement '{' '.join(statement.split())[:80]}'")
        master, instance, body = match.groups()
        instance = plain(instance)
        layout.masters[instance] = master
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", body, re.S):
            # A bus pin takes a concatenation, most significant bit first
            names = [net for net in nets.strip("{}").split(",") if net.strip()]
            for bit, net in enumerate(reversed(names)):
                layout.connect(instance, f"{pin}[{bit}]" if nets.startswith("{") else pin, plain(net))
    return layout


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    skipping = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue

        # Skip a routed net's wires once its connections are read
        if skipping:
            skipping = words[-1] != ";"
            continue
        statement += words
        done = statement[-1] == ";"
        if not done and not (section == "NETS" and "+" in words):
            continue
        if statement[0] != "-" or len(statement) < 3:
            raise CheckError(f"{path}: unparsed {section} statement '{' '.join(statement)[:80]}'")
        name = plain(statement[1])
        if section == "COMPONENTS":
            layout.masters[name] = statement[2]
        else:
            # Connections come before the first property, as ( instance pin ) or ( PIN port ).
            index = 2
            while index + 3 < len(statement) and statement[index] == "(" and statement[index + 3] == ")":
                instance, pin = statement[index + 1], statement[index + 2]
                if instance == "PIN":
                    layout.port_nets.add(name)
                else:
                    layout.connect(plain(instance), pin, name)
                index += 4
        statement = []
        skipping = not done
    if not layout.masters or not layout.nets:
        raise CheckError(f"{path}: no COMPONENTS or NETS read")
    return layout


def read_layout(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".v"):
        return read_verilog(path)
    raise CheckError(f"{path}: neither a netlist (.v) nor a DEF (.def)")


def id_cells(layout):
    cells = {}
    for instance, master in layout.masters.items():
        match = ID_CELL.match(instance)
        if match:
            cells[(int(match.group(1)), match.group(2))] = instance
    for bit in range(BITS):
        for side, (master, _) in MASTERS.items():
            instance = cells.get((bit, side))
            if instance is None:
                raise CheckError(f"ID cell u_apb.gen_id[{bit}].u_id_cell.u_tie_{side} missing")
            if layout.masters[instance] != master:
                raise CheckError(f"{instance} is {layout.masters[instance]}, expected {master}")
    return cells


def loads(layout, instance, side):
    pin = MASTERS[side][1]
    net = layout.pins.get((instance, pin))
    if net is None:
        return None, []
    found = [f"{load}/{load_pin}" for load, load_pin in layout.nets[net] if (load, load_pin) != (instance, pin)]
    if net in layout.port_nets or re.sub(r"\[\d+\]$", "", net) in layout.port_nets:
        found.append("port")
    return net, found


def verilog_name(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def make_fault(path, layout, cells, out_dir):
    # Move every load of bit 0 onto the net of the other cell of its pair
    high_net, high_loads = loads(layout, cells[(0, "high")], "high")
    low_net, low_loads = loads(layout, cells[(0, "low")], "low")
    if bool(high_loads) == bool(low_loads) or high_net is None or low_net is None:
        raise CheckError("fault not made, bit 0 has no single driving cell with a net on each side")
    source, target = (high_net, low_net) if high_loads else (low_net, high_net)
    moved = [pin for pin in layout.nets[source] if pin[0] not in (cells[(0, "high")], cells[(0, "low")])]
    if not moved or any("[" in pin for _, pin in moved):
        raise CheckError("fault not made, the load of bit 0 is a port or a bus pin")
    text = open(path).read()

    if path.endswith(".v"):
        for instance, pin in moved:
            start = re.search(r"\s" + re.escape(verilog_name(instance)) + r"\s*\(", text)
            if not start:
                raise CheckError(f"fault not made, {instance} not found")
            end = text.index(";", start.end())
            connection = re.compile(r"(\." + pin + r"\s*\(\s*)" + re.escape(verilog_name(source).strip()) + r"\s*\)")
            statement, count = connection.subn(lambda match: match.group(1) + verilog_name(target) + ")",
                                               text[start.end():end], count=1)
            if count != 1:
                raise CheckError(f"fault not made, {instance}/{pin} not found on {source}")
            text = text[:start.end()] + statement + text[end:]
    else:
        lines = text.split("\n")
        heads = {}
        nets_start = next((number for number, line in enumerate(lines) if line.startswith("NETS ")), len(lines))
        for number in range(nets_start, len(lines)):
            words = lines[number].split()
            if len(words) > 2 and words[0] == "-" and plain(words[1]) in (source, target):
                heads[plain(words[1])] = number
        if len(heads) != 2 or any(";" not in lines[number] and "+" not in lines[number] for number in heads.values()):
            raise CheckError("fault not made, the nets of bit 0 are not on one line each in the DEF")
        for instance, pin in moved:
            connection = f"( {def_name(instance)} {pin} )"
            if connection not in lines[heads[source]]:
                raise CheckError(f"fault not made, {connection} not on the line of {source}")
            lines[heads[source]] = lines[heads[source]].replace(" " + connection, "", 1)
            head = lines[heads[target]]
            cut = min(position for position in (head.find(" +"), head.find(" ;")) if position >= 0)
            lines[heads[target]] = head[:cut] + " " + connection + head[cut:]
        text = "\n".join(lines)

    out_dir.mkdir(parents=True, exist_ok=True)
    fault_path = out_dir / Path(path).name
    fault_path.write_text(text)
    names = ", ".join(f"{instance}/{pin}" for instance, pin in moved)
    print(f"check_id: fault: {names} moved from {source} to {target} in {fault_path}")
    return str(fault_path)


def check(path):
    print(f"check_id: reading {path}")
    layout = read_layout(path)
    print(f"check_id: {len(layout.masters)} instances, {len(layout.nets)} nets")
    cells = id_cells(layout)

    # Read each bit from the cell that drives a load
    print(f"{'bit':>4}  {'tie_high loads':<28}{'tie_low loads':<28}value")
    release = 0
    problems = []
    for bit in reversed(range(BITS)):
        found = {side: loads(layout, cells[(bit, side)], side)[1] for side in MASTERS}
        value = "?"
        if found["high"] and found["low"]:
            problems.append(f"bit {bit}: both cells of the pair drive a load")
        elif not found["high"] and not found["low"]:
            problems.append(f"bit {bit}: neither cell of the pair drives a load")
        else:
            value = 1 if found["high"] else 0
            release |= value << bit
        columns = [", ".join(found[side]) or "-" for side in MASTERS]
        print(f"{bit:>4}  {columns[0]:<28}{columns[1]:<28}{value}")
    for problem in problems:
        print(f"check_id: FAIL: {problem}")
    if problems:
        return 1

    # Compare with the model
    read = BLOCK_CODE << 16 | release
    expected = id_value()
    print(f"check_id: ID read 0x{read:08X} (release {release >> 8}.{release & 0xFF}), "
          f"expected 0x{expected:08X} (model/cre_model.py)")
    if read != expected:
        print(f"check_id: FAIL: ID 0x{read:08X} does not match the model (0x{expected:08X})")
        return 1
    print("check_id: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist (.v) or DEF (.def) of the final database")
    parser.add_argument("--fault", type=Path, help="folder for a copy with bit 0's load moved to the other cell")
    args = parser.parse_args()
    try:
        path = args.layout
        if args.fault:
            layout = read_layout(path)
            path = make_fault(path, layout, id_cells(layout), args.fault)
        return check(path)
    except (CheckError, OSError, ValueError) as error:
        print(f"check_id: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
