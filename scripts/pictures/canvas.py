"""Drawing in microns, saved as PNG through KLayout's viewer"""

import klayout.db as db
import klayout.lay as lay

# Dither patterns of KLayout's viewer
SOLID = 0
HOLLOW = 1
HATCHED = 5
# The viewer's stroke font with lower case, which scales with the text size
TEXT_FONT = 2
# Width of one character of that font, in text heights
CHARACTER_WIDTH = 0.88

HALIGN = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}
VALIGN = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter, "top": db.VAlign.VAlignTop}


def text_width(text, size):
    return len(text) * size * CHARACTER_WIDTH


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = {}
        self.extent = db.DBox()

    # Styles are drawn in the order they are made, the last on top
    def style(self, name, color, fill=None, pattern=SOLID, width=1, line_style=None):
        layer = self.layout.layer(len(self.styles) + 1, 0)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{len(self.styles) + 1}/0@1"
        properties.frame_color = color
        properties.fill_color = color if fill is None else fill
        properties.dither_pattern = pattern
        properties.width = width
        if line_style is not None:
            properties.line_style = line_style
        properties.name = name
        self.styles[name] = (layer, properties)

    def shapes(self, style):
        if style not in self.styles:
            raise KeyError(f"no drawing style {style}")
        return self.cell.shapes(self.styles[style][0])

    def box(self, style, box):
        shape = db.DBox(*box)
        self.shapes(style).insert(shape)
        self.extent += shape

    def boxes(self, style, boxes):
        region = self.shapes(style)
        for box in boxes:
            region.insert(db.DBox(*box))

    def polygon(self, style, points):
        shape = db.DPolygon([db.DPoint(x, y) for x, y in points])
        self.shapes(style).insert(shape)
        self.extent += shape.bbox()

    def line(self, style, points, width):
        path = db.DPath([db.DPoint(x, y) for x, y in points], width)
        self.shapes(style).insert(path)
        self.extent += path.bbox()

    # A text with a background is laid on a box of the style "background", which must be made
    # below the text's own style
    def text(self, style, text, x, y, size, halign="left", valign="bottom", vertical=False, background=False):
        trans = db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y))
        label = db.DText(text, trans, size, TEXT_FONT)
        label.halign = HALIGN[halign]
        label.valign = VALIGN[valign]
        self.shapes(style).insert(label)
        width = text_width(text, size)
        left = {"left": 0.0, "center": -width / 2, "right": -width}[halign]
        bottom = {"bottom": 0.0, "center": -size / 2, "top": -size}[valign]
        if vertical:
            box = db.DBox(x - bottom - size, y + left, x - bottom, y + left + width)
        else:
            box = db.DBox(x + left, y + bottom, x + left + width, y + bottom + size)
        self.extent += box
        if background:
            self.shapes("background").insert(box.enlarged(0.2 * size, 0.2 * size))

    def save(self, path, width_px, margin):
        box = self.extent.enlarged(margin, margin)
        height_px = round(width_px * box.height() / box.width())
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", str(TEXT_FONT))
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("bitmap-oversampling", "1")
        view.show_layout(self.layout.dup(), False)
        view.clear_layers()
        for _, properties in self.styles.values():
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.save_image_with_options(path, width_px, height_px, 0, 1, 0, box, False)
        return width_px, height_px
