# Route the changed nets with every other wire held

import os
import sys

import odb
from openroad import Design, Tech

eco_dir = os.environ["ECO_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]
threads = int(os.environ.get("NUM_CORES", "8"))
top_layer = os.environ.get("ECO_TOP_LAYER", "M4")

# Read the changed nets from the patch list
touched = set()
with open(os.environ["PATCH_LIST"]) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net":
            touched.add(fields[1])
print("route: %d nets to route" % len(touched))

# Read the patched layout from its DEF into a scratch database
tech = Tech()
lef_dir = os.path.join(platform_dir, "lef")
tech.readLef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_2048x39.lef", "fakeram7_256x34.lef",
             "fakeram7_256x32.lef", "fakeram7_128x64.lef"):
    tech.readLef(os.path.join(lef_dir, name))
design = Design(tech)
design.readDef(os.path.join(eco_dir, "8_patch.def"))
block = design.getBlock()

# Hold every other wire: make its net special, with its shapes as special wires, so that the
# router sees fixed shapes that it never rips up
held = shapes = 0
missing = set(touched)
for net in block.getNets():
    name = net.getName()
    if name in touched:
        missing.discard(name)
        if net.getWire() is not None:
            sys.exit("route: FAIL %s still has wires" % name)
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire.create(net, "ROUTED")
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox.create(special, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox.create(special, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                  "NONE", odb.dbSBox.UNDEFINED, 0)
            shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
if missing:
    sys.exit("route: FAIL nets of the patch list missing from the layout: %s" % sorted(missing)[:5])
print("route: %d nets held as %d fixed shapes" % (held, shapes))

# Keep the changed nets out of the places where an earlier routing broke a rule against a held net
keepout_file = os.environ.get("KEEPOUT_FILE", "")
keepouts = 0
if keepout_file and os.path.exists(keepout_file):
    dbu = block.getDbUnitsPerMicron()
    tech_db = block.getDataBase().getTech()
    with open(keepout_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 5:
                continue
            layer = tech_db.findLayer(fields[0])
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            margin = 0.1
            odb.dbObstruction.create(block, layer, int((x0 - margin) * dbu), int((y0 - margin) * dbu),
                                     int((x1 + margin) * dbu), int((y1 + margin) * dbu))
            keepouts += 1
print("route: %d keep-out boxes" % keepouts)

# Route the changed nets on M2 to the top layer only, so that M5 and above stay as they are
design.evalTclString("set_thread_count %d" % threads)
design.evalTclString("set_routing_layers -signal M2-%s" % top_layer)
design.evalTclString("global_route -allow_congestion -verbose")
design.evalTclString("detailed_route -output_drc %s/reports/8_route_drc.rpt -verbose 1" % eco_dir)
with open(os.path.join(eco_dir, "reports", "8_route_drc.rpt")) as handle:
    violations = sum(1 for line in handle if line.startswith("violation type:"))
print("route: %d violations after detailed route" % violations)

# Write only the routed nets, for the splice into the patched DEF
with open(os.path.join(eco_dir, "8_route_nets.txt"), "w") as handle:
    for name in sorted(touched):
        net = block.findNet(name)
        handle.write(name + "\n")
design.evalTclString("write_def %s/8_route_scratch.def" % eco_dir)
if violations:
    sys.exit("route: FAIL %d routing violations, see reports/8_route_drc.rpt" % violations)
