#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib


# A copy of the top module with each tap led out to an output port of its own (eco_tap_NAME),
# through a hierarchical reference. Synthesis keeps the registers' names, so the probe netlist
# gives each tap's value on the same leaves as the base layout.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True, help="the change's description")
    parser.add_argument("--rtl", required=True, help="the top module's file, rewritten in place")
    args = parser.parse_args()

    with open(args.change, "rb") as file:
        change = tomllib.load(file)
    top = change["top"]
    taps = change.get("taps", {})
    if not taps:
        sys.exit(f"probe rtl: {args.change} names no tap")

    with open(args.rtl) as file:
        text = file.read()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not header:
        sys.exit(f"probe rtl: no module {top} in {args.rtl}")
    close = text.find(");", header.end())
    end = text.find("endmodule", close)
    if close < 0 or end < 0:
        sys.exit(f"probe rtl: cannot find the port list and end of {top}")

    ports = []
    assigns = []
    for name, tap in taps.items():
        width = int(tap["width"])
        ports.append(f"  output logic [{width - 1}:0] eco_tap_{name}")
        assigns.append(f"  assign eco_tap_{name} = {tap['path']};")
    text = (text[:close].rstrip() + ",\n" + ",\n".join(ports) + "\n" + text[close:end]
            + "\n".join(assigns) + "\n\n" + text[end:])
    with open(args.rtl, "w") as file:
        file.write(text)
    print(f"probe rtl: {len(taps)} taps led out of {top}")


if __name__ == "__main__":
    main()
