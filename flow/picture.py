# ============================================================================
# picture.py : picture of a routed layout with cell density
# ============================================================================

import os

import numpy
import pya

KIT_LEF_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
            "fakeram7_128x64.lef", "fakeram7_256x32.lef", "fakeregfile_64x64.lef"]
SRAM_PREFIXES = ("fakeram", "fakeregfile")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL", "VIA")
PIN_LAYERS = ("M4.PIN", "M5.PIN", "M6.PIN")

# Density bins of four rows, averaged over a window of about 8 um, and the
# lower edge of each shade
BIN_UM = 1.08
WINDOW_BINS = 7
LEVELS = [0.0, 0.40, 0.50, 0.60, 0.67, 0.74, 0.81, 0.88]
EMPTY = 0.02
SHADES = [0x16202c, 0x1f3a52, 0x26567a, 0x2d7299, 0x3a8fb3, 0x5aabc8, 0x8ccbdc, 0xc9ecf2]

DIE = (1, 0)
DENSITY = 2
SRAM = (3, 0)
PIN = (4, 0)
BLOCK = (5, 0)

# Pins are drawn this deep into the die, so that their bands show at the
# picture's scale; their positions and widths are those of the DEF
PIN_DEPTH_UM = 2.0


def read_def(path, lefs):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_cell_outlines = True
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def layer_of(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


def draw_block(layout, cell, block_name):
    """Density, SRAMs and pins of one layout, in its own coordinates."""
    top = layout.top_cell()
    die = top.bbox()
    dbu = layout.dbu
    columns = int(numpy.ceil(die.width() * dbu / BIN_UM))
    rows = int(numpy.ceil(die.height() * dbu / BIN_UM))
    area = numpy.zeros((rows, columns))
    srams = []
    blocks = []
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.bbox()
        if name.startswith(SRAM_PREFIXES):
            srams.append(box)
        elif name.startswith(NOT_LOGIC):
            continue
        elif name == block_name:
            blocks.append((instance, box))
        else:
            center = box.center()
            column = min(int((center.x - die.left) * dbu / BIN_UM), columns - 1)
            row = min(int((center.y - die.bottom) * dbu / BIN_UM), rows - 1)
            area[row, column] += box.width() * box.height() * dbu * dbu

    # Room for cells in each bin, less the SRAMs
    free = numpy.full((rows, columns), BIN_UM * BIN_UM)
    left = die.left * dbu + numpy.arange(columns) * BIN_UM
    bottom = die.bottom * dbu + numpy.arange(rows) * BIN_UM
    for box in srams + [box for instance, box in blocks]:
        overlap_x = numpy.clip(numpy.minimum(left + BIN_UM, box.right * dbu) - numpy.maximum(left, box.left * dbu), 0, None)
        overlap_y = numpy.clip(numpy.minimum(bottom + BIN_UM, box.top * dbu) - numpy.maximum(bottom, box.bottom * dbu), 0, None)
        free -= numpy.outer(overlap_y, overlap_x)

    out = cell.layout()
    step = int(round(BIN_UM / out.dbu))
    window = numpy.ones(WINDOW_BINS)
    smooth_area = area
    smooth_free = free
    for axis in (0, 1):
        smooth_area = numpy.apply_along_axis(numpy.convolve, axis, smooth_area, window, "same")
        smooth_free = numpy.apply_along_axis(numpy.convolve, axis, smooth_free, window, "same")
    # Bins mostly under a macro, and stretches without cells, stay dark
    density = numpy.where(free > 0.25 * BIN_UM * BIN_UM, smooth_area / numpy.maximum(smooth_free, 1e-9), -1)
    density[density < EMPTY] = -1
    for level in range(len(LEVELS)):
        upper = LEVELS[level + 1] if level + 1 < len(LEVELS) else numpy.inf
        shapes = cell.shapes(out.layer(DENSITY, level))
        for row, column in zip(*numpy.nonzero((density >= LEVELS[level]) & (density < upper))):
            x = int(round(left[column] / out.dbu))
            y = int(round(bottom[row] / out.dbu))
            shapes.insert(pya.Box(x, y, x + step, y + step))

    for box in srams:
        cell.shapes(out.layer(*SRAM)).insert(box)
    cell.shapes(out.layer(*DIE)).insert(die)

    depth = int(round(PIN_DEPTH_UM / dbu))
    for name in PIN_LAYERS:
        index = layer_of(layout, name)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if box.left <= die.left:
                box = pya.Box(die.left, box.bottom, die.left + depth, box.top)
            elif box.right >= die.right:
                box = pya.Box(die.right - depth, box.bottom, die.right, box.top)
            elif box.bottom <= die.bottom:
                box = pya.Box(box.left, die.bottom, box.right, die.bottom + depth)
            elif box.top >= die.top:
                box = pya.Box(box.left, die.top - depth, box.right, die.top)
            cell.shapes(out.layer(*PIN)).insert(box)
    return blocks


def add_layer(view, source, fill, frame, pattern=0):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


def main():
    # KLayout finds a relative LEF from the DEF's folder and draws a macro
    # whose LEF it can't find as an empty box, with only a warning
    lefs = [os.path.join(KIT_LEF_DIR, name) for name in KIT_LEFS]
    lefs += [os.path.abspath(name) for name in os.environ.get("LEFS", "").split()]
    missing = [name for name in lefs if not os.path.isfile(name)]
    if missing:
        raise RuntimeError("LEF not found: %s" % ", ".join(missing))
    layout = read_def(os.environ["DEF"], lefs)

    block_name = os.environ.get("BLOCK", "")
    picture = pya.Layout()
    picture.dbu = layout.dbu
    top = picture.create_cell("picture")
    blocks = draw_block(layout, top, block_name)

    # A hardened block is drawn from its own routed DEF at every instance
    if block_name and not blocks:
        raise RuntimeError("%s holds no instance of %s" % (os.environ["DEF"], block_name))
    if blocks:
        block_layout = read_def(os.environ["BLOCK_DEF"], lefs)
        if block_layout.dbu != layout.dbu:
            raise RuntimeError("the DEFs of the level and of %s differ in units" % block_name)
        block_cell = picture.create_cell(block_name)
        draw_block(block_layout, block_cell, "")
        for instance, box in blocks:
            top.insert(pya.CellInstArray(block_cell.cell_index(), instance.trans))
            top.shapes(picture.layer(*BLOCK)).insert(box)

    view = pya.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for level, shade in enumerate(SHADES):
        add_layer(view, "%d/%d@1" % (DENSITY, level), shade, shade)
    add_layer(view, "%d/%d@1" % SRAM, 0xd9822b, 0xffd9a0)
    add_layer(view, "%d/%d@1" % BLOCK, 0x000000, 0xffffff, 1)
    add_layer(view, "%d/%d@1" % DIE, 0x000000, 0x9a9a9a, 1)
    add_layer(view, "%d/%d@1" % PIN, 0xf5e050, 0xf5e050)
    view.max_hier()

    box = top.dbbox().enlarged(2.0, 2.0)
    um_per_pixel = float(os.environ.get("UM_PER_PIXEL", "0.5"))
    width = int(round(box.width() / um_per_pixel))
    height = int(round(box.height() / um_per_pixel))
    view.save_image_with_options(os.environ["PICTURE"], width, height, 0, 1, 0, box, False)
    print("picture: %s, %d x %d pixels, %d hardened blocks drawn from %s"
          % (os.environ["PICTURE"], width, height, len(blocks), os.environ.get("BLOCK_DEF", "none")))


main()
