# ==============================================================================
# picture_view.py : DEF reading and drawing for the review pictures
# ==============================================================================

import glob
import os
import re
import struct
import sys
import zlib

import pya

WIDTH_PIXELS = 1600
TEXT_HEIGHT = 34.0
MARGIN = 40.0
SANS_FONT = 2


# ------------------------------------------------------------------------------
# Layout input
# ------------------------------------------------------------------------------
def lef_files(kit_dir):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    files = [os.path.join(platform, "sky130_fd_sc_hd.tlef")] + sorted(glob.glob(os.path.join(kit_dir, "*.lef")))
    return [os.path.abspath(path) for path in files]


def macros(kit_dir):
    """Class, size and output pins of every LEF macro, by name."""
    found = {}
    for path in lef_files(kit_dir):
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    found[macro] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    found[macro]["class"] = " ".join(words[1:])
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    found[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    found[macro]["outputs"].add(pin)
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return found


def read_def(def_path, kit_dir, routing):
    # Layers that the pictures leave out raise a warning for each DEF
    # section, so warnings are turned off and unknown masters fail below.
    options = pya.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lef_files(kit_dir)
    config.read_lef_with_def = False
    config.produce_inst_names = True
    config.produce_net_names = True
    config.produce_routing = routing
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_regions = False
    layout = pya.Layout()
    layout.read(def_path, options)
    return layout, config.instance_property_name, config.net_property_name


def nets(def_path, skip_use=()):
    """Yield the (component, pin) pairs of every DEF net, ports left out."""
    with open(def_path) as design:
        for line in design:
            if line.startswith("NETS "):
                break
        pins = []
        use = None
        for line in design:
            words = line.split()
            if not words or words[0] == "NEW":
                continue
            if words[0] in ("-", "END"):
                if pins and use not in skip_use:
                    yield pins
                if words[0] == "END":
                    return
                pins = []
                use = None
                words = words[2:]
            if words and words[0] == "(":
                header = words[:words.index("+")] if "+" in words else words
                pins.extend((unescape(header[at + 1]), header[at + 2])
                            for at in range(0, len(header) - 3, 4) if header[at + 1] != "PIN")
            if "USE" in words:
                use = words[words.index("USE") + 1]


def instances(layout, name_key, masters):
    """Yield (name, master, box) for every placed component."""
    top = layout.top_cell()
    for instance in top.each_inst():
        name = instance.property(name_key)
        master = instance.cell.name
        if name is None:
            continue
        if master not in masters:
            raise SystemExit("picture: FAIL no LEF macro %s for %s" % (master, unescape(name)))
        width, height = masters[master]["size"]
        outline = pya.DBox(0, 0, width, height).to_itype(layout.dbu)
        yield unescape(name), master, instance.trans * outline


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
class Picture:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def style(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, hollow, width))
        return index

    def box(self, style, box):
        self.top.shapes(style).insert(box)

    def shapes(self, style):
        return self.top.shapes(style)

    def text(self, style, string, x, y, height=TEXT_HEIGHT, centred=False):
        text = pya.Text(string, pya.Trans(pya.Vector(self.um(x), self.um(y))), self.um(height), SANS_FONT)
        if centred:
            text.halign = pya.HAlign.HAlignCenter
            text.valign = pya.VAlign.VAlignCenter
        self.top.shapes(style).insert(text)

    def um(self, value):
        return int(round(value / self.layout.dbu))

    def legend(self, entries, text_style, left, top, width, columns):
        """Swatches with their labels, in columns from the top left."""
        rows = (len(entries) + columns - 1) // columns
        pitch = 1.6 * TEXT_HEIGHT
        for number, (style, label) in enumerate(entries):
            x = left + (number // rows) * width / columns
            y = top - (number % rows + 1) * pitch
            self.box(style, pya.Box(self.um(x), self.um(y), self.um(x + 2 * TEXT_HEIGHT), self.um(y + TEXT_HEIGHT)))
            # The text origin carries a marker dot, which the swatch edge hides.
            self.text(text_style, " " + label, x + 2 * TEXT_HEIGHT, y)
        return top - rows * pitch

    def save(self, path, area):
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.clear_layers()

        # The first style is drawn at the bottom.
        for index, fill, frame, hollow, width in reversed(self.styles):
            info = self.layout.get_info(index)
            node = pya.LayerPropertiesNode()
            node.source = "%d/%d@1" % (info.layer, info.datatype)
            node.fill_color = fill
            node.frame_color = frame
            node.text_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()

        height_pixels = int(round(WIDTH_PIXELS * area.height() / area.width()))
        view.save_image_with_options(path, WIDTH_PIXELS, height_pixels, 0, 1, 0, area, False)
        name_generator(path)


def name_generator(path):
    """Put the generating script into a text chunk behind the PNG header."""
    text = b"Software\0flow/" + os.path.basename(sys.argv[0]).encode()
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    with open(path, "rb") as png:
        data = png.read()
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    with open(path, "wb") as png:
        png.write(data[:header_end] + chunk + data[header_end:])
