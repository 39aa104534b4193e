#!/usr/bin/env python3
"""Copies a netlist for the equivalence check, without its scan outputs.

The reference of the RTL is written without the scan outputs, so the copy of
the layout netlist loses them too: each named output leaves the port list of
the top module and stays behind as a wire. Cells without connections (taps and
fillers) carry no logic and have no Liberty model, so they are dropped.
"""

import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


class NetlistError(Exception):
    pass


def module_span(text, name):
    start = re.search(r"\bmodule\s+" + re.escape(name) + r"\s*[(;]", text)
    if not start:
        raise NetlistError(f"no module {name}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise NetlistError(f"module {name} has no end")
    return start.start(), end


def closing_paren(text, opening):
    """Index of the parenthesis that closes the one at opening, skipping escaped names."""
    depth = 0
    index = opening
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise NetlistError("unbalanced parentheses")


def remove_ports(body, ports):
    header = re.match(r"\s*module\s+\S+\s*\(", body)
    if not header:
        raise NetlistError("the top module has no port list")
    opening = header.end() - 1
    closing = closing_paren(body, opening)
    names = [name.strip() for name in body[opening + 1:closing].split(",")]
    if any(re.search(r"\b(input|output|inout)\b", name) for name in names):
        raise NetlistError("ports declared in the header are not handled")
    for port in ports:
        if port not in names:
            raise NetlistError(f"no port {port}")
    kept = [name for name in names if name not in ports]
    body = body[:opening + 1] + ",\n    ".join(kept) + body[closing:]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;",
                                 re.MULTILINE)
        found = declaration.search(body)
        if not found:
            raise NetlistError(f"port {port} is not declared as an output on a line of its own")
        wire = re.compile(r"^\s*wire\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;", re.MULTILINE)
        if wire.search(body):
            replacement = ""
        else:
            width = found.group(3) + " " if found.group(3) else ""
            replacement = f"{found.group(1)}wire {width}{port};"
        body = body[:found.start()] + replacement + body[found.end():]
    return body


def drop_unconnected(body):
    pattern = re.compile(r"^[ \t]*[A-Za-z_][\w$]*\s+" + IDENTIFIER + r"\s*\(\s*\)\s*;[ \t]*\n", re.MULTILINE)
    return pattern.subn("", body)


def pin_widths(boxes, cell):
    text = Path(boxes).read_text()
    start, end = module_span(text, cell)
    widths = {}
    for found in re.finditer(r"\binput\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text[start:end]):
        msb, lsb, name = found.groups()
        widths[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    return widths


def tie_pins(body, cell, pin, width):
    """Connects the input pin of every instance of cell to zeros."""
    instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+" + IDENTIFIER + r"\s*\(", re.MULTILINE)
    count = 0
    position = 0
    while True:
        found = instance.search(body, position)
        if not found:
            break
        closing = closing_paren(body, found.end() - 1)
        connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
        pin_found = connection.search(body, found.end(), closing)
        if not pin_found:
            raise NetlistError(f"an instance of {cell} leaves pin {pin} open")
        pin_closing = closing_paren(body, pin_found.end() - 1)
        tied = f"{width}'b0"
        body = body[:pin_found.end()] + tied + body[pin_closing:]
        position = pin_found.end() + len(tied)
        count += 1
    if count == 0:
        raise NetlistError(f"no instance of {cell}")
    return body, count


def drop_modules(text, names):
    """Removes the definitions of the named modules, which the job then takes as black boxes."""
    for name in names:
        start, end = module_span(text, name)
        end = text.find("\n", end)
        text = text[:start] + text[end + 1 if end >= 0 else len(text):]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs of the top module")
    parser.add_argument("--tie-pin", nargs="*", default=[], metavar="CELL.PIN",
                        help="input pins of a black box that are tied low in every instance")
    parser.add_argument("--boxes", help="the black boxes' ports, for the widths of tied pins")
    parser.add_argument("--keep-unconnected", action="store_true")
    parser.add_argument("--drop-module", nargs="*", default=[],
                        help="modules whose definitions are removed, so that they stay black boxes")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    try:
        text = drop_modules(text, args.drop_module)
        start, end = module_span(text, args.top)
        body = text[start:end]
        if args.remove_port:
            body = remove_ports(body, args.remove_port)
        dropped = 0
        if not args.keep_unconnected:
            body, dropped = drop_unconnected(body)
        notes = []
        for item in args.tie_pin:
            cell, pin = item.split(".")
            if not args.boxes:
                raise NetlistError("--tie-pin needs --boxes")
            widths = pin_widths(args.boxes, cell)
            if pin not in widths:
                raise NetlistError(f"{cell} has no input {pin}")
            body, count = tie_pins(body, cell, pin, widths[pin])
            notes.append(f"{pin} of {count} {cell} tied low")
    except NetlistError as error:
        sys.exit(f"equiv_netlist: {args.netlist}: {error}")

    removed = ", ".join(args.remove_port) or "none"
    first = f"// Written by tools/equiv_netlist.py from {args.netlist}: ports removed {removed}"
    summary = [f"{dropped} unconnected cells dropped"] + notes
    if args.drop_module:
        summary.append("modules removed " + ", ".join(args.drop_module))
    # A tool's own stamp stays on the first line, where the checker looks for it.
    note = first + "; " + "; ".join(summary) + "\n"
    stamp = re.match(r"/\*[^\n]*generated-by[^\n]*\*/\n", text)
    head = stamp.end() if stamp and stamp.end() <= start else 0
    Path(args.out).write_text(text[:head] + note + text[head:start] + body + text[end:])
    print(f"{args.out}: ports removed {removed}; " + "; ".join(summary))


if __name__ == "__main__":
    main()
