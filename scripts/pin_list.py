#!/usr/bin/env python3
"""Pin list of a block's LEF abstract, and the check of an abstract against a kept pin list.

The list holds the macro's name, its SIZE and ORIGIN and, one line a port shape, each pin's name,
direction, use, layer and rectangle in microns, sorted. Pins written in another order, or shapes
split over other PORT statements, give the same list. A pin without USE is a SIGNAL pin, as LEF
has it; one without DIRECTION is written with the direction '-'. Antenna, SHAPE and other pin
statements and the obstructions are not part of the list.

  write    writes the list of an abstract;
  compare  compares the list of an abstract with a kept list: exit 0 where the macro, size,
           origin and every pin (name, direction, use, layers and rectangles) are equal, exit 1
           with one line a difference (missing, extra, moved or reshaped pin) where they are not.

An abstract or list that cannot be read, a pin without a shape, a shape that is not a plain
rectangle (POLYGON, VIA, PATH, ITERATE, MASK) or a statement that this reader does not know makes
it stop with exit 2.
"""
import argparse
import hashlib
import re
import sys
from decimal import Decimal, InvalidOperation


class ListError(Exception):
    pass


# statements of the library level, and those of a macro, that end at their semicolon and that
# the list does not hold
LIBRARY_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                   "CLEARANCEMEASURE", "USEMINSPACING"}
LIBRARY_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE", "PROPERTY", "FIXEDMASK"}
PIN_SKIPPED = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ListError("%s: %r is not a number" % (where, text))
    if not value.is_finite():
        raise ListError("%s: %r is not a number" % (where, text))
    return value


def show(value):
    """A coordinate as plain decimal text without trailing zeros: 154.8, 0, 0.084."""
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


class Tokens:
    """The words of a LEF file, with ';' a word of its own and comments removed."""

    def __init__(self, text):
        self.words = []
        for line in text.splitlines():
            line = re.sub(r"(^|\s)#.*$", "", line)
            self.words.extend(re.findall(r";|[^\s;]+", line))
        self.index = 0

    def next(self, what):
        if self.index >= len(self.words):
            raise ListError("the file ends inside %s" % what)
        self.index += 1
        return self.words[self.index - 1]

    def statement(self, first, what):
        """The words of a statement up to its ';', the first word already read."""
        words = [first]
        while True:
            word = self.next(what)
            if word == ";":
                return words
            words.append(word)

    def body(self, name, what):
        """The first word of each statement of the block 'name', up to its END 'name'."""
        while True:
            word = self.next(what)
            if word == "END":
                closing = self.next(what)
                if closing != name:
                    raise ListError("%s closed by END %s" % (what, closing))
                return
            yield word


def read_port(tokens, pin):
    shapes, layer = [], None
    while True:
        word = tokens.next("pin %s" % pin)
        if word == "END":
            return shapes
        words = tokens.statement(word, "pin %s" % pin)
        if words[0] == "LAYER":
            if len(words) != 2:
                raise ListError("pin %s: layer statement with options: %s" % (pin, " ".join(words)))
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5:
                raise ListError("pin %s: not a plain rectangle: %s" % (pin, " ".join(words)))
            if layer is None:
                raise ListError("pin %s: a rectangle before any layer" % pin)
            x0, y0, x1, y1 = (number(value, "pin %s" % pin) for value in words[1:])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] != "CLASS":
            raise ListError("pin %s: port statement not read: %s" % (pin, " ".join(words)))


def read_pin(tokens, name):
    direction, use, shapes = "-", "SIGNAL", []
    what = "pin %s" % name
    for word in tokens.body(name, what):
        if word == "PORT":
            shapes.extend(read_port(tokens, name))
            continue
        words = tokens.statement(word, what)
        if words[0] == "DIRECTION":
            direction = "_".join(words[1:])
        elif words[0] == "USE":
            use = "_".join(words[1:])
        elif words[0] not in PIN_SKIPPED and not words[0].startswith("ANTENNA"):
            raise ListError("pin %s: statement not read: %s" % (name, " ".join(words)))
    if not shapes:
        raise ListError("pin %s has no shape" % name)
    return direction, use, sorted(shapes)


def read_macro(tokens, name):
    abstract = {"macro": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    what = "macro %s" % name
    for word in tokens.body(name, what):
        if word == "PIN":
            pin = tokens.next(what)
            if pin in abstract["pins"]:
                raise ListError("pin %s written twice" % pin)
            abstract["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            while tokens.next("the obstructions") != "END":
                pass
        else:
            words = tokens.statement(word, what)
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                abstract["size"] = (number(words[1], "SIZE"), number(words[3], "SIZE"))
            elif words[0] == "ORIGIN" and len(words) == 3:
                abstract["origin"] = (number(words[1], "ORIGIN"), number(words[2], "ORIGIN"))
            elif words[0] not in MACRO_SKIPPED:
                raise ListError("macro %s: statement not read: %s" % (name, " ".join(words)))
    if abstract["size"] is None:
        raise ListError("macro %s has no SIZE" % name)
    if not abstract["pins"]:
        raise ListError("macro %s has no pins" % name)
    return abstract


def read_lef(text):
    """The one macro of an abstract: name, size, origin and pins."""
    tokens, macros = Tokens(text), []
    while tokens.index < len(tokens.words):
        word = tokens.next("the library")
        if word == "MACRO":
            name = tokens.next("the library")
            macros.append(read_macro(tokens, name))
        elif word in LIBRARY_BLOCKS:
            for first in tokens.body(word, word):
                tokens.statement(first, word)
        elif word == "END":
            if tokens.next("the library") != "LIBRARY":
                raise ListError("an END at the library level that does not close it")
            if tokens.index < len(tokens.words):
                raise ListError("words after END LIBRARY: %s" % " ".join(tokens.words[tokens.index:tokens.index + 4]))
        elif word in LIBRARY_SKIPPED:
            tokens.statement(word, word)
        else:
            raise ListError("library statement not read: %s" % word)
    if len(macros) != 1:
        raise ListError("%d macros, one expected" % len(macros))
    return macros[0]


def list_lines(abstract):
    lines = ["macro %s" % abstract["macro"],
             "size %s %s" % tuple(show(value) for value in abstract["size"]),
             "origin %s %s" % tuple(show(value) for value in abstract["origin"])]
    for name in sorted(abstract["pins"]):
        direction, use, shapes = abstract["pins"][name]
        for layer, *box in shapes:
            lines.append(" ".join([name, direction, use, layer] + [show(value) for value in box]))
    return lines


def read_list(text):
    """A kept list back into the form that read_lef gives."""
    abstract = {"macro": None, "size": None, "origin": None, "pins": {}}
    for number_of_line, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        where = "line %d" % number_of_line
        if words[0] == "macro" and len(words) == 2:
            abstract["macro"] = words[1]
        elif words[0] in ("size", "origin") and len(words) == 3:
            abstract[words[0]] = (number(words[1], where), number(words[2], where))
        elif len(words) == 8:
            name, direction, use, layer = words[:4]
            entry = abstract["pins"].setdefault(name, (direction, use, []))
            if entry[:2] != (direction, use):
                raise ListError("%s: pin %s with another direction or use than on its first line" % (where, name))
            entry[2].append((layer,) + tuple(number(value, where) for value in words[4:]))
        else:
            raise ListError("%s not read: %s" % (where, line))
    for key in ("macro", "size", "origin"):
        if abstract[key] is None:
            raise ListError("no %s line" % key)
    if not abstract["pins"]:
        raise ListError("no pins")
    for entry in abstract["pins"].values():
        entry[2].sort()
    return abstract


def shape_text(shape):
    return " ".join([shape[0]] + [show(value) for value in shape[1:]])


def remove_common(first, second):
    """The shapes of each list that the other does not hold, as multisets."""
    rest = list(second)
    only_first = []
    for shape in first:
        if shape in rest:
            rest.remove(shape)
        else:
            only_first.append(shape)
    return only_first, rest


def outline(shape):
    layer, x0, y0, x1, y1 = shape
    return layer, x1 - x0, y1 - y0


def shape_differences(name, kept, new):
    """Lines that say how the shapes of one pin moved or changed from the kept list to the LEF."""
    old_only, new_only = remove_common(kept, new)
    if not old_only and not new_only:
        return []
    old_only.sort(key=lambda shape: (outline(shape), shape))
    new_only.sort(key=lambda shape: (outline(shape), shape))
    if [outline(shape) for shape in old_only] != [outline(shape) for shape in new_only]:
        return ["pin %s reshaped: %s in the kept list; %s in the LEF"
                % (name, ", ".join(shape_text(shape) for shape in old_only) or "no other shape",
                   ", ".join(shape_text(shape) for shape in new_only) or "no other shape")]
    return ["pin %s moved by x %s y %s: %s in the kept list, %s in the LEF"
            % (name, show(after[1] - before[1]), show(after[2] - before[2]), shape_text(before), shape_text(after))
            for before, after in zip(old_only, new_only)]


def differences(kept, new):
    found = []
    for key in ("macro", "size", "origin"):
        if kept[key] != new[key]:
            shown = [value if key == "macro" else " ".join(show(part) for part in value) for value in (kept[key], new[key])]
            found.append("%s %s in the kept list, %s in the LEF" % (key, shown[0], shown[1]))
    for name in sorted(set(kept["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            found.append("pin %s missing: in the kept list, not in the LEF" % name)
            continue
        if name not in kept["pins"]:
            found.append("pin %s extra: in the LEF, not in the kept list" % name)
            continue
        for index, field in ((0, "direction"), (1, "use")):
            if kept["pins"][name][index] != new["pins"][name][index]:
                found.append("pin %s %s %s in the kept list, %s in the LEF"
                             % (name, field, kept["pins"][name][index], new["pins"][name][index]))
        found.extend(shape_differences(name, kept["pins"][name][2], new["pins"][name][2]))
    return found


def load(path, reader, what):
    """The file's bytes and what the reader makes of its text; any fault names the file."""
    try:
        with open(path, "rb") as channel:
            data = channel.read()
        return data, reader(data.decode("ascii"))
    except (OSError, UnicodeDecodeError, ListError) as error:
        raise ListError("%s %s: %s" % (what, path, error))


def write_list(path, lines, lef, command, digest):
    header = ["# generated file, do not edit: python3 scripts/pin_list.py %s" % command,
              "# from %s, SHA-256 %s" % (lef, digest),
              "# the macro, its size and origin in um, then one line a pin shape, sorted:",
              "# pin direction use layer x0 y0 x1 y1 (um)"]
    with open(path, "w") as channel:
        channel.write("\n".join(header + lines) + "\n")


def count(abstract):
    return len(abstract["pins"]), sum(len(entry[2]) for entry in abstract["pins"].values())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("write", help="write the pin list of an abstract")
    write.add_argument("--lef", required=True, help="the abstract")
    write.add_argument("--source", required=True, help="what the abstract is, for the list's header")
    write.add_argument("--output", required=True, help="the list to write")
    compare = modes.add_parser("compare", help="compare the pin list of an abstract with a kept list")
    compare.add_argument("--lef", required=True, help="the abstract to check")
    compare.add_argument("--list", required=True, help="the kept list")
    compare.add_argument("--output", help="where to write the abstract's own list as well")
    args = parser.parse_args()

    try:
        data, abstract = load(args.lef, read_lef, "LEF")
        digest = hashlib.sha256(data).hexdigest()
        if args.mode == "write":
            command = 'write --lef %s --output %s --source "%s"' % (args.lef, args.output, args.source)
            write_list(args.output, list_lines(abstract), args.lef, command, digest)
            print("pin list: %d pins, %d shapes of %s written to %s" % (count(abstract) + (args.lef, args.output)))
            return 0
        kept = load(args.list, read_list, "pin list")[1]
        if args.output:
            command = "compare --lef %s --list %s --output %s" % (args.lef, args.list, args.output)
            write_list(args.output, list_lines(abstract), args.lef, command, digest)
    except (OSError, ListError) as error:
        print("pin list: %s" % error)
        return 2
    found = differences(kept, abstract)
    for line in found:
        print(line)
    print("pin check: %s: %d pins, %d shapes; kept list %s: %d pins, %d shapes; %s"
          % ((args.lef,) + count(abstract) + (args.list,) + count(kept)
             + ("the same pins, size and origin" if not found else "%d difference%s" % (len(found), "" if len(found) == 1 else "s"),)))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
