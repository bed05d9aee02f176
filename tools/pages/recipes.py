"""Page recipes: each lays out blocks on the page from the layout's random stream."""

from . import fonts
from .blocks import (BLACK, CONTONE, DARK, GLYPH, HALFTONE, LINE_ART, MID, SPECK, TINTS,
                     Checker, Combs, Diagram, Halftone, Photo, Plot, Rules, Solid, Specks, Table,
                     Text, Tint)

RECIPES = {}


class Recipe:
    def __init__(self, name, build, focus_classes, stress):
        self.name = name
        self.build = build
        self.focus_classes = focus_classes
        self.stress = stress


def recipe(name, *focus_classes, stress=False):
    """Register a recipe and the classes a short page cut at its focus must contain."""
    def register(build):
        RECIPES[name] = Recipe(name, build, focus_classes, stress)
        return build
    return register


def pick(rng, choices):
    return choices[int(rng.integers(len(choices)))]


def pitch(points, leading=1.2):
    return round(fonts.points_to_pixels(points) * leading)


def rule(layout, x, y, width, height, color=BLACK):
    return layout.add(Rules((x, y, width, height), color).box(x, y, width, height))


def heading(layout, x, y, width, family, points, lines=1, per_line=None, **options):
    """Add a heading and return the row below it."""
    block = layout.add(Text((x, y, width, pitch(points) * lines), family, points, bold=True,
                            style="heading", words_per_line=per_line, **options))
    return y + block.rect[3]


def caption(layout, x, y, width, points=7, color=BLACK):
    layout.add(Text((x, y, width, pitch(points) * 2), "sans", points, color=color,
                    italic=True, style="caption"))
    return y + pitch(points) * 2


@recipe("report", GLYPH)
def report(layout):
    rng = layout.rng
    margin, width = layout.margin, layout.width - 2 * layout.margin
    bottom = layout.height - layout.margin

    # Title block
    y = heading(layout, margin, margin, width, "serif", pick(rng, [28, 32, 36, 40]),
                per_line=4, center=True) + 40
    layout.add(Text((margin, y, width, pitch(14)), "sans", 14, color=pick(rng, DARK),
                    italic=True, center=True, words_per_line=8))
    y += pitch(14) + 60
    rule(layout, margin, y, width, 4)
    y += 100

    # Body
    body_bottom = bottom - 700
    body = layout.add(Text((margin, y, width, body_bottom - y), pick(rng, ["serif", "serif", "condensed"]),
                           pick(rng, [10, 11, 12]), leading=pick(rng, [1.2, 1.3, 1.45])))

    # The middle of the body can fall between paragraphs, the first line cannot
    layout.focus = (body.first_line_middle(), layout.width // 2)

    # Footnotes and folio
    rule(layout, margin, body_bottom + 100, 1200, 3)
    points = pick(rng, [6, 7])
    layout.add(Text((margin, body_bottom + 160, width, pitch(points) * 4), "serif", points))
    layout.add(Text((layout.width // 2 - 300, bottom - pitch(8), 600, pitch(8)), "serif", 8,
                    center=True, words_per_line=1))


@recipe("two_column", GLYPH, LINE_ART)
def two_column(layout):
    rng = layout.rng
    margin, width = layout.margin, layout.width - 2 * layout.margin
    bottom = layout.height - layout.margin

    y = heading(layout, margin, margin, width, "sans", pick(rng, [36, 48, 60]),
                lines=2, per_line=3, color=pick(rng, [BLACK, DARK[0], DARK[1]])) + 60
    rule(layout, margin, y, width, 8)
    y += 120

    # Columns and the rule between them
    gutter = 240
    column_width = (width - gutter) // 2
    thickness = pick(rng, [3, 4, 5])
    rule(layout, margin + column_width + gutter // 2 - thickness // 2, y, thickness, bottom - y)
    body = pick(rng, [9, 10, 11])
    color = pick(rng, [BLACK, BLACK, DARK[0]])
    accent = pick(rng, MID)
    for column in range(2):
        x = margin + column * (column_width + gutter)
        row = y
        while bottom - row > 600:
            row = heading(layout, x, row, column_width, "sans", 14, per_line=4, color=accent) + 20
            height = min(bottom - row, int(rng.integers(800, 2200)))
            layout.add(Text((x, row, column_width, height), "sans", body, color=color,
                            accents=[accent]))
            row += height + 80
    layout.focus = (y + 1500, layout.width // 2)


@recipe("code_listing", GLYPH)
def code_listing(layout):
    rng = layout.rng
    margin, width = layout.margin, layout.width - 2 * layout.margin
    bottom = layout.height - layout.margin

    y = heading(layout, margin, margin, width, "mono", 16, per_line=5) + 80
    first = True
    while bottom - y > 900:
        # Listing on a tinted panel
        height = min(bottom - y, int(rng.integers(1200, 2400)))
        layout.add(Tint((margin, y, width, height), pick(rng, TINTS)))
        layout.add(Text((margin + 60, y + 60, width - 120, height - 120), "mono",
                        pick(rng, [7, 8, 9, 10]), style="code", color=pick(rng, [BLACK, DARK[4]])))
        if first:
            layout.focus = (y + height // 2, layout.width // 2)
            first = False
        y += height + 100

        # Prose between listings
        if bottom - y > 600:
            height = int(rng.integers(400, 800))
            layout.add(Text((margin, y, width, height), "sans", 10))
            y += height + 100


@recipe("ruled_table", GLYPH, LINE_ART)
def ruled_table(layout):
    rng = layout.rng
    margin, width = layout.margin, layout.width - 2 * layout.margin
    bottom = layout.height - layout.margin

    y = heading(layout, margin, margin, width, "sans", 20, per_line=5) + 60
    layout.add(Text((margin, y, width, 600), "serif", 10))
    y += 680

    # Main table
    points = pick(rng, [7, 8, 9])
    rule_width = pick(rng, [3, 4, 5])
    table = Table((margin, y, width, 0), int(rng.integers(12, 31)), int(rng.integers(4, 9)),
                  rule_width, points, family=pick(rng, ["sans", "condensed"]),
                  color=pick(rng, [BLACK, DARK[0], DARK[4]]), header_tint=pick(rng, TINTS))
    table.rect = (margin, y, width, table.rows * table.row_height() + 2 * rule_width)
    layout.add(table)
    layout.focus = (table.text_middle(table.rows // 2), layout.width // 2)
    y += table.rect[3] + 100

    # Notes and a small table
    layout.add(Text((margin, y, width, 500), "serif", 9))
    y += 600
    small = Table((margin, y, width * 2 // 3, 0), int(rng.integers(6, 13)), int(rng.integers(3, 7)),
                  2, 6, family="mono")
    rows = min(small.rows, (bottom - y - 4) // small.row_height())
    small.rows = rows
    small.rect = (margin, y, width * 2 // 3, rows * small.row_height() + 4)
    if rows > 1:
        layout.add(small)


@recipe("brochure", GLYPH, HALFTONE)
def brochure(layout):
    rng = layout.rng
    margin, width = layout.margin, layout.width - 2 * layout.margin
    bottom = layout.height - layout.margin

    # Colour photo with a tinted side panel
    photo_width = int(rng.integers(2400, 2900))
    photo_height = int(rng.integers(1800, 2400))
    layout.add(Halftone((margin, margin, photo_width, photo_height), pick(rng, [133, 150, 175]),
                        pick(rng, [0, 7.5]), color=True))
    side = margin + photo_width + 200
    side_width = layout.width - margin - side
    accent = pick(rng, MID)
    y = heading(layout, side, margin, side_width, "sans", 36, lines=2, per_line=2, color=accent) + 60
    layout.add(Tint((side, y, side_width, margin + photo_height - y), pick(rng, TINTS)))
    layout.add(Text((side + 60, y + 60, side_width - 120, margin + photo_height - y - 120), "sans",
                    10, color=pick(rng, DARK), accents=[accent]))
    layout.focus = ((y + margin + photo_height) // 2, layout.width // 2)
    y = margin + photo_height + 120

    # Headline
    y = heading(layout, margin, y, width, "sans", pick(rng, [60, 72]), per_line=2,
                color=pick(rng, MID + DARK)) + 80

    # Text column and a grey photo
    column_width = (width - 200) // 2
    layout.add(Text((margin, y, column_width, bottom - y), "sans", 10))
    x = margin + column_width + 200
    photo_height = min(1600, bottom - y - 700)
    layout.add(Halftone((x, y, column_width, photo_height), 200, pick(rng, [45, 0, 15, 30]), color=False))
    y = caption(layout, x, y + photo_height + 40, column_width) + 60
    layout.add(Text((x, y, column_width, bottom - y), "sans", 10))


@recipe("newspaper", GLYPH, LINE_ART, HALFTONE)
def newspaper(layout):
    rng = layout.rng
    margin, width = layout.margin, layout.width - 2 * layout.margin
    bottom = layout.height - layout.margin

    y = heading(layout, margin, margin, width, "serif", 72, per_line=2, center=True) + 40
    rule(layout, margin, y, width, 10)
    rule(layout, margin, y + 30, width, 3)
    y += 120

    # Four columns and their rules
    gutter = 120
    column_width = (width - 3 * gutter) // 4
    left = [margin + column * (column_width + gutter) for column in range(4)]
    body = pick(rng, [8, 9])

    # Lead story with a grey photo over two columns
    span = 2 * column_width + gutter
    row = heading(layout, margin, y, span, "serif", pick(rng, [28, 32, 36]), lines=2, per_line=3) + 40
    photo_height = int(rng.integers(1400, 2000))
    layout.add(Halftone((margin, row, span, photo_height), 65, pick(rng, [45, 45, 0]), color=False))
    layout.focus = (row + photo_height // 2, layout.width // 2)
    row = caption(layout, margin, row + photo_height + 30, span) + 60
    for column in range(2):
        layout.add(Text((left[column], row, column_width, bottom - row), "serif", body))
    rule(layout, left[1] - gutter // 2 - 1, row, 2, bottom - row)
    for column in range(2, 4):
        layout.add(Text((left[column], y, column_width, bottom - y), "serif", body))
    for column in range(2, 4):
        rule(layout, left[column] - gutter // 2 - 1, y, 2, bottom - y)


@recipe("photo_album", GLYPH, CONTONE)
def photo_album(layout):
    rng = layout.rng
    margin = layout.margin
    bottom = layout.height - layout.margin
    layout.add(Tint((0, 0, layout.width, layout.height), pick(rng, TINTS)))

    y = heading(layout, margin, margin, layout.width - 2 * margin, "sans", 24, per_line=4) + 80

    # Sidebar
    sidebar = 1000
    x = layout.width - margin - sidebar
    layout.add(Text((x, y, sidebar, bottom - y), "sans", 8, color=pick(rng, DARK)))

    # Photo grid with captions
    rows = int(rng.integers(2, 4))
    gutter = 160
    cell_width = (x - margin - 2 * gutter) // 2
    cell_height = (bottom - y) // rows
    for row in range(rows):
        for column in range(2):
            left = margin + column * (cell_width + gutter)
            top = y + row * cell_height
            height = cell_height - pitch(8) * 2 - 160
            layout.add(Photo((left, top, cell_width, height)))
            caption(layout, left, top + height + 40, cell_width, 8, pick(rng, DARK))
            if row == 0 and column == 0:
                layout.focus = (top + height // 2, layout.width // 2)


@recipe("diagram", GLYPH, LINE_ART)
def diagram(layout):
    rng = layout.rng
    margin, width = layout.margin, layout.width - 2 * layout.margin
    bottom = layout.height - layout.margin

    y = heading(layout, margin, margin, width, "sans", 22, per_line=5) + 80
    color = pick(rng, [BLACK, DARK[0]])
    chart = layout.add(Diagram((margin, y, width, 2400), int(rng.integers(2, 4)), int(rng.integers(3, 5)),
                               int(rng.integers(4, 9)), pick(rng, [10, 12, 14]), color=color))
    first, last = chart.box_rows()[0]
    layout.focus = ((first + last) // 2, layout.width // 2)
    y += 2400 + 120

    # Plot beside text
    plot_width = width * 55 // 100
    layout.add(Plot((margin, y, plot_width, 2200), int(rng.integers(3, 7)), 8,
                    curve_colors=[BLACK, pick(rng, MID), pick(rng, DARK)]))
    layout.add(Text((margin + plot_width + 160, y, width - plot_width - 160, 2200), "sans", 10))
    y += 2200 + 120
    layout.add(Text((margin, y, width, bottom - y), "serif", 10))


@recipe("dirty_scan", GLYPH, SPECK)
def dirty_scan(layout):
    rng = layout.rng
    margin, width = layout.margin, layout.width - 2 * layout.margin
    bottom = layout.height - layout.margin
    layout.scan.kernel = "soft"
    layout.scan.noise = round(float(rng.uniform(3.5, 5.0)), 3)

    family = pick(rng, ["serif", "sans"])
    points = pick(rng, [10, 11, 12])
    split = int(rng.integers(2000, 3500))
    layout.add(Text((margin, margin, width, split - margin), family, points))
    layout.add(Specks((margin, split + 40, width, 300), density=1 / 200))
    lower = layout.add(Text((margin, split + 400, width, bottom - split - 400), family, points))

    # Dirt along the binding edge and over the whole sheet
    strip_top = int(rng.integers(600, 2000))
    layout.add(Specks((30, strip_top, 300, 3000), density=1 / 120))
    layout.add(Specks((0, 0, layout.width, layout.height), density=1 / 5000))
    layout.focus = (lower.first_line_middle(), layout.width // 2)


@recipe("mixed", GLYPH, LINE_ART, HALFTONE, SPECK)
def mixed(layout):
    rng = layout.rng
    margin = layout.margin
    bottom = layout.height - layout.margin

    # Full-height rule splitting the page
    thickness = pick(rng, [3, 4, 6])
    rule_x = layout.width // 2 + int(rng.integers(-200, 200))
    rule(layout, rule_x, 0, thickness, layout.height)
    left_width = rule_x - 120 - margin
    layout.add(Text((margin, margin, left_width, bottom - margin), "serif", pick(rng, [10, 11])))

    # Photo column with dirt in the outer margin
    x = rule_x + thickness + 120
    column_width = layout.width - margin - x
    y = heading(layout, x, margin, column_width, "sans", 36, lines=2, per_line=2) + 60
    photo_height = int(rng.integers(1600, 2200))
    layout.add(Halftone((x, y, column_width, photo_height), pick(rng, [85, 100, 120, 133, 150, 175]),
                        pick(rng, [0, 15, 45, 75]), color=bool(rng.random() < 0.5)))
    layout.add(Specks((layout.width - margin + 20, y, margin - 40, photo_height), density=1 / 150))
    layout.focus = (y + photo_height // 2, layout.width // 2)
    y = caption(layout, x, y + photo_height + 40, column_width) + 60

    # Text and a speck field below
    field = 500
    layout.add(Text((x, y, column_width, bottom - y - field - 100), "sans", pick(rng, [9, 10])))
    layout.add(Specks((x, bottom - field, column_width, field), density=1 / 180))


@recipe("color_flyer", GLYPH, CONTONE)
def color_flyer(layout):
    rng = layout.rng
    margin = layout.margin
    ladder_width = 2900
    families = ["serif", "sans", "mono", "condensed"]
    colors = [BLACK] + DARK + MID

    # Photos on the right
    x = margin + ladder_width + 200
    photo_width = layout.width - margin - x
    layout.add(Photo((x, margin, photo_width, 2800)))
    layout.add(Photo((x, margin + 3200, photo_width, 2600)))

    # Size ladders, the second on a tinted band
    y = margin
    for tinted, sizes in ((False, [6, 7, 8, 9, 10, 12, 14, 18, 24, 36, 48, 72]),
                          (True, [6, 7, 8, 9, 10, 12, 14])):
        if tinted:
            height = sum(pitch(points) * 2 + 20 for points in sizes)
            layout.add(Tint((0, y - 40, margin + ladder_width + 100, height + 80), pick(rng, TINTS)))
        for index, points in enumerate(sizes):
            lines = 2 if points < 24 else 1
            block = layout.add(Text((margin, y, ladder_width, pitch(points) * lines),
                                    families[(index + int(tinted)) % 4], points,
                                    color=pick(rng, colors), bold=bool(rng.random() < 0.3)))
            if points == 12 and not tinted:
                layout.focus = (block.first_line_middle(), layout.width // 2)
            y += pitch(points) * lines + 20
        y += 200


@recipe("magazine", GLYPH, LINE_ART, HALFTONE)
def magazine(layout):
    rng = layout.rng
    margin, width = layout.margin, layout.width - 2 * layout.margin
    bottom = layout.height - layout.margin

    y = heading(layout, margin, margin, width, "serif", 48, per_line=4) + 80
    gutter = 160
    column_width = (width - 2 * gutter) // 3
    left = [margin + column * (column_width + gutter) for column in range(3)]
    span = 2 * column_width + gutter

    # Colour photo over two columns, text in the third
    photo_height = int(rng.integers(1600, 2200))
    layout.add(Halftone((margin, y, span, photo_height), 150, pick(rng, [0, 7.5]), color=True))
    layout.focus = (y + photo_height // 2, layout.width // 2)
    below = caption(layout, margin, y + photo_height + 40, span) + 80
    layout.add(Text((left[2], y, column_width, 3000), "serif", 9))
    rule(layout, left[2] - gutter // 2 - 2, y, 4, bottom - y)

    # Lower half: grey photo, pull quote, body text and a continuous-tone photo
    grey_height = 1400
    layout.add(Halftone((left[0], below, column_width, grey_height), 85, pick(rng, [0, 30]), color=False))
    layout.add(Text((left[0], below + grey_height + 80, column_width, bottom - below - grey_height - 80),
                    "serif", 9))
    rule(layout, left[1] - gutter // 2 - 2, below, 4, bottom - below)
    quote = heading(layout, left[1], below, column_width, "serif", 24, lines=3, per_line=3,
                    italic=True, color=pick(rng, MID)) + 60
    layout.add(Text((left[1], quote, column_width, bottom - quote), "serif", 9))
    contone_top = y + 3100
    layout.add(Photo((left[2], contone_top, column_width, 1300)))
    layout.add(Text((left[2], contone_top + 1380, column_width, bottom - contone_top - 1380), "serif", 9))


@recipe("checkerboard", HALFTONE, stress=True)
def checkerboard(layout):
    layout.scan = None
    layout.add(Checker((0, 0, layout.width, layout.height)))


@recipe("checker_band", HALFTONE, stress=True)
def checker_band(layout):
    # One-pixel checkerboard over the left 4,000 columns: 2,000 runs a line
    layout.scan = None
    layout.add(Checker((0, 0, 4000, layout.height)))



@recipe("comb_lanes", GLYPH, HALFTONE, stress=True)
def comb_lanes(layout):
    # A one-pixel checkerboard over the left 767 columns, one component as
    # tall as the page, beside 128 lanes of combs, 32 of which end on a line
    layout.scan = None
    layout.add(Checker((0, 0, 767, layout.height)))
    layout.add(Combs((768, 0, 128 * 34, layout.height)))
    layout.focus = (512, layout.width // 2)

@recipe("tall", LINE_ART, stress=True)
def tall(layout):
    layout.scan = None
    width, height = layout.width, layout.height
    rules = Rules((0, 0, width, height))

    # Full-height rules of 1, 2 and 5 pixels
    for x, thickness in ((200, 1), (400, 2), (600, 5)):
        rules.box(x, 0, thickness, height)

    # A U whose arms meet 3,000 lines below their tops
    rules.box(1000, 100, 3, 3000).box(1400, 100, 3, 3000).box(1000, 3100, 403, 3)

    # A comb of 31 teeth joined by one spine at the bottom
    for x in range(2000, 3201, 40):
        rules.box(x, 3400, 2, 1600)
    rules.box(2000, 5000, 1202, 3)

    # One-pixel diagonal across the page, clear of the comb
    rules.line([(1800, 0), (width - 120, height - 1)], 1)
    layout.add(rules)
    layout.focus = (1024, width // 2)


@recipe("speck_dense", SPECK, stress=True)
def speck_dense(layout):
    layout.scan = None
    layout.add(Specks((0, 0, layout.width, layout.height), cell=4, shade=(0.0, 0.0)))


@recipe("all_dark", LINE_ART, stress=True)
def all_dark(layout):
    layout.scan = None
    layout.add(Solid((0, 0, layout.width, layout.height), (0.0, 0.0, 0.0), LINE_ART))


@recipe("fine_print", GLYPH)
def fine_print(layout):
    # Four columns of small print, 5 pt between two bands of 3 pt. Every
    # glyph outlives the engine's hold and takes a ticket, so a 1,280-line
    # crop at the focus hands out more tickets than a pool has, and the top
    # band's tickets come back before the bottom band needs them.
    margin, width = layout.margin, layout.width - 2 * layout.margin
    gutter = 80
    columns = 4
    column_width = (width - (columns - 1) * gutter) // columns
    bands = ((3, 140), (5, 1000), (3, layout.height - 2 * margin - 1160))
    y = margin
    for points, height in bands:
        for column in range(columns):
            layout.add(Text((margin + column * (column_width + gutter), y, column_width, height),
                            "sans", points))
        y += height + 10
    layout.focus = (margin + 640, layout.width // 2)
