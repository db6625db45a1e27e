# ==============================================================================
# equiv_ports.py : copy of a netlist with top outputs made wires
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Module header of the top
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"equiv_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [name for name in args.remove if name not in ports]
    if missing:
        sys.exit(f"equiv_ports: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in ports if name not in args.remove]
    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"

    # Declarations inside the top, up to its endmodule
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]
    for name in args.remove:
        output = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;\n", re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        if wire.search(body):
            body, count = output.subn("", body)
        else:
            body, count = output.subn(lambda match: f"{match.group(1)}wire {match.group(2)}{name};\n", body)
        if count != 1:
            sys.exit(f"equiv_ports: {count} output declarations of {name} in {args.top}")

    with open(args.out, "w") as out:
        out.write(text[:header.start()] + new_header + body + text[body_end:])
    print(f"equiv_ports: {args.top} without {' '.join(args.remove)}, {len(kept)} ports left")


if __name__ == "__main__":
    main()
