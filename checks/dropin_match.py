#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts of one macro, so that a speed grade can replace the
released part in the same slot."""
import argparse
import sys
from decimal import Decimal

LIMIT = 20


def fail(text):
    print(f"dropin match: FAIL {text}")
    sys.exit(1)


def read_macro(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    macro = {"name": None, "class": None, "size": None, "pins": {}}
    pin = None
    layer = None
    in_port = False
    in_macro = False
    in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]

        # outside the macro only the header is expected
        if not in_macro:
            if keyword == "MACRO":
                if macro["name"] is not None:
                    fail(f"{path}:{number}: a second macro {words[1]}")
                macro["name"] = words[1]
                in_macro = True
            continue

        # obstructions may differ with the routing
        if in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
            continue

        if pin is None:
            if keyword == "PIN":
                pin_name = words[1]
                if pin_name in macro["pins"]:
                    fail(f"{path}:{number}: pin {pin_name} given twice")
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][pin_name] = pin
            elif keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    fail(f"{path}:{number}: unread SIZE line")
                macro["size"] = (Decimal(words[1]), Decimal(words[3]))
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                in_macro = False
            elif keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            else:
                fail(f"{path}:{number}: unread line in macro: {line.strip()}")
            continue

        # inside a pin
        if keyword == "END" and len(words) > 1:
            if words[1] != pin_name:
                fail(f"{path}:{number}: END {words[1]} inside pin {pin_name}")
            pin = None
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "END" and in_port:
            in_port = False
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword == "RECT" and in_port and layer is not None:
            if len(words) != 5:
                fail(f"{path}:{number}: unread RECT line")
            pin["shapes"].append((layer,) + tuple(Decimal(value) for value in words[1:]))
        elif keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                         "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
            pass
        else:
            fail(f"{path}:{number}: unread line in pin {pin_name}: {line.strip()}")

    if macro["name"] is None:
        fail(f"{path}: no macro")
    if macro["size"] is None:
        fail(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        fail(f"{path}: macro {macro['name']} has no pins")
    return macro


def shape_text(shape):
    return f"{shape[0]} {' '.join(str(value) for value in shape[1:])}"


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the part to be placed")
parser.add_argument("--reference", required=True, help="abstract of the released part")
arguments = parser.parse_args()

part = read_macro(arguments.lef)
reference = read_macro(arguments.reference)
print(f"dropin match: {arguments.lef} ({len(part['pins'])} pins) against "
      f"{arguments.reference} ({len(reference['pins'])} pins)")

differences = []
for item in ("name", "class"):
    if part[item] != reference[item]:
        differences.append(f"macro {item} {part[item]}, released {reference[item]}")
if part["size"] != reference["size"]:
    differences.append("macro size {} x {}, released {} x {}".format(*part["size"], *reference["size"]))

for name in sorted(set(part["pins"]) | set(reference["pins"])):
    if name not in part["pins"]:
        differences.append(f"pin {name} missing")
        continue
    if name not in reference["pins"]:
        differences.append(f"pin {name} not in the released part")
        continue
    ours = part["pins"][name]
    theirs = reference["pins"][name]
    for item in ("direction", "use"):
        if ours[item] != theirs[item]:
            differences.append(f"pin {name} {item} {ours[item]}, released {theirs[item]}")
    if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
        extra = sorted(set(ours["shapes"]) - set(theirs["shapes"]))
        lost = sorted(set(theirs["shapes"]) - set(ours["shapes"]))
        text = f"pin {name} shapes differ"
        if extra:
            text += f", has {shape_text(extra[0])}"
        if lost:
            text += f", released {shape_text(lost[0])}"
        if not extra and not lost:
            text += " in count"
        differences.append(text)

for text in differences[:LIMIT]:
    print(f"dropin match: FAIL {text}")
if len(differences) > LIMIT:
    print(f"dropin match: and {len(differences) - LIMIT} more")
shapes = sum(len(pin["shapes"]) for pin in part["pins"].values())
print(f"dropin match: size {part['size'][0]} x {part['size'][1]} um, {len(part['pins'])} pins, "
      f"{shapes} pin shapes compared")
print(f"dropin match: {len(differences)} failed")
sys.exit(1 if differences else 0)
