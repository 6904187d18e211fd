import argparse
import re
import sys


def remove_ports(text, top, names):
    header = re.compile(r"module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_ports: no module {top} in the netlist")

    ports = [port.strip() for port in match.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:match.start(1)] + ", ".join(kept) + text[match.end(1):]

    # An output declaration becomes a wire of the same range, so the cells that drive it stay connected.
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {name}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a gate netlist with output ports of its top turned into inner wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(remove_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
