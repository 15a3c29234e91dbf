#!/usr/bin/env python3
import argparse
import os
import re
import sys


def change(text, pattern, replace, what):
    result, count = re.subn(pattern, replace, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"could not make the broken copy: {what} not found")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--liberty")
    parser.add_argument("--netlist")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    if args.lef:
        write_lef(args.lef, args.out_dir)
    if args.liberty:
        write_liberty(args.liberty, args.out_dir)
    if args.netlist:
        write_netlist(args.netlist, args.out_dir)
    print(f"wrote the broken copies to {args.out_dir}")


# clk_rf moved 10 um east along the south edge, dac_out_data[5] renamed
def write_lef(path, out_dir):
    with open(path) as handle:
        text = handle.read()
    text = change(text, r"(PIN clk_rf\b.*?RECT )([0-9.]+) (\S+) ([0-9.]+)",
                  lambda match: f"{match.group(1)}{float(match.group(2)) + 10:.3f} {match.group(3)} "
                                f"{float(match.group(4)) + 10:.3f}", "clk_rf")
    text = change(text, r"PIN dac_out_data\[5\](.*?)END dac_out_data\[5\]",
                  r"PIN dac_out_data[500]\1END dac_out_data[500]", "dac_out_data[5]")
    with open(os.path.join(out_dir, "moved_pin.lef"), "w") as handle:
        handle.write(text)


# link_valid's setup 50 ps later for a rising input
def write_liberty(path, out_dir):
    with open(path) as handle:
        text = handle.read()
    text = change(text, r'(pin\("link_valid"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")'
                        r'([-0-9.]+)', lambda match: f"{match.group(1)}{float(match.group(2)) + 0.05:.5f}",
                  "the setup arc of link_valid")
    with open(os.path.join(out_dir, os.path.basename(path)), "w") as handle:
        handle.write(text)


# One latch, which the approved list leaves out
def write_netlist(path, out_dir):
    with open(path) as handle:
        text = handle.read()
    text = change(text, r"\n  cavity_feedforward u_block",
                  "\n  wire held;\n  sky130_fd_sc_hd__dlxtp_1 u_latch (.D(link_valid), .GATE(clk_rf), .Q(held));\n"
                  "\n  cavity_feedforward u_block", "the block instance")
    with open(os.path.join(out_dir, "chip_latch.v"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
