"""Readers for the block abstract and for the database dump of scripts/views_db.tcl.

Both readers are strict: a statement that they do not know stops them, so that
nothing is compared on a file that was read only in part.
"""


class ReadError(Exception):
    pass


def number(text):
    return round(float(text), 3)


def box(words):
    if len(words) != 4:
        raise ReadError(f"rectangle of {len(words)} numbers")
    return tuple(number(word) for word in words)


def read_lef(path):
    macro = {"name": None, "size": None, "origin": None, "foreign": None, "class": None,
             "pins": {}, "obstructions": [], "end_library": False}
    pin = None
    layer = None
    section = "top"
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number_of_line}"
            statement = [word for word in words if word != ";"]
            keyword = statement[0]
            try:
                if section == "top":
                    if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                        continue
                    if keyword == "UNITS":
                        section = "units"
                        continue
                    if keyword == "MACRO" and len(statement) == 2:
                        macro["name"] = statement[1]
                        section = "macro"
                        continue
                    if statement == ["END", "LIBRARY"]:
                        macro["end_library"] = True
                        section = "done"
                        continue
                elif section == "units":
                    if statement == ["DATABASE", "MICRONS", "1000"]:
                        continue
                    if statement == ["END", "UNITS"]:
                        section = "top"
                        continue
                elif section == "macro":
                    if keyword == "CLASS" and len(statement) == 2:
                        macro["class"] = statement[1]
                        continue
                    if keyword == "FOREIGN" and len(statement) == 4:
                        macro["foreign"] = (statement[1], number(statement[2]), number(statement[3]))
                        continue
                    if keyword == "ORIGIN" and len(statement) == 3:
                        macro["origin"] = (number(statement[1]), number(statement[2]))
                        continue
                    if keyword == "SIZE" and len(statement) == 4 and statement[2] == "BY":
                        macro["size"] = (number(statement[1]), number(statement[3]))
                        continue
                    if keyword == "PIN" and len(statement) == 2:
                        if statement[1] in macro["pins"]:
                            raise ReadError(f"pin {statement[1]} twice")
                        pin = {"direction": None, "use": None, "shapes": []}
                        macro["pins"][statement[1]] = pin
                        name = statement[1]
                        section = "pin"
                        continue
                    if statement == ["OBS"]:
                        section = "obs"
                        layer = None
                        continue
                    if statement == ["END", macro["name"]]:
                        section = "top"
                        continue
                elif section == "pin":
                    if keyword == "DIRECTION" and len(statement) == 2:
                        pin["direction"] = statement[1]
                        continue
                    if keyword == "USE" and len(statement) == 2:
                        pin["use"] = statement[1]
                        continue
                    if statement == ["PORT"]:
                        section = "port"
                        layer = None
                        continue
                    if statement == ["END", name]:
                        section = "macro"
                        continue
                elif section == "port":
                    if keyword == "LAYER" and len(statement) == 2:
                        layer = statement[1]
                        continue
                    if keyword == "RECT" and layer:
                        pin["shapes"].append((layer, box(statement[1:])))
                        continue
                    if statement == ["END"]:
                        section = "pin"
                        continue
                elif section == "obs":
                    if keyword == "LAYER" and len(statement) == 2:
                        layer = statement[1]
                        continue
                    if keyword == "RECT" and layer:
                        macro["obstructions"].append((layer, box(statement[1:])))
                        continue
                    if statement == ["END"]:
                        section = "macro"
                        continue
            except ValueError as error:
                raise ReadError(f"{where}: {error}") from error
            except ReadError as error:
                raise ReadError(f"{where}: {error}") from error
            raise ReadError(f"{where}: unread statement in {section}: {line.strip()}")
    if section != "done":
        raise ReadError(f"{path}: ends inside {section}")
    return macro


def read_database(path):
    database = {"die": None, "pins": {}, "supplies": {}}
    uses = {"SIGNAL": "SIGNAL", "CLOCK": "CLOCK", "POWER": "POWER", "GROUND": "GROUND"}
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number_of_line}"
            try:
                if words[:1] == ["die"] and len(words) == 5:
                    database["die"] = box(words[1:])
                elif words[:1] == ["pin"] and len(words) == 9 and words[3] in uses:
                    pin = database["pins"].setdefault(words[1], {"direction": words[2], "use": uses[words[3]],
                                                                 "shapes": []})
                    pin["shapes"].append((words[4], box(words[5:])))
                elif words[:1] == ["supply"] and len(words) == 8 and words[2] in ("POWER", "GROUND"):
                    supply = database["supplies"].setdefault(words[1], {"use": words[2], "shapes": []})
                    supply["shapes"].append((words[3], box(words[4:])))
                else:
                    raise ReadError("unread line")
            except (ValueError, ReadError) as error:
                raise ReadError(f"{where}: {error}: {line.strip()}") from error
    if database["die"] is None:
        raise ReadError(f"{path}: no die")
    return database
