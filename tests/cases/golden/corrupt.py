#!/usr/bin/env python3
import argparse
from pathlib import Path


def corrupt(lines, case_name):
    """Flip the low bit of the first non-zero mask and add one corrected symbol, both in one case."""
    result = []
    inside = False
    changed = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["case"]:
            inside = words[2] == case_name
        elif inside and words[0] == "masks":
            masks = [int(value, 16) for value in words[1:]]
            first = next(n for n, mask in enumerate(masks) if mask)
            masks[first] ^= 0x01
            line = "masks " + " ".join(f"{mask:02x}" for mask in masks)
            changed.add("masks")
        elif inside and words[0] == "symbols":
            line = f"symbols {int(words[1], 16) + 1:x}"
            changed.add("symbols")
        result.append(line)
    if changed != {"masks", "symbols"}:
        raise SystemExit(f"case {case_name} not found with both a mask and a symbol count")
    return result


def cut(lines):
    """Stop halfway through the data line of the second case."""
    second = [n for n, line in enumerate(lines) if line.startswith("case ")][1]
    data = next(n for n in range(second, len(lines)) if lines[n].startswith("data "))
    return lines[:data] + [lines[data][:len(lines[data]) // 2]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--case", default="single_middle_data_symbol")
    parser.add_argument("--cut", action="store_true", help="cut the file short instead")
    arguments = parser.parse_args()
    lines = arguments.source.read_text().splitlines()
    lines = cut(lines) if arguments.cut else corrupt(lines, arguments.case)
    arguments.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
