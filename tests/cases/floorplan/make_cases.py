#!/usr/bin/env python3
import json
import subprocess
import sys
from pathlib import Path

DBU = 1000
SRAM_WIDTH = 16.72
SRAM_HEIGHT = 84.0
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
BANK_WIDTH = 290.0
BANK_HEIGHT = 140.0
BANK_CHAINS = 2
PIN_TABLE = Path("flow/oregano_fdb/pin_order.txt")
PIN_DOC_SCRIPT = Path("doc/pin_table.py")


def dbu(value):
    return int(round(value * DBU))


class Layout:
    def __init__(self, design, die):
        self.design = design
        self.die = die
        self.core = die
        self.pins = {}          # name: [direction, layer, x, y]
        self.pin_nets = {}      # pins whose net has another name
        self.components = {}    # name: [master, x, y, orientation]
        self.nets = {}          # name: list of (instance or PIN, pin)
        self.supply_layers = ["M1", "M6"]

    def pin(self, name, direction, x, y, layer="M4"):
        self.pins[name] = [direction, layer, x, y]
        self.connect(name, "PIN", name)

    def cell(self, name, master, x, y, orientation="N"):
        self.components[name] = [master, x, y, orientation]

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def disconnect(self, instance, pin):
        for members in self.nets.values():
            if (instance, pin) in members:
                members.remove((instance, pin))

    def chain(self, name, scan_in, scan_out, flops, clock, master, x, y):
        net = scan_in
        for index in range(flops):
            flop = f"{name}_{index}"
            self.cell(flop, master, x + index % 150 * 1.404, y + index // 150 * 0.54)
            self.connect(net, flop, "SI")
            self.connect(clock, flop, "CLK")
            self.connect("scan_en", flop, "SE")
            net = f"{flop}_qn"
            self.connect(net, flop, "QN")
        self.nets[scan_out].extend(self.nets.pop(net))

    def write(self, path):
        lines = [
            "VERSION 5.8 ;",
            'DIVIDERCHAR "/" ;',
            'BUSBITCHARS "[]" ;',
            f"DESIGN {self.design} ;",
            f"UNITS DISTANCE MICRONS {DBU} ;",
            f"DIEAREA ( 0 0 ) ( {dbu(self.die[2])} {dbu(self.die[3])} ) ;",
        ]
        left, bottom, right, top = self.core
        sites = int(round((right - left) / SITE_WIDTH))
        lines.append(f"ROW ROW_0 asap7sc7p5t {dbu(left)} {dbu(bottom)} N DO {sites} BY 1 STEP 54 0 ;")
        lines.append(f"ROW ROW_1 asap7sc7p5t {dbu(left)} {dbu(top - ROW_HEIGHT)} FS DO {sites} BY 1 STEP 54 0 ;")

        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, orientation) in self.components.items():
            status = "FIXED" if master in ("fakeram_256x128", "fdb_bank") else "PLACED"
            lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orientation} ;")
        lines.append("END COMPONENTS")

        lines.append(f"PINS {len(self.pins)} ;")
        for name, (direction, layer, x, y) in self.pins.items():
            lines.append(f"    - {name} + NET {self.pin_nets.get(name, name)} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + LAYER {layer} ( -18 0 ) ( 18 72 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
        lines.append("END PINS")

        lines.append("SPECIALNETS 2 ;")
        for index, (net, use) in enumerate((("VDD", "POWER"), ("VSS", "GROUND"))):
            lines.append(f"    - {net} ( * {net} ) + USE {use}")
            routes = []
            for layer in self.supply_layers:
                x = dbu(3.0 + index * 2.0)
                routes.append(f"{layer} 200 + SHAPE STRIPE ( {x} 0 ) ( {x} {dbu(self.die[3])} )")
            lines.append("      + ROUTED " + "\n      NEW ".join(routes) + " ;")
        lines.append("END SPECIALNETS")

        nets = {name: members for name, members in self.nets.items() if members}
        lines.append(f"NETS {len(nets)} ;")
        for name, members in nets.items():
            connections = " ".join(f"( {instance} {pin} )" for instance, pin in members)
            lines.append(f"    - {name} {connections} ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        path.write_text("\n".join(lines) + "\n")


# PARTITION
# Thirteen SRAMs fill the core to about 62%, so that only the fault fails.
def partition():
    core = (1.08, 0.54, 1.08 + 5000 * SITE_WIDTH, 0.54 + 408 * ROW_HEIGHT)
    layout = Layout("fdb_bank", (0.0, 0.0, 272.16, 112.0))
    layout.core = core
    sram_y = core[3] - SRAM_HEIGHT
    x = 2.16
    layout.cell("u_log_sram.u_macro", "fakeram_256x128", x, sram_y, "N")
    x += SRAM_WIDTH + 0.2
    for pair in range(6):
        layout.cell(f"g_table\\[{2 * pair}\\].u_sram.u_macro", "fakeram_256x128", x, sram_y, "FN")
        layout.cell(f"g_table\\[{2 * pair + 1}\\].u_sram.u_macro", "fakeram_256x128",
                    x + SRAM_WIDTH + 8.208, sram_y, "N")
        x += 2 * SRAM_WIDTH + 8.208 + 0.2

    ports = [("lk_valid", "INPUT"), ("up_valid", "INPUT"), ("lr_valid", "OUTPUT"), ("ur_valid", "OUTPUT"),
             ("lg_valid", "INPUT"), ("clk", "INPUT"), ("rst_n", "INPUT"), ("scan_en", "INPUT")]
    ports += [(f"scan_in[{chain}]", "INPUT") for chain in range(BANK_CHAINS)]
    ports += [(f"scan_out[{chain}]", "OUTPUT") for chain in range(BANK_CHAINS)]
    for index, (name, direction) in enumerate(ports):
        layout.pin(name, direction, 0.0, 2.0 + 2.0 * index)

    layout.cell("u_clock_gate", "ICGx1_ASAP7_75t_R", 10.8, 2.7)
    layout.connect("clk", "u_clock_gate", "CLK")
    layout.connect("scan_en", "u_clock_gate", "SE")
    layout.connect("gated_clk", "u_clock_gate", "GCLK")
    layout.chain("chain0", "scan_in[0]", "scan_out[0]", 3, "gated_clk", "SDFHx1_ASAP7_75t_R", 20.0, 5.4)
    layout.cell("scan_in_buffer", "BUFx2_ASAP7_75t_R", 5.4, 8.1)
    layout.connect("scan_in[1]", "scan_in_buffer", "A")
    layout.connect("scan_in_1_buffered", "scan_in_buffer", "Y")
    layout.chain("chain1", "scan_in_1_buffered", "scan_out[1]", 2, "clk", "SDFHx1_ASAP7_75t_R", 20.0, 8.1)
    for index in range(4):
        layout.cell(f"logic_{index}", "BUFx2_ASAP7_75t_R", 40.0 + index, 10.8)
    return layout


# TOP
# Eight partitions, two scan chains each, and one chain per clock of its own.
def pin_table():
    rows = []
    for line in PIN_TABLE.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        rows.append(line.split())
    return rows


def table_bits(port, bits, scan_ports):
    if bits == "-":
        return [port]
    if bits in ("up", "down"):
        indices = range(scan_ports) if bits == "up" else range(scan_ports - 1, -1, -1)
    else:
        first, last = (int(value) for value in bits.split(":"))
        step = -1 if first > last else 1
        indices = range(first, last + step, step)
    return [f"{port}[{index}]" for index in indices]


def top():
    layout = Layout("oregano_fdb", (0.0, 0.0, 720.0, 600.0))
    layout.supply_layers = ["M1", "M7", "M8", "M9"]
    rows = {1: ("u_bank_a0", "u_bank_a1"), 2: ("u_bank_a2", "u_bank_a3"),
            3: ("u_bank_b0", "u_bank_b1"), 4: ("u_bank_b2", "u_bank_b3")}
    south_y = 4.992
    pitch = 149.952
    for row, (west, east) in rows.items():
        y = south_y + (4 - row) * pitch
        layout.cell(west, "fdb_bank", 5.0, y, "FN")
        layout.cell(east, "fdb_bank", 720.0 - 5.0 - BANK_WIDTH, y, "N")

    banks = [name for pair in rows.values() for name in pair]
    banks.sort()
    scan_ports = len(banks) * BANK_CHAINS + 2
    outputs = ("res_", "ring_out", "scan_out")
    west_y = 450.0
    south_x = 300.0
    placed = 0
    for edge, window, layers, port, bits in pin_table():
        for name in table_bits(port, bits, scan_ports):
            direction = "OUTPUT" if name.startswith(outputs) else "INPUT"
            if edge == "west":
                layout.pin(name, direction, 0.0, west_y, ("M4", "M6")[placed % 2])
                west_y -= 0.4
            else:
                layout.pin(name, direction, south_x, 0.0, "M5")
                south_x += 0.24
            placed += 1

    for index, bank in enumerate(banks):
        for chain in range(BANK_CHAINS):
            port = index * BANK_CHAINS + chain
            layout.connect(f"scan_in[{port}]", bank, f"scan_in[{chain}]")
            layout.connect(f"scan_out[{port}]", bank, f"scan_out[{chain}]")

    layout.cell("clk_buffer", "BUFx2_ASAP7_75t_R", 340.2, 40.5)
    layout.connect("clk", "clk_buffer", "A")
    layout.connect("clk_buffered", "clk_buffer", "Y")
    core = len(banks) * BANK_CHAINS
    layout.chain("core", f"scan_in[{core}]", f"scan_out[{core}]", 2, "clk_buffered", "SDFHx1_ASAP7_75t_R",
                 340.2, 43.2)
    layout.chain("ring", f"scan_in[{core + 1}]", f"scan_out[{core + 1}]", 2, "ring_clk", "SDFHx1_ASAP7_75t_R",
                 340.2, 45.9)
    return layout


def bank_abstract(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO fdb_bank",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {BANK_WIDTH} BY {BANK_HEIGHT} ;"]
    y = 2.0
    for name, direction in [(f"scan_in[{chain}]", "INPUT") for chain in range(BANK_CHAINS)] + \
            [(f"scan_out[{chain}]", "OUTPUT") for chain in range(BANK_CHAINS)]:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER M4 ;", f"        RECT 0 {y:.3f} 0.2 {y + 0.024:.3f} ;", "    END", f"  END {name}"]
        y += 2.0
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        x = 10.0 if name == "VDD" else 20.0
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M6 ;", f"        RECT {x} 0 {x + 0.288} {BANK_HEIGHT} ;", "    END", f"  END {name}"]
    lines += ["END fdb_bank", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


# CASES
def move(layout, name, x=None, y=None, orientation=None):
    entry = layout.components[name]
    if x is not None:
        entry[1] = x
    if y is not None:
        entry[2] = y
    if orientation is not None:
        entry[3] = orientation


def no_fault(layout):
    return None


def port_name_clash(layout):
    layout.nets["chain1_tail"] = layout.nets.pop("scan_out[1]")
    layout.pin_nets["scan_out[1]"] = "chain1_tail"
    layout.cell("u_tie", "TIELOx1_ASAP7_75t_R", 50.0, 10.8)
    layout.cell("u_tie_buffer", "BUFx2_ASAP7_75t_R", 52.0, 10.8)
    layout.connect("tie_low", "u_tie", "L")
    layout.connect("tie_low", "u_tie_buffer", "A")
    layout.connect("scan_out[1]", "u_tie_buffer", "Y")


def cases():
    """Each case: name, level, fault, expected message."""
    def low_utilization(layout):
        layout.die = (0.0, 0.0, 272.16, 140.0)
        left, bottom, right, top = layout.core
        layout.core = (left, bottom, right, 0.54 + 510 * ROW_HEIGHT)
        for name, entry in layout.components.items():
            if entry[0] == "fakeram_256x128":
                entry[2] = layout.core[3] - SRAM_HEIGHT

    def pin_off_edge(layout):
        layout.pins["lg_valid"][2:] = [100.0, layout.die[3]]

    def pins_swapped(layout):
        first, second = layout.pins["lk_valid"], layout.pins["up_valid"]
        first[3], second[3] = second[3], first[3]

    def sram_orientation(layout):
        move(layout, "g_table\\[3\\].u_sram.u_macro", orientation="FN")

    def log_sram_moved(layout):
        log = layout.components["u_log_sram.u_macro"]
        last = layout.components["g_table\\[11\\].u_sram.u_macro"]
        log[1], last[1] = last[1], log[1]

    def cell_in_halo(layout):
        sram = layout.components["g_table\\[4\\].u_sram.u_macro"]
        layout.cell("halo_buffer", "BUFx2_ASAP7_75t_R", sram[1] + 5.4, sram[2] - 0.54)

    def long_chain(layout):
        for index in range(3):
            layout.components.pop(f"chain0_{index}")
        layout.nets = {name: members for name, members in layout.nets.items() if not name.startswith("chain0_")}
        for name in ("scan_in[0]", "scan_out[0]", "gated_clk", "scan_en"):
            layout.nets[name] = [member for member in layout.nets[name] if not member[0].startswith("chain0_")]
        layout.chain("long", "scan_in[0]", "scan_out[0]", 401, "gated_clk", "SDFHx1_ASAP7_75t_R", 2.16, 13.5)

    def flop_off_chain(layout):
        layout.cell("loose_flop", "SDFHx1_ASAP7_75t_R", 60.0, 5.4)
        layout.connect("clk", "loose_flop", "CLK")

    def broken_chain(layout):
        layout.disconnect("chain0_1", "SI")

    def slvt_cells(layout):
        for name, entry in layout.components.items():
            if name.startswith("logic_"):
                entry[0] = "BUFx2_ASAP7_75t_SL"

    def bank_layers(layout):
        layout.supply_layers = ["M1", "M6", "M7"]

    def wide_channel(layout):
        move(layout, "u_bank_a2", x=15.0)

    def bank_orientation(layout):
        move(layout, "u_bank_b1", orientation="FN")

    def ring_pin_west(layout):
        layout.pins["ring_in_valid"][2:] = [0.0, 300.0]

    def west_pins_swapped(layout):
        first, second = layout.pins["req_dst_data[3]"], layout.pins["req_dst_data[4]"]
        first[3], second[3] = second[3], first[3]

    def south_pins_swapped(layout):
        first, second = layout.pins["ring_out_data[3]"], layout.pins["ring_out_data[2]"]
        first[2], second[2] = second[2], first[2]

    def west_pin_layer(layout):
        layout.pins["req_src_data[10]"][1] = "M6"

    def south_pins_shifted(layout):
        for entry in layout.pins.values():
            if entry[3] == 0.0:
                entry[2] += 1.0

    def cell_near_bank(layout):
        layout.cell("halo_buffer", "BUFx2_ASAP7_75t_R", 296.0, 200.07)

    def mixed_clocks(layout):
        layout.disconnect("ring_1", "CLK")
        layout.connect("clk", "ring_1", "CLK")

    def top_layers(layout):
        layout.supply_layers = ["M1", "M7", "M8"]

    return [
        ("partition_good", "fdb_bank", no_fault, None),
        ("top_good", "oregano_fdb", no_fault, None),
        ("low_utilization", "fdb_bank", low_utilization, "FAIL utilization: .* outside 57-67%"),
        ("routed_below_target", "fdb_bank", no_fault, "FAIL utilization: 61\\.[0-9]% .* outside 62-67%"),
        ("pin_off_edge", "fdb_bank", pin_off_edge, "FAIL pin_sides: .*lg_valid is on north edge, not west"),
        ("partition_pin_order", "fdb_bank", pins_swapped, "FAIL pin_order: .*up_valid is not north of lk_valid"),
        ("sram_orientation", "fdb_bank", sram_orientation, "FAIL macro_orientation: .* are both MY"),
        ("log_sram_moved", "fdb_bank", log_sram_moved, "FAIL macro_orientation: .*is next to the pin edge, not the log SRAM"),
        ("cell_in_halo", "fdb_bank", cell_in_halo, "FAIL keepouts: 1 cells: halo_buffer"),
        ("long_chain", "fdb_bank", long_chain, "FAIL scan_chains: scan_in\\[0\\] has 401 flops, over 400"),
        ("flop_off_chain", "fdb_bank", flop_off_chain, "FAIL scan_chains: 1 scan flops on no chain \\(loose_flop\\)"),
        ("broken_chain", "fdb_bank", broken_chain, "FAIL scan_chains: scan_in\\[0\\] ends in a break after 1 flops"),
        ("slvt_share", "fdb_bank", slvt_cells, "FAIL slvt: 4 of 11 cells .* over 25%"),
        ("partition_supply_layer", "fdb_bank", bank_layers, "FAIL routing_layers: supply grid reaches M7"),
        ("partition_signal_layer", "fdb_bank", no_fault, "FAIL routing_layers: signal_layers is M2-M7"),
        ("wide_channel", "oregano_fdb", wide_channel, "FAIL channels: west edge to u_bank_a2 15.00 um"),
        ("bank_orientation", "oregano_fdb", bank_orientation, "FAIL macro_orientation: u_bank_b1 is MY, its column needs R0"),
        ("ring_pin_west", "oregano_fdb", ring_pin_west, "FAIL pin_sides: .*ring_in_valid is on west edge, not south"),
        ("top_pin_order", "oregano_fdb", west_pins_swapped, "FAIL pin_order: .*req_dst_data\\[3\\] is not south of req_dst_data\\[4\\]"),
        ("documented_order", "oregano_fdb", south_pins_swapped,
         "FAIL pin_table: .*ring_out_data\\[2\\] is not east of ring_out_data\\[3\\]"),
        ("documented_layer", "oregano_fdb", west_pin_layer,
         "FAIL pin_table: .*req_src_data\\[10\\] is on M6, documented M4"),
        ("documented_offset", "oregano_fdb", south_pins_shifted,
         "FAIL pin_table: .*scan_in\\[0:17\\] starts at 301.000 um, documented 300.000 um"),
        ("missing_documented_table", "oregano_fdb", no_fault, "FAIL pin_table: .*no table at .*no_pin_table.rst"),
        ("cell_near_bank", "oregano_fdb", cell_near_bank, "FAIL keepouts: 1 cells: halo_buffer .* halo of u_bank_b0"),
        ("mixed_clocks", "oregano_fdb", mixed_clocks, "FAIL scan_chains: scan_in\\[17\\] has flops of clocks ring_clk, clk"),
        ("top_supply_layer", "oregano_fdb", top_layers, "FAIL routing_layers: supply grid reaches M8"),
        ("unparsed_pin_table", "oregano_fdb", no_fault, "pin_order_bad.txt line 2 is not 'edge window layers port bits'"),
        ("unparsed_layout", "fdb_bank", no_fault, "FAIL input: .*layout.def is not a readable DEF"),
        ("missing_layout", "fdb_bank", no_fault, "FAIL input: no DEF at"),
    ]


# The scan shift check writes its netlist from a layout too.
def netlist_cases():
    return [
        ("netlist_good", "fdb_bank", no_fault, None),
        ("port_name_clash", "fdb_bank", port_name_clash,
         "FAIL netlist: net scan_out\\[1\\] is not on port scan_out\\[1\\] but has its name, driven by u_tie_buffer"),
    ]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUTPUT_FOLDER (writes one good layout of each level and one layout per fault)")
    output = Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    bank_abstract(output / "fdb_bank.lef")

    # A flow setting that is wrong, as a setup file that changes one value
    wrong_setup = output / "wrong_layers.tcl"
    wrong_setup.write_text("source flow/fdb_bank/setup.tcl\nset signal_layers M2-M7\n")

    # A pin table with a line of four fields
    bad_table = output / "pin_order_bad.txt"
    bad_table.write_text(PIN_TABLE.read_text().replace("west     source        M4,M6    req_src_valid    -",
                                                       "west     source        M4,M6    req_src_valid"))
    bad_table_setup = output / "bad_pin_table.tcl"
    bad_table_setup.write_text(f"source flow/oregano_fdb/setup.tcl\nset pin_table {bad_table}\n")

    # The documented pin table of the good top, which the pin faults then break
    documented = output / "pin_table.rst"
    top().write(output / "documented.def")
    subprocess.run([sys.executable, str(PIN_DOC_SCRIPT), "--order", str(PIN_TABLE), "--def",
                    str(output / "documented.def"), "--out", str(documented)], check=True)

    write_cases(output, cases(), "cases.json", wrong_setup, bad_table_setup, documented)
    write_cases(output, netlist_cases(), "netlist_cases.json", wrong_setup, bad_table_setup, documented)


def write_cases(output, entries, manifest_name, wrong_setup, bad_table_setup, documented):
    manifest = []
    for name, level, fault, message in entries:
        layout = partition() if level == "fdb_bank" else top()
        fault(layout)
        folder = output / name
        folder.mkdir(exist_ok=True)
        layout.write(folder / "layout.def")
        environment = {"CHECK_DEF": str(folder / "layout.def"), "CHECK_WORK": str(folder)}
        if level == "oregano_fdb":
            environment["BANK_LEF"] = str(output / "fdb_bank.lef")
            environment["CHECK_PIN_DOC"] = str(documented)
        if name == "partition_signal_layer":
            environment["CHECK_SETUP"] = str(wrong_setup)
        if name == "unparsed_pin_table":
            environment["CHECK_SETUP"] = str(bad_table_setup)
        if name == "routed_below_target":
            environment["CHECK_UTILIZATION_MIN"] = "62"
        if name == "missing_documented_table":
            environment["CHECK_PIN_DOC"] = str(output / "no_pin_table.rst")
        if name == "unparsed_layout":
            text = (folder / "layout.def").read_text()
            (folder / "layout.def").write_text(text.replace("END COMPONENTS", "GARBAGE ;\nEND COMPONENTS"))
        if name == "missing_layout":
            (folder / "layout.def").unlink()
        manifest.append({"name": name, "environment": environment,
                         "expect": "pass" if message is None else "fail", "message": message})
    (output / manifest_name).write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"wrote {len(manifest)} cases to {output / manifest_name}")


if __name__ == "__main__":
    main()
