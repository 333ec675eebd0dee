"""Write the spare cells' bad inputs of the checks' self-tests into tests/cases."""

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
ROW = 270
SITE = 54

# SPARE GROUP
# Function, x1 and x2 master, width in dbu, input pins, output pin
CELLS = [
    ("inv", "INVx1", "INVx2", 162, 216, ["A"], "Y"),
    ("buf", "BUFx2", "BUFx4", 270, 378, ["A"], "Y"),
    ("nand2", "NAND2x1", "NAND2x2", 324, 540, ["A", "B"], "Y"),
    ("nor2", "NOR2x1", "NOR2x2", 324, 540, ["A", "B"], "Y"),
    ("ao21", "AO21x1", "AO21x2", 324, 378, ["A1", "A2", "B"], "Y"),
    ("oa21", "OA21x2", "OA21x2", 378, 378, ["A1", "A2", "B"], "Y"),
    ("ao22", "AO22x1", "AO22x2", 486, 540, ["A1", "A2", "B1", "B2"], "Y"),
    ("xor2", "XOR2x1", "XOR2x2", 648, 594, ["A", "B"], "Y"),
    ("xnor2", "XNOR2x1", "XNOR2x2", 648, 594, ["A", "B"], "Y"),
    ("maj", "MAJx2", "MAJx3", 486, 540, ["A", "B", "C"], "Y"),
    ("flop", "SDFHx1", "SDFHx1", 1350, 1350, ["CLK", "D", "SE", "SI"], "QN"),
    ("icg", "ICGx1", "ICGx1", 972, 972, ["CLK", "ENA", "SE"], "GCLK"),
    ("tielo", "TIELOx1", "TIELOx1", 162, 162, [], "L"),
    ("tiehi", "TIEHIx1", "TIEHIx1", 162, 162, [], "H"),
]
SUFFIX = "_ASAP7_75t_L"
MARK = "# Written by tests/cases/spare_cases.py"


class Layout:
    """A small placed DEF: rows, components, pins and nets."""

    def __init__(self, design, width, height):
        self.design = design
        self.width = width
        self.height = height
        self.components = []
        self.pins = []
        self.nets = {}

    def cell(self, name, master, x, y, status="PLACED"):
        orient = "N" if (y // ROW) % 2 == 0 else "FS"
        self.components.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")

    def pin(self, name, direction, x, y):
        self.pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                         f"      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( {x} {y} ) N ;")
        self.nets.setdefault(name, []).append(("PIN", name))

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def text(self):
        rows = self.height // ROW
        lines = [MARK, "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {self.width} {self.height} ) ;"]
        for row in range(rows):
            orient = "N" if row % 2 == 0 else "FS"
            lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW} {orient} DO {self.width // SITE} BY 1 STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        lines += self.components
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        lines += self.pins
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, ends in self.nets.items():
            lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in ends) + " ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def spare_group(layout, record, number, x, y, change=None, drive=None):
    """One group of the conventions, packed into rows from (x, y), with its record lines."""
    change = change or {}
    group = f"g{number:02d}"
    drive = drive or ("x1" if number % 2 else "x2")
    low = f"spare_{group}_low"
    left, bottom, right, top = x, y, x, y
    cursor = x
    row_y = y
    for function, master_x1, master_x2, width_x1, width_x2, inputs, output in CELLS:
        master = (master_x1 if drive == "x1" else master_x2) + SUFFIX
        width = width_x1 if drive == "x1" else width_x2
        if cursor + width > x + 2700:
            cursor = x
            row_y += ROW
        name = f"spare_{group}_{function}"
        record.append(f"{group}\t{function}\t{name}\t{master}\t{cursor / 1000:.3f}\t{row_y / 1000:.3f}")
        placed_master = change.get(("master", function), master)
        placed_x, placed_y = change.get(("moved", function), (cursor, row_y))
        layout.cell(name, placed_master, placed_x, placed_y, "FIXED")
        if function == "tielo":
            layout.connect(low, name, output)
        for pin in inputs:
            net = change.get(("net", function, pin), low)
            if net is not None:
                layout.connect(net, name, pin)
        if ("output", function) in change:
            layout.connect(change[("output", function)], name, output)
        right = max(right, cursor + width)
        top = max(top, row_y + ROW)
        cursor += width
    record.append(f"{group}\t{(left + right) / 2000:.3f}\t{(bottom + top) / 2000:.3f}\t{drive}")


def functional_tile(layout, far_cell=False):
    """A few functional cells: a forward recursion register fed by its own gate, and a source register."""
    layout.pin("clk", "INPUT", layout.width // 2, 0)
    layout.pin("data_in", "INPUT", 0, 10800)
    layout.pin("data_out", "OUTPUT", layout.width - 300, 10800)
    for name, x, y in [("source_q", 5400, 10800), ("sink_q", 10800, 13500)]:
        layout.cell(name, "SDFHx1" + SUFFIX, x, y)
        layout.connect("clk", name, "CLK")
    layout.cell("u_forward_acs.alpha_q", "SDFHx1" + SUFFIX, 21600, 5400)
    layout.connect("clk", "u_forward_acs.alpha_q", "CLK")
    for index in range(4):
        layout.cell(f"_forward_{index}_", "NAND2x1" + SUFFIX, 21600 + 324 * index, 5670)
    layout.connect("data_in", "source_q", "D")
    layout.connect("source_q_n", "source_q", "QN")
    for index in range(4):
        layout.connect("source_q_n", f"_forward_{index}_", "A")
        layout.connect(f"forward_{index}" if index else "source_q_n", f"_forward_{index}_", "B")
        layout.connect(f"forward_{index + 1}" if index < 3 else "forward_d", f"_forward_{index}_", "Y")
    layout.connect("forward_d", "u_forward_acs.alpha_q", "D")
    layout.connect("alpha_q_n", "u_forward_acs.alpha_q", "QN")
    layout.connect("alpha_q_n", "sink_q", "D")
    layout.connect("data_out", "sink_q", "QN")
    if far_cell:
        layout.cell("far_buffer", "BUFx2" + SUFFIX, 31860, 31860)
        layout.connect("alpha_q_n", "far_buffer", "A")


def spare_tile(name, changes=None, far_cell=False, first_site=(5400, 5400), drives=None):
    changes = changes or {}
    drives = drives or {}
    layout = Layout("mlse_tile", 32400, 32400)
    functional_tile(layout, far_cell)
    record = ["group\tfunction\tinstance\tmaster\tx\ty"]
    spare_group(layout, record, 1, *first_site, changes.get(1), drives.get(1))
    spare_group(layout, record, 2, 5400, 21600, changes.get(2), drives.get(2))
    (HERE / f"{name}.def").write_text(layout.text())
    (HERE / f"{name}.tsv").write_text(MARK + "\n" + "\n".join(record) + "\n")


# SPARE CHECK
spare_tile("spares_tile_good")
spare_tile("spares_tile_moved", {2: {("moved", "nor2"): (8100, 23760)}})
spare_tile("spares_tile_resized", {2: {("master", "nand2"): "NAND2x1" + SUFFIX}})
spare_tile("spares_tile_flop_clock", {1: {("net", "flop", "CLK"): None}})
spare_tile("spares_tile_connected", {1: {("output", "xor2"): "alpha_q_n"}})
spare_tile("spares_tile_footprint", first_site=(20520, 5940))
spare_tile("spares_tile_far", far_cell=True)
spare_tile("spares_tile_drive_alike", drives={2: "x1"})


# The area base: a thousand plain flops, each counted as the scan flop.
area = [MARK, "VERSION 5.8 ;", "DESIGN mlse_tile ;", "UNITS DISTANCE MICRONS 1000 ;", "COMPONENTS 1000 ;"]
area += [f"    - flop_{index} DFFHQNx1{SUFFIX} + PLACED ( 0 0 ) N ;" for index in range(1000)]
area += ["END COMPONENTS", "END DESIGN"]
(HERE / "spares_tile_area.def").write_text("\n".join(area) + "\n")


# FLOORPLAN CHECK
# Four chains of two flops. Chain 0 passes a spare flop, and a second spare
# flop, tied, stands on no chain.
layout = Layout("mlse_tile", 10800, 32400)
layout.pin("clk", "INPUT", 5400, 0)
layout.pin("scan_en", "INPUT", 4320, 0)
for chain in range(4):
    layout.pin(f"scan_in[{chain}]", "INPUT", 1080 + 432 * chain, 0)
    layout.pin(f"scan_out[{chain}]", "OUTPUT", 7020 + 432 * chain, 0)
    stages = [f"chain_{chain}_flop_0", f"chain_{chain}_flop_1"]
    if chain == 0:
        stages.insert(1, "spare_g01_flop")
    previous = f"scan_in[{chain}]"
    for index, name in enumerate(stages):
        layout.cell(name, "SDFHx1" + SUFFIX, 1080 + 2700 * chain, 2700 + 1080 * index)
        layout.connect("clk", name, "CLK")
        layout.connect("scan_en", name, "SE")
        layout.connect(previous, name, "SI")
        previous = f"chain_{chain}_{index}" if index < len(stages) - 1 else f"scan_out[{chain}]"
        layout.connect(previous, name, "QN")
layout.cell("spare_g02_tielo", "TIELOx1" + SUFFIX, 5400, 16200, "FIXED")
layout.cell("spare_g02_flop", "SDFHx1" + SUFFIX, 5400, 16470, "FIXED")
layout.connect("spare_g02_low", "spare_g02_tielo", "L")
for pin in ["CLK", "D", "SE", "SI"]:
    layout.connect("spare_g02_low", "spare_g02_flop", pin)
(HERE / "floorplan_tile_spare_chain.def").write_text(layout.text())


# UTILIZATION CHECK
# The functional cells fill 60.5% of the rows, within the outline's point,
# and five spare groups take the start over 62%.
layout = Layout("mlse_tile", 10800, 32400)
for index in range(581):
    layout.cell(f"flop_{index}", "SDFHx1" + SUFFIX, 0, 0)
record = []
for number in range(1, 6):
    spare_group(layout, record, number, 1080, 5400 * number)
(HERE / "utilization_tile_spares.def").write_text(layout.text())


# SLVT SHARE CHECK
# Three of ten functional cells are SLVT, 30%. Counted with a group of LVT
# spares it would read 12.5%.
layout = Layout("mlse_tile", 10800, 32400)
for index in range(10):
    layout.cell(f"gate_{index}", "NAND2x1" + ("_ASAP7_75t_SL" if index < 3 else SUFFIX), 0, 0)
spare_group(layout, [], 1, 1080, 5400)
(HERE / "slvt_tile_spares.def").write_text(layout.text())


# SCAN SHIFT CHECK
# Four chains of three flops, a tied spare group beside them, and chain 0
# passing through a spare flop clocked by clk.
lines = []
with open(HERE / "scan_tile_broken_chain.v") as stream:
    for line in stream:
        if line.startswith("  // Chain 1 runs"):
            break
        lines.append(line)
lines.append("  wire spare_g01_low;\n  wire spare_chain;\n\n")
lines.append("  // Chain 1 runs on a gated clock, which scan_en opens.\n")
lines.append("  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));\n")
for chain in range(4):
    lines.append(f"\n  // CHAIN {chain}\n")
    clock = "gated_clk" if chain == 1 else "clk"
    previous = f"scan_in[{chain}]"
    for index in range(3):
        lines.append(f"  SDFHx1_ASAP7_75t_L chain_{chain}_flop_{index} (.CLK({clock}), .D(1'b0), .SE(scan_en), "
                     f".SI({previous}), .QN(chain_{chain}_{index}));\n")
        previous = f"chain_{chain}_{index}"
        if chain == 0 and index == 1:
            lines.append(f"  SDFHx1_ASAP7_75t_L spare_g01_flop (.CLK(clk), .D(spare_g01_low), .SE(scan_en), "
                         f".SI({previous}), .QN(spare_chain));\n")
            previous = "spare_chain"
    lines.append(f"  BUFx2_ASAP7_75t_L chain_{chain}_out (.A({previous}), .Y(scan_out[{chain}]));\n")
lines.append("\n  // SPARES\n")
lines.append("  TIELOx1_ASAP7_75t_L spare_g01_tielo (.L(spare_g01_low));\n")
lines.append("  TIEHIx1_ASAP7_75t_L spare_g01_tiehi (.H());\n")
lines.append("  ICGx1_ASAP7_75t_L spare_g01_icg (.CLK(spare_g01_low), .ENA(spare_g01_low), .SE(spare_g01_low), .GCLK());\n")
lines.append("  SDFHx1_ASAP7_75t_L spare_g02_flop (.CLK(spare_g01_low), .D(spare_g01_low), .SE(spare_g01_low), "
             ".SI(spare_g01_low), .QN());\n")
lines.append("endmodule\n")
(HERE / "scan_tile_spare_chain.v").write_text("//" + MARK[1:] + "\n" + "".join(lines))


# CLOCK CHECK
# The small tile of the flat checks with a tied spare group and one
# functional register whose clock is tied off. Only that register may be
# reported as unclocked.
text = (HERE / "flat_mini_tile.v").read_text()
spares = """  wire spare_g01_low;
  wire dead_clock;

  TIELOx1_ASAP7_75t_L spare_g01_tielo (.L(spare_g01_low));
  SDFHx1_ASAP7_75t_L spare_g01_flop (.CLK(spare_g01_low), .D(spare_g01_low), .SE(spare_g01_low), .SI(spare_g01_low), .QN());
  ICGx1_ASAP7_75t_L spare_g01_icg (.CLK(spare_g01_low), .ENA(spare_g01_low), .SE(spare_g01_low), .GCLK());
  TIELOx1_ASAP7_75t_L dead_clock_tie (.L(dead_clock));
  SDFHx1_ASAP7_75t_L unclocked_q (.CLK(dead_clock), .D(rst_n), .SE(scan_en), .SI(scan_in), .QN());
endmodule
"""
(HERE / "flat_mini_tile_spare.v").write_text("//" + MARK[1:] + "\n" + text.replace("endmodule\n", spares))


# SPARE CHECK AT THE TOP
# One tile whose clock pin is fed by a buffer in the strip, and group g01
# in the row above that buffer, within a site of the tile's clock net.
lef = f"""{MARK}
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO mlse_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.388 0 5.412 0.3 ;
    END
  END clk
END mlse_tile
END LIBRARY
"""
(HERE / "spares_mini_tile.lef").write_text(lef)
layout = Layout("mlse_top", 43200, 21600)
layout.height = 5400
layout.components.append("    - gen_tile\\[0\\].u_tile mlse_tile + FIXED ( 16200 8100 ) N ;")
layout.pin("clk", "INPUT", 21600, 0)
layout.cell("tile_clock_buffer", "BUFx2" + SUFFIX, 21600, 2160)
layout.connect("clk", "tile_clock_buffer", "A")
layout.connect("tile_clock", "tile_clock_buffer", "Y")
layout.connect("tile_clock", "gen_tile\\[0\\].u_tile", "clk")
layout.cell("top_q", "SDFHx1" + SUFFIX, 10800, 2700)
layout.connect("clk", "top_q", "CLK")
record = ["group\tfunction\tinstance\tmaster\tx\ty"]
spare_group(layout, record, 1, 21600, 2430)
spare_group(layout, record, 2, 5400, 1080)
text = layout.text().replace("DIEAREA ( 0 0 ) ( 43200 5400 )", "DIEAREA ( 0 0 ) ( 43200 21600 )")
(HERE / "spares_top_clock.def").write_text(text)
(HERE / "spares_top_clock.tsv").write_text(MARK + "\n" + "\n".join(record) + "\n")


# The good record with a line that is neither a spare nor a group.
good = (HERE / "spares_tile_good.tsv").read_text()
(HERE / "spares_tile_garbled.tsv").write_text(good + "g03\tnear the sequencer\n")
