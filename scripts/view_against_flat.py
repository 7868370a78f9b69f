#!/usr/bin/env python3
"""Compares port slack through the timing views with flat timing.

Reads the port slack files that scripts/port_slack.tcl writes for each configuration and corner in one
mode of the constraints (func or shift), prints a table for the ports of pipe 0 and the top's AXI4-Lite
ports, a summary for every port group, and fails when a
port reads more than the allowed margin better through a view than flat, or when a file is missing,
short or unreadable.
"""
import re
import sys
from collections import defaultdict

ALLOWED_PS = 2.0
LANES = 2
KEY_BITS = 72
VERDICT_BITS = 51
SCAN_CHAINS = 8
MODES = ("func", "shift")
CHECKS = (("slow", 0, "setup at SS"), ("fast", 1, "hold at FF"))
# the asynchronous resets reach only the clear pins of the synchronizers' first stages, and are bounded
# by set_max_delay instead of a check, so a view holds no arc for them and the chip keeps the block's bound
NO_ARC = {"rst_n": "asynchronous reset, bounded by set_max_delay", "s_axi_aresetn": "asynchronous reset, bounded by set_max_delay"}
VIEWS = (("views", "top with the partition's views"), ("top_view", "the top's own view"))


def read(path):
    slack = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"view_against_flat: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"view_against_flat: {path} line {number} is not 'port setup hold'")
        try:
            slack[fields[0]] = tuple(float(value) for value in fields[1:])
        except ValueError:
            sys.exit(f"view_against_flat: {path} line {number} holds no slack")
    if not slack:
        sys.exit(f"view_against_flat: {path} holds no port")
    return slack


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def pipe0_ports(mode):
    ports = []
    for lane in range(LANES):
        ports += [f"hdr_valid[{lane}]", f"hdr_key[{lane * KEY_BITS}]", f"hdr_key[{lane * KEY_BITS + 48}]",
                  f"hdr_key[{(lane + 1) * KEY_BITS - 1}]"]
    for lane in range(LANES):
        ports += [f"vrd_valid[{lane}]", f"vrd_data[{lane * VERDICT_BITS}]",
                  f"vrd_data[{(lane + 1) * VERDICT_BITS - 1}]"]
    if mode == "shift":
        ports += [f"scan_in[0]", f"scan_in[{SCAN_CHAINS - 1}]", f"scan_out[0]", f"scan_out[{SCAN_CHAINS - 1}]"]
    return ports


def main(folder, sdc_mode):
    data = {(mode, corner): read(f"{folder}/{mode}_{corner}.txt")
            for mode in ("flat", "views", "top_view") for corner in ("slow", "fast")}
    flat_ports = set(data[("flat", "slow")])
    for key, slack in data.items():
        if set(slack) != flat_ports:
            sys.exit(f"view_against_flat: {key[0]} {key[1]} times other ports than flat timing")

    print(f"Slack in ps of the ports of pipe 0 and of the top's AXI4-Lite ports, mode {sdc_mode}")
    print(f"{'port':<16} {'check':<12} {'flat':>8} {'views':>8} {'top view':>9}")
    axi = sorted(port for port in flat_ports if port.startswith("s_axi_"))
    for port in pipe0_ports(sdc_mode) + axi:
        if port not in flat_ports:
            sys.exit(f"view_against_flat: flat timing has no port {port}")
        for corner, index, check in CHECKS:
            values = [data[(mode, corner)][port][index] for mode in ("flat", "views", "top_view")]
            print(f"{port:<16} {check:<12} " + " ".join(f"{value:8.1f}" for value in values))

    failures = 0
    untimed_flat = defaultdict(set)
    exempt = set()
    print()
    print(f"Slack through each view less flat slack, by port group (positive reads better than flat)")
    print(f"{'view':<9} {'group':<14} {'check':<12} {'ports':>5} {'least':>7} {'most':>7}")
    for mode, _ in VIEWS:
        for corner, index, check in CHECKS:
            differences = defaultdict(list)
            for port in sorted(flat_ports):
                flat = data[("flat", corner)][port][index]
                view = data[(mode, corner)][port][index]
                if abs(flat) > 1e6 and abs(view) > 1e6:
                    continue
                if abs(flat) > 1e6:
                    untimed_flat[mode].add(port)
                    continue
                if abs(view) > 1e6:
                    print(f"FAIL {mode} {corner} {port}: timed flat ({flat:.1f} ps) and not through the view")
                    failures += 1
                    continue
                if port in NO_ARC and mode == "top_view":
                    exempt.add(port)
                    continue
                differences[group(port)].append((view - flat, port))
            for name, values in sorted(differences.items()):
                values.sort()
                print(f"{mode:<9} {name:<14} {check:<12} {len(values):5d} {values[0][0]:7.1f} {values[-1][0]:7.1f}")
                for difference, port in values:
                    if difference > ALLOWED_PS:
                        print(f"FAIL {mode} {check} {port}: {difference:.1f} ps better than flat")
                        failures += 1
    for mode, _ in VIEWS:
        if untimed_flat[mode]:
            print(f"{mode}: {len(untimed_flat[mode])} ports that flat timing leaves untimed in mode {sdc_mode} (constant or unclocked)"
                  " are timed only through the view")
    for port in sorted(exempt):
        print(f"not compared through the top's view: {port} ({NO_ARC[port]})")
    if failures:
        print(f"VIEW AGAINST FLAT FAIL: {failures} ports read more than {ALLOWED_PS} ps better through a view")
        return 1
    print(f"VIEW AGAINST FLAT PASS: no port reads more than {ALLOWED_PS} ps better through a view")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[2] not in MODES:
        sys.exit("usage: view_against_flat.py FOLDER func|shift")
    sys.exit(main(sys.argv[1], sys.argv[2]))
