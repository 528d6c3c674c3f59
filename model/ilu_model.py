#!/usr/bin/env python3
# Riverain-ILU reference model

import argparse
import multiprocessing
import os
import sys

LUMA_TEXTURE = (
    (0, 32, 0, 0),
    (-1, 32, 2, -1),
    (-2, 31, 4, -1),
    (-3, 30, 6, -1),
    (-3, 28, 8, -1),
    (-4, 26, 11, -1),
    (-4, 24, 14, -2),
    (-3, 22, 16, -3),
    (-3, 19, 19, -3),
    (-3, 16, 22, -3),
    (-2, 14, 24, -4),
    (-1, 11, 26, -4),
    (-1, 8, 28, -3),
    (-1, 6, 30, -3),
    (-1, 4, 31, -2),
    (-1, 2, 32, -1),
)
LUMA_RESIDUAL = tuple((0, 32 - 2 * p, 2 * p, 0) for p in range(16))
CHROMA_BILINEAR = tuple((32 - 2 * p, 2 * p) for p in range(16))

MODE_INTRA = 1
MODE_TRANSFORM8X8 = 2
MODE_FIELD = 4

CONFIG_RESET = 0x220

# map address stride of one macroblock row
MAP_STRIDE = 64

KIND_ZERO = 0
KIND_TEXTURE = 1
KIND_RESIDUAL = 2


class WindowError(AssertionError):
    pass


class Config:

    def __init__(self, config=CONFIG_RESET, base_size=0, scaled_size=0,
                 out_size=0, offset=0):
        self.constrained_intra = config & 1
        self.field = (config >> 1) & 1
        self.bottom = (config >> 2) & 1
        self.level_above_3 = (config >> 3) & 1
        self.chroma_phase_x_plus1 = (config >> 4) & 1
        self.chroma_phase_y_plus1 = (config >> 5) & 3
        self.ref_chroma_phase_x_plus1 = (config >> 8) & 1
        self.ref_chroma_phase_y_plus1 = (config >> 9) & 3
        self.ref_interlaced = (config >> 11) & 1
        self.base_width = base_size & 0x3FF
        self.base_height = (base_size >> 16) & 0x3FF
        self.scaled_width = scaled_size & 0xFFF
        self.scaled_height = (scaled_size >> 16) & 0xFFF
        self.out_width = out_size & 0xFFF
        self.out_height = (out_size >> 16) & 0xFFF
        self.left_offset = offset & 0xFFF
        self.top_offset = (offset >> 16) & 0xFFF

    @classmethod
    def build(cls, base, scaled, out, offset=(0, 0), constrained_intra=0,
              field=0, bottom=0, level_above_3=0, chroma_phase_plus1=(0, 1),
              ref_chroma_phase_plus1=(0, 1), ref_interlaced=0):
        config = (constrained_intra & 1) | (field & 1) << 1 | (bottom & 1) << 2
        config |= (level_above_3 & 1) << 3
        config |= (chroma_phase_plus1[0] & 1) << 4
        config |= (chroma_phase_plus1[1] & 3) << 5
        config |= (ref_chroma_phase_plus1[0] & 1) << 8
        config |= (ref_chroma_phase_plus1[1] & 3) << 9
        config |= (ref_interlaced & 1) << 11
        return cls(config,
                   base[0] | base[1] << 16,
                   scaled[0] | scaled[1] << 16,
                   out[0] | out[1] << 16,
                   offset[0] | offset[1] << 16)

    def registers(self):
        config = self.constrained_intra | self.field << 1 | self.bottom << 2
        config |= self.level_above_3 << 3
        config |= self.chroma_phase_x_plus1 << 4
        config |= self.chroma_phase_y_plus1 << 5
        config |= self.ref_chroma_phase_x_plus1 << 8
        config |= self.ref_chroma_phase_y_plus1 << 9
        config |= self.ref_interlaced << 11
        return (config,
                self.base_width | self.base_height << 16,
                self.scaled_width | self.scaled_height << 16,
                self.out_width | self.out_height << 16,
                self.left_offset | self.top_offset << 16)

    def violations(self):
        """Return the start rules that this configuration breaks."""
        broken = []
        w, h = self.base_width, self.base_height
        sw, sh = self.scaled_width, self.scaled_height
        if w % 16 or not 16 <= w <= 960:
            broken.append("BASE_WIDTH %d is not a multiple of 16 from 16 to 960" % w)
        if h % 32 or not 32 <= h <= 992:
            broken.append("BASE_HEIGHT %d is not a multiple of 32 from 32 to 992" % h)
        if self.out_width % 16 or not 16 <= self.out_width <= 1920:
            broken.append("OUT_WIDTH %d is not a multiple of 16 from 16 to 1920" % self.out_width)
        if self.out_height % 32 or not 32 <= self.out_height <= 2016:
            broken.append("OUT_HEIGHT %d is not a multiple of 32 from 32 to 2016" % self.out_height)
        if 2 * sw < 3 * w or sw > 2 * w:
            broken.append("SCALED_WIDTH %d is outside 1.5 to 2 times BASE_WIDTH %d" % (sw, w))
        if 2 * sh < 3 * h or sh > 2 * h:
            broken.append("SCALED_HEIGHT %d is outside 1.5 to 2 times BASE_HEIGHT %d" % (sh, h))
        if sw % 2:
            broken.append("SCALED_WIDTH %d is odd" % sw)
        if self.left_offset % 2:
            broken.append("LEFT_OFFSET %d is odd" % self.left_offset)
        if sh % 4:
            broken.append("SCALED_HEIGHT %d is not a multiple of 4" % sh)
        if self.top_offset % 4:
            broken.append("TOP_OFFSET %d is not a multiple of 4" % self.top_offset)
        if self.chroma_phase_y_plus1 > 2:
            broken.append("CHROMA_PHASE_Y_PLUS1 is 3")
        if self.ref_chroma_phase_y_plus1 > 2:
            broken.append("REF_CHROMA_PHASE_Y_PLUS1 is 3")
        if self.ref_interlaced != self.field:
            broken.append("REF_INTERLACED %d differs from FIELD %d" % (self.ref_interlaced, self.field))
        return broken

    def out_rows(self):
        return self.out_height // 2 if self.field else self.out_height

    def out_words(self):
        return self.out_rows() * (self.out_width // 4)

    def base_words(self):
        luma_rows = self.base_height // 2 if self.field else self.base_height
        return luma_rows * 3 // 2 * (self.base_width // 4)

    def mode_rows(self):
        return self.base_height // 32 if self.field else self.base_height // 16

    def mode_words(self):
        return self.mode_rows() * (self.base_width // 16)

    def describe(self):
        return ("base %dx%d scaled %dx%d out %dx%d offset %d,%d %s%s%s "
                "phase %d,%d ref %d,%d%s%s" % (
                    self.base_width, self.base_height, self.scaled_width,
                    self.scaled_height, self.out_width, self.out_height,
                    self.left_offset, self.top_offset,
                    "field" if self.field else "frame",
                    (" bottom" if self.bottom else " top") if self.field else "",
                    " over interlaced base" if self.ref_interlaced else "",
                    self.chroma_phase_x_plus1, self.chroma_phase_y_plus1,
                    self.ref_chroma_phase_x_plus1, self.ref_chroma_phase_y_plus1,
                    " level>3" if self.level_above_3 else "",
                    " ci" if self.constrained_intra else ""))


def log2up(value):
    return (value - 1).bit_length()


def check_config(config):
    broken = config.violations()
    if broken:
        raise ValueError("start refused: " + "; ".join(broken))


class Plane:
    """Resampling parameters of one component."""

    def __init__(self, config, chroma):
        self.chroma = chroma
        div = 2 if chroma else 1
        ref_width = config.base_width // div
        ref_height = config.base_height // div
        scaled_width = config.scaled_width // div
        scaled_height = config.scaled_height // div
        offset_y = config.top_offset // div
        self.offset_x = config.left_offset // div
        self.width = scaled_width
        self.columns = ref_width
        self.unit = 8 if chroma else 16
        if chroma:
            phase_x = config.chroma_phase_x_plus1 - 1
            phase_y = config.chroma_phase_y_plus1 - 1
            ref_phase_x = config.ref_chroma_phase_x_plus1 - 1
            ref_phase_y = config.ref_chroma_phase_y_plus1 - 1
        else:
            phase_x = phase_y = ref_phase_x = ref_phase_y = 0

        # precision by level, from the frame height also in a field picture
        if config.level_above_3:
            shift_x = 31 - log2up(ref_width)
            shift_y = 31 - log2up(ref_height)
        else:
            shift_x = shift_y = 16
        self.shift_x = shift_x
        self.shift_y = shift_y

        # scales and horizontal offset
        self.scale_x = ((ref_width << shift_x) + (scaled_width >> 1)) // scaled_width
        self.scale_y = ((ref_height << shift_y) + (scaled_height >> 1)) // scaled_height
        numerator = ((ref_width * (2 + phase_x)) << (shift_x - 2)) + (scaled_width >> 1)
        self.add_x = numerator // scaled_width + (1 << (shift_x - 5))
        self.delta_x = 4 * (2 + ref_phase_x)

        # vertical offset by picture structure
        if config.field:
            phase_y += 4 * config.bottom
            ref_phase_y += 4 * config.bottom
            numerator = ((ref_height * (2 + phase_y)) << (shift_y - 3)) + (scaled_height >> 1)
            self.delta_y = 2 * (2 + ref_phase_y)
            self.rows = ref_height // 2
            self.top = offset_y // 2
            self.height = scaled_height // 2
        else:
            numerator = ((ref_height * (2 + phase_y)) << (shift_y - 2)) + (scaled_height >> 1)
            self.delta_y = 4 * (2 + ref_phase_y)
            self.rows = ref_height
            self.top = offset_y
            self.height = scaled_height
        self.add_y = numerator // scaled_height + (1 << (shift_y - 5))

        # The sample points of the enhancement macroblocks map with the heights
        # of the picture as coded, the field's in a field picture, also for the
        # shift above level 3.
        if config.level_above_3:
            self.point_shift_y = 31 - log2up(self.rows)
        else:
            self.point_shift_y = 16
        self.point_scale_y = ((self.rows << self.point_shift_y) + (self.height >> 1)) // self.height

    def x_ref16(self, x):
        return (((x - self.offset_x) * self.scale_x + self.add_x) >> (self.shift_x - 4)) - self.delta_x

    def y_ref16(self, y):
        return (((y - self.top) * self.scale_y + self.add_y) >> (self.shift_y - 4)) - self.delta_y

    def in_columns(self, x):
        return self.offset_x <= x < self.offset_x + self.width

    def in_rows(self, y):
        return self.top <= y < self.top + self.height

    def clamp_row(self, r):
        return min(max(r, 0), self.rows - 1)

    def clamp_column(self, c):
        return min(max(c, 0), self.columns - 1)

    def tap_rows(self, y):
        y_ref = self.y_ref16(y) >> 4
        if self.chroma:
            return [self.clamp_row(y_ref + i) for i in range(2)]
        return [self.clamp_row(y_ref - 1 + i) for i in range(4)]

    def tap_columns(self, x):
        x_ref = self.x_ref16(x) >> 4
        if self.chroma:
            return [self.clamp_column(x_ref + j) for j in range(2)]
        return [self.clamp_column(x_ref - 1 + j) for j in range(4)]

    def locate(self, r, c):
        """Return macroblock row and column, ry and rx of a stored sample."""
        u = self.unit
        return r // u, c // u, r % u, c % u


class Geometry:
    """Macroblock and transform-block identifiers of every stored sample."""

    def __init__(self, plane, modes):
        self.macroblock = []
        self.block = []
        self.block_size = []
        for r in range(plane.rows):
            macroblock_row = []
            block_row = []
            size_row = []
            for c in range(plane.columns):
                mb_row, mb_column, ry, rx = plane.locate(r, c)
                mode = modes[mb_row][mb_column]
                if not plane.chroma and mode & MODE_TRANSFORM8X8:
                    size = 8
                else:
                    size = 4
                identifier = mb_row * MAP_STRIDE + mb_column
                macroblock_row.append(identifier)
                block_row.append(identifier * 16 + (ry // size) * 4 + rx // size)
                size_row.append(size)
            self.macroblock.append(macroblock_row)
            self.block.append(block_row)
            self.block_size.append(size_row)
        self.intra = {}
        self.transform8x8 = {}
        for q, mode_row in enumerate(modes):
            for m, mode in enumerate(mode_row):
                self.intra[q * MAP_STRIDE + m] = mode & MODE_INTRA
                self.transform8x8[q * MAP_STRIDE + m] = mode & MODE_TRANSFORM8X8


def nearest(index, home, members):
    best = None
    for candidate, member in enumerate(members):
        if not member:
            continue
        key = (abs(candidate - index), abs(candidate - home))
        if best is None or key < best[0]:
            best = (key, candidate)
    return best[1]


def _corner_name(i, j, home):
    return "%s%s" % ("up" if i < home else "down", "left" if j < home else "right")


def intra_base_layer(config, plane, modes, coverage=None):
    """Return the I_BL flag of every enhancement macroblock, by macroblock row and column.

    plane is the luma plane, whose parameters map the points for chroma too.
    """
    flags = []
    for n in range(config.out_rows() // 16):
        flag_row = []
        for m in range(config.out_width // 16):
            intra_points = 0
            for j in range(4):
                y = 16 * n + 4 * j + 1
                y_point = ((y - plane.top) * plane.point_scale_y + (1 << (plane.point_shift_y - 1))) >> plane.point_shift_y
                y_point = plane.clamp_row(y_point)
                for i in range(4):
                    x = 16 * m + 4 * i + 1
                    x_point = ((x - plane.offset_x) * plane.scale_x + (1 << (plane.shift_x - 1))) >> plane.shift_x
                    x_point = plane.clamp_column(x_point)
                    if modes[y_point // 16][x_point // 16] & MODE_INTRA:
                        intra_points += 1
            flag_row.append(intra_points == 16)
            if coverage is not None:
                if intra_points == 16:
                    coverage["macroblock I_BL"] += 1
                elif intra_points:
                    coverage["macroblock points mixed"] += 1
                else:
                    coverage["macroblock points inter"] += 1
        flags.append(flag_row)
    return flags


def tap_plan(plane, geometry, x, y, texture, constrained, coverage=None):
    """Return the source of every tap after substitution, the filters, the clip range and the kind.

    texture is the I_BL flag of the enhancement macroblock that holds the
    sample. A source of None is a tap that reads as 0.
    """
    x16 = plane.x_ref16(x)
    y16 = plane.y_ref16(y)
    px = x16 & 15
    py = y16 & 15
    rows = plane.tap_rows(y)
    columns = plane.tap_columns(x)
    home = 0 if plane.chroma else 1
    reference_intra = geometry.intra[geometry.macroblock[rows[home]][columns[home]]]
    sources = [[(r, c) for c in columns] for r in rows]
    if texture:
        if constrained:
            _substitute_texture(plane, geometry, sources, rows, columns, home, coverage)
    else:
        _merge_residual(plane, geometry, sources, rows, columns, home, px, py, coverage)

    # filters and clip range
    if plane.chroma:
        filter_x = CHROMA_BILINEAR[px]
        filter_y = CHROMA_BILINEAR[py]
    elif texture:
        filter_x = LUMA_TEXTURE[px]
        filter_y = LUMA_TEXTURE[py]
    else:
        filter_x = LUMA_RESIDUAL[px]
        filter_y = LUMA_RESIDUAL[py]
    if texture:
        low, high, kind = 0, 255, KIND_TEXTURE
    else:
        low, high, kind = -256, 255, KIND_RESIDUAL

    if coverage is not None:
        component = "chroma" if plane.chroma else "luma"
        name = "texture" if texture else "residual"
        coverage["%s %s" % (component, name)] += 1
        coverage["%s %s phase x %d" % (component, name, px)] += 1
        coverage["%s %s phase y %d" % (component, name, py)] += 1
        if texture and not reference_intra:
            coverage["%s texture with inter reference macroblock" % component] += 1
            if constrained:
                coverage["%s constrained texture with inter reference macroblock" % component] += 1
        if not texture and reference_intra:
            coverage["%s residual with intra reference macroblock" % component] += 1
        if not texture:
            for i, source_row in enumerate(sources):
                for j, source in enumerate(source_row):
                    if source is None and filter_y[i] and filter_x[j]:
                        coverage["%s residual intra tap zeroed" % component] += 1
    return sources, filter_x, filter_y, low, high, kind, columns


def _substitute_texture(plane, geometry, sources, rows, columns, home, coverage):
    """Replace taps of macroblocks that are not intra by samples of the reference macroblock."""
    macroblock = geometry.macroblock
    intra = geometry.intra
    ref_row = rows[home]
    ref_column = columns[home]
    ref_macroblock = macroblock[ref_row][ref_column]

    # nearest row and column of the reference macroblock
    row_home = [macroblock[r][ref_column] == ref_macroblock for r in rows]
    column_home = [macroblock[ref_row][c] == ref_macroblock for c in columns]
    row_source = [nearest(i, home, row_home) for i in range(len(rows))]
    column_source = [nearest(j, home, column_home) for j in range(len(columns))]
    for i, r in enumerate(rows):
        for j, c in enumerate(columns):
            if intra[macroblock[r][c]]:
                continue
            sources[i][j] = (rows[row_source[i]], columns[column_source[j]])
            if coverage is None or sources[i][j] == (r, c):
                continue
            component = "chroma" if plane.chroma else "luma"
            coverage["%s texture substituted" % component] += 1

            # diagonal taps with both side neighbours intra
            if i != home and j != home:
                side_row = macroblock[r][ref_column]
                side_column = macroblock[ref_row][c]
                if (side_row != ref_macroblock and side_column != ref_macroblock
                        and intra[side_row] and intra[side_column]):
                    coverage["%s corner %s" % (component, _corner_name(i, j, home))] += 1


def _merge_residual(plane, geometry, sources, rows, columns, home, px, py, coverage):
    """Zero the centre taps of intra macroblocks and merge tap pairs split by a transform-block edge."""
    block = geometry.block
    a = home
    b = home + 1
    near_column = b if px >= 8 else a
    near_row = b if py >= 8 else a
    row_source = [a, b]
    column_source = [a, b]

    # rows split at the kept column
    upper = (rows[a], columns[near_column])
    lower = (rows[b], columns[near_column])
    if block[upper[0]][upper[1]] != block[lower[0]][lower[1]]:
        row_source = [near_row, near_row]
        if coverage is not None:
            _count_merge(plane, geometry, coverage, "row", "down" if near_row == b else "up", upper, lower)

    # columns split in the kept row
    kept = rows[row_source[0]]
    if block[kept][columns[a]] != block[kept][columns[b]]:
        column_source = [near_column, near_column]
        if coverage is not None:
            _count_merge(plane, geometry, coverage, "column", "right" if near_column == b else "left",
                         (kept, columns[a]), (kept, columns[b]))

    # intra macroblocks hold texture, so their residual is 0
    for i in (0, 1):
        for j in (0, 1):
            r = rows[row_source[i]]
            c = columns[column_source[j]]
            sources[a + i][a + j] = None if geometry.intra[geometry.macroblock[r][c]] else (r, c)


def _count_merge(plane, geometry, coverage, direction, side, first, second):
    component = "chroma" if plane.chroma else "luma"
    coverage["%s residual %s merge" % (component, direction)] += 1
    coverage["%s residual %s merge %s" % (component, direction, side)] += 1

    # the edge between the two taps
    one = geometry.macroblock[first[0]][first[1]]
    two = geometry.macroblock[second[0]][second[1]]
    if one == two:
        size = geometry.block_size[first[0]][first[1]]
        coverage["%s residual edge %dx%d" % (component, size, size)] += 1
        if plane.chroma and geometry.transform8x8[one]:
            coverage["chroma residual 4x4 edge in 8x8 macroblock"] += 1
    else:
        coverage["%s residual macroblock edge" % component] += 1
    if geometry.intra[one] or geometry.intra[two]:
        coverage["%s residual %s merge next to intra" % (component, direction)] += 1


def apply_plan(values, sources, filter_x, filter_y, low, high, coverage=None, name=None):
    vertical = 0
    for i, source_row in enumerate(sources):
        horizontal = 0
        for j, source in enumerate(source_row):
            if source is not None:
                horizontal += filter_x[j] * values[source[0]][source[1]]
        vertical += filter_y[i] * horizontal
    value = (vertical + 512) >> 10
    if value < low or value > high:
        if coverage is not None:
            coverage["%s clipped" % name] += 1
        value = min(max(value, low), high)
    return value


def window_start(luma, chroma, n, base_width):
    """Return the first window word wb of output word n."""
    first = min((luma.x_ref16(4 * n) >> 4) - 1, 2 * (chroma.x_ref16(2 * n) >> 4))
    return min(max(first >> 2, 0), base_width // 4 - 3)


def check_samples(config, luma, cb, cr, modes):
    """Check picture sizes and sample ranges against the mode words."""
    luma_plane = Plane(config, False)
    chroma_plane = Plane(config, True)
    if len(modes) != config.mode_rows():
        raise ValueError("%d macroblock rows of modes, expected %d" % (len(modes), config.mode_rows()))
    for mode_row in modes:
        if len(mode_row) != config.base_width // 16:
            raise ValueError("mode row of %d words, expected %d" % (len(mode_row), config.base_width // 16))
    for plane, planes in ((luma_plane, (luma,)), (chroma_plane, (cb, cr))):
        for values in planes:
            if len(values) != plane.rows or any(len(row) != plane.columns for row in values):
                raise ValueError("%s plane is not %dx%d" % ("chroma" if plane.chroma else "luma",
                                                             plane.columns, plane.rows))
            for r in range(plane.rows):
                for c in range(plane.columns):
                    mb_row, mb_column, _, _ = plane.locate(r, c)
                    value = values[r][c]
                    if modes[mb_row][mb_column] & MODE_INTRA:
                        if not 0 <= value <= 255:
                            raise ValueError("intra sample %d at row %d column %d" % (value, r, c))
                    elif not -256 <= value <= 255:
                        raise ValueError("residual sample %d at row %d column %d" % (value, r, c))


def upsample(config, luma, cb, cr, modes, coverage=None, window=True):
    """Return the output words of one picture.

    luma, cb and cr are lists of rows of the stored base samples (a field
    picture holds only its own field), as signed integers. modes is a list of
    macroblock rows of 16-bit mode words.
    """
    check_config(config)
    check_samples(config, luma, cb, cr, modes)
    luma_plane = Plane(config, False)
    chroma_plane = Plane(config, True)
    luma_geometry = Geometry(luma_plane, modes)
    chroma_geometry = Geometry(chroma_plane, modes)
    constrained = config.constrained_intra
    intra_flags = intra_base_layer(config, luma_plane, modes, coverage)
    words = []
    for y in range(config.out_rows()):
        luma_row_in = luma_plane.in_rows(y)
        chroma_y = y >> 1
        chroma_row_in = chroma_plane.in_rows(chroma_y)
        for n in range(config.out_width // 4):
            word = 0
            first = window_start(luma_plane, chroma_plane, n, config.base_width)
            texture = intra_flags[y // 16][n // 4]

            # luma samples
            for k in range(4):
                x = 4 * n + k
                value = 0
                if luma_row_in and luma_plane.in_columns(x):
                    sources, filter_x, filter_y, low, high, kind, columns = tap_plan(
                        luma_plane, luma_geometry, x, y, texture, constrained, coverage)
                    if window and not all(4 * first <= c <= 4 * first + 11 for c in columns):
                        raise WindowError("luma taps %s of row %d column %d outside window word %d (%s)"
                                          % (columns, y, x, first, config.describe()))
                    value = apply_plan(luma, sources, filter_x, filter_y, low, high, coverage,
                                       "luma %s" % ("texture" if kind == KIND_TEXTURE else "residual"))
                elif coverage is not None:
                    coverage["luma zero"] += 1
                word |= (value & 0x1FF) << (9 * k)

            # chroma sample
            chroma_x = 2 * n + (y & 1)
            cb_value = cr_value = 0
            if chroma_row_in and chroma_plane.in_columns(chroma_x):
                sources, filter_x, filter_y, low, high, kind, columns = tap_plan(
                    chroma_plane, chroma_geometry, chroma_x, chroma_y, texture, constrained, coverage)
                if window and not all(2 * first <= c <= 2 * first + 5 for c in columns):
                    raise WindowError("chroma taps %s of row %d column %d outside window word %d (%s)"
                                      % (columns, chroma_y, chroma_x, first, config.describe()))
                name = "chroma %s" % ("texture" if kind == KIND_TEXTURE else "residual")
                cb_value = apply_plan(cb, sources, filter_x, filter_y, low, high, coverage, name)
                cr_value = apply_plan(cr, sources, filter_x, filter_y, low, high, coverage, name)
            elif coverage is not None:
                coverage["chroma zero"] += 1
            word |= (cb_value & 0x1FF) << 36
            word |= (cr_value & 0x1FF) << 45
            words.append(word)
    return words


def unpack_output(word):
    """Split an output word into four luma samples, Cb and Cr as signed integers."""
    fields = [(word >> (9 * k)) & 0x1FF for k in range(6)]
    return [f - 512 if f & 0x100 else f for f in fields]


# Streams

def pack_base(config, luma, cb, cr):
    words = []
    row_words = config.base_width // 4
    for k in range(len(cb)):
        for w in range(row_words):
            words.append((cb[k][2 * w] & 0x1FF)
                         | (cr[k][2 * w] & 0x1FF) << 9
                         | (cb[k][2 * w + 1] & 0x1FF) << 18
                         | (cr[k][2 * w + 1] & 0x1FF) << 27)
        for r in (2 * k, 2 * k + 1):
            for w in range(row_words):
                word = 0
                for i in range(4):
                    word |= (luma[r][4 * w + i] & 0x1FF) << (9 * i)
                words.append(word)
    return words


def pack_modes(modes):
    return [mode & 0xFFFF for mode_row in modes for mode in mode_row]


def unpack_modes(config, words):
    columns = config.base_width // 16
    if len(words) != config.mode_words():
        raise ValueError("%d mode words, expected %d" % (len(words), config.mode_words()))
    return [list(words[q * columns:(q + 1) * columns]) for q in range(config.mode_rows())]


def unpack_base(config, words, modes):
    """Return luma, cb and cr, each sample signed by the intra flag of its macroblock."""
    if len(words) != config.base_words():
        raise ValueError("%d base words, expected %d" % (len(words), config.base_words()))
    luma_plane = Plane(config, False)
    chroma_plane = Plane(config, True)
    row_words = config.base_width // 4
    luma = []
    cb = []
    cr = []
    position = 0
    for k in range(chroma_plane.rows):
        cb_row = []
        cr_row = []
        for w in range(row_words):
            word = words[position]
            position += 1
            cb_row += [(word >> 0) & 0x1FF, (word >> 18) & 0x1FF]
            cr_row += [(word >> 9) & 0x1FF, (word >> 27) & 0x1FF]
        cb.append(cb_row)
        cr.append(cr_row)
        for _ in range(2):
            luma_row = []
            for w in range(row_words):
                word = words[position]
                position += 1
                luma_row += [(word >> (9 * i)) & 0x1FF for i in range(4)]
            luma.append(luma_row)

    # sign by macroblock kind
    for plane, planes in ((luma_plane, (luma,)), (chroma_plane, (cb, cr))):
        for values in planes:
            for r in range(plane.rows):
                for c in range(plane.columns):
                    mb_row, mb_column, _, _ = plane.locate(r, c)
                    raw = values[r][c]
                    if modes[mb_row][mb_column] & MODE_INTRA:
                        if raw & 0x100:
                            raise ValueError("intra sample at row %d column %d has bit 8 set" % (r, c))
                    elif raw & 0x100:
                        values[r][c] = raw - 512
    return luma, cb, cr


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header, labels=None):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for index, value in enumerate(values):
            if labels:
                handle.write("%0*x // %s\n" % (digits, value, labels[index]))
            else:
                handle.write("%0*x\n" % (digits, value))


def read_case(prefix):
    registers = read_hex(prefix + ".config.hex")
    if len(registers) != 8:
        raise ValueError("%s.config.hex holds %d values, expected 8" % (prefix, len(registers)))
    config = Config(*registers[:5])
    check_config(config)
    counts = registers[5:]
    expected = [config.base_words(), config.mode_words(), config.out_words()]
    if counts != expected:
        raise ValueError("counts %s do not match the configuration %s" % (counts, expected))
    mode_words = read_hex(prefix + ".mode.hex")
    modes = unpack_modes(config, mode_words)
    base_words = read_hex(prefix + ".base.hex")
    luma, cb, cr = unpack_base(config, base_words, modes)
    return config, luma, cb, cr, modes


# Window sweep

def window_report(config):
    """Return window rule breaks of one configuration, horizontal positions only."""
    luma = Plane(config, False)
    chroma = Plane(config, True)
    broken = []
    last_first = None
    last_n = None
    for n in range(config.out_width // 4):
        first = window_start(luma, chroma, n, config.base_width)
        any_sample = False
        for x in range(4 * n, 4 * n + 4):
            if luma.in_columns(x):
                any_sample = True
                columns = luma.tap_columns(x)
                if columns[0] < 4 * first or columns[-1] > 4 * first + 11:
                    broken.append("word %d luma column %d taps %d..%d window %d..%d"
                                  % (n, x, columns[0], columns[-1], 4 * first, 4 * first + 11))
        for parity in (0, 1):
            chroma_x = 2 * n + parity
            if chroma.in_columns(chroma_x):
                any_sample = True
                columns = chroma.tap_columns(chroma_x)
                if columns[0] < 2 * first or columns[-1] > 2 * first + 5:
                    broken.append("word %d chroma column %d taps %d..%d window %d..%d"
                                  % (n, chroma_x, columns[0], columns[-1], 2 * first, 2 * first + 5))
        if any_sample:
            if last_first is not None and last_n == n - 1 and first - last_first not in (0, 1):
                broken.append("word %d window start %d after %d" % (n, first, last_first))
            last_first = first
            last_n = n
    return broken


def _window_job(arguments):
    width, scaled_width, left_offset, phase_x, ref_phase_x, level_above_3 = arguments
    out_width = left_offset + scaled_width
    out_width += -out_width % 16
    config = Config.build((width, 32), (scaled_width, 48), (out_width, 32),
                          offset=(left_offset, 0), level_above_3=level_above_3,
                          chroma_phase_plus1=(phase_x, 1),
                          ref_chroma_phase_plus1=(ref_phase_x, 1))
    return arguments, window_report(config)


def window_sweep(widths, jobs):
    """Check the window rule for every even scaled width of every base width, at both precisions."""
    work = []
    for width in widths:
        for scaled_width in range((3 * width + 1) // 2 + ((3 * width + 1) // 2) % 2, 2 * width + 1, 2):
            for left_offset in (0, 2):
                for phase_x in (0, 1):
                    for ref_phase_x in (0, 1):
                        for level_above_3 in (0, 1):
                            work.append((width, scaled_width, left_offset, phase_x, ref_phase_x, level_above_3))
    print("window: %d configurations over %d base widths" % (len(work), len(widths)))
    failures = 0
    done = 0
    with multiprocessing.Pool(jobs) as pool:
        for arguments, broken in pool.imap_unordered(_window_job, work, chunksize=64):
            done += 1
            if broken:
                failures += 1
                if failures <= 20:
                    print("window: FAIL base width %d scaled %d offset %d phase %d ref phase %d level>3 %d: %s"
                          % (arguments + (broken[0],)))
            if done % 10000 == 0:
                print("window: %d of %d checked, %d failing" % (done, len(work), failures))
    return len(work), failures


# Command line

def _case_command(arguments):
    prefix = arguments.prefix
    print("model: reading %s" % prefix)
    try:
        config, luma, cb, cr, modes = read_case(prefix)
        print("model: %s" % config.describe())
        words = upsample(config, luma, cb, cr, modes)
    except (OSError, ValueError, WindowError) as error:
        print("model: FAIL %s" % error)
        return 1
    print("model: %d output words" % len(words))
    if arguments.write:
        write_hex(arguments.write, words, 14, "output of model/ilu_model.py for %s" % os.path.basename(prefix))
        print("model: wrote %s" % arguments.write)
    compare_path = arguments.compare or prefix + ".out.hex"
    if not os.path.exists(compare_path):
        print("model: FAIL no expected output %s" % compare_path)
        return 1
    expected = read_hex(compare_path)
    if len(expected) != len(words):
        print("model: FAIL %s holds %d words, model gives %d" % (compare_path, len(expected), len(words)))
        return 1
    row_words = config.out_width // 4
    mismatches = [i for i in range(len(words)) if words[i] != expected[i]]
    for i in mismatches[:10]:
        print("model: mismatch row %d word %d: expected %s model %s"
              % (i // row_words, i % row_words, unpack_output(expected[i]), unpack_output(words[i])))
    if mismatches:
        print("model: FAIL %d of %d words differ from %s" % (len(mismatches), len(words), compare_path))
        return 1
    print("model: PASS %d words match %s" % (len(words), compare_path))
    return 0


def _window_command(arguments):
    if arguments.widths:
        widths = [int(w) for w in arguments.widths.split(",")]
    else:
        widths = list(range(16, 961, 16))
    total, failures = window_sweep(widths, arguments.jobs)
    if total == 0:
        print("window: FAIL nothing checked")
        return 1
    if failures:
        print("window: FAIL %d of %d configurations break the window rule" % (failures, total))
        return 1
    print("window: PASS %d configurations" % total)
    return 0


def _config_command(arguments):
    registers = [int(value, 0) for value in arguments.registers]
    config = Config(*registers)
    print("config: %s" % config.describe())
    broken = config.violations()
    for rule in broken:
        print("config: refused, %s" % rule)
    if broken:
        return 1
    for name, plane in (("luma", Plane(config, False)), ("chroma", Plane(config, True))):
        print("config: %-6s shiftX %d shiftY %d scaleX %d scaleY %d addX %d addY %d deltaX %d deltaY %d "
              "rows %d top %d height %d"
              % (name, plane.shift_x, plane.shift_y, plane.scale_x, plane.scale_y, plane.add_x, plane.add_y,
                 plane.delta_x, plane.delta_y, plane.rows, plane.top, plane.height))
    print("config: base words %d, mode words %d, output words %d"
          % (config.base_words(), config.mode_words(), config.out_words()))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Riverain-ILU reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    case = commands.add_parser("case", help="run one case and compare its output")
    case.add_argument("prefix", help="case path without .config.hex")
    case.add_argument("--compare", help="output words to compare with (default PREFIX.out.hex)")
    case.add_argument("--write", help="also write the model output to this file")

    window = commands.add_parser("window", help="sweep the window rule")
    window.add_argument("--widths", help="comma-separated base widths (default 16 to 960)")
    window.add_argument("--jobs", type=int, default=2)

    config = commands.add_parser("config", help="check registers and print the derived parameters")
    config.add_argument("registers", nargs=5, metavar="REG",
                        help="CONFIG BASE_SIZE SCALED_SIZE OUT_SIZE OFFSET")

    arguments = parser.parse_args()
    handlers = {"case": _case_command, "window": _window_command, "config": _config_command}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
