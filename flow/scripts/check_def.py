"""LEF and DEF readers for the layout checks. Anything they cannot read raises LayoutError."""

import re


class LayoutError(Exception):
    pass


def read_lefs(paths):
    """Masters by name: class, width and height in um."""
    masters = {}
    for path in paths:
        name = None
        depth = 0
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name is None:
                    continue
                elif words[0] in ("PIN", "OBS", "PORT"):
                    depth += 1
                elif words[0] == "END" and len(words) == 1:
                    depth -= 1
                elif words[0] == "END" and words[1] == name:
                    if masters[name]["size"] is None or masters[name]["class"] is None:
                        raise LayoutError(f"{path}:{number}: {name} has no CLASS or SIZE")
                    name = None
                    depth = 0
                elif words[0] == "END":
                    depth = max(0, depth - 1)
                elif depth == 0 and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif depth == 0 and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
                    masters[name]["size"] = (float(words[1]), float(words[3]))
        if name is not None:
            raise LayoutError(f"{path}: MACRO {name} has no END")
    if not masters:
        raise LayoutError(f"no MACRO in {' '.join(paths)}")
    return masters


def statements(lines, section):
    """The ';'-terminated statements of one DEF section as word lists, and the count its header gives."""
    count = None
    current = []
    found = []
    for words in lines:
        if count is None:
            if words[0] == section:
                if len(words) != 3 or words[2] != ";":
                    raise LayoutError(f"cannot read the {section} header '{' '.join(words)}'")
                count = int(words[1])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if current:
                raise LayoutError(f"unterminated statement in {section}: {' '.join(current[:6])}")
            if len(found) != count:
                raise LayoutError(f"{section} announces {count} entries and holds {len(found)}")
            return found
        current.extend(words)
        if current[-1] == ";":
            found.append(current)
            current = []
    raise LayoutError(f"no complete {section} section")


def read_def(path):
    """Units, die and placed components of a DEF."""
    with open(path) as text:
        lines = [line.split() for line in text if line.strip() and not line.lstrip().startswith("#")]
    design = {"dbu": None, "die": None, "components": {}, "rows": []}
    for words in lines:
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] == "COMPONENTS":
            break
    if design["dbu"] is None or design["die"] is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    for words in statements(lines, "COMPONENTS"):
        if words[0] != "-" or len(words) < 4:
            raise LayoutError(f"{path}: cannot read component '{' '.join(words[:8])}'")
        entry = {"master": words[2], "at": None, "orient": None, "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise LayoutError(f"{path}: cannot read the place of {words[1]}")
                entry["status"] = word
                entry["at"] = (float(words[index + 2]) / design["dbu"], float(words[index + 3]) / design["dbu"])
                entry["orient"] = words[index + 5]
        design["components"][words[1].replace("\\", "")] = entry
    return design


def outline(component, master):
    """Box of a placed component in um."""
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)
