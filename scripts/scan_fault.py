#!/usr/bin/env python3
# ============================================================================
# scan_fault.py : broken scan chains for the shift check to catch
# ============================================================================

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|[\w$\[\].]+) +\((.*?)\);$", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\(([^()]*)\)")
PASS_ON  = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(L|R|SL)$")


def read_netlist(text):
    """Returns {instance: (cell, {pin: net}, span)} and the input pins on each net."""
    instances = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span())
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "GCLK", "rd_out"):
                loads[net].append((name, pin))
    return instances, loads


def next_stage(net, instances, loads):
    """The scan flip-flop whose SI is reached from net through buffers and inverters."""
    queue = [net]
    found = []
    while queue:
        for name, pin in loads.get(queue.pop(), []):
            cell, pins, _ = instances[name]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(name)
            elif PASS_ON.match(cell) and pin == "A":
                queue.append(pins["Y"])
    if len(found) > 1:
        sys.exit(f"scan_fault: net {net} reaches {len(found)} scan inputs")
    return found[0] if found else None


def trace(port, instances, loads, length):
    chain = []
    stage = next_stage(port, instances, loads)
    while stage is not None and len(chain) <= length:
        chain.append(stage)
        stage = next_stage(instances[stage][1]["QN"], instances, loads)
    return chain


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def rewire(text, instances, changes):
    """Applies {instance: new SI net} from the end of the text backwards, so spans stay valid."""
    for name in sorted(changes, key=lambda name: instances[name][2][0], reverse=True):
        start, end = instances[name][2]
        statement, count = re.subn(r"\.SI\([^()]*\)", f".SI({changes[name]})", text[start:end])
        if count != 1:
            sys.exit(f"scan_fault: {name} has {count} SI pins")
        text = text[:start] + statement + text[end:]
    return text


def write_case(out, name, netlist, chains_file, message):
    """Writes a case folder. netlist is the doctored text, or the path of an unchanged netlist."""
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    if isinstance(netlist, str):
        (folder / "final.v").write_text(netlist)
        netlist = folder / "final.v"
    (folder / "netlist.f").write_text(f"{netlist}\n")
    (folder / "expected").write_text(message + "\n")
    subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("scan_expect.py")),
                    "--chains", str(chains_file), "--out", str(folder / "scan_chains.svh")], check=True)
    return folder


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tie", type=int, default=2, help="chain whose middle scan input is tied low")
    parser.add_argument("--swap", type=int, nargs=2, default=[4, 5], help="chains whose middle scan inputs trade places")
    parser.add_argument("--longer", type=int, default=7, help="chain listed one stage too long")
    args = parser.parse_args()

    records = {entry["chain"]: entry for entry in json.load(open(args.chains))}
    text = pathlib.Path(args.netlist).read_text()
    instances, loads = read_netlist(text)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Trace the chains to be broken, and hold them to the stitch record
    middle = {}
    for chain in sorted({args.tie, *args.swap}):
        record = records[chain]
        stages = trace(record["scan_in"], instances, loads, record["length"])
        if len(stages) != record["length"] or plain(stages[0]) != plain(record["first"]) \
                or plain(stages[-1]) != plain(record["last"]):
            sys.exit(f"scan_fault: chain {chain} traces to {len(stages)} stages, "
                     f"not the {record['length']} from {record['first']} to {record['last']} of the record")
        middle[chain] = stages[len(stages) // 2]
        print(f"scan_fault: chain {chain} middle stage {len(stages) // 2} is {middle[chain]}")

    # Scan input tied low
    tied = rewire(text, instances, {middle[args.tie]: "1'b0"})
    write_case(out, "tie", tied, args.chains, f"chain {args.tie} .* is stuck at")

    # Scan inputs of two chains swapped
    first, second = args.swap
    swapped = rewire(text, instances, {
        middle[first]:  instances[middle[second]][1]["SI"],
        middle[second]: instances[middle[first]][1]["SI"],
    })
    write_case(out, "swap", swapped, args.chains,
               f"chain {first} .* returns the pattern of scan_in\\[{second}\\]")

    # Record one stage longer than the netlist
    longer = [dict(entry, length=entry["length"] + (entry["chain"] == args.longer)) for entry in records.values()]
    (out / "longer").mkdir(parents=True, exist_ok=True)
    (out / "longer" / "scan_chains.json").write_text(json.dumps(longer, indent=1))
    write_case(out, "longer", pathlib.Path(args.netlist), out / "longer" / "scan_chains.json",
               f"chain {args.longer} .* returns the pattern of scan_in\\[{args.longer}\\] .* after "
               f"{records[args.longer]['length']} cycles")


if __name__ == "__main__":
    main()
