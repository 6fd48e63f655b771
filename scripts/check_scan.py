#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed level."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_BALANCE = 0.10
SHIFT_HALF_PERIOD_NS = 20
EXTRA_CYCLES = 128
MINIMUM_COMPARED = 64


class Unreadable(Exception):
    pass


def read_chains(path):
    """Chain headers and flop lists of the flow's scan chain file."""
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("chain"):
            match = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) flops( through (u_branch\d+) chain (\d+))?$", line)
            if not match or int(match.group(1)) != len(chains):
                raise Unreadable(f"{path}:{number}: unexpected chain header '{line}'")
            chains.append({"stated": int(match.group(4)), "partition": match.group(6),
                           "inner": int(match.group(7)) if match.group(7) else None, "flops": []})
        elif line.startswith("  ") and line.strip() and chains:
            chains[-1]["flops"].append(line.strip())
        elif line.strip():
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        raise Unreadable(f"{path}: no chain")
    for index, chain in enumerate(chains):
        if chain["stated"] != len(chain["flops"]):
            raise Unreadable(f"{path}: chain {index} states {chain['stated']} flops and lists {len(chain['flops'])}")
    return chains


def chain_lengths(chains, partition_chains):
    lengths = []
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        if chain["partition"] is not None:
            if partition_chains is None:
                raise Unreadable(f"chain {index} runs through {chain['partition']}, but no partition chain file was given")
            length += len(partition_chains[chain["inner"]]["flops"])
        lengths.append(length)
    return lengths


def module_ports(netlist, module):
    """Direction and width of every port of one module in a netlist."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module {module}\s*\(", text, re.M)
    if not start:
        raise Unreadable(f"{netlist}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        size = 1
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    return ports


def write_testbench(path, level, ports, cycles):
    chain_count = ports["scan_in"][1]
    clock = "scan_clk" if "scan_clk" in ports else "clk"
    lines = ["// Scan shift testbench, written by scripts/check_scan.py", "",
             "`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    for name, (direction, size) in sorted(ports.items()):
        width = f"[{size - 1}:0] " if size > 1 else ""
        lines.append(f"  logic {width}{name};")
    lines += ["  logic [31:0] pattern [%d];" % chain_count, "", f"  {level} dut ("]
    lines.append(",\n".join(f"    .{name} ({name})" for name in sorted(ports)))
    lines += ["  );", "", "  initial begin"]
    for name, (direction, size) in sorted(ports.items()):
        if direction != "input" or name == "scan_in":
            continue
        value = "1'b1" if name.startswith("rst") or name in ("scan_en", "scan_mode") else "'0"
        lines.append(f"    {name} = {value};")
    lines += [f"    for (int c = 0; c < {chain_count}; c++) begin",
              "      pattern[c] = 32'h1234_5677 + 32'(c) * 32'h9E37_79B9;",
              "    end",
              f"    $display(\"Shifting {cycles} cycles through {chain_count} chains of {level}\");",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      for (int c = 0; c < {chain_count}; c++) begin",
              "        scan_in[c] = pattern[c][0];",
              "        pattern[c] = {1'b0, pattern[c][31:1]} ^ (pattern[c][0] ? 32'h8020_0003 : 32'h0);",
              "      end",
              f"      #{SHIFT_HALF_PERIOD_NS} {clock} = 1'b1;",
              f"      #{SHIFT_HALF_PERIOD_NS} {clock} = 1'b0;",
              "      $display(\"shift %0d %b %b\", cycle, scan_in, scan_out);",
              "    end",
              "    $display(\"shift done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def measured_length(inputs, outputs):
    """Rising edges from a bit at scan_in to the same bit at scan_out, or None."""
    cycles = len(inputs)
    for length in range(1, cycles - MINIMUM_COMPARED + 2):
        if all(outputs[k] == inputs[k - length + 1] for k in range(length - 1, cycles)):
            return length
    return None


def prepare(args):
    chains = read_chains(args.chains)
    partition_chains = read_chains(args.partition_chains) if args.partition_chains else None
    lengths = chain_lengths(chains, partition_chains)
    ports = module_ports(args.netlist, args.level)
    if "scan_in" not in ports or ports["scan_in"][1] != len(chains):
        raise Unreadable(f"{args.netlist}: scan_in does not match the {len(chains)} chains of {args.chains}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cycles = max(lengths) + EXTRA_CYCLES
    write_testbench(out / "scan_shift_tb.sv", args.level, ports, cycles)
    (out / "expected.txt").write_text("".join(f"{index} {length}\n" for index, length in enumerate(lengths)))
    print(f"Wrote a testbench of {cycles} shift cycles for {len(chains)} chains of {args.level} to {out}")
    return 0


def judge(args):
    expected = {}
    for line in Path(args.expected).read_text().splitlines():
        index, length = line.split()
        expected[int(index)] = int(length)
    chain_count = len(expected)

    # Collect every shift cycle of the simulation log
    inputs = [[] for _ in range(chain_count)]
    outputs = [[] for _ in range(chain_count)]
    cycle = 0
    finished = False
    for line in Path(args.log).read_text().splitlines():
        if not line.startswith("shift"):
            continue
        if line == "shift done":
            finished = True
            continue
        match = re.match(rf"shift (\d+) ([01xzXZ]{{{chain_count}}}) ([01xzXZ]{{{chain_count}}})$", line)
        if not match or int(match.group(1)) != cycle:
            raise Unreadable(f"{args.log}: unparsed shift line '{line}'")
        for index in range(chain_count):
            inputs[index].append(match.group(2)[chain_count - 1 - index])
            outputs[index].append(match.group(3)[chain_count - 1 - index].lower())
        cycle += 1
    if not finished:
        raise Unreadable(f"{args.log}: the simulation did not finish its shift")
    print(f"Read {cycle} shift cycles of {chain_count} chains from {args.log}")

    # Measure each chain
    failures = 0
    for index in range(chain_count):
        length = measured_length(inputs[index], outputs[index])
        good = length == expected[index]
        failures += not good
        unknown = outputs[index].count("x") + outputs[index].count("z")
        shown = length if length is not None else "no match"
        print(f"{'ok  ' if good else 'FAIL'}  chain {index}: {expected[index]} flops, pattern out after {shown} shifts, "
              f"{unknown} unknown outputs while the chain filled")

    # Check the balance of the chains
    lengths = list(expected.values())
    spread = (max(lengths) - min(lengths)) / max(lengths)
    balanced = spread <= CHAIN_BALANCE
    failures += not balanced
    print(f"{'ok  ' if balanced else 'FAIL'}  chains of {min(lengths)} to {max(lengths)} flops, spread {spread:.1%}, "
          f"at most {CHAIN_BALANCE:.0%}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--prepare", action="store_true", help="write the testbench instead of judging a log")
    parser.add_argument("--chains")
    parser.add_argument("--partition-chains")
    parser.add_argument("--netlist")
    parser.add_argument("--out")
    parser.add_argument("--expected")
    parser.add_argument("--log")
    args = parser.parse_args()
    try:
        if args.prepare:
            sys.exit(prepare(args))
        failures = judge(args)
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print(f"SCAN SHIFT FAIL: {args.level} could not be checked")
        sys.exit(1)
    if failures:
        print(f"SCAN SHIFT FAIL: {args.level}, {failures} checks failed")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {args.level}")


if __name__ == "__main__":
    main()
