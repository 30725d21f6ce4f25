#!/usr/bin/env python3
"""Port timing of the chip's Liberty models, for the integration chapter's table (Port timing at the board).

Usage: port_timing.py SLOW_LIB FAST_LIB

For each group of ports: the largest setup and clock-to-output at the slow corner, the largest hold and the
smallest clock-to-output at the fast corner, over every table entry of every arc. Stops with an error where
a group finds no pin or no arc, or where a table cannot be read.
"""
import re
import sys

GROUPS = [
    ("pkt_rx_*", r"pkt_rx_(data|sop|eop|val|err|prty)", "pkt_rx_clk", "in"),
    ("spi_cs_n, spi_mosi", r"spi_(cs_n|mosi)", "spi_sclk", "in"),
    ("pkt_tx_*", r"pkt_tx_(data|sop|eop|val|err|prty)", "pkt_rx_clk", "out"),
    ("tb_out_*", r"tb_out_(data|spe|c1j1|par)", "core_clk", "out"),
    ("spi_miso", r"spi_miso", "spi_sclk", "out"),
    ("irq_n", r"irq_n", "core_clk", "out"),
]


def blocks(text, keyword):
    """(argument, body) of each 'keyword (argument) { body }' group at any depth."""
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % keyword, text):
        depth, start = 1, match.end()
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                sys.exit("port_timing: unbalanced braces after %s(%s)" % (keyword, match.group(1)))
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip().strip('"'), text[start:position - 1]


def table_values(body, name):
    values = []
    for _, table in blocks(body, name):
        found = re.search(r"values\s*\(([^;]*)\)\s*;", table, re.S)
        if not found:
            sys.exit("port_timing: a %s table without values" % name)
        numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", found.group(1).replace("\\\n", " "))
        if not numbers:
            sys.exit("port_timing: an empty %s table" % name)
        values += [float(number) for number in numbers]
    return values


def arcs(path):
    """{pin: [(related_pin, timing_type, body)]} of a Liberty file."""
    with open(path) as handle:
        text = handle.read()
    result = {}
    for pin, body in blocks(text, "pin"):
        for _, timing in blocks(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?\s*;", timing)
            if related and kind:
                result.setdefault(pin, []).append((related.group(1).strip(), kind.group(1).strip(), timing))
    if not result:
        sys.exit("port_timing: no timing arcs in %s" % path)
    return result


def figure(library, pattern, clock, kinds, tables, pick):
    values = []
    pins = [pin for pin in library if re.fullmatch(r"(%s)(\[\d+\])?" % pattern, pin)]
    if not pins:
        sys.exit("port_timing: no pin matches %s" % pattern)
    for pin in pins:
        for related, kind, body in library[pin]:
            if related == clock and kind in kinds:
                for table in tables:
                    values += table_values(body, table)
    if not values:
        sys.exit("port_timing: no %s arc from %s on %s" % ("/".join(kinds), clock, pattern))
    return pick(values)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    slow, fast = arcs(sys.argv[1]), arcs(sys.argv[2])
    constraint = ["rise_constraint", "fall_constraint"]
    delay = ["cell_rise", "cell_fall"]
    for name, pattern, clock, direction in GROUPS:
        if direction == "in":
            setup = figure(slow, pattern, clock, ["setup_rising"], constraint, max)
            hold = figure(fast, pattern, clock, ["hold_rising"], constraint, max)
            print("%-20s %-11s setup %.2f ns (slow)  hold %.2f ns (fast)" % (name, clock, setup, hold))
        else:
            late = figure(slow, pattern, clock, ["rising_edge"], delay, max)
            early = figure(fast, pattern, clock, ["rising_edge"], delay, min)
            print("%-20s %-11s clock to output %.2f ns (slow)  %.2f ns (fast)" % (name, clock, late, early))


if __name__ == "__main__":
    main()
