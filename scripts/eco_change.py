#!/usr/bin/env python3
# ============================================================================
# eco_change.py
# Pin moves of a metal-only change file
# ============================================================================
#
# python3 scripts/eco_change.py --change eco/NAME.toml --out MOVES.tsv

import argparse
import sys
import tomllib

TOP_KEYS = {"description", "new_nets", "pins"}
OPEN = "open"


def fail(message):
    print(f"eco_change: ERROR {message}")
    sys.exit(1)


def check_name(kind, name):
    if not isinstance(name, str) or not name.strip():
        fail(f"{kind} {name!r} is not a name")
    if name != name.strip() or any(character in name for character in "\t\n\r"):
        fail(f"{kind} {name!r} holds white space at its ends, a tab or a line break")


def main():
    parser = argparse.ArgumentParser(description="Read a metal-only change file")
    parser.add_argument("--change", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.change, "rb") as handle:
            change = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read {args.change}: {error}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.change}: {error}")

    unknown = sorted(set(change) - TOP_KEYS)
    if unknown:
        fail(f"{args.change}: unknown keys {', '.join(unknown)}")
    description = change.get("description")
    if not isinstance(description, str) or not description.strip():
        fail(f"{args.change}: no description")
    pins = change.get("pins")
    if not isinstance(pins, dict) or not pins:
        fail(f"{args.change}: no [pins] table")
    new_nets = change.get("new_nets", [])
    if not isinstance(new_nets, list):
        fail(f"{args.change}: new_nets is not a list")
    for net in new_nets:
        check_name("new net", net)
        if net == OPEN:
            fail(f"{args.change}: a new net cannot be named '{OPEN}'")
    if len(set(new_nets)) != len(new_nets):
        fail(f"{args.change}: a new net is listed twice")

    # A key is the instance name, a slash and the pin name. Instance names
    # hold slashes of their own, pin names never.
    lines = [f"net\t{net}" for net in new_nets]
    used = set()
    for key, net in pins.items():
        check_name("pin", key)
        instance, slash, pin = key.rpartition("/")
        if not slash or not instance or not pin:
            fail(f"{args.change}: pin {key!r} is not INSTANCE/PIN")
        if isinstance(net, dict):
            fail(f"{args.change}: pin {key!r} is a table; quote keys that hold dots")
        check_name(f"net of {key}", net)
        if net == OPEN:
            lines.append(f"open\t{instance}\t{pin}")
        else:
            lines.append(f"move\t{instance}\t{pin}\t{net}")
            used.add(net)
    unused = [net for net in new_nets if net not in used]
    if unused:
        fail(f"{args.change}: new nets {', '.join(unused)} get no pin")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_change: {args.change}: {len(pins)} pins, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
