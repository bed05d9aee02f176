"""Page blocks and their rendering into a strip of the page."""

import numpy as np
from PIL import Image, ImageDraw

from . import fonts, words
from .photo import SyntheticPhoto, screen

PAPER, GLYPH, LINE_ART, HALFTONE, CONTONE, SPECK = range(6)
CLASS_NAMES = ["paper", "glyph", "line_art", "halftone", "contone", "speck"]

BLACK = (0.06, 0.06, 0.07)
DARK = [(0.10, 0.15, 0.40), (0.45, 0.08, 0.08), (0.05, 0.30, 0.12),
        (0.35, 0.20, 0.08), (0.25, 0.25, 0.27)]
MID = [(0.15, 0.40, 0.80), (0.80, 0.15, 0.15), (0.10, 0.55, 0.25),
       (0.85, 0.45, 0.05), (0.50, 0.25, 0.65), (0.45, 0.45, 0.45)]
TINTS = [(1.00, 0.97, 0.80), (0.88, 0.93, 1.00), (0.92, 0.92, 0.92),
         (1.00, 0.90, 0.90), (0.90, 0.97, 0.90)]


class View:
    """Part of the page being rendered, in absolute pixel coordinates."""

    def __init__(self, top, left, rows, columns):
        self.top = top
        self.left = left
        self.image = np.ones((rows, columns, 3), dtype=np.float32)
        self.truth = np.zeros((rows, columns), dtype=np.uint8)

    def clip(self, rect):
        x, y, width, height = rect
        top = max(y, self.top)
        bottom = min(y + height, self.top + self.image.shape[0])
        left = max(x, self.left)
        right = min(x + width, self.left + self.image.shape[1])
        if top >= bottom or left >= right:
            return None
        return top, bottom, left, right

    def slices(self, top, bottom, left, right):
        return (slice(top - self.top, bottom - self.top),
                slice(left - self.left, right - self.left))

    def ink(self, area, alpha, color, label):
        rows, columns = area
        absorb = np.float32(1) - np.asarray(color, dtype=np.float32)
        self.image[rows, columns] *= np.float32(1) - alpha[..., None] * absorb
        if label is not None:
            self.truth[rows, columns][alpha >= 0.5] = label

    def photo(self, area, reflectance, label):
        rows, columns = area
        self.image[rows, columns] *= reflectance
        self.truth[rows, columns] = label


class Block:
    kind = "block"

    def __init__(self, rect):
        self.rect = tuple(int(value) for value in rect)
        self.seed = None
        self.cache = None

    def rng(self):
        return np.random.default_rng(self.seed)

    def describe(self):
        return {"kind": self.kind, "rect": list(self.rect)}

    def render(self, view):
        raise NotImplementedError


class Tint(Block):
    kind = "tint"

    def __init__(self, rect, color):
        super().__init__(rect)
        self.color = color

    def describe(self):
        return {**super().describe(), "color": list(self.color)}

    def render(self, view):
        box = view.clip(self.rect)
        if box:
            rows, columns = view.slices(*box)
            view.image[rows, columns] *= np.asarray(self.color, dtype=np.float32)


class Drawn(Block):
    """Block drawn with Pillow as coverage layers, one per color and class."""

    def __init__(self, rect):
        super().__init__(rect)
        self.layers = {}

    def layer(self, color, label):
        key = (tuple(color), label)
        if key not in self.layers:
            self.layers[key] = Image.new("L", (self.rect[2], self.rect[3]), 0)
        return ImageDraw.Draw(self.layers[key])

    def draw(self, rng):
        raise NotImplementedError

    def render(self, view):
        box = view.clip(self.rect)
        if not box:
            return
        if self.cache is None:
            self.draw(self.rng())
            self.cache = [(np.asarray(image), color, label)
                          for (color, label), image in self.layers.items()]
            self.layers = {}

        top, bottom, left, right = box
        x, y = self.rect[:2]
        area = view.slices(*box)
        for coverage, color, label in self.cache:
            part = coverage[top - y:bottom - y, left - x:right - x]
            if part.any():
                view.ink(area, part.astype(np.float32) * np.float32(1 / 255), color, label)


class Rules(Drawn):
    """Filled rectangles and polylines of line art, in page coordinates."""

    kind = "rules"

    def __init__(self, rect, color=BLACK):
        super().__init__(rect)
        self.color = color
        self.boxes = []
        self.lines = []

    def box(self, x, y, width, height):
        self.boxes.append((int(x), int(y), int(width), int(height)))
        return self

    def line(self, points, width):
        self.lines.append(([(int(px), int(py)) for px, py in points], int(width)))
        return self

    def describe(self):
        return {**super().describe(), "boxes": len(self.boxes), "lines": len(self.lines)}

    def draw(self, rng):
        pen = self.layer(self.color, LINE_ART)
        x, y = self.rect[:2]
        for left, top, width, height in self.boxes:
            pen.rectangle([left - x, top - y, left - x + width - 1, top - y + height - 1], fill=255)
        for points, width in self.lines:
            pen.line([(px - x, py - y) for px, py in points], fill=255, width=width, joint="curve")


class Text(Drawn):
    kind = "text"

    def __init__(self, rect, family, points, color=BLACK, style="prose", bold=False,
                 italic=False, leading=1.2, accents=(), center=False, words_per_line=None):
        super().__init__(rect)
        self.family = family
        self.points = points
        self.color = color
        self.style = style
        self.bold = bold
        self.italic = italic
        self.leading = leading
        self.accents = list(accents)
        self.center = center
        self.words_per_line = words_per_line
        self.stops = []

    def describe(self):
        return {**super().describe(), "family": self.family, "points": self.points,
                "color": list(self.color), "style": self.style, "bold": self.bold,
                "italic": self.italic}

    def pitch(self):
        return round(fonts.points_to_pixels(self.points) * self.leading)

    def first_line_middle(self):
        """Row halfway up the x-height of the first line."""
        ascent, _ = fonts.font(self.family, self.points, self.bold, self.italic).getmetrics()
        return self.rect[1] + ascent - round(0.27 * fonts.points_to_pixels(self.points))

    def draw(self, rng):
        face = fonts.font(self.family, self.points, self.bold, self.italic)
        if self.style == "code":
            self.draw_code(rng, face)
        else:
            self.draw_prose(rng, face)

    def lines(self, rng, face):
        """Wrapped lines as lists of words, None for a paragraph gap."""
        space = fonts.width(face, " ")
        limit = self.rect[2]
        count = max(1, self.rect[3] // self.pitch())
        stream = words.prose(rng)
        result = []
        line = []
        used = 0.0
        skipped = 0
        while len(result) < count:
            if skipped > 1000:
                raise ValueError(f"text block {self.rect} is too narrow for {self.points} pt words")
            token = next(stream)
            full = (self.words_per_line is not None and len(line) >= self.words_per_line)
            if token is None:
                if line:
                    result.append(line)
                    line, used = [], 0.0
                if self.style == "prose" and rng.random() < 0.4 and len(result) < count:
                    result.append(None)
                continue
            if self.style == "heading":
                token = token.rstrip(",.?:!;").capitalize()
                if len(token) < 3:
                    continue
            size = fonts.width(face, token)
            if line and (used + space + size > limit or full):
                result.append(line)
                line, used = [], 0.0
            if size > limit:
                skipped += 1
                continue
            skipped = 0
            used += (space if line else 0.0) + size
            line.append(token)
        return result

    def draw_prose(self, rng, face):
        ascent, _ = face.getmetrics()
        space = fonts.width(face, " ")
        pitch = self.pitch()
        plain = self.layer(self.color, GLYPH)
        accents = [self.layer(color, GLYPH) for color in self.accents]
        baseline = ascent
        for line in self.lines(rng, face):
            if line is not None:
                length = sum(fonts.width(face, token) for token in line) + space * (len(line) - 1)
                position = (self.rect[2] - length) / 2 if self.center else 0.0
                for token in line:
                    pen = plain
                    if accents and rng.random() < 0.12:
                        pen = accents[rng.integers(len(accents))]
                    pen.text((position, baseline), token, font=face, fill=255, anchor="ls")
                    if token.endswith("."):
                        self.add_stop(face, token, position, baseline)
                    position += fonts.width(face, token) + space
            baseline += pitch

    def add_stop(self, face, token, position, baseline):
        """Pixels of a token's full stop: ink of the token that the token without it lacks.

        Both are drawn on a scratch image with the same fractional origin as on the layer,
        so the pixels are exactly those of the layer, and no random draw is used.
        """
        margin = max(8, face.size // 4)
        ascent, descent = face.getmetrics()
        left = int(position) - margin
        top = baseline - ascent - margin
        size = (int(fonts.width(face, token)) + 2 * margin + 2, ascent + descent + 2 * margin)
        covered = []
        for text in (token, token[:-1]):
            scratch = Image.new("L", size, 0)
            ImageDraw.Draw(scratch).text((position - left, baseline - top), text, font=face,
                                         fill=255, anchor="ls")
            covered.append(np.asarray(scratch) >= 128)
        stop = covered[0] & ~covered[1]

        # Clip to the block, as the layer is
        rows = np.arange(size[1])[:, None] + top
        columns = np.arange(size[0])[None, :] + left
        stop &= (rows >= 0) & (rows < self.rect[3]) & (columns >= 0) & (columns < self.rect[2])
        ys, xs = np.nonzero(stop)
        if ys.size:
            y0, x0 = ys.min(), xs.min()
            pixels = stop[y0:ys.max() + 1, x0:xs.max() + 1]
            self.stops.append((self.rect[0] + left + int(x0), self.rect[1] + top + int(y0), pixels))

    def draw_code(self, rng, face):
        ascent, _ = face.getmetrics()
        pitch = self.pitch()
        advance = fonts.width(face, "M")
        palette = {"plain": self.color, "keyword": DARK[0], "string": DARK[1],
                   "number": MID[4], "comment": MID[2], "margin": MID[5]}
        baseline = ascent
        for number in range(1, self.rect[3] // pitch + 1):
            indent, tokens = words.code_line(rng)
            self.layer(palette["margin"], GLYPH).text(
                (0, baseline), f"{number:4d}", font=face, fill=255, anchor="ls")
            column = 6 + indent
            for kind, text in tokens:
                if (column + len(text)) * advance > self.rect[2]:
                    break
                self.layer(palette[kind], GLYPH).text(
                    (column * advance, baseline), text, font=face, fill=255, anchor="ls")
                column += len(text) + 1
            baseline += pitch


class Table(Drawn):
    kind = "table"

    def __init__(self, rect, rows, columns, rule, points, family="sans", color=BLACK,
                 header_tint=None, text_color=BLACK):
        super().__init__(rect)
        self.rows = rows
        self.columns = columns
        self.rule = rule
        self.points = points
        self.family = family
        self.color = color
        self.header_tint = header_tint
        self.text_color = text_color

    def row_height(self):
        return round(fonts.points_to_pixels(self.points) * 1.8)

    def describe(self):
        return {**super().describe(), "rows": self.rows, "columns": self.columns,
                "rule": self.rule, "points": self.points, "family": self.family}

    def text_middle(self, row):
        """Row halfway up the x-height of the cell text in a table row."""
        ascent, descent = fonts.font(self.family, self.points).getmetrics()
        baseline = row * self.row_height() + (self.row_height() + ascent - descent) // 2 + self.rule // 2
        return self.rect[1] + baseline - round(0.27 * fonts.points_to_pixels(self.points))

    def draw(self, rng):
        face = fonts.font(self.family, self.points)
        bold = fonts.font(self.family, self.points, bold=True)
        ascent, descent = face.getmetrics()
        width = self.rect[2] - self.rule
        height = self.row_height()
        shares = rng.uniform(0.6, 1.6, self.columns)
        edges = np.concatenate([[0], np.cumsum(shares / shares.sum() * width)]).round().astype(int)

        # Header tint
        if self.header_tint is not None:
            self.layer(self.header_tint, None).rectangle([0, 0, width, height], fill=255)

        # Rules
        pen = self.layer(self.color, LINE_ART)
        for row in range(self.rows + 1):
            thickness = self.rule * 2 if row in (1, self.rows) else self.rule
            top = row * height
            pen.rectangle([0, top, width + self.rule - 1, top + thickness - 1], fill=255)
        for edge in edges:
            pen.rectangle([edge, 0, edge + self.rule - 1, self.rows * height + self.rule - 1], fill=255)

        # Cells
        text = self.layer(self.text_color, GLYPH)
        baseline_offset = (height + ascent - descent) // 2 + self.rule // 2
        for row in range(self.rows):
            for column in range(self.columns):
                if row == 0:
                    content, cell_face = words.title(rng, 1), bold
                elif column == 0:
                    content, cell_face = words.word(rng).capitalize(), face
                else:
                    content, cell_face = words.number(rng), face
                room = edges[column + 1] - edges[column] - self.rule - 2 * fonts.points_to_pixels(self.points) // 3
                while content and fonts.width(cell_face, content) > room:
                    content = content[:-1]
                if content:
                    text.text((edges[column] + self.rule + fonts.points_to_pixels(self.points) // 3,
                               row * height + baseline_offset), content, font=cell_face,
                              fill=255, anchor="ls")


class Diagram(Drawn):
    """Boxes joined by arrows, with labels in the boxes."""

    kind = "diagram"

    def __init__(self, rect, rows, columns, rule, points, color=BLACK, text_color=BLACK):
        super().__init__(rect)
        self.rows = rows
        self.columns = columns
        self.rule = rule
        self.points = points
        self.color = color
        self.text_color = text_color

    def describe(self):
        return {**super().describe(), "rows": self.rows, "columns": self.columns,
                "rule": self.rule, "points": self.points}

    def box_rows(self):
        """Absolute row span of each row of boxes."""
        cell = self.rect[3] / self.rows
        return [(round(self.rect[1] + (row + 0.3) * cell), round(self.rect[1] + (row + 0.7) * cell))
                for row in range(self.rows)]

    def draw(self, rng):
        pen = self.layer(self.color, LINE_ART)
        text = self.layer(self.text_color, GLYPH)
        face = fonts.font("sans", self.points)
        cell_width = self.rect[2] / self.columns
        cell_height = self.rect[3] / self.rows
        centers = []
        for row in range(self.rows):
            for column in range(self.columns):
                center_x = (column + 0.5) * cell_width
                center_y = (row + 0.5) * cell_height
                half_x = cell_width * 0.32
                half_y = cell_height * 0.2
                box = [center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y]
                if rng.random() < 0.3:
                    pen.ellipse(box, outline=255, width=self.rule)
                else:
                    pen.rectangle(box, outline=255, width=self.rule)
                label = words.title(rng, 1)
                while fonts.width(face, label) > 1.6 * half_x and len(label) > 2:
                    label = label[:-1]
                text.text((center_x, center_y), label, font=face, fill=255, anchor="mm")
                centers.append((center_x, center_y, half_x, half_y))

        # Arrows between neighbours
        head = 4 * self.rule + 12
        for index, (center_x, center_y, half_x, half_y) in enumerate(centers):
            if (index + 1) % self.columns:
                start = (center_x + half_x, center_y)
                end = (center_x + cell_width - half_x - 2, center_y)
                pen.line([start, end], fill=255, width=self.rule)
                pen.polygon([end, (end[0] - head, end[1] - head / 2), (end[0] - head, end[1] + head / 2)], fill=255)
            if index + self.columns < len(centers) and rng.random() < 0.6:
                start = (center_x, center_y + half_y)
                end = (center_x, center_y + cell_height - half_y - 2)
                pen.line([start, end], fill=255, width=self.rule)
                pen.polygon([end, (end[0] - head / 2, end[1] - head), (end[0] + head / 2, end[1] - head)], fill=255)


class Plot(Drawn):
    """Axes with ticks, a grid, curves and a hatched inset."""

    kind = "plot"

    def __init__(self, rect, rule, points, color=BLACK, curve_colors=(BLACK,)):
        super().__init__(rect)
        self.rule = rule
        self.points = points
        self.color = color
        self.curve_colors = list(curve_colors)

    def describe(self):
        return {**super().describe(), "rule": self.rule, "points": self.points}

    def draw(self, rng):
        width, height = self.rect[2], self.rect[3]
        pen = self.layer(self.color, LINE_ART)
        text = self.layer(self.color, GLYPH)
        face = fonts.font("sans", self.points)
        margin = fonts.points_to_pixels(self.points) * 4
        left, bottom = margin, height - margin
        right, top = width - margin // 2, margin // 2

        # Axes and ticks
        pen.line([(left, top), (left, bottom), (right, bottom)], fill=255, width=self.rule, joint="curve")
        ticks = 8
        for tick in range(ticks + 1):
            x = left + (right - left) * tick / ticks
            y = bottom - (bottom - top) * tick / ticks
            pen.line([(x, bottom), (x, bottom + 20)], fill=255, width=self.rule)
            pen.line([(left - 20, y), (left, y)], fill=255, width=self.rule)
            text.text((x, bottom + 30), str(tick * 10), font=face, fill=255, anchor="mt")
            text.text((left - 30, y), str(tick * 5), font=face, fill=255, anchor="rm")
            if 0 < tick:
                for dash in range(int(left), int(right), 40):
                    pen.line([(dash, y), (dash + 16, y)], fill=255, width=max(1, self.rule // 2))

        # Curves as sums of rational bumps
        samples = np.linspace(0.0, 1.0, 400)
        for color in self.curve_colors:
            values = np.full_like(samples, rng.uniform(0.1, 0.3))
            for _ in range(int(rng.integers(2, 5))):
                center, spread, amount = rng.uniform(0, 1), rng.uniform(0.05, 0.3), rng.uniform(-0.3, 0.5)
                values += amount / (1 + ((samples - center) / spread) ** 2)
            values = np.clip(values, 0.02, 0.98)
            points = [(left + (right - left) * s, bottom - (bottom - top) * v)
                      for s, v in zip(samples.tolist(), values.tolist())]
            self.layer(color, LINE_ART).line(points, fill=255, width=self.rule + 2, joint="curve")

        # Hatched inset
        inset = [right - (right - left) // 3, top + 40, right - 40, top + (bottom - top) // 3]
        inset_width, inset_height = inset[2] - inset[0], inset[3] - inset[1]
        hatch = Image.new("L", (inset_width, inset_height), 0)
        hatch_pen = ImageDraw.Draw(hatch)
        spacing = int(rng.integers(10, 24))
        for offset in range(0, inset_width + inset_height, spacing):
            hatch_pen.line([(offset, 0), (offset - inset_height, inset_height)], fill=255, width=2)
        self.layers[(tuple(self.color), LINE_ART)].paste(255, (inset[0], inset[1]), mask=hatch)
        pen.rectangle(inset, outline=255, width=self.rule)


class Photo(Block):
    kind = "contone"
    label = CONTONE

    def field(self):
        if self.cache is None:
            self.cache = SyntheticPhoto(self.rect, self.rng())
        return self.cache

    def tone(self, image, top, bottom, left, right):
        return image

    def render(self, view):
        box = view.clip(self.rect)
        if box:
            top, bottom, left, right = box
            image = self.field().sample(np.arange(top, bottom), np.arange(left, right))
            view.photo(view.slices(*box), self.tone(image, top, bottom, left, right), self.label)


class Halftone(Photo):
    kind = "halftone"
    label = HALFTONE

    def __init__(self, rect, lpi, angle, color):
        super().__init__(rect)
        self.lpi = lpi
        self.angle = angle
        self.color = color

    def describe(self):
        return {**super().describe(), "lpi": self.lpi, "angle": self.angle, "color": self.color}

    def tone(self, image, top, bottom, left, right):
        ys = np.arange(top, bottom)
        xs = np.arange(left, right)
        if not self.color:
            luminance = image @ np.array([0.299, 0.587, 0.114], dtype=np.float32)
            black = screen(np.float32(1) - luminance, ys, xs, self.lpi, self.angle)
            return np.repeat((np.float32(1) - np.float32(0.94) * black)[..., None], 3, axis=2)

        # Separation with part of the grey taken into black
        cyan, magenta, yellow = (np.float32(1) - image[..., channel] for channel in range(3))
        black = np.minimum(np.minimum(cyan, magenta), yellow) * np.float32(0.7)
        remain = np.float32(1) - black
        result = np.empty_like(image)
        black_dots = np.float32(1) - np.float32(0.94) * screen(black, ys, xs, self.lpi, self.angle + 45)
        for channel, ink, angle in ((0, cyan, 15), (1, magenta, 75), (2, yellow, 0)):
            dots = screen((ink - black) / remain, ys, xs, self.lpi, self.angle + angle)
            result[..., channel] = (np.float32(1) - np.float32(0.9) * dots) * black_dots
        return result


class Specks(Block):
    """Dark specks of one to three pixels, placed only on bare paper."""

    kind = "specks"
    SHAPES = [[(0, 0)], [(0, 0), (0, 1)], [(0, 0), (1, 0)], [(0, 0), (1, 1)],
              [(0, 1), (1, 0)], [(0, 0), (0, 1), (1, 0)], [(0, 0), (0, 1), (0, 2)],
              [(0, 0), (1, 0), (2, 0)], [(0, 0), (1, 1), (1, 0)], [(0, 0), (1, 1), (2, 2)]]

    def __init__(self, rect, density=None, cell=None, shade=(0.05, 0.4)):
        super().__init__(rect)
        self.density = density
        self.cell = cell
        self.shade = shade

    def describe(self):
        return {**super().describe(), "density": self.density, "cell": self.cell,
                "shade": list(self.shade)}

    def place(self, rng):
        x, y, width, height = self.rect
        if self.cell:
            rows, columns = height // self.cell, width // self.cell
            count = rows * columns
            grid_y, grid_x = np.divmod(np.arange(count, dtype=np.int64), columns)
            ys = y + grid_y * self.cell + rng.integers(0, self.cell, count)
            xs = x + grid_x * self.cell + rng.integers(0, self.cell, count)
        else:
            count = int(rng.poisson(self.density * width * height))
            ys = rng.integers(y, y + height, count)
            xs = rng.integers(x, x + width, count)
        shapes = rng.integers(0, len(self.SHAPES), count)
        shades = rng.uniform(self.shade[0], self.shade[1], count).astype(np.float32)

        # Expand to pixels, sorted by row for slicing by strip
        pixel_y, pixel_x, pixel_shade = [], [], []
        for index, shape in enumerate(self.SHAPES):
            chosen = shapes == index
            for offset_y, offset_x in shape:
                pixel_y.append(ys[chosen] + offset_y)
                pixel_x.append(xs[chosen] + offset_x)
                pixel_shade.append(shades[chosen])
        pixel_y = np.concatenate(pixel_y)
        pixel_x = np.concatenate(pixel_x)
        pixel_shade = np.concatenate(pixel_shade)
        inside = (pixel_y < y + height) & (pixel_x < x + width)
        order = np.argsort(pixel_y[inside], kind="stable")
        return (pixel_y[inside][order], pixel_x[inside][order], pixel_shade[inside][order])

    def render(self, view):
        box = view.clip(self.rect)
        if not box:
            return
        if self.cache is None:
            self.cache = self.place(self.rng())
        pixel_y, pixel_x, pixel_shade = self.cache

        top, bottom, left, right = box
        first, last = np.searchsorted(pixel_y, [top, bottom])
        ys = pixel_y[first:last] - view.top
        xs = pixel_x[first:last]
        shades = pixel_shade[first:last]
        keep = (xs >= left) & (xs < right)
        ys, xs, shades = ys[keep], xs[keep] - view.left, shades[keep]
        bare = view.truth[ys, xs] == PAPER
        ys, xs, shades = ys[bare], xs[bare], shades[bare]
        view.image[ys, xs] *= shades[:, None]
        view.truth[ys, xs] = SPECK


class Checker(Block):
    """One-pixel checkerboard, black where row plus column is even."""

    kind = "checkerboard"

    def render(self, view):
        box = view.clip(self.rect)
        if box:
            top, bottom, left, right = box
            parity = (np.arange(top, bottom)[:, None] + np.arange(left, right)[None, :]) % 2
            reflectance = np.repeat(parity.astype(np.float32)[..., None], 3, axis=2)
            view.photo(view.slices(*box), reflectance, HALFTONE)



class Combs(Block):
    """Lanes of small combs: a solid bar over two rows of one-pixel teeth, then a blank row.

    Each lane starts its combs one row after the lane to its left, so that the
    same number of combs ends on every line.
    """

    kind = "combs"

    def __init__(self, rect, width=33, stride=34, period=4):
        super().__init__(rect)
        self.width = width
        self.stride = stride
        self.period = period

    def describe(self):
        return {**super().describe(), "width": self.width, "stride": self.stride, "period": self.period}

    def render(self, view):
        box = view.clip(self.rect)
        if box:
            top, bottom, left, right = box
            rows = np.arange(top, bottom)[:, None] - self.rect[1]
            columns = np.arange(left, right)[None, :] - self.rect[0]
            phase = (columns // self.stride) % self.period
            offset = columns % self.stride
            row = (rows - phase) % self.period
            # No cut comb at the top of the block
            ink = (rows >= phase) & (offset < self.width) & (
                (row == 0) | ((row < self.period - 1) & (offset % 2 == 0)))
            area = view.slices(*box)
            view.image[area] *= np.where(ink, 0, 1).astype(np.float32)[..., None]
            view.truth[area][ink] = GLYPH

class Solid(Block):
    kind = "solid"

    def __init__(self, rect, color, label):
        super().__init__(rect)
        self.color = color
        self.label = label

    def describe(self):
        return {**super().describe(), "color": list(self.color), "label": CLASS_NAMES[self.label]}

    def render(self, view):
        box = view.clip(self.rect)
        if box:
            rows, columns = view.slices(*box)
            view.image[rows, columns] *= np.asarray(self.color, dtype=np.float32)
            view.truth[rows, columns] = self.label
