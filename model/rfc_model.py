"""Kaduna-RFC reference model"""

RAW_BITS = 640
BEAT_BITS = 128
UNIT_ROWS = 4
ROW_SAMPLES = 16


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def group_width(residuals):
    for width in range(0, 11):
        if width == 0:
            if all(r == 0 for r in residuals):
                return 0
            continue
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        if all(low <= r <= high for r in residuals):
            return width
    raise ValueError("residual out of range")


def residuals_of_row(row, up):
    residuals = []
    for i in range(ROW_SAMPLES):
        if i == 0:
            prediction = up[0]
        else:
            prediction = up[i] + row[i - 1] - up[i - 1]
        residuals.append(to_signed(row[i] - prediction, 10))
    return residuals


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, field, bits):
        self.value |= (field & ((1 << bits) - 1)) << self.length
        self.length += bits


def encode_unit(rows):
    """Code four rows of 16 samples; return (stream as int, length in bits)."""
    writer = BitWriter()
    up = [512] * ROW_SAMPLES
    for row in rows:
        residuals = residuals_of_row(row, up)
        widths = [group_width(residuals[4 * g:4 * g + 4]) for g in range(4)]
        for width in widths:
            writer.put(width, 4)
        for g in range(4):
            for r in residuals[4 * g:4 * g + 4]:
                if widths[g]:
                    writer.put(r, widths[g])
        up = row
    if writer.length >= RAW_BITS:
        raw = BitWriter()
        for row in rows:
            for sample in row:
                raw.put(sample, 10)
        return raw.value, RAW_BITS
    return writer.value, writer.length


def decode_unit(stream, length):
    """Rebuild four rows of 16 samples from a unit's stream."""
    rows = []
    if length == RAW_BITS:
        for r in range(UNIT_ROWS):
            rows.append([(stream >> (10 * (16 * r + i))) & 0x3FF for i in range(ROW_SAMPLES)])
        return rows
    pointer = 0
    up = [512] * ROW_SAMPLES
    for r in range(UNIT_ROWS):
        widths = [(stream >> (pointer + 4 * g)) & 0xF for g in range(4)]
        pointer += 16
        residuals = []
        for g in range(4):
            for _ in range(4):
                if widths[g]:
                    residuals.append(to_signed(stream >> pointer, widths[g]))
                    pointer += widths[g]
                else:
                    residuals.append(0)
        total = 0
        row = []
        for i in range(ROW_SAMPLES):
            total += residuals[i]
            row.append((up[i] + total) & 0x3FF)
        rows.append(row)
        up = row
    if pointer != length:
        raise ValueError("length mismatch")
    return rows


def beats_of(length):
    return (length + BEAT_BITS - 1) // BEAT_BITS


def compress_region(region, pointer):
    """Code a 16x16 region; return (header, list of 128-bit beats)."""
    header = pointer & 0xFFFFFF
    beats = []
    for unit in range(4):
        stream, length = encode_unit(region[4 * unit:4 * unit + 4])
        header |= length << (24 + 10 * unit)
        for b in range(beats_of(length)):
            beats.append((stream >> (BEAT_BITS * b)) & ((1 << BEAT_BITS) - 1))
    return header, beats


def header_fields(header):
    pointer = header & 0xFFFFFF
    lengths = [(header >> (24 + 10 * unit)) & 0x3FF for unit in range(4)]
    return pointer, lengths


def effective_stride(stride, width_regions):
    """Header row pitch in regions: HDR_STRIDE.STRIDE, but never below FRAME.WIDTH."""
    return max(stride & 0xFFF, width_regions)


def header_index(plane, rx, ry, width_regions, stride=0, chroma_hdr=0):
    return plane * chroma_hdr + ry * effective_stride(stride, width_regions) + rx


def header_address(hdr_base, plane, rx, ry, width_regions, stride=0, chroma_hdr=0):
    """Byte address of the header of region (rx, ry)."""
    return (hdr_base << 12) + 8 * header_index(plane, rx, ry, width_regions, stride, chroma_hdr)


def compressed_indices(regions, width_regions, stride=0, start=0):
    """Header indices that the compressor gives a plane's regions in raster order.

    It counts one a region and adds the padding S - WIDTH after the last region of a row.
    """
    pad = effective_stride(stride, width_regions) - width_regions
    indices = []
    index = start
    column = 0
    for _ in range(regions):
        indices.append(index & 0xFFFFFF)
        if column == width_regions - 1:
            index += 1 + pad
            column = 0
        else:
            index += 1
            column += 1
    return indices


def fetch_regions(x, y, width, height, plane, width_regions, height_regions):
    """Regions (rx, ry) whose headers a fetch reads, row by row."""
    units = walk(x, y, width, height, plane, width_regions, height_regions)
    columns = sorted({unit[0] for unit in units})
    rows = sorted({unit[1] // 4 for unit in units})
    return [(column, row) for row in rows for column in columns]


def clamp_column(column, width, plane):
    if plane == 0:
        return min(max(column, 0), width - 1)
    if column < 0:
        return column & 1
    if column > width - 1:
        return width - 2 + (column & 1)
    return column


def clamp_row(row, height):
    return min(max(row, 0), height - 1)


def plane_size(width_regions, height_regions, plane):
    width = 16 * width_regions
    if plane == 0:
        return width, 16 * height_regions
    return width, 16 * ((height_regions + 1) // 2)


def fetch(frame, x, y, width, height, plane, width_regions, height_regions):
    """Return the response beats of a fetch as lists of 16 samples."""
    frame_width, frame_height = plane_size(width_regions, height_regions, plane)
    beats = []
    for j in range(height):
        source_row = clamp_row(y + j, frame_height)
        for k in range((width + 15) // 16):
            beat = []
            for i in range(16):
                if 16 * k + i < width:
                    column = clamp_column(x + 16 * k + i, frame_width, plane)
                    beat.append(frame[source_row][column])
                else:
                    beat.append(0)
            beats.append(beat)
    return beats


def walk(x, y, width, height, plane, width_regions, height_regions, banks=2):
    """Units that a fetch covers, with bank and slot, in row-major order."""
    frame_width, frame_height = plane_size(width_regions, height_regions, plane)
    left = min(max(x, 0), frame_width - 1)
    right = min(max(x + width - 1, 0), frame_width - 1)
    top = clamp_row(y, frame_height)
    bottom = clamp_row(y + height - 1, frame_height)
    units = []
    slots = [0] * banks
    for unit_row in range(top // 4, bottom // 4 + 1):
        for unit_column in range(left // 16, right // 16 + 1):
            bank = (unit_column + unit_row) % banks
            units.append((unit_column, unit_row, bank, slots[bank]))
            slots[bank] += 1
    return units


def fetch_cycles(units, width, height, read_beats, lanes=2):
    """DIV2 cycles of one fetch: the longest of lanes, aligner and R channel."""
    lane_rows = [0] * lanes
    for unit in units:
        lane_rows[unit[2] % lanes] += 4
    aligner = height * ((width + 15) // 16)
    return max(max(lane_rows), aligner, (read_beats + 1) // 2)
