# =============================================================================
# revision_config.py : design file and sign-off configuration of a revision
# =============================================================================

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--rtl", required=True, help="folder that stands for rtl/")
    parser.add_argument("--plusarg", required=True, help="added to every bench run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", nargs="*", default=None, metavar="LEVEL",
                        help="judge the revision's own layout: files of these levels from build/b0")
    parser.add_argument("--frozen", help="[frozen] table of the layout's ECO")
    parser.add_argument("--edits", help="edit list of the ECO, whose removed cells [frozen] excepts")
    parser.add_argument("--moved", help="A0 cells that the ECO's layout moved, one a line, which [frozen] excepts")
    parser.add_argument("--sdc", help="the revision's constraints, in place of the level's own")
    args = parser.parse_args()

    rtl = args.rtl.rstrip("/")
    suffix = os.path.basename(os.path.normpath(args.out))

    def moved(path):
        if not path.startswith("rtl/"):
            return path
        target = rtl + path[len("rtl"):]
        if not os.path.isfile(target):
            sys.exit(f"revision_config: {target} does not exist")
        return target

    # Design file
    design = json.load(open(f"designs/{args.level}.json"))
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] = [f"{run} {args.plusarg}" for run in design["bench"]["plusargs"]]
    design_path = os.path.join(args.out, "designs", f"{args.level}.json")
    os.makedirs(os.path.dirname(design_path), exist_ok=True)
    with open(design_path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")

    # Sign-off configuration: the revision's name, design file and macro models
    text = open(f"signoff/{args.level}.toml").read()
    text, count = re.subn(r'^design\s*=\s*"[^"]*"', f'design  = "{design_path}"', text, flags=re.M)
    if count != 1:
        sys.exit(f"revision_config: signoff/{args.level}.toml has {count} design keys")
    text = re.sub(r'"(rtl/[^"]*)"', lambda match: f'"{moved(match.group(1))}"', text)
    if args.sdc:
        if not os.path.isfile(args.sdc):
            sys.exit(f"revision_config: {args.sdc} does not exist")
        text, count = re.subn(rf'"constraints/{re.escape(args.level)}\.sdc"', f'"{args.sdc}"', text)
        if count == 0:
            sys.exit(f"revision_config: signoff/{args.level}.toml names no constraints/{args.level}.sdc")
    text = re.sub(r'^(include\s*=.*)$', rf'\1\nname    = "{args.level}-{suffix}"', text, count=1, flags=re.M)
    # Layout of the revision: its own files, and what its ECO keeps
    if args.layout is not None:
        for level in args.layout:
            text = text.replace(f'"build/{level}/', f'"{args.out}/{level}/')
        text = re.sub(r'^name    = "[^"]*"', f'name    = "{args.level}-{suffix}-layout"', text, count=1, flags=re.M)
        if args.frozen:
            frozen = open(args.frozen).read()
            if args.edits:
                edits = open(args.edits).read()
                removed = re.findall(r"^eco_remove \{(.*)\}$", edits, re.M)
                moved = [name.replace("\\", "") for name in open(args.moved).read().split()] if args.moved else []
                names = ", ".join(f'"{name}"' for name in removed + [name for name in moved if name not in removed])
                frozen, count = re.subn(r'^(except\s*=\s*\[)(.*)\]', lambda m: m.group(1) + m.group(2) + (", " if m.group(2) and names else "") + names + "]",
                                        frozen, count=1, flags=re.M)
                if count != 1:
                    sys.exit(f"revision_config: {args.frozen} has no except list")
            # The snippet's port budgets go ahead of the level's catch-all
            # entries, since the first entry that names a port is its budget
            ports = re.findall(r"^\[\[timing\.port\]\]\n(?:(?!^\[).*\n?)*", frozen, re.M)
            for block in ports:
                frozen = frozen.replace(block, "")
            catch_all = re.search(r'^\[\[timing\.port\]\]\nname = "\*"', text, re.M)
            if ports and not catch_all:
                sys.exit(f"revision_config: signoff/{args.level}.toml has no catch-all port budget")
            if ports:
                text = text[:catch_all.start()] + "".join(block.rstrip("\n") + "\n\n" for block in ports) + text[catch_all.start():]
            text += "\n" + frozen.rstrip() + "\n"

    config_path = os.path.join(args.out, "signoff", f"{args.level}{'.layout' if args.layout is not None else ''}.toml")
    os.makedirs(os.path.dirname(config_path), exist_ok=True)
    with open(config_path, "w") as out:
        out.write(text)
    print(f"revision_config: {config_path} and {design_path}")


if __name__ == "__main__":
    main()
