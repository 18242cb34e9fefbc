import collections

WORD_PIXELS = 64
SEARCH_ROWS = range(-6, 6)
CENTRE_Y_MIN = -10
CENTRE_Y_MAX = 11
LFSR_TAPS = 0xB400
CANDIDATES = 8

# RESET VALUES OF THE SETTINGS
FRAME_SIZE_RESET = 0x00C80140
PENALTY_LO_RESET = 0x02080200
PENALTY_HI_RESET = 0x08060403
OCCLUSION_RESET = 0x00000010
SEED_RESET = 0xACE1
LANES_DEFAULT = 34


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# SETTINGS

def frame_size_register(width, height):
    return (height & 0xFF) << 16 | (width & 0x1FF)


def penalty_registers(penalties):
    low = 0
    high = 0
    for k in range(4):
        low |= (penalties[k] & 0x3F) << (8 * k)
        high |= (penalties[k + 4] & 0x3F) << (8 * k)
    return low, high


class Settings:
    def __init__(self, width, height, lanes=LANES_DEFAULT, penalties=None,
                 threshold=OCCLUSION_RESET, seed=SEED_RESET):
        # The search and the clamps use LANES/2, so an odd count is refused
        if lanes % 2 or not 24 <= lanes <= 40:
            raise ValueError("LANES must be even and within 24 to 40")
        if not (1 <= width <= 320 and 1 <= height <= 200):
            raise ValueError("frame size out of range")
        if penalties is None:
            penalties = Settings.from_registers(
                lanes, FRAME_SIZE_RESET, PENALTY_LO_RESET, PENALTY_HI_RESET,
                OCCLUSION_RESET, SEED_RESET).penalties
        if len(penalties) != CANDIDATES or any(not 0 <= p <= 63 for p in penalties):
            raise ValueError("eight 6-bit penalties expected")
        self.width = width
        self.height = height
        self.lanes = lanes
        self.penalties = list(penalties)
        self.threshold = threshold & 0x1FF
        self.seed = seed & 0xFFFF

    @classmethod
    def from_registers(cls, lanes, frame_size, penalty_lo, penalty_hi,
                       occlusion, seed):
        penalties = [(penalty_lo >> (8 * k)) & 0x3F for k in range(4)]
        penalties += [(penalty_hi >> (8 * k)) & 0x3F for k in range(4)]
        return cls(frame_size & 0x1FF, (frame_size >> 16) & 0xFF, lanes,
                   penalties, occlusion & 0x1FF, seed & 0xFFFF)

    def registers(self):
        low, high = penalty_registers(self.penalties)
        return {
            "FRAME_SIZE": frame_size_register(self.width, self.height),
            "PENALTY_LO": low,
            "PENALTY_HI": high,
            "OCCLUSION": self.threshold,
            "SEED": self.seed,
        }


# PLANE GENERATOR

def gray_pixel(luma):
    plane9 = (luma >> 9) & 1
    plane8 = ((luma >> 8) ^ (luma >> 9)) & 1
    return plane9 << 1 | plane8


def pack_pixels(pixels):
    """Plane word of up to 64 two-bit pixels, (plane 9 << 1) | plane 8 each."""
    low = 0
    high = 0
    for i, value in enumerate(pixels):
        low |= (value & 1) << i
        high |= ((value >> 1) & 1) << i
    return high << WORD_PIXELS | low


def generate_planes(pixels):
    """Plane words with their sof bit from valid luma pixels (data, sof, eol).

    The FIFO overflow depends on the relative clock rates and is left out, so
    this is the output of a generator whose FIFO never fills. A partial word
    that is still open at the end of the stream is not returned, because the
    hardware would hold it until the next pixel.
    """
    words = []
    pending = []
    started = False
    word_sof = False
    for data, sof, eol in pixels:
        if sof:
            pending = []
            started = True
            word_sof = True
        if not started:
            continue
        pending.append(gray_pixel(data))

        # A 64th pixel with eol completes a single word
        if len(pending) == WORD_PIXELS or eol:
            words.append((1 if word_sof else 0, pack_pixels(pending)))
            pending = []
            word_sof = False
    return words


# FRAMES

class Frame:
    """Both planes of a W x H block frame, one integer a line and plane.

    Bit x of a line is pixel x. Pixels at or beyond 8W are never stored,
    because the engine ignores them.
    """

    def __init__(self, width, height, plane8, plane9):
        self.width = width
        self.height = height
        mask = (1 << (8 * width)) - 1
        self.plane8 = [line & mask for line in plane8]
        self.plane9 = [line & mask for line in plane9]
        self._blocks = {}

    @property
    def columns(self):
        return (self.width + 7) // 8

    @classmethod
    def from_pixels(cls, width, height, pixels):
        plane8 = []
        plane9 = []
        for y in range(8 * height):
            low = 0
            high = 0
            for x in range(8 * width):
                value = pixels[y][x]
                low |= (value & 1) << x
                high |= ((value >> 1) & 1) << x
            plane8.append(low)
            plane9.append(high)
        return cls(width, height, plane8, plane9)

    @classmethod
    def from_words(cls, width, height, words):
        columns = (width + 7) // 8
        if len(words) != 8 * height * columns:
            raise ValueError("expected %d plane words" % (8 * height * columns))
        plane8 = []
        plane9 = []
        for y in range(8 * height):
            low = 0
            high = 0
            for c in range(columns):
                word = words[y * columns + c]
                low |= (word & ((1 << WORD_PIXELS) - 1)) << (WORD_PIXELS * c)
                high |= (word >> WORD_PIXELS) << (WORD_PIXELS * c)
            plane8.append(low)
            plane9.append(high)
        return cls(width, height, plane8, plane9)

    def pixel(self, x, y):
        return ((self.plane9[y] >> x) & 1) << 1 | ((self.plane8[y] >> x) & 1)

    def words(self, tail=None):
        """Plane words line by line. tail(x, y) gives the pixels at or beyond
        8W in a line's last word, 0 when it is None."""
        result = []
        line_pixels = WORD_PIXELS * self.columns
        for y in range(8 * self.height):
            low = self.plane8[y]
            high = self.plane9[y]
            if tail is not None:
                for x in range(8 * self.width, line_pixels):
                    value = tail(x, y)
                    low |= (value & 1) << x
                    high |= ((value >> 1) & 1) << x
            for c in range(self.columns):
                shift = WORD_PIXELS * c
                mask = (1 << WORD_PIXELS) - 1
                result.append(((high >> shift) & mask) << WORD_PIXELS
                              | ((low >> shift) & mask))
        return result

    def block(self, x0, y0):
        """64-bit block images of plane 8 and plane 9 at pixel (x0, y0), line
        r in bits 8r + 7 to 8r. Pixels outside the frame read 0."""
        key = (x0, y0)
        cached = self._blocks.get(key)
        if cached is not None:
            return cached
        low = 0
        high = 0
        for r in range(8):
            y = y0 + r
            if not 0 <= y < 8 * self.height:
                continue
            if x0 >= 0:
                row8 = self.plane8[y] >> x0
                row9 = self.plane9[y] >> x0
            else:
                row8 = self.plane8[y] << -x0
                row9 = self.plane9[y] << -x0
            low |= (row8 & 0xFF) << (8 * r)
            high |= (row9 & 0xFF) << (8 * r)
        self._blocks[key] = (low, high)
        return low, high


# LFSR

def lfsr_next(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def lfsr_states(seed, count):
    states = []
    state = seed & 0xFFFF
    for _ in range(count):
        states.append(state)
        state = lfsr_next(state)
    return states


def lfsr_offset(state):
    return signed(state, 6), signed(state >> 6, 3)


def centre_limits(lanes):
    half = lanes // 2
    return -128 + half, 128 - half


def clamp_centre(cx, cy, lanes):
    low, high = centre_limits(lanes)
    return clamp(cx, low, high), clamp(cy, CENTRE_Y_MIN, CENTRE_Y_MAX)


# RECORDS

Record = collections.namedtuple(
    "Record", "vx vy cost occluded backward candidate bx by")


def pack_record(record):
    return ((record.vx & 0xFF)
            | (record.vy & 0xFF) << 8
            | (record.cost & 0xFF) << 16
            | (record.occluded & 1) << 24
            | (record.backward & 1) << 25
            | (record.candidate & 7) << 26
            | (record.bx & 0x1FF) << 32
            | (record.by & 0xFF) << 48)


def unpack_record(value):
    return Record(signed(value, 8), signed(value >> 8, 8), (value >> 16) & 0xFF,
                  (value >> 24) & 1, (value >> 25) & 1, (value >> 26) & 7,
                  (value >> 32) & 0x1FF, (value >> 48) & 0xFF)


def field_vector(value):
    return signed(value, 8), signed(value >> 8, 8)


def field_record(vx, vy):
    return (vx & 0xFF) | (vy & 0xFF) << 8


# CANDIDATES

def candidate_centres(width, height, bx, by, winners, field, backward, states):
    """Centres of the eight candidates of a block before clamping.

    winners holds the (vx, vy) of the blocks already done in raster order,
    field the forward field as (vx, vy), states the LFSR states of the pass.
    Any neighbour outside the frame counts as (0, 0).
    """
    def winner(x, y):
        if 0 <= x < width and 0 <= y < height:
            return winners[y * width + x]
        return (0, 0)

    # A backward pass reads this frame's forward field, which points from the
    # other frame, so its temporal candidates are negated.
    def temporal(x, y):
        if 0 <= x < width and 0 <= y < height:
            fx, fy = field[y * width + x]
            return (-fx, -fy) if backward else (fx, fy)
        return (0, 0)

    index = by * width + bx
    left = winner(bx - 1, by)
    above_right = winner(bx + 1, by - 1)
    left_offset = lfsr_offset(states[2 * index])
    right_offset = lfsr_offset(states[2 * index + 1])
    return [
        (0, 0),
        left,
        (left[0] + left_offset[0], left[1] + left_offset[1]),
        winner(bx, by - 1),
        above_right,
        temporal(bx, by),
        temporal(bx, by + 1),
        (above_right[0] + right_offset[0], above_right[1] + right_offset[1]),
    ]


# ONE PASS

def run_pass(settings, backward, current, reference, field):
    """Records of one pass, packed, in raster order.

    current and reference are Frame objects of the pass's size, field holds
    W * H records of which bits 15:0 are read.
    """
    width = settings.width
    height = settings.height
    if (current.width, current.height) != (width, height) or \
            (reference.width, reference.height) != (width, height):
        raise ValueError("frame size differs from the settings")
    if len(field) != width * height:
        raise ValueError("expected %d field records" % (width * height))

    half = settings.lanes // 2
    x_limit = 8 * width - 8
    y_limit = 8 * height - 8
    penalties = settings.penalties
    states = lfsr_states(settings.seed, 2 * width * height)
    forward_field = [field_vector(value) for value in field]
    winners = [None] * (width * height)
    records = []

    for by in range(height):
        for bx in range(width):
            index = by * width + bx
            centres = candidate_centres(width, height, bx, by, winners,
                                        forward_field, backward, states)

            # Search every candidate window
            # The distance is counted from the clamped centre, and only the
            # frame edges mask a position.
            current8, current9 = current.block(8 * bx, 8 * by)
            best = None
            for candidate, centre in enumerate(centres):
                cx, cy = clamp_centre(centre[0], centre[1], settings.lanes)
                penalty = penalties[candidate]
                for dy in SEARCH_ROWS:
                    y0 = 8 * by + cy + dy
                    if not 0 <= y0 <= y_limit:
                        continue
                    for dx in range(-half, half):
                        x0 = 8 * bx + cx + dx
                        if not 0 <= x0 <= x_limit:
                            continue
                        reference8, reference9 = reference.block(x0, y0)
                        cost = (2 * (current9 ^ reference9).bit_count()
                                + (current8 ^ reference8).bit_count()
                                + penalty)
                        key = (cost, abs(dx) + abs(dy), candidate, dy, dx)
                        if best is None or key < best[0]:
                            best = (key, cx + dx, cy + dy)
            (cost, _, candidate, _, _), vx, vy = best
            winners[index] = (vx, vy)

            # Occlusion against the forward field
            # The winner's block lies inside the frame, so the clamps of tx
            # and ty never act.
            occluded = 0
            if backward:
                tx = clamp((8 * bx + vx + 4) // 8, 0, width - 1)
                ty = clamp((8 * by + vy + 4) // 8, 0, height - 1)
                fx, fy = forward_field[ty * width + tx]
                if abs(vx + fx) + abs(vy + fy) > settings.threshold:
                    occluded = 1

            records.append(pack_record(Record(
                vx, vy, cost, occluded, 1 if backward else 0, candidate,
                bx, by)))
    return records
