"""Routed length of listed nets of a DEF, run by OpenROAD's Python (openroad -python).

Reads the nets from the file that LAYOUT_NETS names, one 'KIND LABEL NAME' line each for the
kinds 'net' and 'path', and writes 'length KIND LABEL NAME MICRONS', 'unrouted KIND LABEL NAME'
or 'missing KIND LABEL NAME' to LAYOUT_OUT.
"""

import os

from openroad import Design, Tech

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
tech = Tech()
tech.readLef(platform + "asap7_tech_1x_201209.lef")
for flavour in ("L", "SL", "R"):
    tech.readLef(platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour)
for macro in ("fakeram_256x128", "fakeram7_128x64", "fakeram7_256x32"):
    tech.readLef(platform + macro + ".lef")
design = Design(tech)
design.readDef(os.environ["LAYOUT_DEF"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()

with open(os.environ["LAYOUT_NETS"]) as listed, open(os.environ["LAYOUT_OUT"], "w") as out:
    for line in listed:
        words = line.split()
        if len(words) != 3 or words[0] not in ("net", "path"):
            continue
        kind, label, name = words
        net = block.findNet(name)
        if net is None:
            out.write("missing %s %s %s\n" % (kind, label, name))
            continue
        wire = net.getWire()
        if wire is None:
            out.write("unrouted %s %s %s\n" % (kind, label, name))
        else:
            out.write("length %s %s %s %.3f\n" % (kind, label, name, wire.getLength() / units))
    out.write("done\n")
