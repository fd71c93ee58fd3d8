#!/usr/bin/env python3
# Hand-off budgets as Tcl

import argparse
import pathlib
import sys
import tomllib


def load(path):
    # Read a configuration and the files that it includes, included entries first
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    tables = []
    for name in includes:
        tables.extend(load(pathlib.Path(name)))
    tables.append(data)
    return tables


def tcl_word(value):
    text = str(value)
    if not text or any(c in text for c in " \t\n{}[]$\\\";"):
        return "{" + text + "}"
    return text


def tcl_list(values):
    return " ".join(tcl_word(value) for value in values)


def main():
    parser = argparse.ArgumentParser(description="Write the port budgets of the sign-off configuration as Tcl.")
    parser.add_argument("config", help="sign-off configuration, read from the project's root")
    parser.add_argument("output", help="Tcl file to write")
    args = parser.parse_args()

    tables = load(pathlib.Path(args.config))
    lines = ["# Hand-off budgets from " + args.config, ""]

    # Clocks by mode: pattern, modes, period and setup uncertainty in ns
    clocks = []
    for table in tables:
        for clock in table.get("timing", {}).get("clock", []):
            if "period_ns" not in clock or "uncertainty_ns" not in clock:
                continue
            clocks.append([clock["name"], tcl_list(clock.get("modes", [])), clock["period_ns"], clock["uncertainty_ns"][1]])
    if not clocks:
        sys.exit("handoff_limits: no [[timing.clock]] entry with period_ns and uncertainty_ns")
    lines.append("set budget_clocks {")
    lines += [f"  {{{tcl_word(name)} {{{modes}}} {period} {uncertainty}}}" for name, modes, period, uncertainty in clocks]
    lines.append("}")

    # Ports in order: pattern, modes, input max, output max and load, with - where a key is absent
    ports = []
    for table in tables:
        for port in table.get("timing", {}).get("port", []):
            ports.append([
                port["name"],
                tcl_list(port.get("modes", [])),
                port["input_ns"][1] if "input_ns" in port else "-",
                port["output_ns"][1] if "output_ns" in port else "-",
                port.get("load_ff", "-"),
            ])
    if not any(port[2] != "-" or port[3] != "-" for port in ports):
        sys.exit("handoff_limits: no [[timing.port]] entry with input_ns or output_ns")
    lines.append("set budget_ports {")
    lines += [f"  {{{tcl_word(name)} {{{modes}}} {inp} {out} {load}}}" for name, modes, inp, out, load in ports]
    lines.append("}")

    # Inputs left unread, asynchronous resets and ports held or inserted for scan
    unread = [name for table in tables for allow in table.get("allow", [])
              if allow.get("what") == "unread_input" for name in allow.get("names", [])]
    resets = [name for table in tables for crossing in table.get("crossing", [])
              if crossing.get("scheme") == "reset" for name in crossing.get("from", [])]
    held = [name for table in tables for inserted in table.get("inserted", []) for name in inserted.get("hold", {})]
    inserted = [name for table in tables for entry in table.get("inserted", []) for name in entry.get("ports", [])]
    lines.append(f"set unread_inputs {{{tcl_list(unread)}}}")
    lines.append(f"set reset_ports {{{tcl_list(resets)}}}")
    lines.append(f"set held_ports {{{tcl_list(held)}}}")
    lines.append(f"set inserted_ports {{{tcl_list(inserted)}}}")

    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"handoff: budgets of {len(clocks)} clock and {len(ports)} port entries, "
          f"{len(unread)} unread inputs, resets {' '.join(resets)} -> {args.output}")


if __name__ == "__main__":
    main()
