#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

# The outline is sized at the floorplan, whose utilization must be the starting figure.
SCAN_RUN_GAP_UM = 20.0

# The scan swap, the clock tree and repair add area later, so a placed or routed layout
# may stand above it by this much, and never below it.
STARTING_TOLERANCE = 0.01
UTILIZATION_BELOW = 0.01
UTILIZATION_ABOVE = 0.10
CLOCK_CENTRE_TOLERANCE = 0.05  # share of the edge length
CHANNEL_LIMIT = 10.0  # um between partitions at the top

TOP_EDGES = {
    "axi_": "left",
    "ctu_": "top",
    "res_": "right",
    "cfg_": "bottom",
    "scan_": "bottom",
}
TOP_CLOCKS = ("core_clk", "reg_clk", "core_rst_n", "reg_rst_n")
ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def read_settings(path):
    script = (
        "source {%s}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive auto_path"
        " tcl_library tcl_patchLevel tcl_version tcl_platform errorInfo errorCode auto_index}} continue\n"
        "  puts \"$name\\t[set $name]\"\n"
        "}\n" % os.path.abspath(path)
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "CORE", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wire_layers = defaultdict(set)
        self.wire_heights = defaultdict(list)
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count_x, count_y, step_x, step_y = row.groups()
            x, y = int(x) / self.units, int(y) / self.units
            width = int(count_x) * int(step_x) / self.units
            self.rows.append((x, y, x + width))
        for section, body in re.findall(r"^(COMPONENTS|PINS|BLOCKAGES|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
            entries = re.split(r"^\s*- ", body, flags=re.M)[1:]
            getattr(self, "parse_" + section.lower())(entries)

    def parse_components(self, entries):
        for entry in entries:
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            else:
                location = None
            self.components[words[0]] = {"master": words[1], "place": location}

    def parse_pins(self, entries):
        for entry in entries:
            name = entry.split()[0]
            use = re.search(r"\+ USE (\S+)", entry)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "box": None}
            if layer and place:
                x0, y0, x1, y1 = (int(value) / self.units for value in layer.groups()[1:])
                px, py = int(place.group(2)) / self.units, int(place.group(3)) / self.units
                orient = place.group(4)
                if orient in ("E", "W", "FE", "FW"):
                    x0, y0, x1, y1 = y0, x0, y1, x1
                pin["layer"] = layer.group(1)
                pin["box"] = (px + min(x0, x1), py + min(y0, y1), px + max(x0, x1), py + max(y0, y1))
            self.pins[name] = pin

    def parse_blockages(self, entries):
        for entry in entries:
            layer = re.search(r"LAYER (\S+)", entry)
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                self.blockages.append({
                    "layer": layer.group(1) if layer else None,
                    "placement": entry.lstrip().startswith("PLACEMENT"),
                    "soft": "+ SOFT" in entry,
                    "except_pg": "EXCEPTPGNET" in entry,
                    "box": tuple(int(value) / self.units for value in rect.groups()),
                })

    def parse_nets(self, entries):
        for entry in entries:
            name = entry.split()[0]
            head, _, routing = entry.partition("+ ROUTED")
            pins = re.findall(r"\( (\S+) (\S+) \)", head)
            self.nets[name] = pins
            for layer, y in re.findall(r"(?:ROUTED|NEW) (M\d+) (?:\d+ )?\( -?\d+ (-?\d+)", "+ ROUTED" + routing):
                self.wire_layers[name].add(layer)
                self.wire_heights[(name, layer)].append(int(y) / self.units)


class Checker:
    def __init__(self, args):
        self.level = args.level
        self.settings = read_settings(args.settings)
        lefs = list(args.lef)
        platform = os.environ.get("PLATFORM_DIR")
        if platform:
            lefs += sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
        self.masters = read_lef_sizes(lefs)
        self.design = Def(args.defs)
        self.floorplan = args.floorplan
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def setting(self, name):
        if name not in self.settings:
            self.fail("settings have no %s" % name)
            return ""
        return self.settings[name]

    def size(self, master):
        if master not in self.masters:
            raise SystemExit("no LEF view of %s; give it with --lef" % master)
        return self.masters[master]["size"]

    def box(self, name):
        component = self.design.components[name]
        x, y, orient = component["place"]
        width, height = self.size(component["master"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        rows = self.design.rows
        return (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)

    def macros(self):
        return {name: component for name, component in self.design.components.items()
                if self.masters.get(component["master"], {}).get("class") == "BLOCK"}

    # UTILIZATION
    def utilization(self, design):
        rows = design.rows
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for component in design.components.values():
            if self.masters.get(component["master"], {}).get("class") == "CORE" and \
                    component["master"].startswith(("FILLER", "DECAP")):
                continue
            width, height = self.size(component["master"])
            used += width * height
        return used / core_area

    def check_utilization(self):
        target = float(self.setting("core_utilization"))
        if self.floorplan:
            starting = self.utilization(Def(self.floorplan))
            print("FIGURE starting_utilization_pct %.1f" % (100 * starting))
            if abs(starting - target) > STARTING_TOLERANCE:
                self.fail("starting utilization %.1f%% is not the planned %.0f%%" % (100 * starting, 100 * target))
        utilization = self.utilization(self.design)
        print("FIGURE utilization_pct %.1f" % (100 * utilization))
        if not target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE:
            self.fail("utilization %.1f%% is not near the starting %.0f%%" % (100 * utilization, 100 * target))

    # MACROS
    def check_macros(self):
        core = self.core()
        halo = float(self.setting("macro_row_halo"))
        soft = [b["box"] for b in self.design.blockages if b["placement"] and b["soft"]]
        groups = {
            "tile": self.setting("tile_master"),
            "decimated": self.setting("decimated_master"),
            "ctu": self.setting("ctu_master"),
        }
        placed = defaultdict(list)
        for name, component in self.macros().items():
            if component["place"] is None:
                self.fail("macro %s is not placed" % name)
                continue
            for group, master in groups.items():
                if component["master"] == master:
                    placed[group].append((self.box(name)[0], name, component["place"][2]))
        for group, count in (("tile", 8), ("decimated", 2), ("ctu", 2)):
            if len(placed[group]) != count:
                self.fail("%d %s SRAMs placed, planned %d" % (len(placed[group]), group, count))
                return
        tiles = sorted(placed["tile"])
        for index, (x, name, orient) in enumerate(tiles):
            planned = ORIENT["MY"] if index % 2 == 0 else ORIENT["R0"]
            if orient != planned:
                self.fail("tile SRAM %s is %s, planned %s" % (name, orient, planned))
            if abs(self.box(name)[1] - core[1]) > 0.5:
                self.fail("tile SRAM %s does not stand on the far edge" % name)
        for left, right in zip(tiles[0::2], tiles[1::2]):
            channel = self.box(right[1])[0] - self.box(left[1])[2]
            if abs(channel - float(self.setting("pair_channel"))) > 0.5:
                self.fail("pin channel of %s and %s is %.2f um" % (left[1], right[1], channel))
        band_left, band_right = tiles[0][0], self.box(tiles[-1][1])[2]
        for _, name, orient in placed["ctu"]:
            if orient != ORIENT["MY"] or self.box(name)[2] > band_left:
                self.fail("CTU SRAM %s is not at the left end facing the band" % name)
        for _, name, orient in placed["decimated"]:
            if orient != ORIENT["R0"] or self.box(name)[0] < band_right:
                self.fail("decimated-plane SRAM %s is not at the right end facing the band" % name)
        for group in placed.values():
            for _, name, orient in group:
                box = self.box(name)
                grown = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
                for row in self.design.rows:
                    if row[0] < grown[2] and row[2] > grown[0] and row[1] + 0.27 > grown[1] and row[1] < grown[3]:
                        self.fail("a row lies inside the halo of %s" % name)
                        break
                pin_x = box[2] if orient == ORIENT["MY"] else box[0]
                if not any(b[0] - 0.01 <= pin_x <= b[2] + 0.01 and b[1] <= box[1] + 0.01 and b[3] >= box[3] - 0.01
                           and b[2] - b[0] > halo for b in soft):
                    self.fail("no hold-buffer keep-out on the pin edge of %s" % name)

    # PINS
    def edge_of(self, box):
        x0, y0, x1, y1 = self.design.die
        distance = {"left": box[0] - x0, "right": x1 - box[2], "bottom": box[1] - y0, "top": y1 - box[3]}
        edge = min(distance, key=distance.get)
        return edge if distance[edge] < 0.01 else None

    def check_pins(self):
        x0, y0, x1, y1 = self.design.die
        groups = defaultdict(list)
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                if pin["layer"] != self.setting("supply_pin_layer"):
                    self.fail("supply pin %s is on %s" % (name, pin["layer"]))
                continue
            if pin["box"] is None:
                self.fail("pin %s is not placed" % name)
                continue
            edge = self.edge_of(pin["box"])
            planned = self.planned_edge(name)
            if edge != planned:
                self.fail("pin %s is on the %s edge, planned %s" % (name, edge, planned))
            prefix = name.split("_")[0] if name not in TOP_CLOCKS else "clock"
            groups[(edge, prefix)].append(pin["box"])
        for (edge, prefix), boxes in groups.items():
            along = 0 if edge in ("top", "bottom") else 1
            for low, high in self.pin_runs(prefix, boxes, along):
                for (other_edge, other), others in groups.items():
                    if other_edge != edge or other == prefix:
                        continue
                    inside = sum(1 for b in others if low < b[along] < high)
                    if inside:
                        self.fail("%d %s pins lie among the %s pins on the %s edge" % (inside, other, prefix, edge))
        clocks = [self.design.pins[name]["box"] for name in self.clock_pins() if name in self.design.pins]
        for box in clocks:
            edge = self.edge_of(box)
            if edge in ("top", "bottom"):
                offset = abs((box[0] + box[2]) / 2 - (x0 + x1) / 2) / (x1 - x0)
            else:
                offset = abs((box[1] + box[3]) / 2 - (y0 + y1) / 2) / (y1 - y0)
            if offset > CLOCK_CENTRE_TOLERANCE:
                self.fail("clock or reset pin is %.0f%% of the edge off its centre" % (100 * offset))

    def pin_runs(self, prefix, boxes, along):
        # At the top each partition's chains leave under its own column, so the scan group
        # stands in one run for each column; every other group is one run.
        spans = sorted((b[along], b[along + 2]) for b in boxes)
        if self.level != "ibc_top" or prefix != "scan":
            return [(spans[0][0], max(high for _, high in spans))]
        runs = [list(spans[0])]
        for low, high in spans[1:]:
            if low - runs[-1][1] > SCAN_RUN_GAP_UM:
                runs.append([low, high])
            else:
                runs[-1][1] = max(runs[-1][1], high)
        return [tuple(run) for run in runs]

    def clock_pins(self):
        if self.level == "ibc_part":
            return self.setting("clock_pins").split()
        return [name for name in TOP_CLOCKS if name in self.design.pins]

    def planned_edge(self, name):
        if self.level == "ibc_part":
            return self.setting("pin_edge")
        if name in TOP_CLOCKS:
            return "bottom"
        for prefix, edge in TOP_EDGES.items():
            if name.startswith(prefix):
                return edge
        return None

    # SCAN CHAINS
    def check_chains(self):
        drivers = {}
        loads = defaultdict(list)
        pin_net = {}
        for net, pins in self.design.nets.items():
            for inst, pin in pins:
                pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if not pin.startswith("scan_in"):
                        loads[net].append(("PIN", pin))
                elif pin in ("QN", "Q", "Y", "L", "H", "GCLK") or (pin.startswith("rd_out")):
                    drivers[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
        scan_flops = {name for name, c in self.design.components.items() if c["master"].startswith("SDFH")}
        limit = int(self.setting("scan_chain_limit"))
        plan = int(self.setting("scan_chain_plan"))
        first_stage = self.setting("synchronizer_first_stage").split()
        on_chain = set()
        chains = 0
        lengths = []
        for port in sorted(self.design.pins):
            match = re.match(r"scan_in\[(\d+)\]$", port)
            if not match:
                continue
            net = next((n for n, pins in self.design.nets.items() if ("PIN", port) in pins), None)
            if net is None:
                continue
            length, last, clocks = 0, None, set()
            while True:
                nexts = self.through_buffers(net, loads, pin_net, lambda i, p: p == "SI")
                if not nexts:
                    break
                inst = nexts[0][0]
                if inst in on_chain:
                    self.fail("scan chain from %s loops at %s" % (port, inst))
                    break
                on_chain.add(inst)
                length += 1
                last = inst
                clocks.add(self.clock_root(pin_net.get((inst, "CLK")), drivers, pin_net))
                net = pin_net.get((inst, "QN"))
                if net is None:
                    break
            if length == 0:
                continue
            chains += 1
            end = self.chain_end(net, loads, pin_net)
            if end != "scan_out[%s]" % match.group(1):
                self.fail("scan chain from %s ends at %s" % (port, end))
            lengths.append((length, port))
            if len(clocks) > 1:
                self.fail("scan chain from %s mixes clocks %s" % (port, ", ".join(sorted(map(str, clocks)))))
            if any(fnmatch.fnmatchcase(last, pattern) for pattern in first_stage):
                self.fail("scan chain from %s ends on synchronizer first stage %s" % (port, last))
        print("FIGURE scan_chains %d" % chains)
        if lengths:
            print("FIGURE scan_chain_max_flops %d" % max(lengths)[0])
        for bound, name in ((limit, "limit"), (plan, "plan")):
            over = [entry for entry in lengths if entry[0] > bound]
            if over:
                longest, port = max(over)
                self.fail("%d scan chains are over the %s of %d flops, the longest from %s with %d"
                          % (len(over), name, bound, port, longest))
                break
        missing = scan_flops - on_chain
        if missing:
            self.fail("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
        if chains == 0:
            self.fail("no scan chain found")
        enable = next((n for n, pins in self.design.nets.items() if ("PIN", self.setting("scan_enable_port")) in pins), None)
        fanout = int(self.setting("scan_enable_fanout"))
        if enable is not None and len(loads[enable]) > fanout:
            self.fail("scan enable port drives %d loads, planned a tree of fanout %d" % (len(loads[enable]), fanout))

    def through_buffers(self, net, loads, pin_net, wanted):
        """Loads that the predicate takes, on the net or behind buffers and inverters on it."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if wanted(inst, pin):
                    found.append((inst, pin))
                elif inst != "PIN" and pin == "A" and \
                        self.design.components[inst]["master"].startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")):
                    queue.append(pin_net.get((inst, "Y")))
        return found

    def chain_end(self, net, loads, pin_net):
        ports = self.through_buffers(net, loads, pin_net, lambda i, p: i == "PIN" and p.startswith("scan_out"))
        return ports[0][1] if ports else None

    def clock_root(self, net, drivers, pin_net):
        for _ in range(64):
            if net is None:
                return None
            inst, pin = drivers.get(net, (None, None))
            if inst is None:
                port = [p for i, p in self.design.nets[net] if i == "PIN"]
                return port[0] if port else net
            master = self.design.components[inst]["master"]
            source = "CLK" if master.startswith("ICG") else "A"
            net = pin_net.get((inst, source))
        return None

    # ROUTING LAYERS
    def check_layers(self, top_layer):
        if self.setting("max_routing_layer") != top_layer:
            self.fail("top routing layer is %s, planned %s" % (self.setting("max_routing_layer"), top_layer))
        highest = int(top_layer[1:])
        special = set()
        for net, layers in self.design.wire_layers.items():
            over = [layer for layer in layers if int(layer[1:]) > highest]
            if over and net not in ("VDD", "VSS"):
                special.add(net)
        if special:
            self.fail("%d signal nets are routed above %s" % (len(special), top_layer))

    def check_reserved_band(self):
        layer = self.setting("reserved_layer")
        core = self.core()
        x0, y0, x1, y1 = self.design.die
        band_y = core[3] - float(self.setting("reserved_fraction")) * (core[3] - core[1])
        covered = [b for b in self.design.blockages if b["layer"] == layer and b["except_pg"]
                   and b["box"][0] <= x0 + 0.01 and b["box"][2] >= x1 - 0.01
                   and b["box"][1] <= band_y + 0.3 and b["box"][3] >= y1 - 0.01]
        if not covered:
            self.fail("the reserved %s band (y above %.2f um) is not closed to signal wires" % (layer, band_y))
        intruders = [net for (net, wire_layer), heights in self.design.wire_heights.items()
                     if wire_layer == layer and net not in ("VDD", "VSS") and any(y > band_y + 0.05 for y in heights)]
        if intruders:
            self.fail("%d signal nets have %s wires in the reserved band, such as %s" % (len(intruders), layer, intruders[0]))

    # TOP
    def check_partitions(self):
        parts = [name for name, c in self.design.components.items() if c["master"] == "ibc_part"]
        if len(parts) != 8:
            self.fail("%d partitions placed, planned 8" % len(parts))
            return
        boxes = {name: self.box(name) for name in parts}
        middle = (self.design.die[1] + self.design.die[3]) / 2
        lower = sorted((b for n, b in boxes.items() if b[3] <= middle + 0.01), key=lambda b: b[0])
        upper = sorted((b for n, b in boxes.items() if b[1] >= middle - 0.01), key=lambda b: b[0])
        for name in parts:
            orient = self.design.components[name]["place"][2]
            planned = ORIENT["MX"] if boxes[name][1] >= middle - 0.01 else ORIENT["R0"]
            if orient != planned:
                self.fail("partition %s is %s, planned %s" % (name, orient, planned))
        if len(lower) != 4 or len(upper) != 4:
            self.fail("partitions are not in two rows of four")
            return
        gaps = []
        for row in (lower, upper):
            for left, right in zip(row, row[1:]):
                gaps.append(right[0] - left[2])
        for below, above in zip(lower, upper):
            gaps.append(above[1] - below[3])
        print("FIGURE partition_gap_max_um %.2f" % max(gaps))
        self.check_partition_chains(set(parts))

    def check_partition_chains(self, parts):
        """A partition's chain pins reach top ports with nothing but buffers between."""
        pin_net = {}
        for net, pins in self.design.nets.items():
            for inst, pin in pins:
                pin_net[(inst, pin)] = net
        stray = []
        for net, pins in self.design.nets.items():
            for inst, pin in pins:
                if inst in parts and pin.startswith("scan_") and pin != "scan_en":
                    if not self.reaches_port(net, pin_net):
                        stray.append("%s/%s" % (inst, pin))
        if stray:
            self.fail("%d partition chain pins, such as %s, do not reach a top port through buffers alone"
                      % (len(stray), stray[0]))

    def reaches_port(self, net, pin_net):
        queue, seen = [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.nets[current]:
                if inst == "PIN":
                    return True
                master = self.design.components.get(inst, {}).get("master", "")
                if master.startswith(("BUF", "HB", "CKBUF")):
                    queue.append(pin_net.get((inst, "Y" if pin == "A" else "A")))
        return False

    def run(self):
        if self.level == "ibc_part":
            self.check_utilization()
            self.check_macros()
            self.check_pins()
            self.check_reserved_band()
            self.check_chains()
            self.check_layers("M6")
        else:
            self.check_partitions()
            self.check_pins()
            self.check_chains()
            self.check_layers("M7")
        for message in self.failures:
            print("FAIL %s: %s" % (self.level, message))
        print("%s floorplan check: %s" % (self.level, "FAIL" if self.failures else "PASS"))
        return 1 if self.failures else 0

    def run_expecting(self, path):
        """For a deliberately bad input: passes only if every listed failure is reported."""
        verdict = self.run()
        with open(path) as handle:
            expected = [line.strip() for line in handle if line.strip()]
        missed = [text for text in expected if not any(text in message for message in self.failures)]
        for text in missed:
            print("MISSED expected failure: %s" % text)
        ok = verdict == 1 and not missed
        print("bad-input check: %s (%d of %d expected failures seen)"
              % ("PASS" if ok else "FAIL", len(expected) - len(missed), len(expected)))
        return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("ibc_part", "ibc_top"), required=True)
    parser.add_argument("--def", dest="defs", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--floorplan", help="the floorplan DEF, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="more LEF views (PLATFORM_DIR/lef is read)")
    parser.add_argument("--expect", help="file of failures that a bad input must give")
    args = parser.parse_args()
    checker = Checker(args)
    return checker.run_expecting(args.expect) if args.expect else checker.run()


if __name__ == "__main__":
    sys.exit(main())
