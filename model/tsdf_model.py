# Almada-TSDF reference model

from dataclasses import dataclass

DISTANCE_MIN = -32768
DISTANCE_MAX = 32767
WEIGHT_MAX = 63
FACTOR_BITS = 15
FACTOR_ONE = 1 << FACTOR_BITS
WORDS = 512
SIZE_Y = 32
SIZE_Z = 16
FRACTION_BITS = 12
SHIFT_MAX = 11
REVISIONS = ("A", "B")

# Update offsets along the camera's axis, nearest the camera first
OFFSETS = (-1, 0, 1, 2)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clip(value, low, high):
    return max(low, min(high, value))


# Configuration and points

@dataclass(frozen=True)
class Config:
    banks: int = 12
    voxel_shift: int = 0
    origin_x: int = 0
    origin_y: int = 0
    origin_z: int = 0
    trunc_recip: int = 0x1000

    def __post_init__(self):
        if not 10 <= self.banks <= 14:
            raise ValueError(f"banks {self.banks} outside 10 to 14")
        if not 0 <= self.voxel_shift <= SHIFT_MAX:
            raise ValueError(f"voxel shift {self.voxel_shift} outside 0 to {SHIFT_MAX}")
        for name in ("origin_x", "origin_y", "origin_z"):
            value = getattr(self, name)
            if not -32768 <= value <= 32767:
                raise ValueError(f"{name} {value} is not a signed 16-bit value")
        if not 0 <= self.trunc_recip <= 0xFFFF:
            raise ValueError(f"trunc_recip {self.trunc_recip} is not an unsigned 16-bit value")

    @property
    def size_x(self):
        return 2 * self.banks


@dataclass(frozen=True)
class Point:
    x: int
    y: int
    z: int
    confidence: int = 3
    sequence: int = 0

    def word(self):
        return pack_point(self.x, self.y, self.z, self.confidence, self.sequence)

    @classmethod
    def from_word(cls, word):
        return cls(*unpack_point(word))


def pack_point(x, y, z, confidence, sequence):
    word = x & 0xFFFF
    word |= (y & 0xFFFF) << 16
    word |= (z & 0xFFFF) << 32
    word |= (confidence & 0x3) << 48
    word |= (sequence & 0xFF) << 50
    return word


def unpack_point(word):
    x = to_signed(word, 16)
    y = to_signed(word >> 16, 16)
    z = to_signed(word >> 32, 16)
    confidence = (word >> 48) & 0x3
    sequence = (word >> 50) & 0xFF
    return x, y, z, confidence, sequence


def sequence_older(a, b):
    return 1 <= (b - a) % 256 <= 127


# Voxels, words and queue entries

@dataclass(frozen=True)
class Voxel:
    distance: int = 0
    weight: int = 0
    mask: int = 0

    def pack(self):
        return (self.distance & 0xFFFF) | (self.weight << 16) | (self.mask << 22)

    @classmethod
    def unpack(cls, bits):
        return cls(to_signed(bits, 16), (bits >> 16) & 0x3F, (bits >> 22) & 0x3)


def pack_word(voxel0, voxel1):
    return voxel0.pack() | (voxel1.pack() << 24)


def unpack_word(word):
    return Voxel.unpack(word & 0xFFFFFF), Voxel.unpack((word >> 24) & 0xFFFFFF)


@dataclass(frozen=True)
class Update:
    offset: int
    camera: int
    index: tuple
    bank: int
    address: int
    half: int
    distance: int
    weight: int

    def queue_entry(self):
        entry = self.address
        entry |= self.half << 9
        entry |= (self.distance & 0xFFFF) << 10
        entry |= self.weight << 26
        entry |= self.camera << 28
        return entry


def unpack_queue_entry(entry):
    address = entry & 0x1FF
    half = (entry >> 9) & 1
    distance = to_signed(entry >> 10, 16)
    weight = (entry >> 26) & 0x3
    camera = (entry >> 28) & 1
    return address, half, distance, weight, camera


# Bank mapping

def bank_of(ix, iy, iz, banks):
    return ((ix >> 1) + iy + iz) % banks


def address_of(iy, iz):
    return ((iz & 0xF) << 5) | (iy & 0x1F)


def beat_location(beat, banks):
    return beat % banks, beat // banks


# Voxelization

def voxel_indices(point, config):
    shift = config.voxel_shift
    dx = point.x - config.origin_x
    dy = point.y - config.origin_y
    dz = point.z - config.origin_z
    return (dx >> shift, dy >> shift, dz >> shift), (dx, dy, dz)


def inside(ix, iy, iz, config):
    return 0 <= ix < config.size_x and 0 <= iy < SIZE_Y and 0 <= iz < SIZE_Z


def axis_fraction(delta, shift):
    return (delta % (1 << shift)) << (FRACTION_BITS - shift)


def distance_base(fraction, trunc_recip):
    return ((fraction - 2048) * trunc_recip) >> FRACTION_BITS


def voxelize(point, camera, config):
    """Return the point's updates in offset order, or [] when it is dropped."""
    if camera not in (0, 1):
        raise ValueError(f"camera {camera}")
    (ix, iy, iz), deltas = voxel_indices(point, config)
    if point.confidence == 0 or not inside(ix, iy, iz, config):
        return []

    # Pick the axis: z for camera 0, y for camera 1
    axis = 2 if camera == 0 else 1
    fraction = axis_fraction(deltas[axis], config.voxel_shift)
    base = distance_base(fraction, config.trunc_recip)

    updates = []
    for offset in OFFSETS:
        index = [ix, iy, iz]
        index[axis] += offset
        if not inside(*index, config):
            continue
        distance = clip(base - offset * config.trunc_recip, DISTANCE_MIN, DISTANCE_MAX)
        updates.append(Update(
            offset=offset,
            camera=camera,
            index=tuple(index),
            bank=bank_of(index[0], index[1], index[2], config.banks),
            address=address_of(index[1], index[2]),
            half=index[0] & 1,
            distance=distance,
            weight=point.confidence,
        ))
    return updates


# Update arithmetic

def factor(weight_old, weight_in):
    return (weight_in << FACTOR_BITS) // (weight_old + weight_in)


def round_half_away(numerator, shift):
    half = 1 << (shift - 1)
    if numerator >= 0:
        return (numerator + half) >> shift
    return -((-numerator + half) >> shift)


def update_sum(distance_old, weight_old, distance_in, weight_in):
    return distance_old * FACTOR_ONE + (distance_in - distance_old) * factor(weight_old, weight_in)


def update_distance(distance_old, weight_old, distance_in, weight_in, revision):
    total = update_sum(distance_old, weight_old, distance_in, weight_in)
    if revision == "A":
        return total >> FACTOR_BITS
    if revision == "B":
        return round_half_away(total, FACTOR_BITS)
    raise ValueError(f"revision {revision}")


def fold_voxel(voxel, distance_in, weight_in, camera, revision):
    distance = update_distance(voxel.distance, voxel.weight, distance_in, weight_in, revision)
    weight = min(voxel.weight + weight_in, WEIGHT_MAX)
    return Voxel(distance, weight, voxel.mask | (1 << camera))


def fold_word(word, half, distance_in, weight_in, camera, revision):
    voxels = list(unpack_word(word))
    voxels[half] = fold_voxel(voxels[half], distance_in, weight_in, camera, revision)
    return pack_word(*voxels)


# Multiply-add as the compressor tree builds it

@dataclass(frozen=True)
class TreeResult:
    result: int
    fraction: int
    fraction_carry: int
    integer_sum: int
    round_select: int


def booth_digits(multiplier, width):
    digits = []
    previous = 0
    for position in range(0, width + 1, 2):
        low = (multiplier >> position) & 1
        high = (multiplier >> (position + 1)) & 1
        digits.append(-2 * high + low + previous)
        previous = high
    return digits


def compress_4_2(rows, mask):
    a, b, c, d = rows
    first_sum = a ^ b ^ c
    first_carry = (((a & b) | (a & c) | (b & c)) << 1) & mask
    second_sum = first_sum ^ d ^ first_carry
    second_carry = (((first_sum & d) | (first_sum & first_carry) | (d & first_carry)) << 1) & mask
    return [second_sum, second_carry]


def compress_3_2(rows, mask):
    a, b, c = rows
    return [a ^ b ^ c, (((a & b) | (a & c) | (b & c)) << 1) & mask]


def booth_mul_add(multiplicand, multiplier, addend, round_bias, revision="A",
                  a_width=17, b_width=16, c_width=16, frac=15, out_width=16):
    """Model the radix-4 Booth array, 4-2 tree, fraction adder and carry-select adder."""
    width = a_width + b_width + c_width + frac
    mask = (1 << width) - 1
    if not -(1 << (a_width - 1)) <= multiplicand < (1 << (a_width - 1)):
        raise ValueError("multiplicand out of range")
    if not 0 <= multiplier < (1 << b_width):
        raise ValueError("multiplier out of range")

    # Build the partial products with their negate bits
    rows = []
    negate_row = 0
    for position, digit in enumerate(booth_digits(multiplier, b_width)):
        magnitude = abs(digit) * multiplicand
        if digit < 0:
            rows.append((~magnitude << (2 * position)) & mask)
            negate_row |= 1 << (2 * position)
        else:
            rows.append((magnitude << (2 * position)) & mask)
    rows.append(negate_row)

    # Add the addend and bias rows
    rows.append((to_signed(addend, c_width) << frac) & mask)
    rows.append(((1 << (frac - 1)) - 1) if round_bias else 0)

    # Reduce to two rows
    while len(rows) > 2:
        reduced = []
        while len(rows) >= 4:
            reduced += compress_4_2(rows[:4], mask)
            rows = rows[4:]
        if len(rows) == 3:
            reduced += compress_3_2(rows, mask)
        else:
            reduced += rows
        rows = reduced
    sum_row, carry_row = rows

    # Add the fraction part
    fraction_mask = (1 << frac) - 1
    fraction_total = (sum_row & fraction_mask) + (carry_row & fraction_mask)
    fraction_carry = fraction_total >> frac
    fraction = fraction_total & fraction_mask

    # Add the integer part and select
    out_mask = (1 << out_width) - 1
    integer_sum = ((sum_row >> frac) + (carry_row >> frac)) & out_mask
    if revision == "A":
        round_select = fraction_carry
    elif revision == "B":
        non_negative = (integer_sum >> (out_width - 1)) == 0
        round_select = fraction_carry | int(fraction == fraction_mask and non_negative)
    else:
        raise ValueError(f"revision {revision}")
    result = to_signed(integer_sum + round_select, out_width)
    return TreeResult(result, fraction, fraction_carry, to_signed(integer_sum, out_width), round_select)


def lane_tree(distance_old, weight_old, distance_in, weight_in, revision):
    return booth_mul_add(
        multiplicand=distance_in - distance_old,
        multiplier=factor(weight_old, weight_in),
        addend=distance_old,
        round_bias=1 if revision == "B" else 0,
        revision=revision,
    )


def voxelizer_tree(fraction, trunc_recip):
    return booth_mul_add(
        multiplicand=fraction - 2048,
        multiplier=trunc_recip,
        addend=0,
        round_bias=0,
        a_width=14,
        b_width=16,
        c_width=1,
        frac=12,
        out_width=18,
    )


# Volume

class Volume:
    def __init__(self, banks=12, revision="A"):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision}")
        self.banks = banks
        self.revision = revision
        self.memory = [[0] * WORDS for _ in range(banks)]
        self.points_accepted = 0
        self.points_dropped = 0
        self.updates_written = 0

    def word(self, bank, address):
        return self.memory[bank][address]

    def voxel(self, ix, iy, iz):
        word = self.memory[bank_of(ix, iy, iz, self.banks)][address_of(iy, iz)]
        return unpack_word(word)[ix & 1]

    def apply(self, update):
        row = self.memory[update.bank]
        row[update.address] = fold_word(row[update.address], update.half, update.distance,
                                        update.weight, update.camera, self.revision)
        self.updates_written += 1

    def fuse(self, point, camera, config):
        """Fold one point's updates in offset order and return them."""
        if config.banks != self.banks:
            raise ValueError("configuration and volume disagree on the bank count")
        self.points_accepted += 1
        updates = voxelize(point, camera, config)
        if not updates:
            self.points_dropped += 1
        for update in updates:
            self.apply(update)
        return updates

    def beats(self):
        return WORDS * self.banks

    def page_out(self):
        return [self.memory[bank][address]
                for bank, address in (beat_location(i, self.banks) for i in range(self.beats()))]

    def page_in(self, words):
        if len(words) != self.beats():
            raise ValueError(f"page in needs {self.beats()} beats, got {len(words)}")
        for i, word in enumerate(words):
            bank, address = beat_location(i, self.banks)
            self.memory[bank][address] = word & ((1 << 48) - 1)

    def swap(self, words):
        old = self.page_out()
        self.page_in(words)
        return old


def align_page_in(beats):
    """Drop incoming (first, word) beats before the first one marked first."""
    for position, (first, _) in enumerate(beats):
        if first:
            return [word for _, word in beats[position:]]
    return []
