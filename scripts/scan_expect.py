#!/usr/bin/env python3
# ============================================================================
# scan_expect.py : chain lengths and polarity for the shift testbench
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="scan_chains.json of the stitch step")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    try:
        chains = sorted(json.load(open(args.chains)), key=lambda entry: entry["chain"])
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"scan_expect: cannot read {args.chains}: {error}")
    if not chains:
        sys.exit(f"scan_expect: {args.chains} lists no chains")

    for index, entry in enumerate(chains):
        if entry["chain"] != index:
            sys.exit(f"scan_expect: chain {index} is missing from {args.chains}")
        if entry["scan_in"] != f"scan_in[{index}]" or entry["scan_out"] != f"scan_out[{index}]":
            sys.exit(f"scan_expect: chain {index} runs from {entry['scan_in']} to {entry['scan_out']}")
        if entry["length"] < 1:
            sys.exit(f"scan_expect: chain {index} is empty")

    # Every SDFH stage drives the next from QN, so a chain inverts when its
    # length is odd. An odd inverter count on a scan net shows as a polarity
    # fault.
    lengths  = ", ".join(str(entry["length"]) for entry in chains)
    inverts  = ", ".join(str(entry["length"] % 2) for entry in chains)
    clocks   = ", ".join(f'"{entry["clock"]}"' for entry in chains)
    lines = [
        f"// Made by scan_expect.py from {args.chains}",
        f"localparam int    CHAIN_COUNT = {len(chains)};",
        f"localparam int    CHAIN_LENGTH  [CHAIN_COUNT] = '{{{lengths}}};",
        f"localparam bit    CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};",
        f"localparam string CHAIN_CLOCK   [CHAIN_COUNT] = '{{{clocks}}};",
    ]
    with open(args.out, "w") as include:
        include.write("\n".join(lines) + "\n")
    print(f"scan_expect: {len(chains)} chains, lengths {lengths}")


if __name__ == "__main__":
    main()
