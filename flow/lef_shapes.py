import re
import sys


def read_macros(path):
    macros = {}
    macro = pin = port = None
    layer = None
    in_obs = False
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ").split()
        key = words[0]
        if key == "MACRO":
            macro = {"name": words[1], "size": None, "pins": {}, "obs": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "ports": []}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None and port is None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None and port is None:
            pin["use"] = words[1]
        elif key == "PORT":
            port = {"class": None, "shapes": []}
            pin["ports"].append(port)
        elif key == "CLASS" and port is not None:
            port["class"] = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"].append((layer, box))
            elif port is not None:
                port["shapes"].append((layer, box))
            else:
                sys.exit(f"{path}:{number}: a rectangle outside a port or obstruction")
        elif key in ("POLYGON", "VIA", "PATH"):
            sys.exit(f"{path}:{number}: {key} shapes are not read")
        elif key == "END":
            if port is not None:
                port = None
            elif in_obs:
                in_obs = False
            elif pin is not None and len(words) > 1:
                pin = None
            elif len(words) > 1 and words[1] == macro["name"]:
                macro = None
    return macros


def layer_map(lyt):
    text = open(lyt).read()
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+?)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", text):
        found[name + purpose] = (int(layer), int(datatype))
    if "M1.PIN" not in found or "DIEAREA" not in found:
        sys.exit(f"no layer map of pins and outline in {lyt}")
    return found
